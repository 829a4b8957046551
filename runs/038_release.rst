.. ===========================================================================
.. 038_release.rst
.. Run 38, release 1.4 from a fresh clone
.. ===========================================================================

=======================================
Run 38: release 1.4 from a fresh clone
=======================================

Run 38 is ``make signoff`` at 8 threads on a fresh clone of commit 6fb4e36
with an empty build folder and a bare environment, in 74 minutes. The flow
is release 1.3's with the ``clk`` tree built below two roots, one for the
south band and one for the macro rows (run 37), and the route and ECO
stages aiming at the route-stage bound of 0.127 ns. Placement equals run
36's, and the layout equals run 37b's, so the committed views matched the
rebuilt ones (sign-off's ``rebuilt``: 9 of 9).

The route stage met its margins on the global routes in every round and
went to extraction with no slew or load miss. The ECO stage found nothing
to mend and wrote the routed design unchanged.

::

                               setup ss    TNS ss  hold ss  hold ff   slew    cap
    global route                  0.683     0.000    0.253   -0.027    392     77
    round 1                       1.300     0.000    0.461    0.093      0      0 overflow 1582
    round 2                       1.291     0.000    0.465    0.092      0      0 overflow 1285
    round 3                       1.232     0.000    0.464    0.098      0      0 overflow 1343
    extracted, before repair      1.482     0.000    0.458    0.091      0      0
    ECO, input                    1.409     0.000    0.458    0.091      0      0
    cells added before routing               7792

Sign-off
--------

Sign-off ended in SIGNOFF OPEN: 29 groups passed and ``goals`` was open on
the listed outline goal. The main lines of the report:

::

    PASS  rebuilt      9 of 9 items passed, 8 s
    PASS  equiv        6 of 6 items passed, 355 s
    PASS  bench        14 of 14 items passed, 593 s
    PASS  electrical   19 of 19 items passed, 1201 s
    PASS  slack        42 of 42 items passed, 1209 s
    PASS  ir           2 of 2 items passed, 1430 s
    PASS  lvs          11 of 11 items passed, 2021 s
    PASS  mutants      2 of 2 items passed, 2112 s
    PASS  clocks       16 of 16 items passed, 2922 s
    PASS  drc          3 of 3 items passed, 3066 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 5.824e+06 (at most 5.32e+06) [open: ...]
    SIGNOFF OPEN htt_tunnel (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record

``signoff run --release`` on the same build, with its own output folder,
ended in SIGNOFF FAIL (exit 1) after 50 minutes: 30 groups passed, ``record``
included (17 of 17 figures within 2% of ``runs/signoff.csv`` as run 38
recorded them), and ``goals`` failed on the outline goal alone, since the
release bars allow nothing open.

The following table compares run 38 with runs 30 and 36, from sign-off's
figures.

================================  ==============  ==============  ==============
figure                            run 30 (1.2)    run 36 (1.3)    run 38 (1.4)
================================  ==============  ==============  ==============
setup slack, ss, ``func``         +1.358 ns       +1.119 ns       +1.460 ns
setup slack, ss, ``shift``        +11.002 ns      +9.854 ns       +11.968 ns
hold slack, ff / ss               +0.085 / 0.491  +0.098 / 0.449  +0.085 / 0.456
clock latency ``clk``, ss         4.936 ns        6.138 ns        4.777 ns
``pclk`` arrival, ss, ``shift``   n/a             0.903 ns        1.103 ns
port skew, ss                     0.335 ns        0.237 ns        0.261 ns
clock skew, ss                    n/a             0.572 ns        0.649 ns
clock slew, tt                    108.4 ps        118.3 ps        111.3 ps
clock power                       39.3 mW         41.8 mW         39.0 mW
power                             286.3 mW        289.0 mW        286.0 mW
static IR drop                    0.54%           0.56%           0.55%
placed cells (floorplan check)    87,469          87,451          87,451
utilization at placement          45.4%           45.5%           45.5%
cell area (sign-off)              1.245 mm2       1.252 mm2       1.243 mm2
wire length                       n/a             6.351 m         6.258 m
cells added before routing        7,842           9,178           7,792
DRC, LVS, router violations       0, clean, 0     0, clean, 0     0, clean, 0
================================  ==============  ==============  ==============

The shorter tree gave back 0.341 ns of setup slack, because 5% OCV on 1.36
ns less of uncommon clock path costs less at every register pair, and the
``shift`` mode gained 2.1 ns. The clock skew over all registers rose from
0.572 to 0.649 ns and the port skew from 0.237 to 0.261 ns, both inside
their limits. The ``pclk`` tree, which the split does not touch, came out
0.2 ns later (6 levels against 4), with its 77 port registers within 9 ps
of each other.

Project checks
--------------

``make signoff`` ended ``not signed off: pending(4)``: every project check
passed, and the four listed rows stand. The floorplan check passed all but
the listed aspect ratio (1.456:1) and utilization (45.5%), the scan shift
passed 16 chains with all 12 macros deselected, the reset-unknown
simulations passed 19 of 19 in both runs, the port registers lay within
0.155 ns of the mean arrival at ss (``a_tx_``; 0.3 ns allowed), and the
hand-off models agreed with the block within 0.045 ns on 184 rows (0.05 ns
allowed). The worst row is ``a_tx_`` input setup at ss in ``func``, 2.705
ns in the block against 2.660 ns in the model. Run 36's worst row was 0.014
ns.

``make stage_slack`` passed, with every margin covering its drift against
sign-off's extraction:

::

    run      seed   reference     place     cts  groute   route
    this                          1.341   1.358   1.237   0.058
    applied margins               2.353   3.380   2.301   0.127

The layer RC fit missed at 8.38% worst (mean 2.12%, 14 of 200 paths over
5%), listed. Its worst paths are still the short bridge inputs into
``u_rx_br.in_data``, which err by up to 8.4% in both directions, and the
next are long internal paths that the estimate reads 5 to 6% fast with
every resistance at the top of its range. The platform's values give 12.96%
on the same route.
