.. ===========================================================================
.. 047_release.rst
.. Run 47, release 1.6
.. ===========================================================================

===================
Run 47: release 1.6
===================

Run 47 was ``make signoff`` at 8 threads on a fresh clone of commit be1b99e
with an empty build folder. The flow is release 1.5's with placement seed 2
in place of seed 1 (runs 46b to 46e), so that the layer RC fit holds on the
released layout. The whole run took 105 minutes. Its layout equals run 46b's
to the routed DEF.

Layout
------

The following table gives the layout stages against release 1.5.

=========================================  =============  =============
stage figure                               run 44         run 47
=========================================  =============  =============
placement seed                             1              2
clk sinks, band root / macro-row root      12,708 / 409   12,708 / 409
overflow at global route                   5,343          9,182
setup at global route, ss (ns)             -0.109         +0.830
cells added before routing                 5,988          9,503
detailed route (minutes)                   9.9            13.0
router violations at the end               0              0
setup on extraction, route stage (ns)      +1.564         +1.260
placed cells, utilization                  87,205, 45.5%  87,530, 45.5%
=========================================  =============  =============

The ECO stage found nothing to mend and wrote the routed design unchanged.

Sign-off
--------

Sign-off passed 28 groups, left ``goals`` open on the listed outline goal,
and failed ``rebuilt`` on the views of release 1.5, which were still
committed:

::

    FAIL  rebuilt      0 of 9 items passed, 6 s
            fail views/htt_tunnel.lef: differs from build/handoff/htt_tunnel.lef
    OPEN  goals        2 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL htt_tunnel (not signed off): 28 passed; failed: rebuilt; open: goals; not applicable: frozen, levels, faults, record

Commit ad4553b adds run 47's views and the figures that the run wrote to
``runs/signoff.csv``, and changes no input of a layout stage. It is release
1.6. ``signoff run --release`` then ran on run 47's build with ad4553b
checked out; its verdict is given below.

The following table gives sign-off's figures against release 1.5.

=========================================  =============  =============
figure                                     run 44         run 47
=========================================  =============  =============
setup at ss, ``func`` / ``shift`` (ns)     +1.546 /       +1.277 /
                                           +12.627        +10.524
hold at ss / ff (ns)                       +0.517 /       +0.429 /
                                           +0.100         +0.097
mean clk arrival at ss (ns)                4.659          5.249
port skew (ns)                             0.306          0.251
clock pin slew at tt (ps)                  117.6          115.4
power (mW)                                 287.4          289.1
clock power (mW)                           38.7           40.3
static IR drop                             0.55%          0.57%
wire length (m)                            6.309          6.492
slew, capacitance, fanout                  pass           pass
DRC, LVS, antennas                         pass           pass
=========================================  =============  =============

Power, IR drop and paths through the SRAMs are estimates, since the macros
have typical views only.

The ``clk`` tree is 0.59 ns longer than release 1.5's on this placement.
The route stage's extraction of the five seeds of the flow gives a mean
early arrival at the registers of 4.31 to 4.96 ns at ss, and seed 2's is
the longest. Where the tree builder spends the difference was not traced.

Project checks
--------------

Every project check passed. The floorplan check counted 87,530 placed
cells at 45.5% utilization, 96 tie cells with one load each, and the outline
rows listed as before. ``make stage_slack`` measured drift of 1.299, 1.339,
1.186 and 0.080 ns at placement, clock tree, global route and detailed
route against margins of 2.353, 3.380, 2.301 and 0.127 ns. The hand-off
models agreed with the block within 0.011 ns on 184 rows. ``make
layer_rc_fit`` passed on both routes:

::

    PASS  layer_rc_fit  worst 3.63%, mean 1.11%, 0 paths over the bound, 0 values out of range (build/layer_rc/fit_report.txt)
    PASS  layer_rc_fit  worst 3.63%, mean 1.11%, 0 paths over the bound, 0 values out of range (build/layer_rc/own_route/check_report.txt)

The platform's values gave 5.43% on the same route. ``make signoff`` ended
with "not signed off: signoff pending(3)", for the failed ``rebuilt`` group
and the three outline rows of ``signoff/pending``.

Against release 1.0
-------------------

The following table gives the results that release 1.1's work set out to
close, on release 1.0 (run 22) and release 1.6 (run 47).

=========================================  ==============  ==============
figure                                     run 22          run 47
=========================================  ==============  ==============
outline goal (5.32 mm2)                    5.82 mm2, open  5.82 mm2, open
layer RC fit, worst of 200 paths           5.03%, open     3.63%, met
placement drift against its margin (ns)    2.312 / 2.234   1.299 / 2.353
clock-tree drift against its margin (ns)   1.168 / 1.797   1.339 / 3.380
global-route drift against its margin      1.195 / 1.361   1.186 / 2.301
detailed-route drift against its margin    0.028 / 0.049   0.080 / 0.127
mean clk arrival at ss (ns)                5.058           5.249
port skew at ss (ns)                       0.381           0.251
setup at ss, ``func`` (ns)                 +0.700          +1.277
hold at ff (ns)                            +0.098          +0.097
placed cells                               86,159          87,530
cells added before routing                 4,300           9,503
power (mW)                                 279.6           289.1
static IR drop                             0.54%           0.57%
=========================================  ==============  ==============

Release bars
------------

``signoff run --release`` (52 minutes) on run 47's build, in the clone with
ad4553b checked out, with a bare environment, failed on the outline goal
alone, which the release bars do not let stand:

::

    PASS  rebuilt      9 of 9 items passed, 5 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 5.824e+06 (at most 5.32e+06) [open: ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL htt_tunnel (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, faults

``make flow_release`` then collected the set-up, cell lists, run 47's fitted
layer RC (``layer_rc.tcl`` and its report) and the margins with their drift
in ``build/flow_release``.
