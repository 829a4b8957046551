.. ===========================================================================
.. 006_queue_depth.rst
.. Run 6, queue depth from the cell count
.. ===========================================================================

======================================
Run 6: queue depth from the cell count
======================================

The plan sets D within 8 to 24 to bring the placed cell count nearest 86,000.
Synthesis was run at D = 20, 23 and 24, and the design placed at D = 23.

==  =================  ============  ======
D   synthesized cells  placed cells  flops
==  =================  ============  ======
20  62,077             about 72,800  23,224
23  71,857             84,484        27,071
24  75,339             not placed    28,410
==  =================  ============  ======

Placement added about 17% to the synthesized count (repair buffers, SRAM input
buffers and scan port gates), so D = 24 would place about 88,500 cells. D = 23
is nearest and was set. The placed cells take 1.097 mm2, against about 0.95 mm2
that the plan estimated, so the outline grows to keep 56% utilization
(2,912 x 1,820 um). Setup at placement: worst slack +0.95 ns, no violation.
