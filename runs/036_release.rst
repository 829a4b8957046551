.. ===========================================================================
.. 036_release.rst
.. Run 36, release 1.3 from a fresh clone
.. ===========================================================================

=======================================
Run 36: release 1.3 from a fresh clone
=======================================

Run 36 is ``make signoff`` at 8 threads on a fresh clone of commit cbb4fc7
with an empty build folder and a bare environment, in 68 minutes. The flow
is release 1.2's with the reset tree built at placement and kept from
timing repair, and the reset ports timed with the expected insertion at
placement (runs 33 to 35). The layout equals run 34g's, so the committed
views matched the rebuilt ones (sign-off's ``rebuilt``: 9 of 9).

The route stage met its margins on the global routes in round 3 and went
to extraction with no slew or load miss; the ECO stage found nothing to
mend and wrote the routed design unchanged.

::

                               setup ss    TNS ss  hold ss  hold ff   slew    cap
    global route                 -0.374    -3.047    0.067   -0.008    443    130
    round 1                       1.244     0.000    0.391    0.091     16      4 overflow 1895
    round 2                       1.204     0.000    0.456    0.105      0      1 overflow 1633
    round 3                       1.134     0.000    0.459    0.103      0      0 overflow 1975
    extracted, before repair      1.047     0.000    0.457    0.102      0      0
    ECO, input                    1.045     0.000    0.457    0.102      0      0
    cells added before routing               9178

Sign-off
--------

Sign-off ended in SIGNOFF OPEN: 29 groups passed and ``goals`` was open on
the listed outline goal. The main lines of the report:

::

    PASS  rebuilt      9 of 9 items passed, 5 s
    PASS  equiv        6 of 6 items passed, 255 s
    PASS  bench        14 of 14 items passed, 490 s
    PASS  electrical   19 of 19 items passed, 895 s
    PASS  slack        42 of 42 items passed, 897 s
    PASS  ir           2 of 2 items passed, 912 s
    PASS  lvs          11 of 11 items passed, 1238 s
    PASS  mutants      2 of 2 items passed, 1397 s
            note: survivor 110 (control): rtl/htt_queue.sv:233: bit 0 of 'lines_left - 2'd1' stuck at 1
    PASS  drc          3 of 3 items passed, 2042 s
    PASS  clocks       16 of 16 items passed, 2930 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 5.824e+06 (at most 5.32e+06) [open: ...]
    SIGNOFF OPEN htt_tunnel (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record

``signoff run --release`` on the same build, with its own output folder,
ended in SIGNOFF FAIL (exit 1): 30 groups passed, ``record`` included (17 of
17 figures within 2% of ``runs/signoff.csv`` as run 36 recorded them), and
``goals`` failed on the outline goal alone, since the release bars allow
nothing open.

The following table compares run 36 with runs 22 and 30, from sign-off's
figures.

================================  ==============  ==============  ==============
figure                            run 22 (1.0)    run 30 (1.2)    run 36 (1.3)
================================  ==============  ==============  ==============
setup slack, ss, ``func``         +0.700 ns       +1.358 ns       +1.119 ns
setup slack, ss, ``shift``        +11.034 ns      +11.002 ns      +9.854 ns
hold slack, ff / ss               +0.098 / 0.493  +0.085 / 0.491  +0.098 / 0.449
clock latency ``clk``, ss         5.058 ns        4.936 ns        6.138 ns
port skew, ss                     0.381 ns        0.335 ns        0.237 ns
clock slew, tt                    118.6 ps        108.4 ps        118.3 ps
clock power                       32.9 mW         39.3 mW         41.8 mW
power                             279.6 mW        286.3 mW        289.0 mW
static IR drop                    0.54%           0.54%           0.56%
placed cells (floorplan check)    86,159          87,469          87,451
utilization at placement          45.2%           45.4%           45.5%
cell area (sign-off)              1.191 mm2       1.245 mm2       1.252 mm2
cells added before routing        4,300           7,842           9,178
DRC, LVS, router violations       0, clean, 0     0, clean, 0     0, clean, 0
================================  ==============  ==============  ==============

The ``clk`` tree came out longer on this placement with the same settings:
29 levels and 3,681 buffers against 23 levels and 4,810 buffers in run 30,
and a mean arrival 1.2 ns later. The path to the latest register holds the
same trunk as run 34a's 24-level tree, and the extra levels are padding
near the leaves (``clkbuf_1`` and delay buffers) that balances the other
branches to the deepest one. The cause of the deeper branch was not traced.

Project checks
--------------

``make signoff`` ended ``not signed off: pending(4)``: every project check
passed, and the four listed rows stand. The floorplan check passed all but
the listed aspect ratio (1.456:1) and utilization (45.5%), the scan shift
passed 16 chains with all 12 macros deselected, the reset-unknown
simulations passed 19 of 19 in both runs, the port registers lay within
0.134 ns of the mean arrival at ss, and the hand-off models agreed with the
block within 0.014 ns on the 183 of 204 rows with a path in both (0.05 ns
allowed).

``make stage_slack`` passed, with every margin covering its drift against
sign-off's extraction:

::

    run      seed   reference     place     cts  groute   route
    this                          1.528   1.247   1.229   0.096
    applied margins               2.353   3.380   2.301   0.103

The placement drift of release 1.2, 2.677 ns on reset recovery checks, is
gone: the worst recovery slack on the tree's pins is 3.769 ns at sign-off
(2.073 ns in run 30), no pin of the tree is among the 1,000 worst
endpoints, and the largest placement drift lies on a data path
(``u_rx_b.in_data[112]``). The route figure is 0.007 ns under its
margin and above the bound of 0.127 ns that this run and the sign-off runs
14, 16, 22 and 27a give, so the next release should apply that bound.

The layer RC fit missed at 10.23% worst (mean 3.04%, 40 of 200 paths over
5%), listed. Its worst paths are now the short bridge inputs into
``u_rx_br.in_data`` (1.0 to 1.6 ns of data path), where the estimate errs
both ways by up to 10%, and three of the fitted values sit at the ends of
their physical ranges (met2 and met3 capacitance high, met4 low). Run 30's
fit reached 6.22% on its own layout.

``make flow_release`` collected the set-up, the cell lists, the rejected
layer RC fit with its report and the margins with their drift into the
release build's ``flow_release`` folder.
