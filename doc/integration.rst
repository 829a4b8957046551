.. ===========================================================================
.. integration.rst
.. Datasheet of the tunnel core for the chip
.. ===========================================================================

=====================================
Abergele-HTT tunnel core: integration
=====================================

Abergele-HTT (``htt_tunnel``) is delivered to the cluster-node I/O chip as a
hard block on sky130hd. It is a rectangle of 2,912 x 2,000 um with its six
stream ports on the south edge, APB, clocks, resets and scan on the west edge,
and its own power grid, which the chip feeds at the west and east ends of the
block's met5 straps. It runs ``clk`` at 100 MHz and ``pclk`` at 40 MHz. What
the block does at its ports is given in *Abergele-HTT tunnel core: interface*.

Every figure below comes from run 14 (commit 0102e78), its sign-off run and
its hand-off views, unless the text names another source. The clock figures of
section 3.2 were measured by ``make port_clock`` on run 14's routed layout and
sign-off parasitics.

1. Outline and pins
===================

1.1 Outline
-----------

The block is 2,912 um wide and 2,000 um tall (5.82 mm2), with its origin at
the lower left corner of the abstract. Every pin lies on the die edge. The
north edge holds no pin, and the east edge holds only the east ends of the
supply straps (section 2.1).

1.2 Signal pins
---------------

The stream ports are met2 pins of 0.28 x 1.0 um on the south edge, at a pitch
of 2.76 um. The other signal pins are met3 pins of 1.0 x 0.3 um on the west
edge, at a pitch of 4.08 um. Within a group, the pins follow in alphabetical
order of their names, and the bits of a bus rise from the west on the south
edge and from the south on the west edge. A south group therefore runs
``credit[0]`` to ``credit[2]``, ``ctl``, ``data[0]`` to ``data[127]`` and
``valid``.

The following table gives each group's place, from the abstract of run 14
(commit 0102e78). Positions are pin centres in um, x on the south edge and y
on the west edge.

=====  =============  =====  =====  =====  ==========  ==========
order  group          edge   layer  pins   first       last
=====  =============  =====  =====  =====  ==========  ==========
1      ``a_rx_``      south  met2   133    x 110.17    x 474.49
2      ``a_tx_``      south  met2   133    x 575.69    x 940.01
3      ``br_in_``     south  met2   133    x 1,040.75  x 1,405.07
4      ``br_out_``    south  met2   133    x 1,506.27  x 1,870.59
5      ``b_tx_``      south  met2   133    x 1,971.79  x 2,336.11
6      ``b_rx_``      south  met2   133    x 2,436.85  x 2,801.17
1      ``clk``        west   met3   1      y 62.22
2      ``pclk``       west   met3   1      y 66.30
3      ``rst_n``      west   met3   1      y 70.38
4      ``presetn``    west   met3   1      y 74.46
5      ``apb_``       west   met3   81     y 78.54     y 404.94
6      ``scan_en``    west   met3   1      y 409.02
7      ``test_mode``  west   met3   1      y 413.10
8      ``scan_in``    west   met3   16     y 417.18    y 478.38
9      ``scan_out``   west   met3   16     y 482.46    y 543.66
=====  =============  =====  =====  =====  ==========  ==========

The APB group runs ``apb_paddr[0]`` to ``apb_paddr[11]``, ``apb_penable``,
``apb_prdata[0]`` to ``apb_prdata[31]``, ``apb_pready``, ``apb_psel``,
``apb_pslverr``, ``apb_pwdata[0]`` to ``apb_pwdata[31]`` and ``apb_pwrite``
from the south.

2. Power
========

2.1 Supply pins and grid joins
------------------------------

The block has one supply, ``VPWR`` at 1.8 V, and one ground, ``VGND``. Its grid
is met1 rails, met4 vertical straps of 1.6 um every 27.14 um and met5
horizontal straps of 1.6 um every 27.2 um for each net. The met5 straps run
the full width of the block, over the SRAMs, and are its only supply pins.
Each strap end carries two overlapping pin shapes, 4.0 and 1.6 um long and
1.6 um tall, flush with the west or east die edge.

The following table gives the met5 straps of run 14 (commit 0102e78). Centres
are in um from the south edge.

========  ======  ==============  =============  ===========  ==========
net       straps  first centre y  last centre y  pitch (um)   pin shapes
========  ======  ==============  =============  ===========  ==========
``VGND``  73      19.04           1,977.44       27.2         292
``VPWR``  73      32.64           1,991.04       27.2         292
========  ======  ==============  =============  ===========  ==========

The chip's met5 straps join the block's at its west and east edges, on the
same centres and at the same width, so that each of them continues across the
block. The block must be fed at both ends of every strap, because its own drop
was measured with both ends supplied. A join on fewer straps or at one edge
only raises the drop inside the block above the figures of section 2.2.

2.2 IR drop
-----------

The specification limits the static drop on each supply net to 3% (54 mV at
1.8 V, *Abergele-HTT tunnel core: specification*, section 9.4). In a
hierarchy that limit is divided between the levels, because the drop in the
chip's grid up to the block's pins and the drop inside the block add. The
block's share is what sign-off measured with ideal supplies on all 292 pin
shapes of each net. The rest is left to the chip's grid, measured at the
block's met5 pins and under the block's current.

The following table gives the shares, from sign-off of run 14 (commit
0102e78), at 281.71 mW, which sign-off estimates from the testbench workload's
activity (about 157 mA).

========  =======  ==============  ====================
net       limit    block           left to the chip
========  =======  ==============  ====================
``VPWR``  54.0 mV  9.83 mV, 0.55%  44.2 mV, 2.45%
``VGND``  54.0 mV  9.62 mV, 0.53%  44.4 mV, 2.47%
========  =======  ==============  ====================

The worst ``VPWR`` point lies at the middle of the south edge (x 1,348.7 um,
y 13.6 um), where the distance to both fed edges is greatest. The SRAMs have
typical views only, so their share of the power, 179.77 mW in that estimate,
is an estimate too.

3. Clocks
=========

3.1 Clock entry
---------------

``clk`` (10 ns) and ``pclk`` (25 ns) enter on the west edge (section 1.2) and
are asynchronous to each other. Each drives its own tree, built from the kit's
clock cells with a ``clkbuf_16`` at the root, placed beside the pin. The clock
pins load the chip's trees with that buffer's input and a short wire, 9.4 fF
on ``clk`` and 10.0 to 10.2 fF on ``pclk`` in the timing models of run 14
(commit 0102e78). The SRAMs' clock pins are sinks of the ``clk`` tree. Every
crossing between the clocks lands in a synchronizer or the APB handshake
inside the block, so the chip need not relate the two clocks.

The port budgets of section 4 count from the mean clock arrival at the block's
registers, not from the clock pin. The chip's registers that face the block
must therefore be clocked at the block's mean arrival. Any difference between
the two comes out of the setup budget in one direction and out of the hold
margin in the other. The following table gives that mean by corner, from
``make port_clock`` on run 14's routed layout and sign-off parasitics (commit
0102e78). Sign-off of run 14 gives the same values.

========  ============  ============  ============
clock     ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
========  ============  ============  ============
``clk``   5.030 ns      2.804 ns      1.861 ns
``pclk``  1.311 ns      0.736 ns      0.500 ns
========  ============  ============  ============

3.2 Port registers
------------------

``make port_clock`` times the routed design with sign-off's parasitics in the
functional mode, one corner a session, and finds the registers that each port
group's input paths end at and its output paths start from. It gives their
clock insertion delay from the clock pin (least and greatest), the skew among
them, and the offset, which is the greatest distance of any of them from the
block's mean arrival. Each register's arrival is taken midway between early
and late, so the 5% derates of the constraints are not in the figures. The
link and bridge groups reach ``clk`` registers only, and the APB group
reaches ``pclk`` registers only. Sign-off holds every port register within
0.5 ns of the mean for ``clk`` and 0.75 ns for ``pclk``.

The following table gives the figures of the ``make port_clock`` run on run
14's layout (commit 0102e78), in ns, from ``build/port_clock/CORNER.csv``.

============  ===========  ========  =========  =====  =====  =====  ======
corner        group        clock     registers  min    max    skew   offset
============  ===========  ========  =========  =====  =====  =====  ======
ss_100C_1v60  ``a_rx_``    ``clk``   133        4.908  5.137  0.229  0.122
ss_100C_1v60  ``a_tx_``    ``clk``   133        4.804  5.079  0.275  0.226
ss_100C_1v60  ``b_rx_``    ``clk``   133        4.913  5.140  0.227  0.117
ss_100C_1v60  ``b_tx_``    ``clk``   133        4.803  5.149  0.346  0.226
ss_100C_1v60  ``br_in_``   ``clk``   133        4.804  5.032  0.228  0.225
ss_100C_1v60  ``br_out_``  ``clk``   133        4.918  5.146  0.228  0.116
ss_100C_1v60  ``apb_``     ``pclk``  77         1.303  1.319  0.016  0.008
tt_025C_1v80  ``a_rx_``    ``clk``   133        2.753  2.862  0.109  0.058
tt_025C_1v80  ``a_tx_``    ``clk``   133        2.666  2.812  0.146  0.138
tt_025C_1v80  ``b_rx_``    ``clk``   133        2.751  2.859  0.108  0.055
tt_025C_1v80  ``b_tx_``    ``clk``   133        2.666  2.856  0.189  0.138
tt_025C_1v80  ``br_in_``   ``clk``   133        2.665  2.794  0.129  0.139
tt_025C_1v80  ``br_out_``  ``clk``   133        2.735  2.836  0.102  0.070
tt_025C_1v80  ``apb_``     ``pclk``  77         0.732  0.741  0.009  0.005
ff_n40C_1v95  ``a_rx_``    ``clk``   133        1.821  1.889  0.068  0.040
ff_n40C_1v95  ``a_tx_``    ``clk``   133        1.765  1.862  0.097  0.096
ff_n40C_1v95  ``b_rx_``    ``clk``   133        1.825  1.890  0.065  0.036
ff_n40C_1v95  ``b_tx_``    ``clk``   133        1.765  1.883  0.118  0.096
ff_n40C_1v95  ``br_in_``   ``clk``   133        1.765  1.852  0.088  0.097
ff_n40C_1v95  ``br_out_``  ``clk``   133        1.818  1.872  0.054  0.044
ff_n40C_1v95  ``apb_``     ``pclk``  77         0.498  0.503  0.005  0.003
============  ===========  ========  =========  =====  =====  =====  ======

At ss every port register lies within 0.23 ns of the mean, and the largest
offsets are early arrivals in the transmit groups. A group's registers count
its input and output ports together, so the receive groups include the
registers that drive their credit outputs and the transmit groups those that
take their credit inputs.

4. Port budgets
===============

The block was closed to the port budgets of its functional and shift
constraints (``constraints/func.sdc`` and ``shift.sdc``, which both read
``common.sdc``). An input budget is the time that the chip may take from the
clock edge, as it arrives at the block's mean register (section 3.1), to the
input pin. An output budget is the time that the chip needs from the output
pin to the next such edge, its own setup included. Every minimum delay is 0,
so an input may change right at the clock edge, and an output changes no
earlier than the edge. Every input is driven in the constraints by a
``sky130_fd_sc_hd__buf_4``.

The following table gives the budgets. Outputs are loaded with 10 fF, and the
outputs of the bridge groups with 25 fF.

==========================================  ========  ========  =========  ===========
ports                                       clock     ``func``  ``shift``  output load
==========================================  ========  ========  =========  ===========
``a_rx_``, ``a_tx_``, ``b_rx_``, ``b_tx_``  ``clk``   4.5 ns    10.0 ns    10 fF
``br_in_``, ``br_out_``                     ``clk``   5.5 ns    10.0 ns    25 fF
``apb_``                                    ``pclk``  10.0 ns   10.0 ns    10 fF
``scan_in``, ``scan_out``                   ``clk``   10.0 ns   10.0 ns    10 fF
==========================================  ========  ========  =========  ===========

In the ``func`` mode the periods are 10 ns for ``clk`` and 25 ns for
``pclk``, with a setup uncertainty of 0.30 and 0.75 ns, and in the ``shift``
mode both are 40 ns with 1.20 ns. Hold uncertainty is 50 ps in both modes.
Setup and hold at the ports are timed with 5% derates on cells and nets, and
10% on the SRAMs. Sign-off of run 14 (commit 0102e78) met every path with
+0.403 ns of setup slack at ss and +0.103 ns of hold slack at ff in the
``func`` mode, and +6.673 ns of setup slack in the ``shift`` mode.

``rst_n`` and ``presetn`` have no budget. Each is timed from the mean arrival
of its clock with no outside delay, bounded by 10 ns to every register
without clock latency, and has no hold check, because it is asserted at any
time and released through a synchronizer inside the block.

5. Resets, scan and test mode
=============================

5.1 Resets
----------

The following table gives the two resets. Both are active low, asserted
asynchronously and released through a two-stage synchronizer inside the
block (*Abergele-HTT tunnel core: interface*, section 6).

===========  ========  ==================================================
reset        domain    chip connection
===========  ========  ==================================================
``rst_n``    ``clk``   also resets the link layers' and the bridge's port
                       logic, so that every partner is reset with the core
``presetn``  ``pclk``  the APB reset, leaves configuration and traffic
                       untouched
===========  ========  ==================================================

A partner of a stream port must be able to count credits within 8 ``clk``
cycles of ``rst_n`` rising (*Abergele-HTT tunnel core: interface*, section
4.1). In ``test_mode`` the synchronizers pass both resets straight through.

5.2 Scan and test mode
----------------------

The block has full scan, 16 chains stitched by location. In functional use
the chip holds ``scan_en`` and ``test_mode`` low. For shift, the tester sets
both high, holds ``rst_n`` and ``presetn`` high, and runs ``clk`` and
``pclk`` in phase at 25 MHz (40 ns). Each chain shifts from ``scan_in[k]`` to
``scan_out[k]`` on the rising clock edge. The macros are not scanned.

The following table gives the chains of run 14 (commit 0102e78), as placement
stitched them. A lockup latch adds no cycle, so each chain's shift length is
its count of flops.

=======  ===============================  =====  ======  ==========================
chains   ports                            flops  lockup  clocks
=======  ===============================  =====  ======  ==========================
0        ``scan_in[0]``, ``scan_out[0]``  1,691  2       ``clk``, ``pclk``, ``clk``
1 to 15  ``scan_in[k]``, ``scan_out[k]``  1,692  0       ``clk``
=======  ===============================  =====  ======  ==========================

The 16 chains hold all 27,071 flops of the block. Chain 0 passes from
``clk`` flops to ``pclk`` flops and back through its two lockup latches. The
SRAMs stay selected during shift, so they see reads and writes while the
chains shift. The scan ports are timed against ``clk`` with 10 ns outside the
block in both modes (section 4).

6. Timing views
===============

6.1 Views
---------

``make handoff`` writes the views of the routed design into
``build/handoff/``. The following table lists them for run 14 (commit
0102e78).

====================================  ===================================================
file                                  content
====================================  ===================================================
``htt_tunnel.lef``                    abstract with the outline, pins and blockages
``htt_tunnel.v``                      routed netlist without taps, fill and decap
``htt_tunnel_CORNER.spef``            parasitics extracted with the kit's rules of the
                                      corner (max at ss, nominal at tt, min at ff)
``htt_tunnel_CORNER.lib``             timing model of the ``func`` mode at the corner,
                                      library ``htt_tunnel_CORNER``, cell ``htt_tunnel``
``htt_tunnel.sdc``                    the ``func`` constraints as written from the routed
                                      design, with propagated clocks
``sdc/func.sdc``, ``sdc/common.sdc``  the ``func`` constraints without their input
                                      driving cell, which the models were written from
``htt_tunnel.gds``                    layout with the cells and SRAMs
====================================  ===================================================

CORNER is ``ss_100C_1v60``, ``tt_025C_1v80`` or ``ff_n40C_1v95``. Each model
is written in a session that loads only its own corner, from that corner's
SPEF, and leaves each input's slew to the chip. It carries the ``clk`` and
``pclk`` insertion delay over all of the block's registers as clock tree path
arcs. On run 14 (commit 0102e78) the slow model gives ``a_tx_data[0]`` a clock
to output delay of 6.54 ns and the fast model 2.27 ns.

6.2 Use by mode and corner
--------------------------

Setup is signed off at ss and hold at ss and ff. The following table gives
the views to time the block with, as a model or as a flat netlist.

=========  ============  =================================  ===================================
mode       corner        model                              flat netlist
=========  ============  =================================  ===================================
``func``   ss_100C_1v60  ``htt_tunnel_ss_100C_1v60.lib``    ``htt_tunnel.v``,
                                                            ``htt_tunnel_ss_100C_1v60.spef``,
                                                            ``htt_tunnel.sdc``
``func``   tt_025C_1v80  ``htt_tunnel_tt_025C_1v80.lib``    as above, with the tt SPEF
``func``   ff_n40C_1v95  ``htt_tunnel_ff_n40C_1v95.lib``    as above, with the ff SPEF
``shift``  every corner  none                               ``htt_tunnel.v``, the corner's
                                                            SPEF, the shift constraints
=========  ============  =================================  ===================================

A model stands in for the block in the chip's own constraints, with the
chip's clocks on ``clk`` and ``pclk``. No model is written for the ``shift``
mode, so test timing at the chip takes the flat netlist with
``constraints/shift.sdc``. The block's constraints source sign-off's SDC
procedures for their port budgets, which a flat analysis must also find.

6.3 Known limits
----------------

The models carry no derate on their output arcs, and the model writer drops
exceptions given with ``-through`` or ``-to``. The written SDC names internal
clock pins as the reference of its port delays, so it applies to the flat
netlist alone. The SRAMs have typical views only, so paths through them are
estimates at every corner.

7. Keep-outs
============

The abstract blocks every layer from nwell to met5 over the whole outline.
The chip routes no signal over the block on met1 to met4, and puts no power
of its own on met4 or met5 over it, because the block's grid holds both
layers. The chip reaches the block only at its pins, and its met5 straps only
at their ends (section 2.1).

Inside the block, the 12 SRAMs stand in three rows across the north, in four
columns, each with a 10 um halo in which no cell is placed. The following
table gives their columns and rows in run 14 (commit 0102e78), macro edges in
um.

=========================  ====================  =================  ======
column, from the west      x                     channel to the     macros
                                                 next column
=========================  ====================  =================  ======
A's buffer                 55.66 to 738.76       90.62              3
mixed (A, B, bridge)       829.38 to 1,512.48    120.06             3
bridge's buffer            1,632.54 to 2,112.32  61.18              3
B's buffer                 2,173.50 to 2,856.60                     3
=========================  ====================  =================  ======

The rows span y 557.16 to 973.70, 1,040.16 to 1,456.70 and 1,523.16 to
1,939.70 um, with channels of 66.46 um between them. Every channel is at least
40 um wide and holds placement rows for the registers beside the macros. All
other logic lies in the south band below the south row, behind the stream
ports. The bridge's macros are 397.5 um tall against 416.54 um for the others,
and share the top edge of their row.