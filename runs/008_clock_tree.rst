.. ===========================================================================
.. 008_clock_tree.rst
.. Run 8, clock tree and global route at the first outline
.. ===========================================================================

=======================================================
Run 8: clock tree and global route at the first outline
=======================================================

The capture registers were moved beside their dout1 pins before stitching
(all 384 within 50 um, against 350 beyond it before), and the clock tree and
global route stages were added. Outline and settings are those of run 7.

The tree was built from the reserved clock cells with 12 registers a leaf
buffer, a skew bound of 0.2 ns, and each SRAM clock pin on its own leaf
buffer hung from the register tree. The default of about 30 registers a leaf
gave register clock pins up to 154 ps at typical, over the 150 ps limit.

The following table gives the clock arrivals that the project's clock report
measured at every pin (late edge, placement parasitics).

========  ==============  ======  ===================
clock     registers, ns   spread  SRAM clock pins, ns
========  ==============  ======  ===================
clk, ss   5.525 to 5.789  0.265   5.559 to 5.692
clk, ff   2.198 to 2.377  0.179   2.247 to 2.297
pclk, ss  1.416 to 1.428  0.012   none
========  ==============  ======  ===================

The following table gives the timing after the tree and its repairs.

=============  ==================  ===========  ===========
stage          setup at ss, ns     hold ss, ns  hold ff, ns
=============  ==================  ===========  ===========
before repair  -4.557 (TNS -1015)  -0.435       -0.264
after repair   +0.495              +0.319       +0.066
global route   -2.137 (TNS -256)   -0.649       -0.391
=============  ==================  ===========  ===========

Global route overflowed by 141,194 (met1 51,386, met2 55,472, met3 13,562,
met4 20,774), and the clock spread grew to 1.51 ns as clock nets detoured.
The tree took 6,993 buffers and 1.79 m of wire, and hold repair 4,290
buffers, which took utilization from 56.0% to 62.4%.

Diagnosis: the outline does not route (run 7), and the tree and repairs
roughly double the overflow. The insertion delay of 5.66 ns at ss comes from
207 clock gates, each driving about 69 registers spread over roughly 1.4 x
0.3 mm, and the ungated branches padded to match.

Open from this run: the tree's spread of 0.265 ns is over its 0.2 ns bound;
``test_mode`` (2.0 pF, 8.7 ns slew), the scan output gates and the root of
``scan_en`` are not buffered, because placement repair does not see constant
nets; chain 0 starts on a ``pclk`` flop, which the shift constraints time
against ``clk``. The equivalence of the netlist after the tree was not
checked.
