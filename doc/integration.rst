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

The figures below are those of release 1.6. Each comes from run 47, the
release build, which ran ``make signoff`` at 8 threads on a fresh clone of
commit be1b99e with an empty build folder, with its sign-off run and its
hand-off views, unless the text names another source. The release commit
ad4553b adds those views to ``views/`` and changes no input of a layout
stage. The clock figures of section 3 were measured by ``make port_clock`` on
run 47's routed layout and sign-off parasitics.

Release 1.6 has the outline, pins, macros and power grid of release 1.5. Its
flow differs from that of release 1.5 only in the placement seed, which is 2
in place of 1. Of release 1.5's flow with seeds 1 to 5 (runs 44 and 46b to
46e), only the layouts of seeds 2 and 3 met both the layer RC fit and every
stage margin, and seed 2 fits to 3.63%. Run 47's layout meets both, again
with the fit at 3.63%. Every stage from placement on was built anew, so the
routing, clock arrival, timing, power and views differ from release 1.5. The
mean ``clk`` arrival at ss is 5.249 ns, against 4.659 ns in release 1.5, and
the ``clk`` tree has 20 to 24 levels against 19 to 23. The ``pclk`` tree has
5 levels against 4, and its mean arrival at ss is 0.900 ns against 0.844 ns.
A chip timed with the views of release 1.5 must therefore be timed again
with those of release 1.6.

Release 1.6 is not signed off. As in releases 1.0 to 1.5, the outline goal
stays open. The clock pin slew at tt reads 115.4 ps against 150 ps, with
none of the 27,073 clock pins over.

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

The following table gives each group's place, from the abstract of run 47
(release commit ad4553b), whose pins are those of release 1.1. Positions are
pin centres in um, x on the south edge and y on the west edge.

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

The following table gives the met5 straps of run 47, from its abstract
(release commit ad4553b), with the pin shapes of the layout that sign-off fed.
They are unchanged from release 1.5. Centres are in um from the south edge.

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

The following table gives the shares, from sign-off of run 47 (commit
be1b99e), at 289.14 mW, which sign-off estimates from the testbench workload's
activity (about 161 mA).

========  =======  ===============  ====================
net       limit    block            left to the chip
========  =======  ===============  ====================
``VPWR``  54.0 mV  10.27 mV, 0.57%  43.7 mV, 2.43%
``VGND``  54.0 mV  9.93 mV, 0.55%   44.1 mV, 2.45%
========  =======  ===============  ====================

The worst points of both nets lie in the south band, far from both fed
edges and below the first strap of each net, at a buffer of the band's clock
tree, ``clkbuf_13_54__f_clock_root_band_net28283`` (x 1,673.5 um, y 10.9 um
for ``VGND`` and y 8.2 um for ``VPWR``). The SRAMs have typical views only,
so their share of the power, 179.77 mW in that estimate, is an estimate too.

3. Clocks
=========

3.1 Clock entry
---------------

``clk`` (10 ns) and ``pclk`` (25 ns) enter on the west edge (section 1.2) and
are asynchronous to each other. Each drives its own tree, built from the kit's
clock cells with a ``clkbuf_16`` at the root. The clock pins load the chip's
trees with that buffer's input and the wire to it, 10.7 to 11.4 fF on
``clk`` and 10.8 to 11.5 fF on ``pclk`` from ff to ss, in the timing models
of run 47 (release commit ad4553b). Below its root the ``clk`` tree feeds two
region roots, each a ``clkbuf_16``, which the tree builder balanced against
each other. A sink is assigned to the south band's root when its placement
row starts below the split line at y 547.16 um, the lower edge of the south
macro row's halo, so a row that crosses the line stays whole in the band. The
band's root serves the registers and clock gates of the band. The macro rows'
root serves the registers beside the macros and the 24 clock pins of the
SRAMs, which are ordinary sinks of that tree. In run 47 the band's root has
12,708 sinks and the macro rows' root 409. Every crossing between the clocks
lands in a synchronizer or the APB handshake inside the block, so the chip
need not relate the two clocks.

The port budgets of section 4 count from the mean clock arrival at the block's
registers, not from the clock pin. The chip's registers that face the block
must therefore be clocked at the block's mean arrival. Any difference between
the two comes out of the setup budget in one direction and out of the hold
margin in the other. The following table gives that mean by corner, from
``make port_clock`` on run 47's routed layout and sign-off parasitics (commit
be1b99e). Sign-off of run 47 gives the same values.

========  ============  ============  ============
clock     ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
========  ============  ============  ============
``clk``   5.249 ns      2.923 ns      1.955 ns
``pclk``  0.900 ns      0.521 ns      0.365 ns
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
and within 1.2 ns in the ``shift`` mode. Sign-off of run 47 found at most
0.198 ns for ``clk`` and 0.006 ns for ``pclk`` in the ``func`` mode, and
0.251 ns in the ``shift`` mode, whose ``clk`` port registers include those of
the scan ports.

The following table gives the figures of the ``make port_clock`` run on run
47's layout (commit be1b99e), in ns, from ``build/port_clock/CORNER.csv``.

============  ===========  ========  =========  =====  =====  =====  ======
corner        group        clock     registers  min    max    skew   offset
============  ===========  ========  =========  =====  =====  =====  ======
ss_100C_1v60  ``a_rx_``    ``clk``   133        5.174  5.311  0.138  0.076
ss_100C_1v60  ``a_tx_``    ``clk``   133        5.252  5.446  0.194  0.197
ss_100C_1v60  ``b_rx_``    ``clk``   133        5.177  5.303  0.125  0.072
ss_100C_1v60  ``b_tx_``    ``clk``   133        5.237  5.343  0.106  0.093
ss_100C_1v60  ``br_in_``   ``clk``   133        5.254  5.335  0.081  0.086
ss_100C_1v60  ``br_out_``  ``clk``   133        5.276  5.447  0.170  0.198
ss_100C_1v60  ``apb_``     ``pclk``  77         0.894  0.904  0.010  0.006
tt_025C_1v80  ``a_rx_``    ``clk``   133        2.899  2.965  0.066  0.042
tt_025C_1v80  ``a_tx_``    ``clk``   133        2.915  3.043  0.128  0.120
tt_025C_1v80  ``b_rx_``    ``clk``   133        2.912  2.968  0.056  0.045
tt_025C_1v80  ``b_tx_``    ``clk``   133        2.907  2.992  0.084  0.069
tt_025C_1v80  ``br_in_``   ``clk``   133        2.928  2.993  0.064  0.069
tt_025C_1v80  ``br_out_``  ``clk``   133        2.938  3.044  0.106  0.121
tt_025C_1v80  ``apb_``     ``pclk``  77         0.518  0.524  0.007  0.004
ff_n40C_1v95  ``a_rx_``    ``clk``   133        1.945  1.983  0.039  0.028
ff_n40C_1v95  ``a_tx_``    ``clk``   133        1.941  2.027  0.087  0.072
ff_n40C_1v95  ``b_rx_``    ``clk``   133        1.958  1.985  0.027  0.030
ff_n40C_1v95  ``b_tx_``    ``clk``   133        1.945  1.990  0.045  0.034
ff_n40C_1v95  ``br_in_``   ``clk``   133        1.956  1.990  0.034  0.035
ff_n40C_1v95  ``br_out_``  ``clk``   133        1.955  2.028  0.073  0.073
ff_n40C_1v95  ``apb_``     ``pclk``  77         0.362  0.367  0.005  0.003
============  ===========  ========  =========  =====  =====  =====  ======

At ss every port register lies within 0.20 ns of the mean. The largest
offset, 0.198 ns, is a late arrival in ``br_out_`` (5.447 ns against the mean
of 5.249 ns), and ``a_tx_`` comes within 1 ps of it. The earliest register,
in ``a_rx_``, arrives 0.076 ns before the mean. A group's registers count its
input and output ports together, so the receive groups include the registers
that drive their credit outputs and the transmit groups those that take their
credit inputs.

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
10% on the SRAMs. Sign-off of run 47 (commit be1b99e) met every path with
+1.277 ns of setup slack at ss and +0.097 ns of hold slack at ff in the
``func`` mode, and +10.524 ns of setup slack in the ``shift`` mode.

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
Their exact place is chosen anew in each build. In run 47 (commit be1b99e)
they stand at x 1,318 um, y 329 um (x 1,250 um, y 348 um in run 44), about
1.3 mm from the pin. The path from ``rst_n`` runs through the input buffer
and ten more buffers, the last of which drives both stages of the
synchronizer. Sign-off times it at ss, derates included, at 2.66 ns from the
pin to either stage. The model check (section 6.5) reads 7.748 ns of slack on
it at ss against the 10 ns bound of section 4, at the first stage, where
release 1.5 read 8.067 ns, release 1.4 read 8.198 ns, release 1.3 read
8.489 ns and release 1.2, whose synchronizer stood 21 um from the pin, read
9.555 ns.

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

The following table gives the chains of run 47 (commit be1b99e), as placement
stitched them, from the placed design's check and the scan shift simulation.
They are the same in number and length as in release 1.5.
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
simulation of run 47 found ``csb0`` and ``csb1`` of all 12 macros high at each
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
The copies in ``views/`` are those of run 47, added by the release commit
ad4553b. The following table lists the views.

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
``tt_025C_1v80`` or ``ff_n40C_1v95``. The abstract check passed on run 47's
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
In run 47's views (release commit ad4553b) the slow ``func`` model gives
``a_tx_data[0]`` a clock-to-output delay of 6.86 ns and the fast one 2.42 ns,
for an ideal clock edge and the least load of their tables.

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
run 47 (release commit ad4553b).

============  ===================  ====================
corner        ``clk_outside`` ns   ``pclk_outside`` ns
============  ===================  ====================
ss_100C_1v60  5.216                0.897
tt_025C_1v80  2.885                0.517
ff_n40C_1v95  1.927                0.361
============  ===================  ====================

These are measured in the hand-off session on the hand-off SPEFs. For
``clk`` they lie up to 0.038 ns (at tt) below the means of section 3.1, and
for ``pclk`` up to 4 ps below them. The trees of release 1.6 are longer than
those of release 1.5, whose SDCs held 4.617 ns for ``clk_outside`` and
0.842 ns for ``pclk_outside`` at ss. The resets keep their input delays on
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
either mode. On run 47 (commit be1b99e) it passed on all 204 rows, 183 of
them with a path in both and the rest with a path in neither, such as the
scan ports in the ``func`` mode.

The following table gives the largest difference between model and block by
mode and corner, in ns.

============  ========  =========
corner        ``func``  ``shift``
============  ========  =========
ss_100C_1v60  0.0105    0.0105
tt_025C_1v80  0.0068    0.0068
ff_n40C_1v95  0.0044    0.0044
============  ========  =========

At ss the largest in both modes is on the setup of the ``br_out_`` outputs,
where the model is the tighter. It reads 2.2555 ns against the block's
2.2660 ns in the ``func`` mode, 39.5 ps inside the check's limit, and the
``a_rx_`` inputs follow with 2.1556 ns against 2.1653 ns. The model reads
looser in a few places, by 8.4 ps at most. The largest is on the hold of the
``a_tx_`` inputs, by 8.4 ps at ss (0.5732 ns against 0.5648 ns), 6.8 ps at
tt and 4.4 ps at ff, which are the largest differences at tt and ff, and the
``b_rx_`` inputs follow with 8.2, 5.1 and 3.6 ps. On the resets it reads
looser by 2.5 ps at ss (7.7508 ns against the block's 7.7483 ns), and on
output hold and the setup of the other inputs by 0.7 ps at most. A chip that
times the block with the model must therefore keep 9 ps of hold margin at
ss, 7 ps at tt and 5 ps at ff, 3 ps of margin on the reset bound and 1 ps of
setup margin on the other inputs. At ff the model agrees with the block
within 4.4 ps on every group.

6.6 Known limits
----------------

Outputs read tighter with the hand-off SDC than in sign-off's reading of the
block's constraints, by 10% of the outside clock's arrival, which is 0.52 ns
at ss. The outside clock takes its early arrival when it captures a setup
check, as the chip's registers will, while the register that the block's
constraints refer to lends its late arrival to every setup check. Run 21
measured this on run 14's layout (``a_rx_`` output setup 3.0091 ns against
3.4995 ns), with the inputs agreeing within 1 ps.

The resets are bounded from the pin. The 10 ns cover the block alone, and the
chip times its own reset path up to the pin. Sign-off's timer, reading the
block's constraints, starts the same bound at the clock arrival of the
register that they refer to, so it reports the resets with less slack than
the hand-off views do. In run 47 sign-off reads 2.235 ns of recovery slack at
ss from ``rst_n`` to the synchronizer's first stage and 2.238 ns to its
second, where the model check reads 7.748 ns.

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
table gives their columns and rows in run 47 (commit be1b99e), unchanged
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
of run 47 found rows at least 40 um deep beyond the halo on every face of
every macro (least 40.02 um) and no cell within a halo. All other logic lies
in the south band below the south row, behind the stream ports. The bridge's
macros are 397.5 um tall against 416.54 um for the others, and share the top
edge of their row.
