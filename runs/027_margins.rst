.. ===========================================================================
.. 027_margins.rst
.. Runs 27a to 27f, the released flow and its margins
.. ===========================================================================

==================================================
Runs 27a to 27f: the released flow and its margins
==================================================

Run 27a joins the changes of runs 24 to 26 on run 22's floorplan: leaves of
24 registers in the clock tree, placement timed against the expected tree
with the ports' hold delay added there, and every global route without
critical nets. It was built at 8 threads from the floorplan to the ECO stage
at the margins of release 1.0, and timed by sign-off (``--only slack``).
Runs 27b to 27e are the same flow with placement seeds 2 to 5, run by hand
stage by stage at 3 threads into folders of their own and measured against
the route stage's own extraction. Run 27f is run 27a's flow with the margins
that the bound over runs 27a to 27e gives (specification, section 13.3).

The following table gives the runs. Drift is the largest over the 1,000
endpoints worst at sign-off, in ns.

======  =========  ========  =====  =====  ======  =====  ==============
run     reference  setup ss  place  cts    groute  route  cells added
                   final                                  before routing
======  =========  ========  =====  =====  ======  =====  ==============
22      sign-off   +0.700    2.312  1.168  1.195   0.028  4,300
27a     sign-off   +1.403    1.591  1.058  1.154   0.070  5,826
27b     route      +0.907    2.061  1.318  1.163   n/a    7,555
27c     route      +1.042    2.014  2.886  1.887   n/a    4,834
27d     route      +1.117    1.875  1.825  0.961   n/a    5,680
27e     route      +1.402    1.591  1.576  1.698   n/a    6,201
27f     sign-off   +1.304    1.679  1.749  1.481   0.047  9,662
======  =========  ========  =====  =====  ======  =====  ==============

None of runs 27a to 27e needed the route stage's repair on extracted wires,
which had taken 0.68 ns of setup in run 22 and 0.69 ns in run 25a. Their
largest clock-tree drift (run 27c, 2.886 ns) and global-route drift (1.887
ns) come from the route stage's repair rounds on global routes.

At run 27f's margins the clock-tree stage put 10,014 endpoints under repair
and left most of them below the margin, global route overflowed by 4,207
against about 1,600 to 5,500 in runs 27b to 27e, and the route stage ended
with 25 slew misses and one capacitance miss on the scan enable tree
(1.57 ns against 1.50 ns). The ECO stage mended all of them in one round but
set the round aside, because its setup at ss was 6 ps lower (+1.324 against
+1.330 ns, target 0.103 ns), and the stage failed. The ECO stage now keeps a
round whose violation counts are no worse and whose timing is no further
below the targets, so timing above every target counts as met. With that,
run 27f ended with no violation, sign-off setup +1.304 ns and hold +0.106 ns
(ff), and every stage's drift inside its margin (2.353, 3.380, 2.301 and
0.103 ns).

Run 27f was also timed by sign-off's ``clocks`` and ``electrical`` groups;
``electrical`` passed 19 of 19 items. Its hand-off views, rebuilt by
``make views``, passed the model check and are the committed ``views/`` of
release 1.1. The layer RC fit on run 27a's layout reached 5.33% worst with 4
of 200 paths over 5% (platform values 10.10% on the same route), still open.
