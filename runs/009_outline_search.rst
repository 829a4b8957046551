.. ===========================================================================
.. 009_outline_search.rst
.. Runs 9a to 9k, a routable outline
.. ===========================================================================

=============================================
Runs 9a to 9k: looking for a routable outline
=============================================

Each run changed one thing from the one before and was judged at global
route after placement (signals on met1 to met4, adjustments 0.45, 0.35, 0.1
and 0.1). "Over" is the share of the die that the router reports over what
detailed routing can fill.

===  =========================================================  =============  ======  =====  ========  =====
run  change                                                     die, um        aspect  util.  overflow  over
===  =========================================================  =============  ======  =====  ========  =====
9a   the flow of run 8                                          2,912 x 1,820  1.600   56.0%  84,874    24.1%
9b   all logic kept below the south macro row                   2,912 x 1,940  1.501   47.2%  7,581     3.7%
9c   transmit units in strips behind their ports 2,912 x 1,940                 1.501   47.4%  41,401    18.6%
9d   62% density cap in the band's middle                       2,912 x 1,940  1.501   47.2%  13,951    10.9%
9e   taller band                                                2,912 x 2,000  1.456   44.0%  6,420     1.4%
9f   bridge's fourth macro to the west of its                   2,912 x 2,000  1.456   43.9%  280       0.3%
     column
9g   as 9f with inner channels 90.6, 120, 61.1                  2,912 x 2,000  1.456   44.0%  787       0.2%
9h   as 9g, another placement seed                              2,912 x 2,000  1.456   44.0%  577       0.2%
9i   as 9g, 1,985 um tall                                       2,912 x 1,985  1.467   44.7%  335       0.3%
9k   as 9g, kept at 1.6:1                                       3,120 x 1,950  1.600   39.8%  1,479     0.3%
===  =========================================================  =============  ======  =====  ========  =====

Keeping the logic below the south macro row (9b) cut the crossings of that
row from about 1,083 to 735 and the overflow by a factor of eleven. What was
left sat in the middle of the south band, where the transmit units' select
gates pull read data from buffers at both ends of the die (349 of 1,020 nets
at x = 1,250 um), and in the channel between the mixed and bridge columns,
which carries the write faces of both columns. Moving the bridge's fourth
macro to the west side of the mixed column (9f) left 203 um of that column
free beside the channel and removed its hot spot. Regions for the transmit
units (9c) and a density cap (9d) made things worse and were dropped.

Result: 2,912 x 2,000 um with all logic below the south row routes at global
route with a few hundred overflow, with placed worst slack +1.06 and +1.40 ns
on two seeds. It keeps the 7 mm2 limit, the pin order and the macro
arrangement, and misses two outline targets: the aspect ratio by 9% (1.456
against 1.6) and utilization by 12 points (44.0% against 56%). While the
logic stays below the south row, utilization tops out near 45%, because the
channels count as about 0.9 mm2 of free area and hold only the registers
beside the macros. 56% needs either about 92% density in the band or logic in
the channels, and logic in the channels is what failed in runs 7 and 8.
The clock tree and hold repair were not run on these outlines.
