.. ===========================================================================
.. 017_outline_1824.rst
.. Runs 17 and 18, the outline of the 56% target
.. ===========================================================================

===============================================
Runs 17 and 18: logic in the channels at 1.6:1
===============================================

The plan's channel budget (section 9.6) puts the arrangement of runs 9 to 16
at its bound on the 2,000 um outline, since the band below the south macro row
must hold all logic. Runs 17 and 18 are the third attempt at the outline of
the 56% target, and differ in kind from runs 7 and 9: on 2,912 x 1,824 um
(1.596:1, 5.31 mm2) they let logic into the channels at a chosen share of
the band's density (plan, section 9.7), instead of leaving placement free or
keeping all logic below the south row. Everything else is as in run 16: the
synthesized netlist, macros, halos, channel widths, pins, stage margins and
clock-gate weights. The changed floorplan was reviewed before the runs
(design review, section 4), which predicted that the middle row would
overflow and that the lower channels could not take the 0.44 mm2 that the
band cannot hold. Both runs went to global route at 4 threads.

- Run 17: ``DIE_HEIGHT=1824 CHANNEL_SHARE="1.0 0.5 0.2"``, all of the rows
  beside the south macro row, half beside the middle row and a fifth beside
  the north row open to global placement.
- Run 18: as run 17 with ``CHANNEL_SHARE="1.0 0.8 0.5" BAND_SHARE=0.7``,
  three rows in ten of the band blocked during global placement as well, so
  that the band cannot fill before the channels.

Results
-------

The following table compares them with run 16 on the 2,000 um outline.
Crossing nets are those with pins above and below a macro row, from
``make channel_budget`` on the global routes.

=================================  ============  ============  ============
figure                             run 16        run 17        run 18
=================================  ============  ============  ============
outline, um                        2,912x2,000   2,912x1,824   2,912x1,824
aspect ratio                       1.456:1       1.596:1       1.596:1
placed cells                       86,159        90,280        96,155
utilization at placement           45.2%         58.0%         60.3%
band density after the tree        73.2% (1)     94.8%         71.3%
channel density after the tree     3.3% (1)      21.4%         52.6%
crossing nets, middle row          373 (1)       392           562
crossing nets, south row           480 (1)       461           665
placed worst slack, ss             +1.728 ns     +1.547 ns     +2.055 ns
global-route overflow              1,355         129,100       234,553
wire length                        8.14 m        10.71 m       12.15 m
setup WNS at global route, ss      +0.392 ns     -2.031 ns     -1.813 ns
=================================  ============  ============  ============

(1) after routing.

Diagnosis
---------

In run 17 global placement kept the logic next to its ports and left the
channels at 21% density, so the band was packed to 95% and overflowed on
met1 and met2 (59,634 and 37,865). The crossings did not grow. Run 18 forced
the logic up by blocking part of the band: the channels then held 0.47 mm2 at
53%, as section 9.6 asked, but the crossings of the middle row rose from 392
to 562 (70% of its tracks before any local wire) and those of the south row
to 665, and 509 crossing nets found no channel at all at the rows' middles.
Overflow doubled, on every layer. Logic in the channels talks to the band,
so each cell moved there adds crossings, which is what the review found
(R17). Between the band that cannot hold the logic and the channels that
cannot carry its wires, this arrangement does not route at 1,824 um.

Outcome
-------

The 2,000 um outline of run 16 stays. The outline goal (at most 5,320,000
um2), the aspect ratio and the utilization remain open in the pending list,
with three attempts at the 1.6:1 outline (runs 7, 17 and 18) and the budget
of section 9.6 as their cause. No clock tree repair, detailed routing or
sign-off was run on these outlines.
