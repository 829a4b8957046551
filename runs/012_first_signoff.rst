.. ===========================================================================
.. 012_first_signoff.rst
.. Run 12, the first whole sign-off run
.. ===========================================================================

====================================
Run 12: the first whole sign-off run
====================================

The flow was built from a clean folder at 8 threads, with the scan chains
starting and ending on ``clk`` flops (chain 0 now holds the 87 ``pclk`` flops
between two lockup latches). It reached GDS in 4 minutes 43 seconds. The
route stage ended with no router violation, no antenna violation (661
diodes), +0.598 ns of setup at ss and +0.071 ns of hold at ff on the flow's
extraction. ``signoff run signoff/htt_tunnel.toml`` then ran whole, once, in
34 minutes, and ended in SIGNOFF FAIL.

The following lines are the report's failures.

::

    FAIL  structure    4 of 6 items passed
            fail latch: 2 latches not listed under [[allow]] what = "latch":
                 scan_lockup_0_0, scan_lockup_0_1
            fail unread_input: 6 unread inputs not listed under [[allow]]
                 what = "unread_input": apb_paddr[0], apb_paddr[1], apb_pwdata[28], ...
    FAIL  antenna      1 of 2 items passed
            fail pending/*: nothing fails under the pending row htt_tunnel:antenna
    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 1 pins over; worst _054885_/A 1.683 ns (at most 1.5)
            fail slew/shift/ss_100C_1v60: 1 pins over; worst _054885_/A 1.683 ns (at most 1.5)
    FAIL  slack        42 of 43 items passed
            fail pending/setup/shift/*: nothing fails under the pending row
                 htt_tunnel:slack:setup/shift/*: remove the row
    FAIL  drc          3 of 4 items passed
            fail rule/npc.2: 1 of 'npc.2 : min. npc spacing ...' at (866.26, 94.10)

Every other group passed: lock, design, size, equiv, bench, crossings,
placement, parasitics, corners, grid, rtl, macros, power, gatesim, ir,
routing, lvs and mutants (one survivor, the one listed in the README). The
following table gives sign-off's worst slack in each mode and corner.

=====  ============  ==========  ==========
mode   corner        setup ns    hold ns
=====  ============  ==========  ==========
func   ss_100C_1v60  +0.738      +0.397
func   ff_n40C_1v95  +3.111      +0.078
shift  ss_100C_1v60  +6.832      +0.503
shift  ff_n40C_1v95  +9.125      +0.078
=====  ============  ==========  ==========

Causes and fixes:

- The two lockup latches and the six inputs that no logic reads were not
  listed. The registers are word-aligned and no field is wider than 28 bits,
  so ``apb_paddr[1:0]`` and ``apb_pwdata[31:28]`` are unread by design. Both
  now stand under ``[[allow]]`` with their reasons.
- The antenna row and the shift row of ``signoff/pending`` no longer fail, so
  they were removed. The shift miss of run 11 is gone with the new stitching.
- The slew miss is an ``inv_8`` driving a long net to a ``nor4_1`` and two
  repair buffers. The flow extracted with the platform's single rule set,
  which read lighter wires than sign-off's, which takes the kit's widest
  rules at ss and narrowest at ff. The route stage now extracts each corner
  with the kit's rules as sign-off does, and the repair before routing keeps
  20% of each slew and load limit in hand instead of 10%.
- The npc.2 fault lies where an ``o21ai_0`` abuts an ``and2_0``: the two
  cells' npc shapes leave a notch of 0.16 um. A new set-up script checks
  every abutting pair of the kit's cells and lists the 340 pairs that break
  the rule. All of them involve ``and2_0`` or ``conb_1``, so these two cells
  keep one site free on each side in every legalization.

The drift of each stage's setup slack against sign-off's, endpoint by
endpoint over 59,365 endpoints, was recorded on this run by ``make
stage_slack`` (func mode, ss). The following table gives the drift (stage
slack less sign-off slack, ns) over the 1,000 endpoints worst at sign-off.

==============  =======  ========  =======  =======
stage           mean     std dev   p99      max
==============  =======  ========  =======  =======
placement       +0.634   0.349     +2.822   +2.920
clock tree      +0.480   0.176     +0.982   +1.392
global route    -0.234   0.275     +0.951   +1.246
detailed route  +0.064   0.089     +0.199   +0.249
==============  =======  ========  =======  =======

Placement times ideal clocks, so its drift holds the tree's skew (about
1 ns at ss over the register pins); the global route figures include the
route stage's repair of the paths that then missed. The detailed-route
drift came from the platform's rule set, which the flow no longer uses.
