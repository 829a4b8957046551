.. ===========================================================================
.. 030_release.rst
.. Run 30, release 1.2 from a fresh clone
.. ===========================================================================

=======================================
Run 30: release 1.2 from a fresh clone
=======================================

Run 30 is ``make signoff`` at 8 threads on a fresh clone of commit fbecd60
with an empty build folder and a bare environment, in 99 minutes. The flow
is release 1.1's with the clock tree aimed at a clock pin slew of 0.18 ns at
ss (run 29b). The layout equals run 29b's, so the committed views matched the
rebuilt ones (sign-off's ``rebuilt``: 9 of 9).

The route stage met its margins on the global routes in round 2 and went to
extraction with no slew or load miss; the ECO stage found nothing to mend
and wrote the routed design unchanged.

::

                               setup ss    TNS ss  hold ss  hold ff   slew    cap
    global route                  0.654     0.000    0.259   -0.005    324     61
    round 1                       1.150     0.000    0.480    0.095      2      1 overflow 1123
    round 2                       1.442     0.000    0.482    0.095      0      0 overflow 1034
    round 3                       1.325     0.000    0.476    0.095      0      0 overflow 942
    extracted, before repair      1.391     0.000    0.499    0.088      0      0
    ECO, input                    1.364     0.000    0.499    0.088      0      0
    cells added before routing               7842

Sign-off
--------

Sign-off ended in SIGNOFF OPEN: 29 groups passed and ``goals`` was open on
the listed outline goal. The main lines of the report:

::

    PASS  rebuilt      9 of 9 items passed, 5 s
    PASS  equiv        6 of 6 items passed, 214 s
    PASS  bench        14 of 14 items passed, 927 s
    PASS  slack        42 of 42 items passed, 1185 s
    PASS  ir           2 of 2 items passed, 1372 s
    PASS  lvs          11 of 11 items passed, 1565 s
    PASS  mutants      2 of 2 items passed, 1801 s
            note: survivor 110 (control): rtl/htt_queue.sv:233: bit 0 of 'lines_left - 2'd1' stuck at 1
    PASS  drc          3 of 3 items passed, 2381 s
    PASS  clocks       16 of 16 items passed, 4588 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 5.824e+06 (at most 5.32e+06) [open: ...]
    SIGNOFF OPEN htt_tunnel (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record

``signoff run --release`` on the same build, with its own output folder,
ended in SIGNOFF FAIL (exit 1): 30 groups passed, ``record`` included (17 of
17 figures within 2% of ``runs/signoff.csv``), and ``goals`` failed on the
outline goal alone, since the release bars allow nothing open.

The clock pin slew at tt read 108.44 ps on ``u_q_br.g_entry[6].dest_q``,
with none of the 27,073 pins over 150 ps. The following table compares run
30 with runs 22 and 28, from sign-off's figures.

================================  ==============  ==============  ==============
figure                            run 22 (1.0)    run 28 (1.1)    run 30 (1.2)
================================  ==============  ==============  ==============
setup slack, ss, ``func``         +0.700 ns       +1.304 ns       +1.358 ns
setup slack, ss, ``shift``        +11.034 ns      +10.797 ns      +11.002 ns
hold slack, ff / ss               +0.098 / 0.493  +0.106 / 0.504  +0.085 / 0.491
clock latency ``clk``, ss         5.058 ns        5.510 ns        4.936 ns
port skew, ss                     0.381 ns        0.404 ns        0.335 ns
clock slew, tt                    118.6 ps        157.6 ps        108.4 ps
                                                  (fail)
clock power                       32.9 mW         33.3 mW         39.3 mW
power                             279.6 mW        280.5 mW        286.3 mW
static IR drop                    0.54%           0.54%           0.54%
placed cells (floorplan check)    86,159          87,469          87,469
utilization at placement          45.2%           45.4%           45.4%
cell area (sign-off)              1.191 mm2       1.243 mm2       1.245 mm2
cells added before routing        4,300           9,662           7,842
DRC, LVS, router violations       0, clean, 0     0, clean, 0     0, clean, 0
================================  ==============  ==============  ==============

The tree's 4,810 buffers, against 2,604 in run 28, cost 6.0 mW of clock
power at tt on sign-off's workload.

Project checks
--------------

``make signoff`` ended ``not signed off: stage_slack pending(4)``. The floorplan
check passed all but the listed aspect ratio (1.456:1) and utilization
(45.4%), the scan shift passed 16 chains with all 12 macros deselected, the
reset-unknown simulations passed, the port registers lay within 0.147 ns of
the mean arrival at ss, and the hand-off models agreed with the block within
0.047 ns on the 183 of 204 rows with a path in both (0.05 ns allowed).

The layer RC fit missed at 6.22% worst (mean 1.32%, 6 of 200 paths over 5%),
listed. Run 31 fitted the same layout under the router's plain estimate
model.

``make stage_slack`` failed, because the placement drift exceeded its margin
and the pending list had no row for it:

::

    run      seed   reference     place     cts  groute   route
    this                          2.677   2.262   1.496   0.081
    applied margins               2.353   3.380   2.301   0.103

The placement is run 28's, and so is every endpoint's placement slack. The
excess lies on the recovery checks of reset pins. Their sign-off slack fell
from 4.374 ns in run 28 to 2.174 ns (``u_q_br.u_order.pending[26]``), which
brought 91 of them into the 1,000 endpoints worst at sign-off. The route
stage's setup repair on the global routes rebuffered the reset net: the worst
path holds 18 buffers at sign-off against 4 at placement. A replay of the
route stage's repair rounds with a probe on that endpoint (run 32) gave
3.666 ns at global route, 4.269 ns after round 1 and 1.928 ns after round 2's
repair, which removed 2,063 buffers and inserted 3,128 across the design; run
28's route stage had left the endpoint at 4.380 ns. The other endpoints
drift at most 1.859 ns at placement. The miss is now listed
(``stage_margins``) and not mended; recovery itself passes with 2.073 ns.

``make flow_release`` then collected the set-up, the cell lists, the layer
RC report with its rejected values, and the stage margins with the drift
behind them into the release build's ``flow_release`` folder.

Not checked
-----------

Paths through the SRAMs, their power and their share of the drop are
estimates on typical views. The clock gates' own clock pins, which sign-off
does not count, were read only by the scratch session of run 29 (122.9 ps
at tt).
