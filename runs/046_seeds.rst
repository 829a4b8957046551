.. ===========================================================================
.. 046_seeds.rst
.. Runs 46b to 46e, release 1.5's flow with placement seeds 2 to 5
.. ===========================================================================

===============================================================
Runs 46b to 46e: release 1.5's flow with placement seeds 2 to 5
===============================================================

The stage margins were drawn from runs 27a to 27e, and runs 34a to 34e
measured the flow of release 1.3; no seed of the flow with long nets on
met3 and met4 and a tie cell for every constant load had been run. Runs 46b
to 46e are commit 0c83300 (release 1.5's flow) with placement seeds 2 to 5,
from release 1.5's floorplan to the route stage, each followed by
``make stage_slack`` against the route stage's own extraction and by
``make layer_rc_fit`` (at 4 threads). Run 44, release 1.5 itself, is seed 1.
Runs 46b and 46d ran at 8 threads, 46c and 46e at 7.

Layout and timing
-----------------

=====================================  ======  ======  ======  ======  ======
figure                                 44      46b     46c     46d     46e
=====================================  ======  ======  ======  ======  ======
placement seed                         1       2       3       4       5
overflow at global route               5,343   9,182   9,454   8,670   2,324
setup at global route, ss (ns)         -0.109  +0.830  +0.717  +0.393  +1.447
cells added before routing             5,988   9,503   7,083   8,157   2,963
detailed route (minutes)               9.9     11.6    10.3    13.0    10.5
router violations at the end           0       0       0       0       0
setup on extraction, route stage (ns)  +1.564  +1.260  +1.265  +1.568  +1.604
hold at ff on extraction (ns)          +0.106  +0.099  +0.100  +0.100  +0.105
=====================================  ======  ======  ======  ======  ======

Every run routed with no router violation and met setup and hold on the
route stage's extraction with no repair after routing.

Stage drift
-----------

The drift is the largest over the 1,000 endpoints worst on the reference
extraction, in ns; run 44's is against sign-off's extraction, the others'
against the route stage's.

==============  ======  ======  ======  ======  ======  =========
stage           44      46b     46c     46d     46e     margin ns
==============  ======  ======  ======  ======  ======  =========
placement       1.014   1.247   1.533   2.124   2.847   2.353
clock tree      1.075   1.287   1.258   1.801   2.590   3.380
global route    0.993   1.179   1.022   1.141   1.574   2.301
detailed route  0.063   0.001   0.001   0.001   0.002   0.127
==============  ======  ======  ======  ======  ======  =========

Run 46e's placement drift exceeds its margin by 0.494 ns, on the recovery
checks of nine reset and set pins in ``u_q_b`` (credit counters) and
``u_rx_b`` (``drop_credit``): 4.637 ns of slack at placement, 3.363 ns at
global route and 1.789 ns on the route stage's extraction for
``u_q_b.credit_count[10]``. Its path from the reset synchronizer passes
three buffers of the reset tree and 17 repair buffers between them, 7.15
ns from the synchronizer's output to the pin at ss: 9 were put there by
placement's repair before the tree was kept, and 8 by the route stage's
repair of slew and capacitance, for which the route stage frees the reset
tree (its long wires break the slew limit otherwise). On this placement
the repairs chained buffers along the tree's nets instead of splitting
them. The data endpoints of run 46e drift at most 1.788 ns.
The same mechanism made release 1.2's placement miss; the reset tree built
at placement (release 1.3) took it out of runs 34a to 44, and run 46e shows
that it can return. Neither the margin nor the repair is changed here; the
miss is listed among the known weaknesses.

With runs 46b to 46e, ``runs/stage_drift.csv`` bounds the next run's
placement drift at 2.847 ns (never below the largest seen), above the
applied 2.353 ns, so ``make stage_slack`` marks the placement margin as
under its bound from now on.

Layer RC fit
------------

=============================  ======  ======  ======  ======  ======
figure                         44      46b     46c     46d     46e
=============================  ======  ======  ======  ======  ======
worst, fitted values           5.48%   3.63%   4.62%   5.10%   9.12%
mean                           1.56%   1.11%   1.59%   1.40%   2.46%
paths over 5%                  5       0       0       3       22
worst, platform values         9.00%   5.43%   8.98%   7.58%   15.90%
held on its own route          no      yes     yes     no      no
=============================  ======  ======  ======  ======  ======

The fit held on the layouts of seeds 2 and 3 and missed on those of seeds
1, 4 and 5, for the cause of plan section 13.2: single long nets whose
routed length departs from any estimate before detailed routing. Seeds 2
and 3 are the only ones whose layouts meet both results that the flow must
deliver, the fit and every margin. From release 1.6 on the flow places with
seed 2, which has the larger margin on the fit; it costs 0.30 ns of setup
on the route stage's extraction and 3,515 more cells before routing than
seed 1. The fit's dependence on the layout stays a known weakness.
