.. ===========================================================================
.. 020_layer_rc.rst
.. Run 20: the third layer RC fit
.. ===========================================================================

==============================
Run 20: the third layer RC fit
==============================

Run 20 fits the layer RC again on the routed design of run 14 (route run
``37829867fc6c``), with ``make layer_rc_fit`` at 2 threads. No stage was
rebuilt. Fit 1 (run 14) missed the 5% bound on three of the 200 worst setup
paths. Fit 2, a joint minimax over layer C, layer R and via R, reached 5.47%,
and only values far outside what the kit gives reached 4.99%. Neither was
adopted.

1. Cause and fix
================

Two causes were named for those misses. First, the fit read the routed
database's global routes, which are stale for 270 nets that the route stage's
repair moved. A global route over drawn wires keeps the stored routes (it
returned at once with the same stale nets), so the fit now removes the wire
and guides of every signal net in its own session and routes the netlist
again. It then checks that every net that had wire was routed anew. Second,
the global route was said to place nets on other layers and at other lengths
than the router. The new route takes the route stage's layer ranges, layer
adjustments and default share of critical nets, and is timed with the flow's
wire values, as the route stage's is.

Every fitted value is now held within a range taken from the kit (the
technology LEF and the slow and fast rules), given in the plan, section 13.2.
The joint minimax now moves C and R of every layer within those ranges, with
at most 30% a round, and the vias stay at the LEF's resistance a cut. The
make target then checks the fit in a second session on the global route
that its own values give, and keeps it only if it holds there too.

2. Results
==========

The following table gives the agreement of the global routes, as the
estimate lays them, with the routed wire of the 1,325 path nets.

========================================  ========  =======  =======
item                                      routed    stored   new
========================================  ========  =======  =======
met1 length, um                           41,212    47,055   43,752
met2 length, um                           34,089    38,739   35,107
met3 length, um                           29,487    54,547   52,939
met4 length, um                           18,715    35,240   34,720
nets within 25% of their routed length    n/a       23.6%    23.1%
median length over routed                 n/a       1.36     1.38
routed wire on the same layer             n/a       82.3%    81.6%
========================================  ========  =======  =======

The new route is no closer to the router than the stored one, which the route
stage made with the same settings. Both put nearly twice the routed length of
these nets on met3 and met4, since the global router lifts critical nets to
the upper layers and the router keeps more of them on met1 and met2. The
lengths that ``report_wire_length`` gives for the global routes tell the same
(1.31 to 1.34 times the routed total).

The following table gives the error of the data path delay on the 200 paths,
before and after.

========================================  ======  =====  =======
estimate                                  worst   mean   over 5%
========================================  ======  =====  =======
stored route, platform values (run 14)    10.44%  2.49%  16
stored route, fit 1 (run 14)              5.88%   1.46%  3
new route, platform values                8.31%   1.62%  4
new route, fit                            4.09%   1.95%  0
route timed with the fit, fit             5.26%   1.86%  3
========================================  ======  =====  =======

The fit, all within range, is below. It was rejected
(``build/layer_rc/layer_rc.rejected.tcl``), so ``flow/layer_rc.tcl`` was not
written.

=====  ========  ========
layer  C fF/um   R ohm/um
=====  ========  ========
met1   0.2209    1.165
met2   0.1649    1.165
met3   0.2062    0.222
met4   0.1336    0.127
=====  ========  ========

Lines from the two sessions:

::

    layer rc     global route error, platform worst 8.31% mean 1.62%, used worst 4.09% mean 1.95%,
                 0 values outside their range: pass
    layer rc     global route error, platform worst 6.78% mean 1.84%, used worst 5.26% mean 1.86%,
                 0 values outside their range: fail
    layer rc     data path error over 5% on 3 paths

On the route timed with the fit, the worst paths end at
``u_q_br.lines_left[1]``, ``u_q_br.read_enable`` and ``u_q_br.lines_left[0]``,
estimated 5.2% to 5.3% slow.

3. Why the fit misses
=====================

The new global route changes with the wire values that time it. The
following runs were made by hand, on copies of the fit script, to see by how
much. Three routes of the same netlist, timed with the platform's values, the
fit and a refit (4.39% on the route timed with the fit, then 7.11% on its own
route), were saved and each set of values was judged on each. The following
table gives the worst error.

=====================  =========  =========  =========
values                 route P    route 1    route 2
=====================  =========  =========  =========
platform               8.31%      7.70%      7.94%
fit                    4.09%      5.73%      6.00%
refit                  4.41%      5.05%      5.74%
=====================  =========  =========  =========

Route P is timed with the platform's values, route 1 with the fit and route 2
with the refit, each in a new session (the overflow differs from the fit's own
sessions, 2,493 and 2,660 against 2,657 and 3,010, because the estimates
before the route also differ). Under the fit, one path's error moves by up to
5.8% from one route to another (2.3% rms), more than the bound leaves. A
minimax over all three routes on the linear model of the path errors reaches
4.93%, with no margin, and was not carried further.

With critical nets off (``global_route -critical_nets_percentage 0`` in a copy
of the script), the global route was the same whatever the wire values
(overflow 3,104 in both sessions). A fit on it reached 3.96% (mean 1.33%) and
gave the same figure on its own route, all values within range. The route and
global route stages route with the default share of critical nets, so this
does not stand for the flow as it is. Routing those stages without critical
nets would need a new layout, and a fit on it.

4. Checks seen to fail
======================

Each check of the fit was run once on a bad input:

- The platform's values (``LAYER_RC_CHECK`` set to the platform's file):
  8.31% and three vias outside their range (mcon, via2, via3), so the check
  failed.
- A passing fit of the run without critical nets, with via3 set to the
  platform's 0.377 ohm: 4.01% worst, but one value outside its range, so the
  check failed.
- A copy of the script that leaves the wires in place: the global route
  routed 0 of the 107,256 nets that had wire, and the run stopped.
- The range readers, given the technology LEF as rules and a cell LEF as the
  technology LEF: each stopped with an error.
- The fit itself: the second session failed it, and the make target renamed
  it ``layer_rc.rejected.tcl``.

5. Not checked
==============

The runs used 2 threads. A global route at 1 and at 2 threads gave the same
routes, but the flow's 8 threads were not tried. The fit was judged on the
same 200 paths that it was fitted to. The placement estimates in the fitted
file take the layer values mixed by routed length along x and y, so they
stay within range, and then err by up to 21.4% (mean 9.8%), against 27.8%
with the platform's values. Fit 1 had fitted them to placement length instead
(5.6%), with values beyond any layer's range. The fast corner keeps the
slow-corner values, as before.
