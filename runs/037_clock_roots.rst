.. ===========================================================================
.. 037_clock_roots.rst
.. Run 37, clock roots by region and a router without timing
.. ===========================================================================

===========================================================
Run 37: clock roots by region and a router without timing
===========================================================

Release 1.3 (run 36) built a ``clk`` tree of 29 levels with 6.138 ns of mean
arrival at sign-off, 1.2 ns more than release 1.2 with the same settings.
Run 37 traced the long branch, mended it in the tree stage, and took the
mended flow from the floorplan to the ECO stage. It also tried a detailed
route without timing against the layer RC fit's miss.

Where the tree went
-------------------

For every register leaf of run 36's tree stage the clock path was walked
back to the port. The latest sinks are gated queue entries in the south
band, such as ``u_q_br.g_entry[42].header_q[27]`` at (1,167, 110) um, 1.2 mm
from the ``clk`` pin at (0, 62) um. Its clock path is 5.5 mm long. The trunk
runs east along the south edge to x = 820 um, north to the first branch at
(1,268, 994) um among the macro rows, and then back south into the band.
Release 1.2's tree reached its latest sink, at (870, 132) um, over 3.8 mm,
with its first branch at (811, 552) um on the band's top edge.

The builder puts its first branch in the middle of its sinks' extent. The
following table gives where the sinks of ``clk`` lie in run 36, counted
above and below y = 560 um. The tree stage splits at 547 um, 10 um below the
lowest macro, which puts three registers of the band's top row above it.

=========================================  =======
sinks of ``clk``                           count
=========================================  =======
registers in the south band                26,687
clock gates in the south band              207
registers beside the macros, above it      384
SRAM clock pins                            24
=========================================  =======

Fewer than 2% of the sinks span the upper 70% of the die, and every branch
to the band pays for them twice.

Trials on run 36's placement
----------------------------

Run 37a ran the tree stage alone on run 36's placement, up to the tree and
its report. Two root buffers on the port net split the sinks at the south
band's top edge, 12,705 pins to the band's root and 388 to the macro rows'
root, or 412 with the SRAM clock pins (a gate counts once, its registers lie
behind it). The builder
moved each root to the middle of its region and balanced the two. With the
SRAM clock pins hung beside the nearest register leaf afterwards, as the
flow had done, the nearest leaf with a buffer was a band leaf up to 1.6 mm
away, because the macro-row tree ends in inverters there, and the SRAM pins
spread over 0.520 ns. With the SRAM pins kept as sinks of the macro-row
tree they spread over 0.236 ns, as before, and that variant was adopted
(commit f55d307).

================================  =================  =================
tree stage, run 36's placement    one root (run 36)  two roots (37a)
================================  =================  =================
levels                            25 to 29           19 to 23
latency, builder's estimate       5.660 to 5.933 ns  4.312 to 4.593 ns
mean arrival at ss, early / late  5.514 / 6.095 ns   4.213 / 4.656 ns
spread of the register arrivals   0.284 ns           0.266 ns
spread of the SRAM clock pins     0.240 ns           0.236 ns
================================  =================  =================

The ``pclk`` tree, which the split does not touch, came out at 6 levels and
1.07 ns in place of 4 levels and 0.87 ns. Its 87 registers lie within 5 ps
of each other, and the clock is asynchronous to ``clk``.

Run 37b: the flow with two roots
--------------------------------

Run 37b is the flow of commit f55d307 at 8 threads from the floorplan to the
ECO stage, with views built from it (commit 6fb4e36). Placement equals run
36's. The tree stage made 3,202 clock buffers besides the two roots
(3,681 in run 36) and left 1.724 ns of setup slack at ss (1.409 ns). The
route stage met its margins in every round:

::

                               setup ss    TNS ss  hold ss  hold ff   slew    cap
    global route                  0.683     0.000    0.253   -0.027    392     77
    round 1                       1.300     0.000    0.461    0.093      0      0 overflow 1582
    round 2                       1.291     0.000    0.465    0.092      0      0 overflow 1285
    round 3                       1.232     0.000    0.464    0.098      0      0 overflow 1343
    extracted, before repair      1.482     0.000    0.458    0.091      0      0
    cells added before routing               7792

The ECO stage found nothing to mend (setup 1.409 ns, hold 0.091 ns at ff).
At the ECO stage's extraction the mean ``clk`` arrival at ss is 4.496 ns
early and 4.969 ns late, against 5.757 and 6.363 ns in run 36.
``signoff run --only slack,electrical`` passed both groups, with 1.460 ns of
setup slack and 0.085 ns of hold slack (run 36: 1.119 and 0.098 ns).
``make stage_slack`` against the route stage's extraction gave drifts of
1.332, 1.348 and 1.228 ns at placement, tree and global route, inside the
margins. The layer RC fit on this layout missed at 8.38% worst (14 of 200
paths over 5%), with the short bridge inputs still at both ends of the
error range.

Runs 37c and 37d: routing without timing
----------------------------------------

The router lays wires by slack unless it is told not to, and the fit's
worst nets carry long met1 runs where the global route has met3. The port
net ``br_out_data[124]`` is 720 um long, with 421 um of routed met1 against
55 um in its guides. Run 37c routed run 36's repaired netlist again without
timing and fitted on it. The worst error fell from 10.23% to 6.27% (11 paths
over 5%), and the bridge input paths moved to within about 6%. The share of
routed wire on the layer of the new global route rose only from 82.8% to
84.1%, and the same port net kept 321 um of met1.

Run 37d took run 37b's global route through the route and ECO stages with
the router's timing off. The extracted setup slack fell from 1.482 to
0.980 ns, with two slew and one load miss, and the repair on extracted
wires, which mended the limits, ended at 0.165 ns. That costs more than the
fit gains, and the router keeps its timing. Run 37d's layout was not fitted.

Not run
-------

Run 37b was not taken through the full sign-off. Its clock figures at
sign-off, power and IR drop come from the release run that follows.
