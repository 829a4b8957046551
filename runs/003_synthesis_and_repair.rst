.. ===========================================================================
.. 003_synthesis_and_repair.rst
.. Runs 2 to 5, closing placed setup
.. ===========================================================================

=======================================
Runs 2 to 5: closing setup at placement
=======================================

With the RTL complete (D = 20), placed setup at ss missed by 1.58 ns. The
worst paths ran through the pick-and-clear loop of the queues (``ahead`` rows
to ``lines_left``, ``read_entry`` and the wait rows) and through the tag
tracker's offer of a second free tag:

::

    u_tags.many_free_q[0]$_DFF_PP1_/D    9.05   10.62   -1.58 (VIOLATED)
    u_q_a.lines_left[0]$_DFF_PP0_/D      9.01   10.49   -1.48 (VIOLATED)
    u_q_a.u_order.wait_row[3][2]/D       9.39   10.47   -1.08 (VIOLATED)

The loop path had 35 levels of small cells (``nor4_1``, ``buf_1`` with 1 ns
of delay), so the mapping, not the structure, set most of the delay.

Three changes were tried, one run each.

===  ===================================  ======  ======  ====
run  change                               WNS ns  TNS ns  kept
===  ===================================  ======  ======  ====
2    none (medium effort)                 -1.576  -518.0
3    synthesis at high effort             -1.468  -88.4   yes
4    synthesis aimed 1.5 ns inside clock  -2.518  -779.0  no
5    setup repair at placement            0.000   0.0     yes
===  ===================================  ======  ======  ====

Run 4 failed because the margin also applied to the port paths, which then
could not meet, and synthesis relaxed the whole clock. Run 5 added
``repair_timing -setup`` after the second design repair of placement; it
resized 19,319 instances, rebuilt 2,269 cones and removed 3,735 buffers, and
left the worst clock path at +1.60 ns. It also replaced the buffers put beside
the SRAM inputs and buffered the scan enable and ``test_mode`` nets, so the
floorplan check failed on ``sram_drivers``, ``scan_chains`` and
``scan_enable`` (run 7 follows this up).

The pick-and-clear loop therefore stays one cycle, as the plan has it.
