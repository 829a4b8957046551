.. ===========================================================================
.. 028_release.rst
.. Run 28, release 1.1 from a fresh clone
.. ===========================================================================

=======================================
Run 28: release 1.1 from a fresh clone
=======================================

Run 28 is ``make signoff`` at 8 threads on a fresh clone of commit bea9a17
with an empty build folder and a bare environment, in 72 minutes. The flow is
that of runs 27a to 27f: run 22's floorplan, leaves of 24 registers, ports
timed against the expected tree at placement, global routes without critical
nets, the margins of the bound over runs 27a to 27e, and the ECO stage's new
keep rule. The layout equals run 27f's, so the committed views matched the
rebuilt ones (sign-off's ``rebuilt``: 9 of 9).

The route stage met its margins on the global routes in round 2 and went to
extraction with 25 slew misses and one load miss on the scan enable tree,
which its repair on extracted wires left in place. The ECO stage mended them
in one round (7 cells added, 5 resized).

::

                               setup ss    TNS ss  hold ss  hold ff   slew    cap
    global route                  0.733     0.000    0.245   -0.017    452    125
    round 1                       1.242     0.000    0.459    0.092      5      2 overflow 1395
    round 2                       1.395     0.000    0.487    0.100      0      0 overflow 8392
    round 3                       1.365     0.000    0.472    0.103      0      0 overflow 8467
    extracted, before repair      1.314     0.000    0.437    0.103     27      1
    extracted, after repair       1.324     0.000    0.508    0.105     25      1
    ECO, round 1                  1.324     0.000    0.508    0.105      0      0
    cells added before routing               9662

Sign-off
--------

Sign-off ended in SIGNOFF FAIL: 28 groups passed, ``goals`` was open on the
listed outline goal, and ``clocks`` failed on the clock pin slew at tt. The
main lines of the report:

::

    PASS  rebuilt      9 of 9 items passed, 6 s
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  bench        14 of 14 items passed, 653 s
    PASS  coverage     3 of 3 items passed, 862 s
    PASS  slack        42 of 42 items passed, 944 s
    PASS  ir           2 of 2 items passed, 1066 s
    PASS  lvs          11 of 11 items passed, 1512 s
    PASS  mutants      2 of 2 items passed, 1553 s
            note: survivor 110 (control): rtl/htt_queue.sv:233: bit 0 of 'lines_left - 2'd1' stuck at 1
    PASS  drc          3 of 3 items passed, 2513 s
    FAIL  clocks       14 of 16 items passed, 2860 s
            fail slew/func/tt_025C_1v80: 157.62 ps (at most 150), u_q_br.g_entry[53].header_q[50]$_DFF_P_/CLK; 16 of 27073 pins over
            fail slew/shift/tt_025C_1v80: 157.62 ps (at most 150), u_q_br.g_entry[53].header_q[50]$_DFF_P_/CLK; 16 of 27073 pins over
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 5.824e+06 (at most 5.32e+06) [open: ...]
    SIGNOFF FAIL htt_tunnel (not signed off): 28 passed; failed: clocks; open: goals; not applicable: frozen, levels, faults, record

The clock slew miss was not in the pending list at the time of the run, so
the verdict is FAIL; it is listed now, with its cause. ``signoff run
--release`` on the same build (own output folder) ended in SIGNOFF FAIL (exit
1): 29 groups passed, ``record`` included (17 of 17 figures within 2% of
``runs/signoff.csv``), and ``clocks`` and ``goals`` failed, since the release
bars allow nothing open. The following table
compares run 28 with run 22, from sign-off's figures.

================================  ==============  ==============
figure                            run 22          run 28
================================  ==============  ==============
setup slack, ss, ``func``         +0.700 ns       +1.304 ns
setup slack, ss, ``shift``        +11.034 ns      +10.797 ns
hold slack, ff / ss               +0.098 / 0.493  +0.106 / 0.504
clock latency ``clk``, ss         5.058 ns        5.510 ns
port skew, ss                     0.381 ns        0.404 ns
clock slew, tt                    118.6 ps        157.6 ps (fail)
clock power                       32.9 mW         33.3 mW
power                             279.6 mW        280.5 mW
static IR drop                    0.54%           0.54%
placed cells (floorplan check)    86,159          87,469
utilization at placement          45.2%           45.4%
cell area (sign-off)              1.191 mm2       1.243 mm2
cells added before routing        4,300           9,662
DRC, LVS, router violations       0, clean, 0     0, clean, 0
================================  ==============  ==============

Project checks
--------------

``make signoff`` ended ``not signed off: signoff pending(4)``: every project
check passed or was pending. The stage drift against sign-off's extraction
was 1.679, 1.749, 1.481 and 0.047 ns at placement, clock tree, global route
and route, each inside its margin (2.353, 3.380, 2.301 and 0.103 ns), so the
``stage_margins`` row is gone. The layer RC fit missed: 6.64% worst with 30
of 200 paths over 5% (listed). The floorplan check passed all but the listed
aspect ratio (1.456:1) and utilization (45.4%). The scan shift passed 16
chains with all 12 macros deselected, the reset-unknown simulations passed,
the port registers lay within 0.327 ns of the mean arrival at ss, and the
hand-off models agreed with the block within 0.038 ns on 184 rows.

Not checked
-----------

The clock tree of run 28 is 0.45 ns longer than run 22's, against the 0.06
ns shorter that run 24 measured for leaves of 24 registers on run 22's
placement. On the placement at the new 2.353 ns margin the tree came out
longer and wider: 4.846 ns mean early arrival and 0.613 ns spread at ss after
the tree stage in run 27f, against 4.449 ns and 0.244 ns when the same seed
was placed at the 2.234 ns margin of release 1.0 and its tree built (both
stages by hand at 4 threads). The tree stage rerun at its old 1.797 ns margin
on run 27f's placement gave the same arrivals as at 3.380 ns. What in the
placement lengthens the tree was not traced, and the clock slew miss is not
mended. Paths through the SRAMs, their power and their
share of the drop are estimates on typical views.
