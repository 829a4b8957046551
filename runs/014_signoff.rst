.. ===========================================================================
.. 014_signoff.rst
.. Run 14, the second whole sign-off run
.. ===========================================================================

=====================================
Run 14: the second whole sign-off run
=====================================

Run 14 takes the fixes of run 12 into the flow: npc padding of ``and2_0`` and
``conb_1`` from the kit's cell layouts, extraction of each corner with the
kit's rules, 20% of each slew and load limit kept in hand, and the lockup
latches and unread APB bits listed under ``[[allow]]``. The flow was built
from an empty folder at 8 threads in 6 minutes 40 seconds.

The first whole ``signoff run signoff/htt_tunnel.toml --record`` was started
before ``make handoff`` had written the GDS, so its drc and lvs groups found
no file and the run ended in SIGNOFF FAIL with every other group passed. The
two groups were then run alone on the GDS (``--only drc,lvs``, own output
folder), and both passed. ``make signoff`` now builds the GDS before it starts
sign-off, and its whole run on the same layout is given at the end.

The route stage's summary, at ss and ff in the ``func`` mode with propagated
clocks:

::

                               setup ss    TNS ss  hold ss  hold ff   slew    cap
    global route                 -1.175    -1.175    0.089   -0.043    247     28
    round 1                       0.330     0.000    0.393    0.086      0      1 overflow 2523
    round 2                       0.701     0.000    0.433    0.087      0      0 overflow 2494
    extracted, round 1            0.640     0.000    0.431    0.089      8      0
    extracted, round 2           -0.077    -0.077    0.519    0.104      0      0
    extracted, round 3            0.080     0.000    0.522    0.105      0      0
    cells added before routing               9770

    router violations at the end                0
    antenna violations                          0
    antenna diodes                            626

The repair rounds on the extraction move setup by up to 0.7 ns from round to
round, because each round reroutes the nets it touches in a congested band.
The stage ends when both corners meet; the last round met with +0.080 ns.

The main lines of the first whole run's report:

::

    PASS  size         2 of 2 items passed, 15 s
            note: the design has 71329 of the 172000 cells planned
    ERROR drc          0 of 1 items passed, 43 s
            error run: files.gds: there is no file build/route/htt_tunnel.gds
    ERROR lvs          0 of 1 items passed, 43 s
            error run: files.gds: there is no file build/route/htt_tunnel.gds
    PASS  structure    7 of 7 items passed, 46 s
            note: latches that are listed: 2
            note: unread inputs that are listed: 6
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  antenna      1 of 1 items passed, 383 s
    PASS  crossings    5 of 5 items passed, 406 s
    PASS  power        4 of 4 items passed, 738 s
    PASS  bench        14 of 14 items passed, 742 s
    PASS  ir           2 of 2 items passed, 838 s
    PASS  gatesim      20 of 20 items passed, 844 s
    PASS  electrical   19 of 19 items passed, 939 s
    PASS  slack        42 of 42 items passed, 942 s
    PASS  routing      6 of 6 items passed, 1041 s
    PASS  mutants      2 of 2 items passed, 1100 s
            note: survivor 110 (control): rtl/htt_queue.sv:233: bit 0 of 'lines_left - 2'd1' stuck at 1, ...
    SIGNOFF FAIL htt_tunnel (not signed off): 27 passed; failed: drc, lvs; ...

and of the run of the two deck groups alone:

::

    PASS  lvs          11 of 11 items passed, 915 s
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8,
                  sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
    PASS  drc          3 of 3 items passed, 1801 s
            note: density was not checked
    SIGNOFF PARTIAL htt_tunnel (not signed off): 2 passed; not run: ...

The npc.2 fault of run 12 is gone with the padding, and no pin is over its
slew limit. The DRC deck does not look inside the SRAMs and did not check
density.

The following table gives sign-off's worst slack in each mode and corner,
from its timing reports of this run.

=====  ============  ==========  ==========
mode   corner        setup ns    hold ns
=====  ============  ==========  ==========
func   ss_100C_1v60  +0.403      +0.523
func   tt_025C_1v80  +2.812      +0.217
func   ff_n40C_1v95  +3.292      +0.103
shift  ss_100C_1v60  +6.673      +0.523
shift  tt_025C_1v80  +8.349      +0.195
shift  ff_n40C_1v95  +9.014      +0.103
=====  ============  ==========  ==========

The worst ``func`` setup path ends at ``u_rx_b.u_window.claim``, the window
match of the B receive unit. Static IR drop is 9.83 mV (0.55%) on VPWR and
9.62 mV (0.53%) on VGND with the supplies fed over the 292 met5 pin shapes;
power is 281.71 mW as sign-off estimates it from the workload's activity.

Sign-off's extracted slack against the flow's (``make stage_slack``, func,
ss, 59,365 endpoints, drift being the stage's slack less sign-off's, over the
1,000 endpoints worst at sign-off):

==============  =======  ========  =======  =======
stage           mean     std dev   p99      max
==============  =======  ========  =======  =======
placement       +0.620   0.247     +1.268   +2.234
clock tree      +0.590   0.164     +1.129   +1.797
global route    -0.228   0.222     +0.300   +0.595
detailed route  -0.168   0.067     -0.092   +0.016
==============  =======  ========  =======  =======

With the kit's rules the detailed-route drift fell from a p99 of +0.199 ns
(run 12, the platform's rule set) to -0.092 ns: the flow's extraction is now
slightly pessimistic against sign-off's, and the routed design gains about
0.3 ns at sign-off.

The first layer RC fit (``make layer_rc_fit``) on this run's routed design
brought the global-route estimate of the 200 worst setup paths from a worst
error of 10.44% (mean 2.49%) with the platform's values to 5.88% (mean
1.46%), but three paths stay above the fit's 5% bound, so it was not adopted.

The hand-off views (``make handoff``) were written from this run's routed
database in one minute: the abstract, netlist, SPEF and a timing model for
each corner, the SDC and the GDS. A spot check of ``a_tx_data[0]`` gives a
clock-to-output of 6.54 ns in the slow model and 2.27 ns in the fast one.

``make signoff`` then ran on the same layout: the route stage and the GDS
were up to date, and the whole sign-off run took 52 minutes at 8 threads and
passed every group.

::

    PASS  structure    7 of 7 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 182 s
    PASS  bench        14 of 14 items passed, 258 s
    PASS  antenna      1 of 1 items passed, 887 s
    PASS  electrical   19 of 19 items passed, 983 s
    PASS  slack        42 of 42 items passed, 987 s
    PASS  gatesim      20 of 20 items passed, 1000 s
    PASS  ir           2 of 2 items passed, 1207 s
    PASS  routing      6 of 6 items passed, 1325 s
    PASS  lvs          11 of 11 items passed, 1370 s
    PASS  mutants      2 of 2 items passed, 1492 s
    PASS  drc          3 of 3 items passed, 2280 s
    PASS  sdc          23 of 23 items passed, 3126 s
    SIGNOFF PASS htt_tunnel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures, written to ``runs/signoff.csv``, equal those of the first run.
The project's checks that followed gave:

::

    check_floorplan: no check failed, 2 open in signoff/pending
    scan shift: 16 passed, 0 failed
    xprop: 19 passed, 0 failed
    layer rc     global route error, platform worst 10.44% mean 2.49%, used worst 5.88% mean 1.46%: fail
    make signoff: failed: layer_rc_fit

The two open floorplan rows (aspect ratio 1.456:1, utilization 44.0%) and the
layer RC fit keep the design from being signed off. ``make signoff`` now also
fails while any row stands in ``signoff/pending``.
