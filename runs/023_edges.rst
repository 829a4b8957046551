.. ===========================================================================
.. 023_edges.rst
.. Run 23, the macros along the edges to global route
.. ===========================================================================

===================================================
Run 23: the macros along the edges to global route
===================================================

Run 23 is the fourth attempt at the outline goal, and the first that changes
the macro arrangement (specification, section 9.8): a 1,824 x 2,912 um
outline (5.31 mm2, 1.596:1) with A's buffer along the west edge, B's along
the east, three bridge macros along the north and the fourth at the foot of
B's column. Each variant was built with ``make THREADS=4
MACRO_ARRANGEMENT=edges groute`` from the synthesized netlist of run 22 and
judged at placement and global route. Run 22's clock-tree database was
routed globally again at 4 threads in a scratch folder and gave exactly its
8-thread figures (1,355 overflow, +0.392 ns), so the comparison holds.
With the flow as changed here, the rows arrangement gives floorplan and
placed DEFs identical to run 22's at 4 threads (the same hashes).

- Run 23a: the arrangement as first drawn, with the port 1 control faces
  flush with the core and global placement free in the channels.
- Run 23b: those faces one halo off the core edge, their drivers in the
  channel at the nearer end of the face, and the lockup latches of the scan
  chains beside the flop they feed.
- Run 23c: as 23b, with the channels blocked during global placement
  (``EDGE_CHANNEL_SHARE=0``).

A run of 23b with routability-driven global placement gave the same
placement and global route to the last figure, and was dropped.

Results
-------

The following table compares the runs with run 22.

==============================  ============  ============  ============  ============
figure                          run 22        run 23a       run 23b       run 23c
==============================  ============  ============  ============  ============
placed cells                    86,159        91,966        92,498        88,144
utilization at placement        45.2%         56.5%         58.1%         57.4%
placed worst slack, ss          +1.728 ns     +1.596 ns     +2.362 ns     +2.125 ns
clock latency after the tree    4.805 ns      4.822 ns      4.221 ns      4.565 ns
global-route overflow           1,355         61,227        67,933        70,664
met1 / met2 overflow            383 / 720     18,156 /      23,837 /      16,204 /
                                              29,974        31,327        42,246
wire length                     8.14 m        9.63 m        9.85 m        9.46 m
setup WNS at global route, ss   +0.392 ns     -5.458 ns     -0.834 ns     -0.948 ns
setup TNS at global route, ss   0.000 ns      -13.57 ns     -1.26 ns      -55.51 ns
hold WNS at global route, ff    -0.071 ns     -0.073 ns     -0.165 ns     -0.082 ns
==============================  ============  ============  ============  ============

The floorplan check on run 23b's placed design, with the rules of section
9.8.4, failed only on the cell count:

::

    PASS     aspect             1.596:1, -0.2 % from the target (target 1.60:1 +/- 0.05)
    PENDING  utilization        58.1 % (1.145 mm2 of cells over 1.969 mm2 outside macros and halos; ...)
    FAIL     cell_count         92498 placed cells, +7.6 % from the target (target 86000 +/- 5 %)
    PASS     macro_channels     rows 40 um deep beyond a 10 um halo on every face but 11 port 1
                                control faces at least 10 um off the core edge; least 40.54 um
    PASS     sram_drivers       676 macro inputs, 0 beyond 50 um (60 on faces toward the core edge, ...)

Run 23c passed the cell count (88,144), the aspect ratio and the
utilization (57.4%). ``make channel_budget`` on run 23b's global routes:

::

    sideways channel, um                  height     met1     met3   capacity  crossing   usage
    u_buf_a.u_sram_3.u_macro up, at x 708   66.5      160       98        176       249    141%
    u_buf_a.u_sram_0.u_macro up, at x 708   64.8      157       95        172       303    176%
    u_buf_b.u_sram_0.u_macro up, at x 1116  64.8      157       95        172       309    180%
    spine near mid-height, um              width     met2     met4   capacity  crossing   usage
    698-1126 at y 1214                     427.3      929      379        945      1123    119%

Cause
-----

In run 23a the spine took 16,497 of the congestion report's overflow,
vertically, and the column channels 20,251, mostly horizontally. The logic
filled the spine to 70 to 78% and the channels to 13 to 37%, and each queue
stood beside its buffer's macros, so every channel carried that logic's
nets to the spine as well as its faces' nets: in run 23b 200 to 309 nets
crossed a mouth of 172 to 177 tracks, against the 70 to 82 of the budget. Every net with
pins above and below the A.2 and B.2 row crosses it in the spine, and 1,123
to 1,174 of them did so in every run, against 945 to 988 tracks, before
any local wire. The core outside the macros has 19% fewer routing tracks
than run 22's and the wire grew by 16 to 21%, so the routing usage rose from
48% to 69 to 73%.

Two faults of the first drawing were mended in run 23b. The port 1 control
faces flush with the core left their nets the 5 um core margin, where the
router found no track, and 49 drivers were legalized up to 122 um from their
pins. The lockup latches of chain 0 stood at the launching flops, in the
channel along the north edge and beside the APB flops, 2.3 to 2.7 mm from
the flops they fed, on kept nets of about 1 pF, and set the global-route
slack of -5.458 ns. After the change the worst paths are those of the bridge queue's
pick loop, between the north row's gaps and the spine (-0.834 ns). The
spine narrowed from 428 to 407 um between the halos, and overflow rose by
6,706.

Blocking the channels (run 23c) brought their horizontal overflow from
14,815 to 694 and most mouths under their tracks, but 0.14 mm2 of logic moved
into the spine and band, which then stood at 71% and above 90% in places,
and met2 overflow rose to 42,246.

Outcome
-------

The arrangement does not route within the outline goal, since more nets
cross the spine than it has tracks whatever the placement, so no detailed
route, ECO or sign-off was run on it. Run 22's arrangement stays the
default, and the outline goal, aspect ratio and utilization stay open. The
fixes stay in the flow for ``MACRO_ARRANGEMENT=edges``: the halo at the die
edge, the drivers at the nearer end of such a face, the lockup placement
along the edges, the channel blockage as an option, and the floorplan
check's and channel budget's rules for the arrangement.

Not checked
-----------

Detailed route, router violations, antenna, extracted timing, IR drop and
sign-off's own timing were not run on any variant. Placement's cell count
fails in runs 23a and 23b (+6.9% and +7.6%), because setup repair rebuilt
twice as many cones of logic as in run 22 on the longer wires. The
placement's return of far drivers still reports 49 cells a round, since it
measures a pin on a face toward the core edge from the pin itself.
