.. ===========================================================================
.. 049_release.rst
.. Run 49, release 1.7
.. ===========================================================================

===================
Run 49: release 1.7
===================

Run 49 was ``make signoff`` at 8 threads on a fresh clone of commit c84aca4
with an empty build folder. Its flow is run 48's with tie cells that follow
their loads after the last repair at placement, and its RTL carries the four
port-fault mends. The whole run took about 100 minutes.

Layout
------

The following table gives the layout stages against release 1.6.

=========================================  =============  =============
stage figure                               run 47         run 49
=========================================  =============  =============
placement seed                             2              2
overflow at global route                   9,182          10,625
setup at global route, ss (ns)             +0.830         +0.750
cells added before routing                 9,503          3,442
antenna diodes                             n/a            463
detailed route (minutes)                   13.0           9.7
router violations at the end               0              0
setup on extraction, route stage (ns)      +1.260         +1.599
placed cells, utilization                  87,530, 45.5%  87,768, 45.5%
widest tie net (um)                        n/a            24.8
=========================================  =============  =============

The ECO stage found nothing to mend and wrote the routed design unchanged.
The antenna repair and sign-off's antenna check both read the SRAM gate
areas measured on the macro layouts (specification, section 13).

Sign-off
--------

Sign-off passed 27 groups, left ``goals`` open on the listed outline goal,
and failed ``rebuilt`` on the views of release 1.6, which were still
committed:

::

    FAIL  rebuilt      0 of 9 items passed, 6 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF FAIL htt_tunnel (not signed off): 27 passed; failed: rebuilt; open: goals; not applicable: lock, frozen, levels, faults, record

Commit c109713 adds run 49's views and the figures that the run wrote to
``runs/signoff.csv``, and changes no input of a layout stage. It is release
1.7. The bench ran 11 runs, the four port-fault tests among them as
``port_faults``, and every one passed.

The following table gives sign-off's figures against release 1.6.

=========================================  =============  =============
figure                                     run 47         run 49
=========================================  =============  =============
setup at ss, ``func`` / ``shift`` (ns)     +1.277 /       +1.641 /
                                           +10.524        +10.227
hold at ss / ff (ns)                       +0.429 /       +0.465 /
                                           +0.097         +0.093
mean clk arrival at ss (ns)                5.249          4.763
port skew (ns)                             0.251          0.402
clock pin slew at tt (ps)                  115.4          106.9
power (mW)                                 289.1          286.8
clock power (mW)                           40.3           38.1
static IR drop                             0.57%          0.56%
wire length (m)                            6.492          6.515
slew, capacitance, fanout                  pass           pass
DRC, LVS, antennas                         pass           pass
=========================================  =============  =============

Power, IR drop and paths through the SRAMs are estimates, since the macros
have typical views only.

Project checks
--------------

The floorplan check passed but for the two listed outline rows (87,768
placed cells, 96 tie cells of one load each, the widest 24.8 um). The scan
shift and reset-unknown simulations passed. ``make stage_slack`` measured
drift of 1.204, 1.808, 1.165 and 0.068 ns at placement, clock tree, global
route and detailed route, inside margins of 2.353, 3.380, 2.301 and 0.127
ns. ``make layer_rc_fit`` missed on this layout:

::

    MISS  layer_rc_fit  worst 5.30%, mean 1.63%, 6 paths over the bound, 0 values out of range (build/layer_rc/fit_report.txt)

The platform's values gave 7.00% on the same route. Run 48, whose layout
differs from run 49's in one tie cell's place at placement and all that
followed from it, fitted to 3.39% on both routes. The fit's dependence on
the layout (runs 44 and 46b to 46e) is unchanged, and the miss stands in
``signoff/pending``. ``make signoff`` therefore ended "not signed off".

Release bars
------------

``signoff run --release`` (71 minutes) on run 49's build, in a clone with c109713
checked out, with a bare environment, failed on the outline goal alone (29 groups passed, ``rebuilt`` and ``record`` among them):

::

    PASS  rebuilt      9 of 9 items passed, 8 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 5.824e+06 (at most 5.32e+06) [open: ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL htt_tunnel (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, levels, faults

``make flow_release`` then collected the set-up, the cell lists, the SRAM
LEFs with their measured antenna figures, run 49's best layer RC fit
(``layer_rc.rejected.tcl`` and its report) and the margins with their drift
in ``build/flow_release``.
