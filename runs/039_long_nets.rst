.. ===========================================================================
.. 039_long_nets.rst
.. Runs 39 to 41, long nets on the upper layers and the layer RC fit
.. ===========================================================================

=================================================================
Runs 39 to 41: long nets on the upper layers and the layer RC fit
=================================================================

Release 1.4 left the layer RC fit open at 8.38% worst, on paths whose worst
error came from long nets that the global route and the router split
between the low and the high layers in different shares. Runs 39 to 41
measured that again on a new machine, kept long nets to met3 and met4 in
every route, and took the fitted values into the flow. All runs are at 8
threads unless a row says otherwise, each from the floorplan to the ECO
stage (run 40b to the route stage), with ``make layer_rc_fit`` on the
routed design.

Run 39: the flow of ae32855
---------------------------

Commit ae32855 is release 1.4's flow with the tree stage's split by
placement row (design review R30 to R32). On this placement the band root
took 12,707 of the 13,117 sinks on the ``clk`` port net and the macro-row
root 410, two more to the band than the cell-centre test gave in run 37a.
The route stage ended with no router violation at +1.422 ns of setup at
ss on its extraction, and the ECO stage found nothing to mend (+1.351 ns on
both corners' extraction, hold +0.099 ns at ff).

The layer RC fit missed: 7.54% worst (mean 2.49%, 24 of 200 paths over
5%), with the platform's values at 9.87% (7 over) on the same new global
route. Of the 200 paths, 131 start at a port, all bridge inputs into
``u_rx_br.in_data`` or ``u_tx_br.credit_in``, with 1.2 to 1.9 ns of data
path. Under the platform's values the seven paths over 5% are five bridge
inputs and two queue paths into ``u_q_a.consume``. Each bridge input has
one long net between the port's buffers and the register, and its error
follows that net's split between the layers. The following table gives the
worst ones, with the routed length and the length that the estimate lays
on the new global route, on met1 to met4, in um.

================  =====  ============  ===================  =====================
path end          error  long net      routed met1 to met4  estimate met1 to met4
================  =====  ============  ===================  =====================
``in_data[117]``  -9.87  ``net43592``  417, 214, 189, 420   157, 43, 646, 555
``in_data[109]``  +8.70  ``net53096``  137, 10, 173, 454    11, 33, 404, 660
``credit_in[0]``  +6.94  ``net43597``  357, 30, 748, 49     1,032, 23, 602, 3
``in_data[80]``   -5.30  port net      21, 416, 27, 108     8, 11, 6, 743
================  =====  ============  ===================  =====================

The error is in percent, with the platform's values. met1 and met2 carry
about 1.7 ohm/um at ss and met3 and met4 0.23 ohm/um, so a net that the
router lays partly low where the estimate lays it high reads too fast, and
the other way round too slow; no one set of values serves both.

Run 40: long nets kept to met3 and met4
---------------------------------------

The global route stage now gives each signal net whose pins span over a
set length (half perimeter, after the clock tree) the layer range met3 to
met4, through the router's hook in ``tools/``. The range is stored in the
database, so the route and ECO stages and the fit's own global route keep
it, and nets behind buffers that repair adds take it over. A scratch global
route on run 39's tree-stage database showed both: with the range on the
1,965 nets over 500 um by cell centres, their guides on met1 and met2 fell
from 1.29 m to 0.39 m, and a second session that read the saved database
gave the same guides.

=======================================  ============  ============  ============
flow                                     run 39        run 40a       run 40b
=======================================  ============  ============  ============
long-net length                          none          500 um        800 um
nets kept to met3 and met4               0             1,936         1,054
global route overflow                    1,152         7,107         1,626
global route wire length (um)            8,207,912     8,435,264     8,232,779
setup at global route, ss (ns)           +0.622        +0.380        +0.256
cells added before routing               6,523         7,535         6,945
setup on extraction, route stage (ns)    +1.422        +1.152        +1.434
router violations at the end             0             0             0
detailed route (minutes)                 0.6           14.2          11.5
fit, platform values, new route          9.87% (7)     5.00% (1)     8.53% (12)
fit, fitted values, new route            7.54% (24)    3.14% (0)     4.86% (0)
fit, fitted values, own route            not run       3.14% (0)     4.86% (0)
=======================================  ============  ============  ============

Run 40b ran at 6 threads beside run 40a, so its placement and tree differ
from the other two and its timing is not compared. The figure in brackets
is the count of paths over 5%. In run 40a the global router counted 9% fewer
met3 and 34% fewer met4 resources than in run 39, and the overflow moved to
met1 and met2 (2,498 and 2,889) where the nets left by the long ones crowd;
the router cleared all of it. The detailed route took 14 minutes against
0.6, most of it in leading the long upper-layer wires away from
neighbours and in antenna repair.

Run 40a's fit met the bound on both routes: 3.14% worst, mean 0.81%, with
capacitance 0.162, 0.181, 0.201 and 0.176 fF/um and resistance 0.90, 1.66,
0.127 and 0.127 ohm/um on met1 to met4. Its values, fitted on commit
ccf3d3c and route run b209651c166b, became ``flow/layer_rc.tcl`` for run
41 (commit 92cb4b1).

Run 41: the flow with the fitted values
---------------------------------------

Run 41 is run 40a's flow with ``flow/layer_rc.tcl``, from placement on.
1,746 nets were kept to met3 and met4. The global route overflowed by 3,931
(8,468,575 um) at +1.287 ns of setup, the route stage added 4,364 cells
before routing and ended with no router violation at +1.625 ns on its
extraction, and the ECO stage found nothing to mend (+1.573 ns, hold
+0.098 ns at ff). Against the route stage's extraction the stages drifted
1.098, 1.419, 1.026 and 0.001 ns, inside the margins (2.353, 3.380, 2.301
and 0.127 ns).

The fit on run 41 missed by a little: 5.36% worst (mean 2.20%, 8 over),
8.33% with the platform's values. The long nets now lie on the same
layers in both: on the worst bridge inputs the router and the estimate
put 857 and 1,043 um on met3 and met4 and under 10 um below. What is
left is length: the estimate lays such a net 1.1 to 1.6 times as long as
the router, by the detours of its default model, and the paths err by
-5.36% to +5.36% with the values at the middle. Under the plain estimate
model the same fit reached 9.33% (a scratch session with
``LAYER_RC_ESTIMATE=plain``), so the default stays. The flow's own values,
run 40a's, judged alone on run 41's new global route
(``LAYER_RC_CHECK=flow/layer_rc.tcl``), gave 6.21% worst (mean 1.42%, 4
over), where the platform's values gave 8.33% (8 over) on the same
route.

Run 42: bridge capture registers in front of their pins (not adopted)
---------------------------------------------------------------------

Run 42 tried to take the long nets off the bridge inputs' short paths:
after global placement, each register that alone captured a bridge input
moved into the core 10 um in front of its pin, as the registers beside the
macros do (126 of the 133 bridge inputs; seven had a buffer from global
placement or more than one load). The flow routed with no violation,
+1.541 ns of setup on the route stage's extraction and +1.507 ns after the
ECO stage, hold +0.093 ns at ff, but the fit got worse: 8.61% worst (mean
1.51%, 7 over), 9.87% with the platform's values. The moved inputs left
the long net behind, but their paths are now mostly the hold delay cells
that the fast corner asks for, whose delay follows their short output nets;
the estimate lays such a net up to 80 um where the router lays 24 um, and
``in_data[35]`` erred by +7.5% on 24 um of routed wire. The inputs that
kept a buffer from global placement still have a 760 um net
(``in_data[111]``, +8.61%), and link inputs and a bridge output joined the
worst paths. The change was not adopted.

Run 43: release attempt with long nets on met3 and met4
-------------------------------------------------------

Run 43 was ``make signoff`` on a fresh clone of commit b4afec9 (run 40a's
flow). Its layout came out equal to run 40a's (the routed DEF and the
slow timing model compared equal byte for byte). Sign-off ended in SIGNOFF
FAIL: 28 groups passed, ``goals`` was open on the listed outline goal, and
``electrical`` failed on slew at ss in both modes:

::

    fail slew/func/ss_100C_1v60: 23 pins over; worst sram_input_44015_53/A 1.87 ns (at most 1.5),
         sram_input_44016_107/A 1.868 ns (at most 1.5)

The 23 pins hang on ``_044983_``, the output of the one tie-low cell that
synthesis leaves. It drove 50 loads spread over 4.2 mm (half perimeter),
among them the buffers that placement puts beside the SRAMs' tied inputs.
The flow's own timing reports no slew on a constant net, so the route and
ECO stages passed it. Placement now gives every constant load a tie cell of
its own, 5 um from it, and a tie cell that serves one macro alone moves
beside its pins (commit f557134). On run 43's floorplan that made 96 tie
nets of at most two pins and 25 um. Run 43's build was cleared by the next
release run, so its other figures are not kept here.

Outcome
-------

Keeping long nets to met3 and met4 is adopted (commit ccf3d3c). Run 40a's
values were taken into the flow as its wire values (commit 92cb4b1), but on
the layout that they give (run 41) the fit missed by 0.36% and the values
themselves by 1.21%. They move the placement and tree-stage repair (3,171
fewer cells before routing) and with it the long nets on which the bound
turns, so a fit used as the flow's own wire values does not hold on the
routes it produces. The flow therefore keeps the platform's values in its
stages, and the fitted layer RC that it hands over is the fit of its own
routes, which ``make layer_rc_fit`` makes on every build and the flow
release carries.
