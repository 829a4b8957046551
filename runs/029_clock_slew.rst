.. ===========================================================================
.. 029_clock_slew.rst
.. Run 29, the clock pin slew at tt and the tree's slew aim
.. ===========================================================================

========================================================
Run 29: the clock pin slew at tt and the tree's slew aim
========================================================

Release 1.1 (run 28) failed sign-off on the clock pin slew at tt: 157.62 ps
against 150 ps on 16 of 27,073 register clock pins. Run 29 traced the miss
to the tree builder's slew aim, tried a slew aim and a bound on a leaf's
span in the clock-tree stage on run 28's placed database, and took two trees
through the global route, route and ECO stages. The placement is run 28's in
every trial, so only the tree and what follows it differ.

Cause
-----

The miss lies on three leaf nets of gated branches, each a ``clkbuf_8``
driving 14 to 16 registers over 213 to 241 um of wire in a long, flat box
(183 x 22 um for the worst). Timed with sign-off's parasitics, the worst pin
reads 158.1 ps at tt and 256.6 ps at ss, a ratio of 1.62. The tree builder
aims its leaves at a slew of 162.8 ps at ss, which it takes from the
libraries' pace when the clock path has no transition limit of its own (the
constraints set 1.5 ns on the whole design). At the clock-tree stage the
largest slew at a register was 199.1 ps on placement parasitics, and routing
added 29% to it. Run 22 stayed under the limit (118.6 ps) with leaves of 12
registers; leaves of 24 (design review F6, run 24) left no room.

Trials at the clock-tree stage
------------------------------

Each trial is the clock-tree stage at 4 threads on run 28's placement, with a
transition limit on the clock path in the stage's session (the slew aim, in
ns at ss) or a largest leaf span (``-sink_clustering_max_diameter``, um), or
both. The builder's aim is its own report of the value it aims at. Latency
and largest slew are the builder's report; the mean early arrival and its
spread at ss are those of the stage's clock report, after its repair, on
placement parasitics.

======  ========  =======  =======  ======  ==============  =========  ===============
aim ns  span um   aimed    buffers  levels  latency ps      slew ps    early mean / spread
======  ========  =======  =======  ======  ==============  =========  ===============
none    none      162.8    2,604    23      5,028 - 5,244   199.1      4.846 / 0.613
0.10    none      77.0     10,229   43      6,732 - 7,056   95.7       6.564 / 0.323
0.12    none      92.4     6,466    46      5,929 - 6,099   103.4      5.718 / 0.201
0.14    none      107.8    5,119    34      5,232 - 5,418   110.7      5.053 / 0.202
0.17    none               3,740    27      5,321 - 5,527   131.3      5.160 / 0.251
0.18    none      138.6    4,810    23      4,478 - 4,714   142.5      4.348 / 0.240
0.19    none               3,086    24      4,805 - 4,954   147.4      4.635 / 0.345
none    60        162.8    5,325    20      5,493 - 5,714   200.8      5.345 / 0.298
none    80        162.8    3,687    14      4,094 - 4,283   166.9      3.978 / 0.217
none    100       162.8    3,396    17      4,227 - 4,447   165.4      4.092 / 0.209
none    130       162.8    2,738    14      4,207 - 4,399   196.6      4.087 / 0.225
0.18    100                4,140    26      5,432 - 5,600   142.5      5.257 / 0.279
0.18    150                3,330    26      5,034 - 5,226   142.1      4.875 / 0.378
0.20    80                 4,666    26      5,250 - 5,511   165.0      5.102 / 0.248
0.20    100                4,819    24      4,675 - 4,915   158.4      4.528 / 0.291
0.24    80                 3,789    18      4,815 - 5,027   188.8      4.676 / 0.234
0.28    80                 3,759    18      4,802 - 5,050   221.2      4.677 / 0.426
======  ========  =======  =======  ======  ==============  =========  ===============

The builder aims at about 0.77 of the limit. The latency does not follow the
aim or the span in any order: an aim of 0.17 ns gave a tree 0.8 ns longer
than 0.18 ns, and a span of 60 um one 1.4 ns longer than 80 um. The builder's
largest slew counts registers only. The clock gates' own clock pins, which
sign-off does not count among its 27,073 pins, hang on upper nets of the tree
beside its buffers: with a span of 80 um and no aim the worst gate pin read
258.1 ps at ss on the tree stage's placement parasitics (flow's wire values),
and with an aim of 0.18 ns 167.0 ps.

Two trees through routing
-------------------------

Run 29a (span 80 um, no aim) and run 29b (aim 0.18 ns, no span) were taken
from the clock-tree stage through the ECO stage at 8 threads by ``make eco``
in build folders of their own. The tree stage at 8 threads built the same
trees as at 4. Run 29a was then judged by ``signoff run --only
clocks,slack,electrical`` with its own output folder. For run 29b, and for
the clock gates of 29a, the clock pin slew at tt was measured by a scratch
session that extracts the ECO database with the kit's nominal rules and
sign-off's via resistances and times it with the typical library; on 29a's
registers it read 140.0 ps where sign-off read 141.6 ps on the same pin.
The scratch session is not a check of the project and is not committed.

==================================  ==============  ==============  ==============
figure                              run 28          run 29a         run 29b
==================================  ==============  ==============  ==============
tree                                no aim, no      span 80 um      aim 0.18 ns
                                    span
clock buffers at the tree stage     2,604           3,687           4,810
route stage, setup ss last round    +1.365 ns       +1.386 ns       +1.325 ns
route stage, overflow last round    8,467           2,658           942
cells added before routing          9,662           9,181           7,842
ECO stage, setup ss                 +1.324 ns       +1.307 ns       +1.364 ns
ECO stage, hold ff                  +0.105 ns       +0.084 ns       +0.088 ns
router violations                   0               0               0
early arrival at ss, ECO stage      5.123 / 0.748   4.329 / 0.518   4.628 / 0.591
(mean / spread)
sign-off setup, ss                  +1.304 ns       +1.515 ns       not run
sign-off hold                       +0.106 ns       +0.105 ns       not run
sign-off clock latency, ss          5.510 ns        4.620 ns        not run
sign-off port skew, ss              0.404 ns        0.208 ns        not run
clock pin slew at tt, registers     157.6 ps        141.6 ps        110.2 ps
                                    (sign-off)      (sign-off)      (scratch)
clock pin slew at tt, gates         n/a             196.9 ps        122.9 ps
                                                    (scratch, on
                                                    sign-off's
                                                    parasitics)
==================================  ==============  ==============  ==============

Sign-off of run 29a passed ``clocks`` (16 of 16 items, and the two clock
slew rows of the pending list then had nothing under them), ``slack`` (42
of 42) and ``electrical`` (19 of 19). Its stage drift, measured by ``make
stage_slack`` against its sign-off extraction, was 1.632, 1.405, 1.173 and
0.026 ns, each inside the applied margins.

Adopted
-------

The flow takes run 29b's tree: an aim of 0.18 ns at ss, set as the clock
path's transition limit in the clock-tree stage (``cts_max_slew`` in the
settings). The span of 80 um gave the shorter tree, but it holds the
registers only 8.4 ps under the limit, with no control over it, and leaves
the clock gates' pins at 197 ps; the aim works on the figure that sign-off
judges and kept every clock pin, gates included, at least 27 ps under it.
Whether the tree's length holds on another placement is not known: the
trials show no order between the settings and the latency. The release run
judges the adopted tree by the whole sign-off.
