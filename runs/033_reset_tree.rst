.. ===========================================================================
.. 033_reset_tree.rst
.. Runs 33 to 35, the reset tree and the drift of its flow
.. ===========================================================================

=======================================================
Runs 33 to 35: the reset tree and the drift of its flow
=======================================================

Release 1.2 (run 30) missed its placement margin on the recovery checks of
reset pins, whose buffering the route stage's setup repair rebuilt in its
second round (run 32). Runs 33a to 33c tried three mends on release 1.2's
floorplan at 8 threads, each from the floorplan to the ECO stage, and were
measured with ``make stage_slack`` against the route stage's own extraction
(``REFERENCE_SPEF=build/route/htt_tunnel.slow.spef FINAL_DIR=build/route``).
Runs 34a to 34e are the adopted flow (commit b44f9eb) with placement seeds 1
to 5, measured the same way; run 34a at 8 threads equals run 33c, and runs
34b to 34e ran at 4 threads, two at a time, in folders of their own.

Where the reset net stood
-------------------------

From one synchronizer (``u_reset_sync``) the core reset reaches 2,695
asynchronous set and reset pins, all but one scan data pin behind a test
bypass mux. The synchronizer sat by the ``rst_n`` pin on the west edge, 21
um from it, and the slew repair had laid the net as chains: 12 buffers to
the worst pin at placement and 18 at sign-off in run 30, about 6 ns at ss.
Its recovery checks were the worst endpoints at every stage but the last
(2.520 ns at placement, 2.136 after the tree, 1.045 at global route in
run 30), so every stage's setup repair worked on them and rebuilt the net
as it went.

Trials
------

Run 33a kept the net as placement left it: its buffers and nets under
``dont_touch`` from the clock tree stage on, set free only for the slew,
load and antenna repairs. The recovery checks then fell to 0.590 ns at
global route, the route stage's rounds reached 0.270, 0.241 and 0.410 ns of
setup with 5,206 to 6,191 overflow, and extraction read 0.490 ns. Keeping
the chains only froze their slack low, so run 33a went no further.

Run 33b builds a tree at placement (``flow/reset_tree.tcl``), after the
capture registers move beside the macros and before the scan chains are
stitched. It removes the buffers that global placement put on the net,
splits the pins at the median of the longer side of their box into groups
of at most 24 under a ``buf_8`` at each group's middle, groups those
buffers by at most 6 under ``buf_16`` cells, and moves the bypass mux with
both synchronizer stages to the pin nearest the middle of the pins' box
(1,261 x 350 um). The tree is kept from timing repair from placement's hold
repair on. With the tree alone, before the synchronizer moved, the worst
recovery slack at placement rose from 2.520 to 3.722 ns; with the move, to
4.542 ns. The sign-off reference then held no reset pin among its 1,000
worst endpoints, but one endpoint drifted 6.076 ns at placement: the
bypass mux's input from ``rst_n`` (``_056256_/A1``), 8.277 ns at placement
and 2.201 ns at the end.

That path is bounded from the port with clock latency left out, and its
input delay counts from a register's clock arrival. At placement the
bound drops that register's ideal latency, while after the tree its
propagated arrival counts, so placement read the path 5 ns optimistic. Run
30 had the same 5.821 ns drift there, outside the worst 1,000. Run 33c
gives the reset ports the expected late insertion as input delay at
placement (``place_latency_free_ports`` in ``flow/settings.tcl``), and is
the adopted flow.

=========================  ========  ========  ========  ========
figure                     run 30    run 33a   run 33b   run 33c
=========================  ========  ========  ========  ========
worst recovery, placement  2.520     2.520     4.542     4.542
worst recovery, final      2.073     n/a       n/a       4.018
setup after the tree       n/a       1.705     1.648     1.547
setup, route rounds 1-3    1.150,    0.270,    1.083,    1.025,
                           1.442,    0.241,    1.347,    0.969,
                           1.325     0.410     1.477     1.070
overflow, rounds 1-3       1,123,    5,206,    6,270,    1,232,
                           1,034,    6,104,    1,989,    1,302,
                           942       6,191     3,796     2,167
setup, extracted           1.391     0.490     1.541     1.041
placement drift            2.677     n/a       6.076     1.370
=========================  ========  ========  ========  ========

Times are in ns at ss. Run 30's figures are against sign-off's extraction,
the others against the route stage's own, which read run 30's worst
recovery 0.077 ns lower (1.996 ns). In run 33c the worst endpoints of the
reset tree at the end are the synchronizer's own reset pins from ``rst_n``
(2.034 ns) and the mux input (1.618 ns); the tree's pins start at 4.018
ns.

Seeds of the adopted flow
-------------------------

The following table gives runs 34a to 34e. Drift is the largest over the
1,000 endpoints worst at the reference, in ns, and setup is the route
stage's extracted figure. The ECO stage found nothing to mend in any of
them.

======  ========  =====  =====  ======  =====  ==============  ===============
run     setup ss  place  cts    groute  route  cells added     reset tree,
        final                                  before routing  buffers removed
======  ========  =====  =====  ======  =====  ==============  ===============
34a     +1.041    1.370  1.473  1.265   0.001  7,142           161
34b     +0.953    1.668  1.668  1.528   0.002  4,236           167
34c     +1.307    1.241  1.260  1.154   0.001  5,429           160
34d     +0.911    1.577  1.612  1.521   0.001  3,886           178
34e     +1.331    1.382  1.423  1.084   0.001  4,613           168
======  ========  =====  =====  ======  =====  ==============  ===============

Every run covered the applied margins (2.353, 3.380, 2.301 and 0.103 ns),
and the route stage needed no repair on extracted wires. Over runs 34a to 34e alone the bound of
section 13.3 gives 1.849, 1.864 and 1.791 ns (means 1.448, 1.487 and 1.310
ns; spreads 0.172, 0.161 and 0.206 ns; Student's t of 2.132 for four
degrees of freedom), well below the margins drawn from runs 27a to 27e.

Run 34f (8 threads) is run 34a's flow at those lower margins. Its drift was 1.725,
1.594, 1.552 and 0.001 ns, each inside the lower margins with 0.12 ns or
less to spare, but it added 8,522 cells before routing against 7,142, its
route stage's first round fell to -0.199 ns before the second recovered
1.548 ns, extraction left 10 slew misses, and the ECO stage's round that
mended them rerouted 1,411 nets and took setup from 1.474 to 0.948 ns. The
lower margins saved nothing and left less room, so the flow keeps the
margins of runs 27a to 27e, which exceed both bounds.

The route column measures the route stage against its own extraction and
so only shows that the reference and the stage read the same parasitics;
the detailed-route margin still comes from the sign-off runs. The rows of
runs 34a to 34e join ``runs/stage_drift.csv`` with the reference ``route``
and no route figure, beside those of runs 27a to 27e, so that ``make
stage_slack`` bounds the next run over both flows.

The first release attempt and run 34g
-------------------------------------

Run 35 was ``make signoff`` at 8 threads on a fresh clone of commit
025a0c0, the flow of runs 34a to 34e with their views. It rebuilt run 34a's
layout exactly (sign-off's ``rebuilt``: 9 of 9), and 15 of the first 16
sign-off groups passed, ``slack`` included, but ``electrical`` failed on
``port_buffers``: ``rst_n`` met logic with no buffer between. The keep rule
had traced back from the core reset synchronizer's own reset pins through
the buffer that placement put after ``rst_n``, and the route stage's port
buffering skips a port whose load is kept. The run was stopped 25 minutes
into sign-off, since its layout could not be released.

Commit 2742a80 leaves out of the rule every chain that reaches a port. Run
34g is run 34a's flow with that rule, at 8 threads: ``rst_n`` has its input
buffer again, ``signoff run --only electrical`` passed 19 of 19, and the
drift against the route stage's extraction was 1.571, 1.258, 1.240 and
0.001 ns, each inside its margin. The change also alters what placement's
repair may touch on the ``rst_n`` and ``presetn`` chains, so the placement
and everything after it differ from run 34a's: 9,178 cells added before
routing against 7,142, extracted setup +1.047 ns, worst recovery on the
tree's pins 4.560 ns at placement and 3.636 ns at the end. Runs 34a to 34e
ran with the earlier rule; the two rules differ only on those chains.
