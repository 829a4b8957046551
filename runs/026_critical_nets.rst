.. ===========================================================================
.. 026_critical_nets.rst
.. Run 26, global routes without critical nets
.. ===========================================================================

================================================
Run 26: global routes without critical nets
================================================

The layer RC fit of run 20 held on the route it was fitted to but not on the
route that its own values gave, because the global router promotes critical
nets to the upper layers by their slack, and the slack follows the wire
values. A fit on a route without that promotion had held on its own route in
a copy (specification, section 13.2). Run 26 routes every global route of the
flow without critical nets: the global route stage, the full and incremental
routes of the route stage, the incremental routes of the ECO stage and the
fit's own route (``groute_critical_nets`` in the settings).

Run 26 is the flow of commit 1f14167 rebuilt from the floorplan at 4 threads,
and its placement and clock tree equal run 22's. The global route stage was
also run alone on run 22's clock-tree database, with and without the change,
to price it at the same point. The following table gives that comparison.

==========================  ==================  =================
global route                critical nets       without critical
                            promoted (run 22)   nets (run 26)
==========================  ==================  =================
overflow, met1 to met4      1,355               958
wire length                 8,137,466 um        8,160,225 um
setup worst slack, ss       +0.392 ns           -0.161 ns
hold worst slack, ss / ff   -0.166 / -0.071     -0.130 / -0.055
==========================  ==================  =================

The setup loss lies on one path (``u_q_b.entry_valid[44]`` to
``u_regs.status_queues``), which the route stage's repair mended. After the
route and ECO stages, setup was +1.234 ns at ss on the flow's extraction
against +0.654 ns in run 22, hold +0.493 / +0.099 ns at ss / ff, and the
router left no violation.

The fit missed: 6.10% worst with 12 of 200 paths over 5% (platform values
10.27%), and the same 6.10% on the route that its own values gave, with the
same overflow and wire length. The route no longer depends on the wire
values, but the global route and the router still lay some long path nets on
different layers or at different lengths, in both directions (section 13.2).

The change was kept, since it makes the fit's check on its own route
meaningful and cost no timing after routing. The fit stays open.
