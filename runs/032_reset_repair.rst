.. ===========================================================================
.. 032_reset_repair.rst
.. Run 32, the reset net in the route stage's repair
.. ===========================================================================

==================================================
Run 32: the reset net in the route stage's repair
==================================================

Release 1.2 (run 30) missed its placement margin on the recovery checks of
reset pins (runs/030_release.rst). Run 32 replayed the route stage's repair
on the global routes from run 30's global-route database, at 6 threads, in a
scratch copy of the route stage that prints the recovery slack of
``u_q_br.u_order.pending[26]`` at ss after each step and stops before
detailed routing. The copy is a measurement, not part of the flow, and is
not committed. Its repair rounds reproduced run 30's exactly (setup 1.150,
1.442 and 1.325 ns, overflow 1,123, 1,034 and 942).

A second replay added the router's plain estimate model (the hook
``tools/estimate_options.tcl``) to the same copy, so that every estimate of
the stage lays the global routes as they stand.

=========================  ================  ================
recovery slack at ss, ns   default model     plain model
=========================  ================  ================
global route               3.666             3.954
round 1, repaired          4.536             4.900
round 1, routed again      4.269             4.921
round 2, repaired          1.928             4.864
round 2, routed again      1.816             4.805
round 3, routed again      1.754             4.613
=========================  ================  ================

=========================  ================  ================
setup repair, ss           default model     plain model
=========================  ================  ================
round 1 buffers            -1,655 / +2,709   -2,279 / +2,780
round 2 buffers            -2,063 / +3,128   -806 / +890
setup after rounds 1-3     1.150, 1.442,     1.563, 1.643,
                           1.325 ns          1.285 ns
overflow after rounds 1-3  1,123, 1,034,     1,423, 2,149,
                           942               2,255
=========================  ================  ================

The drop comes from the second round's setup repair, which aims at the
global-route margin of 2.301 ns and rebuilt the buffering of the reset net
along with 3,128 other insertions. Under the plain model the second round
changed a quarter as many buffers and left the reset path above 4.6 ns, at
the cost of twice the overflow. One replay of each does not show how far
that holds, and the plain model would change every stage's estimate and the
drift behind the margins, so nothing was adopted.
