.. ===========================================================================
.. 045_length_bounds.rst
.. Run 45, long nets held near their shortest length, and the estimate
.. models on run 44
.. ===========================================================================

=====================================================================
Run 45: long nets held near their shortest length (not adopted)
=====================================================================

Release 1.5 (run 44) left the layer RC fit at 5.48% worst, 5 of 200 paths
over the bound. Run 45 tried to remove the part of that error that comes
from long nets that the global route leads round crowded rows, and three
fit sessions on run 44 compared the router's estimate models. Neither
change was adopted. All sessions ran at 8 threads.

The cause looked for
--------------------

On run 44 the worst queue path, into ``u_q_a.consume_beats[2]``, has one
net from a repeater at x = 705 um to a register and an antenna load at
x = 2,046 um, all three pins within 8 um of y = 246 um. Its half perimeter
is 1,341 um. The route stage's global route led it up to y = 441 um and
back down, round rows that it found crowded on met3, and the router
followed those guides: 1,364 um of met3 and 518 um of met4 with 113 via3
cuts, 1,883 um in all and 0.481 pF extracted. The fit's own new global
route laid the same net straight, which the plain estimate model lays as
1,351 um and the default one as 1,775 um; no single set of layer values
serves this net and the straight ones at once.

Over the 1,145 path nets of run 44, the estimate's length over the routed
one for nets of more than 400 um routed had a median of 1.41 (10% of
nets below 1.21, 10% above 1.53) under the default model and 0.99 (0.93 to
1.09) under the plain one, while the placement's own estimate of the same
nets (half perimeter and Steiner length) gave 0.98 (0.89 to 1.02).

The change tried
----------------

After the long nets get their layer range at the global route stage, each
long net of two or three pins (1,568 of the 1,934; for three pins or fewer
the shortest route is the half perimeter of their box) got a bound on its
total length of 1.1 times its half perimeter plus 10 um, through the
router's hook in ``tools/``. The router routes such nets first and keeps
them within the bound where it can. The route and ECO inputs were
otherwise run 44's, from its clock-tree database.

==========================================  ==============  ==============
figure                                      run 44          run 45
==========================================  ==============  ==============
overflow at global route                    5,343           5,913
wire length at global route (um)            8,372,209       8,364,274
setup at global route, ss (ns)              -0.109          +0.783
cells added before routing                  5,988           5,041
detailed route (minutes)                    9.9             10.7
router violations at the end                0               0
setup on extraction, route stage (ns)       +1.564          +1.502
hold at ff on extraction (ns)               +0.106          +0.100
slew / capacitance misses, route stage      0 / 0           50 / 13
layer RC fit, default model                 5.48% (5 over)  5.75% (7 over)
same, platform values                       9.00%           10.21%
layer RC fit, plain model                   7.55% (21)      8.82% (19)
==========================================  ==============  ==============

The bound shortened the long nets at the global route (0.89 ns more setup
there) but cost the limits: the repair of slew and capacitance does not
buffer a net with a length bound, and 50 pins broke the slew limit after
the route stage, on the scan output nets (2 to 4 mm, from their gates to
the ports), the two lockup outputs and one bridge port net that the antenna
repair loaded with 21 diodes. The fit got worse under both models. With
the long nets held short, the repair left several bridge port nets
unbuffered, so the bridge inputs' paths became one long port net each
(``br_out_data[117]``: 1,182 um, 0.313 pF), and the estimate's length on
those varied as much as before (median 1.43, 1.26 to 1.60, under the
default model). The change was not adopted.

Estimate models on run 44
-------------------------

Three more fit sessions on run 44's routed design changed only how the
global route is turned into an estimate. The router offers two models:
its default, which leads estimated wire round places where every signal
layer along x or y is closed and pulls the rest taut, and a plain one,
which lays each global route as it stands from gcell centre to gcell
centre. The default model with gcell centres, and the plain model with taut
routes, gave the plain model's result to the last figure (7.55%, 21 over),
so the router has these two estimates and no third.

=================================  =====  =====  =======  =========================
estimate model                     worst  mean   over 5%  length over routed, path
                                                          nets under 20 um, median
=================================  =====  =====  =======  =========================
default (the flow's)               5.48%  1.56%  5        1.49
plain                              7.55%  1.95%  21       2.21
default with gcell centres         7.55%  1.95%  21       n/a
=================================  =====  =====  =======  =========================

The plain model lays long nets at their global route's length, but the
router departs from that route by up to 40% on single nets (the queue net
above), and it lays short nets at about twice their routed length, since
each pin is joined to the centre of its 6.9 um gcell. The flow keeps the
default model.

Two more scratch sessions fitted on the global routes stored in run 44's
routed database, without a new route: 6.90% worst under the default model
and 5.77% (8 over) under the plain one. Those routes are the route stage's
last, which the router followed, but they are stale on every net that the
antenna repair changed afterwards (the bridge port nets among them, which
gain diodes), and such a net's estimate is then not a route at all. Neither
is used.

What follows
------------

The fit stays listed at release 1.5's 5.48%. Its error is the spread of
single long nets' routed length about any estimate made before detailed
routing, in both directions, which per-layer values cannot follow. The
figures of this record come from scratch builds that were not kept.
