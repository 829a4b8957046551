.. ===========================================================================
.. 022_release.rst
.. Run 22, release 1.0 from a fresh clone
.. ===========================================================================

=======================================
Run 22: release 1.0 from a fresh clone
=======================================

Run 22 is ``make signoff`` at 8 threads on a fresh clone of commit 3828053
with an empty build folder and a bare environment. It built the layout to
GDS, the ECO stage, the hand-off views, ran the whole sign-off with
``--record`` and then the project's checks, in 94 minutes. The layout is the
one that the development run of the same flow gave, so the committed views
matched the rebuilt ones (sign-off's ``rebuilt``: 9 of 9).

The route stage met its margins on the global routes by the third round and
went to extraction with one slew miss. The router's repair on extracted wires
mended it, and setup fell from +1.334 to +0.654 ns on the flow's extraction,
still above the 0.049 ns margin. The ECO stage found nothing to mend and
wrote the routed design unchanged.

::

                               setup ss    TNS ss  hold ss  hold ff   slew    cap
    global route                  0.392     0.000   -0.166   -0.071    216     35
    round 1                       1.278     0.000    0.497    0.101      6      1 overflow 5053
    round 2                       1.250     0.000    0.510    0.101      0      0 overflow 653
    round 3                       1.152     0.000    0.534    0.099      2      1 overflow 980
    extracted, before repair      1.334     0.000    0.497    0.097      1      0
    extracted, after repair       0.654     0.000    0.497    0.098      0      0
    cells added before routing               4300

    router violations at the end                0
    antenna violations                          0

Sign-off
--------

The main lines of the sign-off report:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 5 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  bench        14 of 14 items passed, 519 s
    PASS  coverage     3 of 3 items passed, 871 s
    PASS  gatesim      20 of 20 items passed, 1036 s
    PASS  slack        42 of 42 items passed, 1258 s
    PASS  ir           2 of 2 items passed, 1442 s
    PASS  lvs          11 of 11 items passed, 1467 s
    PASS  mutants      2 of 2 items passed, 1822 s
            note: survivor 110 (control): rtl/htt_queue.sv:233: bit 0 of 'lines_left - 2'd1' stuck at 1
    PASS  drc          3 of 3 items passed, 2367 s
    PASS  exceptions   3 of 3 items passed, 3998 s
    PASS  clocks       16 of 16 items passed, 3999 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 5.824e+06 (at most 5.32e+06) [open: ...]
    SIGNOFF OPEN htt_tunnel (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record

Its figures: setup +0.700 ns at ss in ``func`` (+11.034 ns in ``shift``),
hold +0.098 ns at ff and +0.493 ns at ss, clock latency 5.058 ns and port
skew 0.381 ns at ss, static drop 0.54% of the supply, 279.6 mW, DRC and LVS
clean, 30 of 30 mutants and 19 of 20 control mutants caught, lines 99.9% and
branches 99.3% covered, 5.0 cycles a write and 7 cycles of forwarding
latency.

``signoff run --release`` on the same build (own output folder) ended in
SIGNOFF FAIL (exit 1): 30 groups passed, ``record`` included (17 of 17 figures within 2% of ``runs/signoff.csv``), and ``goals`` failed on the outline goal alone, since the release bars allow nothing open.

Project checks
--------------

``make signoff`` ended ``not signed off: layer_rc_fit pending(4)``. The
floorplan check passed every item but the listed aspect ratio (1.456:1) and
utilization (45.2%), with 86,159 placed cells. Both netlist simulations
passed, the scan shift with every macro deselected (12 of 12). The layer RC
fit missed: 5.03% worst on a fresh global route of this layout, against
6.21% with the platform's values. ``make port_clock`` put the port registers
within 0.177 ns of the block's mean arrival at ss (limit 0.5 ns with macros).
The hand-off model check agreed with the block within 0.011 ns.

The stage drift, with the margins of runs 14 and 16 applied, is given in the
following table (largest over the 1,000 endpoints worst at sign-off).

========  ==========  ==========  =======
stage     applied ns  drift ns    covered
========  ==========  ==========  =======
place     2.234       2.312       no
cts       1.797       1.168       yes
groute    1.361       1.195       yes
route     0.049       0.028       yes
========  ==========  ==========  =======

The placement margin falls 0.078 ns short, so ``make stage_slack`` now
compares the applied margins with the drift and lists that miss. The next
margin at placement would be 2.312 ns.

Not checked
-----------

The outline goal, aspect ratio and utilization are open (runs 7, 17 and 18),
and so are the layer RC fit and the placement margin. Paths through the
SRAMs, their power and their share of the drop are estimates on typical
views.
