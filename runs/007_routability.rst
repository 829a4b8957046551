.. ===========================================================================
.. 007_routability.rst
.. Run 7, placement at D = 23 and its global route
.. ===========================================================================

===============================================
Run 7: placement at D = 23 and its global route
===============================================

The outline was set to 2,912 x 1,820 um (1.6:1) to hold 56% utilization at
D = 23. The macro columns stand at x = 55.7, 829.4, 1,603.1 and 2,173.5 um
with inner channels of 90.6 um, and the south band is 372 um tall. Setup
repair at placement now keeps the SRAM drivers and the scan structure, and the
floorplan check passes every item.

::

    PASS  utilization   56.2 % (1.101 mm2 of cells over 1.958 mm2 outside macros and halos)
    PASS  sram_drivers  676 macro inputs, farthest 31.4 um
    PASS  scan_chains   16 chains of 1,691 to 1,692 flops
    worst slack         +1.361 ns (WNS 0, TNS 0)

A scratch global route (signals on met1 to met4, adjustments 0.45, 0.35, 0.1
and 0.1) did not come near routing. The following table gives the variants
tried, one run each.

=====================================  ========  ======  ======  =====  ======  =========
variant                                overflow  met1    met2    met3   met4    over 100%
=====================================  ========  ======  ======  =====  ======  =========
as placed                              82,039    21,476  43,634  5,151  11,778  24.5%
capture registers beside the macros    85,574    24,780  41,677  6,175  12,942  23.9%
channels at 10% density, rows at 60%   93,055    33,503  41,221  7,463  10,868  29.8%
routability-driven global placement    82,039    same    same    same   same    24.5%
bridge macro moved west in its column  81,080    21,266  44,770  5,463  9,581   22.7%
outline 3,040 x 1,900 um (46% util.)   46,788    10,378  28,339  2,278  5,793   9.0%
=====================================  ========  ======  ======  =====  ======  =========

Diagnosis. Most overflow is vertical (met2 and met4) in the five channels
between the macro columns. From the route guides, 1,083 nets cross the south
macro row, 1,037 the middle row and 835 the north row, against about 860
vertical tracks in the channels at these adjustments. About 620 of the
crossings are the SRAMs' own data and address wires, which cross the block by
design. The rest come from logic placed above the south row: the south band is
1.05 mm2 and the cells need 1.10 mm2, so 28% of the cell area (most of the
queue entries of ``u_q_a`` and ``u_q_b``, all of ``u_tags``) sits in the
channels, and its wires to the ports cross the rows too. Orientation cannot
help, because every macro has its write data on one face and its read data on
the opposite one. Filling the south band harder moves the overflow into its
horizontal tracks (the third variant).

Consequence. At 56% utilization with every logic cell in the channels counted
as placement area, the plan's floorplan does not route on met1 to met4. The
capture registers also sat up to 600 um from their macros, because
timing-driven placement buffered the read-data nets before they were moved;
the placement script is being changed to move them first.

Not run: clock tree, detailed routing. The routability of the outline is an
open finding of the design review (R15).
