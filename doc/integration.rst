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
and its own power grid, which the chip feeds through the block's met5 straps.
It runs ``clk`` at 100 MHz and ``pclk`` at 40 MHz. What the block does at its
ports is given in *Abergele-HTT tunnel core: interface*.

The figures below are those of release 1.4. Each comes from run 38 (commit
6fb4e36), the release build, with its sign-off run and its hand-off views,
unless the text names another source. The clock figures of section 3 were
measured by ``make port_clock`` on run 38's routed layout and sign-off
parasitics. Release 1.4 has the outline, pins, macros, power grid, placement,
reset tree and scan chains of release 1.3. Its ``clk`` tree has two region
roots, one for the south band and one for the macro rows (section 3.1), and
with it the routing, clock arrival, timing, power and views differ. The
``clk`` tree now has 19 to 23 levels against 25 to 29, and the mean ``clk``
arrival at ss is 4.777 ns, against 6.138 ns in release 1.3, so a chip timed
with the views of release 1.3 must be timed again with those of release 1.4.

Release 1.4 is not signed off. Its sign-off passed 29 groups and left the
outline goal open, as in releases 1.0 to 1.3. The clock pin slew at tt reads
111.3 ps against 150 ps, with none of the 27,073 clock pins over.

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

The following table gives each group's place, from the abstract of run 38
(commit 6fb4e36), whose pins are those of release 1.1. Positions are pin
centres in um, x on the south edge and y on the west edge.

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
the full width of the block, over the SRAMs, and are its only supply pins. In
the abstract each strap is one pin shape along its whole length. In the layout
each strap end carries two overlapping pin shapes, 4.0 and 1.6 um long and
1.6 um tall, flush with the west or east die edge.

The following table gives the met5 straps of run 38 (commit 6fb4e36), from its
abstract, with the pin shapes of the layout that sign-off fed. Centres are in
um from the south edge.

========  ======  ==============  =============  ==========  ===============  =============
net       straps  first centre y  last centre y  pitch (um)  abstract shapes  layout shapes
========  ======  ==============  =============  ==========  ===============  =============
``VGND``  73      19.04           1,977.44       27.2        73               292
``VPWR``  73      32.64           1,991.04       27.2        73               292
========  ======  ==============  =============  ==========  ===============  =============

The chip's met5 straps join the block's on the same centres and at the same
width, so that each of them continues across the block. The abstract lets the
chip join a strap anywhere along its length, but every strap must be fed at
least at both its west and east ends, because the block's own drop was
measured with both ends supplied. A join on fewer straps or at one edge only
raises the drop inside the block above the figures of section 2.2.

2.2 IR drop
-----------

The specification limits the static drop on each supply net to 3% (54 mV at
1.8 V, *Abergele-HTT tunnel core: specification*, section 9.4). In a
hierarchy that limit is divided between the levels, because the drop in the
chip's grid up to the block's pins and the drop inside the block add. The
block's share is what sign-off measured with ideal supplies on all 292 pin
shapes of each net at the strap ends. The rest is left to the chip's grid,
measured at the block's met5 pins and under the block's current.

The following table gives the shares, from sign-off of run 38 (commit
6fb4e36), at 286.04 mW, which sign-off estimates from the testbench workload's
activity (about 159 mA).

========  =======  ===============  ====================
net       limit    block            left to the chip
========  =======  ===============  ====================
``VPWR``  54.0 mV  9.81 mV, 0.55%   44.2 mV, 2.45%
``VGND``  54.0 mV  9.68 mV, 0.54%   44.3 mV, 2.46%
========  =======  ===============  ====================

The worst point of ``VGND`` lies in the mixed column of SRAMs, far from both
fed edges, at ``u_buf_br.u_sram_3`` (x 1,069.3 um, y 775.0 um). The worst
point of ``VPWR`` lies in the south band, also far from both fed edges and
below the first ``VPWR`` strap, at a leaf buffer of the band's clock tree,
``clkbuf_leaf_108_clock_root_band_net27888`` (x 1,708.4 um, y 13.6 um). The SRAMs have typical views only, so their share
of the power, 179.77 mW in that estimate, is an estimate too.

3. Clocks
=========

3.1 Clock entry
---------------

``clk`` (10 ns) and ``pclk`` (25 ns) enter on the west edge (section 1.2) and
are asynchronous to each other. Each drives its own tree, built from the kit's
clock cells with a ``clkbuf_16`` at the root. The clock pins load the chip's
trees with that buffer's input and the wire to it, 9.1 to 9.3 fF on ``clk``
and 10.4 to 10.8 fF on ``pclk`` from ff to ss, in the timing models of run 38
(commit 6fb4e36). Below its root the ``clk`` tree feeds two region roots,
each a ``clkbuf_16``, which the tree builder balanced against each other. The
south band's root serves the registers and clock gates of the band. The macro
rows' root serves the registers beside the macros and the 24 clock pins of the
SRAMs, which are ordinary sinks of that tree.
Every crossing between the clocks lands in a synchronizer or the APB
handshake inside the block, so the chip need not relate the two clocks.

The port budgets of section 4 count from the mean clock arrival at the block's
registers, not from the clock pin. The chip's registers that face the block
must therefore be clocked at the block's mean arrival. Any difference between
the two comes out of the setup budget in one direction and out of the hold
margin in the other. The following table gives that mean by corner, from
``make port_clock`` on run 38's routed layout and sign-off parasitics (commit
6fb4e36). Sign-off of run 38 gives the same values.

========  ============  ============  ============
clock     ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
========  ============  ============  ============
``clk``   4.777 ns      2.672 ns      1.800 ns
``pclk``  1.103 ns      0.632 ns      0.438 ns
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
0.5 ns of the mean for ``clk`` and 0.75 ns for ``pclk`` in the ``func`` mode,
and within 1.2 ns in the ``shift`` mode. Sign-off of run 38 found at most
0.155 ns for ``clk`` and 0.006 ns for ``pclk`` in the ``func`` mode, and
0.261 ns in the ``shift`` mode, whose ``clk`` port registers include those of
the scan ports.

The following table gives the figures of the ``make port_clock`` run on run
38's layout (commit 6fb4e36), in ns, from ``build/port_clock/CORNER.csv``.

============  ===========  ========  =========  =====  =====  =====  ======
corner        group        clock     registers  min    max    skew   offset
============  ===========  ========  =========  =====  =====  =====  ======
ss_100C_1v60  ``a_rx_``    ``clk``   133        4.684  4.876  0.193  0.099
ss_100C_1v60  ``a_tx_``    ``clk``   133        4.664  4.932  0.268  0.155
ss_100C_1v60  ``b_rx_``    ``clk``   133        4.673  4.819  0.147  0.104
ss_100C_1v60  ``b_tx_``    ``clk``   133        4.665  4.912  0.247  0.135
ss_100C_1v60  ``br_in_``   ``clk``   133        4.666  4.786  0.120  0.111
ss_100C_1v60  ``br_out_``  ``clk``   133        4.707  4.846  0.139  0.070
ss_100C_1v60  ``apb_``     ``pclk``  77         1.100  1.109  0.009  0.006
tt_025C_1v80  ``a_rx_``    ``clk``   133        2.611  2.745  0.134  0.073
tt_025C_1v80  ``a_tx_``    ``clk``   133        2.624  2.771  0.147  0.099
tt_025C_1v80  ``b_rx_``    ``clk``   133        2.629  2.707  0.079  0.044
tt_025C_1v80  ``b_tx_``    ``clk``   133        2.625  2.737  0.112  0.065
tt_025C_1v80  ``br_in_``   ``clk``   133        2.626  2.697  0.071  0.046
tt_025C_1v80  ``br_out_``  ``clk``   133        2.651  2.719  0.069  0.047
tt_025C_1v80  ``apb_``     ``pclk``  77         0.627  0.637  0.010  0.005
ff_n40C_1v95  ``a_rx_``    ``clk``   133        1.758  1.860  0.103  0.060
ff_n40C_1v95  ``a_tx_``    ``clk``   133        1.780  1.872  0.092  0.072
ff_n40C_1v95  ``b_rx_``    ``clk``   133        1.778  1.826  0.049  0.026
ff_n40C_1v95  ``b_tx_``    ``clk``   133        1.776  1.828  0.052  0.028
ff_n40C_1v95  ``br_in_``   ``clk``   133        1.777  1.822  0.044  0.023
ff_n40C_1v95  ``br_out_``  ``clk``   133        1.784  1.830  0.047  0.030
ff_n40C_1v95  ``apb_``     ``pclk``  77         0.432  0.442  0.010  0.005
============  ===========  ========  =========  =====  =====  =====  ======

At ss every port register lies within 0.16 ns of the mean. The largest
offset, 0.155 ns, is a late arrival in ``a_tx_`` (4.932 ns against the mean
of 4.777 ns), and ``b_tx_`` comes within 20 ps of it. The earliest register,
also in ``a_tx_``, arrives 0.113 ns before the mean. A group's registers count its input and output ports together, so the
receive groups include the registers that drive their credit outputs and the
transmit groups those that take their credit inputs.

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
10% on the SRAMs. Sign-off of run 38 (commit 6fb4e36) met every path with
+1.460 ns of setup slack at ss and +0.085 ns of hold slack at ff in the
``func`` mode, and +11.968 ns of setup slack in the ``shift`` mode.

``rst_n`` and ``presetn`` have no budget. Each is bounded by 10 ns to every
register, with no clock latency counted at the register, and has no hold
check, because it is asserted at any time and released through a synchronizer
inside the block. The bound runs from the pin in the hand-off views, while
sign-off's reading of the block's constraints starts it at the clock arrival
of a register near the mean (section 6.6).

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

The ``presetn`` synchronizer is placed beside its pin on the west edge. The
``rst_n`` synchronizer and its test bypass mux are placed near the middle of
the core's 2,695 reset pins, which a buffer tree built at placement drives.
Their exact place is chosen anew in each build. In run 38 (commit 6fb4e36)
they stand, as in run 36, at x 1,244 um, y 348 um, so the path from ``rst_n``
runs about 1.3 mm inside the block, through the input buffer and five more
buffers to the synchronizer's first stage, and through one more to its second
stage. Sign-off times it at ss, derates included, at 1.89 ns from the pin to
the first stage and 2.15 ns to the second. The model check (section 6.5)
reads 8.198 ns of slack on it at ss against the 10 ns bound of section 4, at
the second stage, where release 1.3 read 8.489 ns and release 1.2, whose
synchronizer stood 21 um from the pin, read 9.555 ns.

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

The following table gives the chains of run 38 (commit 6fb4e36), as placement
stitched them, from the placed design's check and the scan shift simulation.
A lockup latch adds no cycle, so each chain's shift length is its count of
flops.

=======  ===============================  =====  ======  ==========================
chains   ports                            flops  lockup  clocks
=======  ===============================  =====  ======  ==========================
0        ``scan_in[0]``, ``scan_out[0]``  1,691  2       ``clk``, ``pclk``, ``clk``
1 to 15  ``scan_in[k]``, ``scan_out[k]``  1,692  0       ``clk``
=======  ===============================  =====  ======  ==========================

The 16 chains hold all 27,071 flops of the block. Chain 0 passes from
``clk`` flops to ``pclk`` flops and back through its two lockup latches. The
SRAM wrappers deselect both ports of every macro while ``scan_en`` is high, so
the macros neither read nor write while the chains shift. The scan shift
simulation of run 38 found ``csb0`` and ``csb1`` of all 12 macros high at each
of their 6,896 clock edges. The scan ports are timed against ``clk`` with
10 ns outside the block in both modes (section 4).

6. Timing views
===============

6.1 Views
---------

``make handoff`` writes the views of the routed design into
``build/handoff/`` and checks them. ``make views`` copies the abstract, the
six timing models and the two hand-off SDCs into ``views/``, where they are
committed, and sign-off checks the committed copies against those just built.
The copies in ``views/`` were made on run 37b, the trial run of the present
clock tree, and run 38 (commit 6fb4e36) rebuilt them unchanged. The
following table lists the views.

==============================  =====================================================
file                            content
==============================  =====================================================
``htt_tunnel.lef``              abstract with the outline, pins and blockages, in
                                ``views/``
``htt_tunnel_MODE_CORNER.lib``  timing model of a mode at a corner, library
                                ``htt_tunnel_MODE_CORNER``, cell ``htt_tunnel``, in
                                ``views/``
``htt_tunnel_MODE.sdc``         hand-off constraints of a mode, in ``views/``
``htt_tunnel.v``                routed netlist without taps, fill and decap
``htt_tunnel_CORNER.spef``      parasitics extracted with the kit's rules of the
                                corner (max at ss, nominal at tt, min at ff)
``htt_tunnel.gds``              layout with the cells and SRAMs
==============================  =====================================================

MODE is ``func`` or ``shift``, and CORNER is ``ss_100C_1v60``,
``tt_025C_1v80`` or ``ff_n40C_1v95``. The abstract check passed on run 38's
abstract, with 917 signal pins and 2 supply pins. It fails on a pin off its
edge or layer, a layer up to met4 left open, a supply pin without a strap
across the die, or a met5 obstruction.

6.2 Timing models
-----------------

There is one model for each mode and corner. Each is written in a session
that loads only its own corner, from that corner's SPEF and the mode's
constraints without their input driving cell, so each input's slew is left to
the chip. The setup, hold and clock tree arcs carry the block's derates (5% on
cells and nets, 10% on the SRAMs), because a check arc mixes late data with an
early clock and cannot take them from the chip. The clock tree path arcs give
the ``clk`` and ``pclk`` insertion delay over all of the block's registers.

The clock-to-output arcs carry no derate. Each model states in its banner
that its user applies 5% early and late on cell delays to them, which the
hand-off SDC of its mode sets. The arcs of ``rst_n`` and ``presetn`` count no
clock latency, for the bound of 10 ns from the pin that the SDC gives them.
On run 38 (commit 6fb4e36) the slow ``func`` model gives ``a_tx_data[0]`` a
clock-to-output delay of 6.25 ns and the fast one 2.24 ns, for an ideal clock
edge and the least load of their tables.

6.3 Hand-off constraints
------------------------

``htt_tunnel_func.sdc`` and ``htt_tunnel_shift.sdc`` hold the clocks, port
budgets, drive cell, loads, case analysis, exceptions, derates and transition
limit of the block's constraints for their mode (section 4), and name no pin
inside the block. A virtual clock for each clock, ``clk_outside`` and
``pclk_outside``, stands for the chip's registers that face the block, and
every port budget counts from it. It is clocked at the block's mean clock
arrival, with 5% early and late on that arrival. The SDC holds the arrival for
each corner and takes the corner of the views loaded, and it stops unless
exactly one corner is loaded. It also sets the 5% early and late derate that
the models' clock-to-output arcs need, and 10% on the SRAMs.

The following table gives the arrivals, which are the same in both SDCs of
run 38 (commit 6fb4e36).

============  ===================  ====================
corner        ``clk_outside`` ns   ``pclk_outside`` ns
============  ===================  ====================
ss_100C_1v60  4.732                1.089
tt_025C_1v80  2.629                0.620
ff_n40C_1v95  1.769                0.429
============  ===================  ====================

These are measured in the hand-off session on the hand-off SPEFs. For
``clk`` they lie up to 0.045 ns (at ss) below the means of section 3.1, and
for ``pclk`` up to 14 ps below them. The resets keep their input delays on
``clk`` and ``pclk`` themselves, whose arrival at the port is zero, so their
bound runs from the pin. The bounds and hold exclusions between ``clk`` and
``pclk`` stand in the ``func`` SDC with the outside clocks added.

6.4 Use by mode and corner
--------------------------

Setup is signed off at ss and hold at ss and ff. The following table gives the
views to time the block with.

=========  ============  =======================================  =========================
mode       corner        model                                    constraints
=========  ============  =======================================  =========================
``func``   ss_100C_1v60  ``htt_tunnel_func_ss_100C_1v60.lib``     ``htt_tunnel_func.sdc``
``func``   tt_025C_1v80  ``htt_tunnel_func_tt_025C_1v80.lib``     ``htt_tunnel_func.sdc``
``func``   ff_n40C_1v95  ``htt_tunnel_func_ff_n40C_1v95.lib``     ``htt_tunnel_func.sdc``
``shift``  ss_100C_1v60  ``htt_tunnel_shift_ss_100C_1v60.lib``    ``htt_tunnel_shift.sdc``
``shift``  tt_025C_1v80  ``htt_tunnel_shift_tt_025C_1v80.lib``    ``htt_tunnel_shift.sdc``
``shift``  ff_n40C_1v95  ``htt_tunnel_shift_ff_n40C_1v95.lib``    ``htt_tunnel_shift.sdc``
=========  ============  =======================================  =========================

In the chip's own timing a model stands in for the block, with the chip's
clocks on ``clk`` and ``pclk`` and the 5% derate on the model's
clock-to-output arcs. The mode's hand-off SDC times a model, or
``htt_tunnel.v`` with the corner's SPEF, alone against the budgets of section
4, as the model check does.

6.5 Model check
---------------

For each mode and corner, ``make handoff`` times the routed block with its
SPEF and each model in a wrapper, both with the hand-off SDC of the mode. It
compares the worst setup and hold slack of the inputs and of the outputs of
each port group: the six stream prefixes, ``apb_``, the scan ports and the
resets. It fails where a model's slack differs from the block's by more than
0.05 ns, where only one of them has a path, or where a group has no path in
either mode. On run 38 (commit 6fb4e36) it passed on all 204 rows, 183 of
them with a path in both and the rest with a path in neither, such as the
scan ports in the ``func`` mode.

The following table gives the largest difference between model and block by
mode and corner, in ns.

============  ========  =========
corner        ``func``  ``shift``
============  ========  =========
ss_100C_1v60  0.0454    0.0454
tt_025C_1v80  0.0243    0.0243
ff_n40C_1v95  0.0071    0.0071
============  ========  =========

In both modes the largest is on the setup of the ``a_tx_`` inputs at ss,
where the model is the tighter. It reads 2.6595 ns against the block's
2.7049 ns in the ``func`` mode, 4.6 ps inside the check's limit, and the
``br_out_`` inputs follow with 1.4481 ns against 1.4823 ns. The model reads
looser only on input hold. On the ``br_out_`` inputs it does so by 25.7 ps
at ss (0.8344 ns against 0.8087 ns), 24.3 ps at tt and 6.9 ps at ff, and on
the ``a_tx_`` inputs by 15.6 ps at ss, 9.7 ps at tt and 6.8 ps at ff. A chip
that times these inputs with the model must therefore keep 26 ps of hold
margin at ss, 25 ps at tt and 7 ps at ff. At ff the model agrees with the
block within 7.1 ps on every group. The resets read 8.1965 ns in the model
against 8.1981 ns in the block at ss.

6.6 Known limits
----------------

Outputs read tighter with the hand-off SDC than in sign-off's reading of the
block's constraints, by 10% of the outside clock's arrival, which is 0.47 ns
at ss. The outside clock takes its early arrival when it captures a setup
check, as the chip's registers will, while the register that the block's
constraints refer to lends its late arrival to every setup check. Run 21
measured this on run 14's layout (``a_rx_`` output setup 3.0091 ns against
3.4995 ns), with the inputs agreeing within 1 ps.

The resets are bounded from the pin. The 10 ns cover the block alone, and the
chip times its own reset path up to the pin. Sign-off's timer, reading the
block's constraints, starts the same bound at the clock arrival of the
register that they refer to, so it reports the resets with less slack than
the hand-off views do. In run 38 sign-off reads 3.234 ns of recovery slack at
ss from ``rst_n`` to the synchronizer's second stage, where the model check
reads 8.198 ns.

The model writer leaves out exceptions given with ``-through`` or ``-to``. At
the ports these cover only the paths from ``rst_n`` to ``pclk`` registers,
which the reset bound covers as well. The SRAMs have typical views only, so
paths through them are estimates at every corner. The model check does not
time the models' minimum period and pulse width arcs.

7. Keep-outs
============

The abstract blocks every layer from nwell to met4 over the whole outline and
leaves met5 open, where the supply pins lie along the straps. The chip routes
no signal over the block on met1 to met4 and puts no power of its own on met4
over it, because the block's grid holds that layer. Over the block, the
chip's met5 only joins the block's straps (section 2.1). The chip reaches the
block only at its pins.

Inside the block, the 12 SRAMs stand in three rows across the north, in four
columns, each with a 10 um halo in which no cell is placed. The following
table gives their columns and rows in run 38 (commit 6fb4e36), unchanged
since run 14, with macro edges in um.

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
1,939.70 um, with channels of 66.46 um between them. The channels hold
placement rows for the registers beside the macros. The placed design's check
of run 38 found rows at least 40 um deep beyond the halo on every face of
every macro (least 40.02 um) and no cell within a halo. All other logic lies
in the south band below the south row, behind the stream ports. The bridge's
macros are 397.5 um tall against 416.54 um for the others, and share the top
edge of their row.
