.. ===========================================================================
.. 010_outline_adopted.rst
.. Run 10, the routable outline through global route
.. ===========================================================================

=================================================
Run 10: the routable outline through global route
=================================================

The outline of run 9g went into the flow: 2,912 x 2,000 um, column gaps of
90.6, 120.0 and 61.1 um computed from the settings, the bridge's fourth macro
at the west side of the mixed column, and a hard blockage that keeps global
placement below the south macro row. Placement reproduced run 9g exactly.

The following table gives the figures of each stage, at ss unless a corner is
named.

==================  =============  ===============  ===============
figure              placement      clock tree       global route
==================  =============  ===============  ===============
setup worst slack   +1.059 ns      +0.669 ns        -1.053 ns
setup TNS           0              0                -14.58 ns
hold, ss / ff       n/a            +0.170 / +0.062  -0.022 / -0.130
cells without taps  81,670         88,009           88,009
utilization         44.0%          47.1%            47.1%
overflow            787 (scratch)  n/a              2,159
clk spread, ss      n/a            0.197 ns         0.708 ns
==================  =============  ===============  ===============

The tree took 4,293 clock buffers and hold repair 2,198 buffers, against 6,993
and 4,290 at the first outline (run 8). Every overflowing edge of the global
route still has free tracks, and 1.2% of the die is over what detailed routing
can fill (tightest 108%). The growth from placement to the tree is all in the
south band, over the queue register arrays, where 118 to 207 clock cells
stand in each 250 x 100 um bin against a mean of 65: each of the 207 entry
clock gates drives a median of 68 registers spread over about 869 x 264 um,
and up to 98 gates' boxes overlap one 50 um square. Cloning each gate once per
250 um square of its registers cut the clock wire by a third but raised the
overflow to 2,603 and the setup miss to -1.18 ns, so it was not adopted.

The floorplan check passes every item but the two listed in
``signoff/pending`` (aspect 1.456:1 against 1.6:1, utilization 44.0% against
56%). Still open from this run: the tree's spread at the SRAM clock pins
(0.272 ns, over the 0.2 ns bound), the setup and hold misses on global-route
parasitics, and the unbuffered ``test_mode`` and scan output nets of run 8.
