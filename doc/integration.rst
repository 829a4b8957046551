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

The figures below are those of release 1.7. Each comes from run 49, the
release build, which ran ``make signoff`` at 8 threads on a fresh clone of
commit c84aca4 with an empty build folder, with its sign-off run and its
hand-off views, unless the text names another source. The release commit
c109713 adds those views to ``views/`` and changes no input of a layout
stage. The clock figures of section 3 were measured by ``make port_clock`` on
run 49's routed layout and sign-off parasitics.

Release 1.7 has the outline, pins, macros, power grid and placement seed (2)
of release 1.6. Its RTL mends four faults at the ports. A CTRL or UNITID
write now fails while a control beat is on the receive pins in the cycle
before its decode. A transmit port's grant is revoked only while the other
source has a credit that it can use, so the sources take turns when credits
are short. A dropped Atomic Read-Modify-Write (111101) returns a non-posted
credit. ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are driven from
``pclk`` flops, so an assertion of ``rst_n`` inside the ready cycle comes
after the transfer.
The flow takes the SRAM antenna figures measured on the macro layouts
(0.600 um2 on the data, address, mask and select pins and 0.222 um2 on the
clock pins) in place of the 0.06 um2 assumed before, bounds the cell count at
150,000, and moves a tie cell back beside its load at placement.

Every stage was built anew, so the routing, clock arrival, timing, power and
views differ from release 1.6. The mean ``clk`` arrival at ss is 4.763 ns,
against 5.249 ns in release 1.6, and the ``clk`` tree has 19 to 23 levels
against 20 to 24. The ``pclk`` tree has 4 levels against 5, and its mean
arrival at ss is 0.841 ns against 0.900 ns. A chip timed with the views of
release 1.6 must therefore be timed again with those of release 1.7.

Release 1.7 is not signed off. As in releases 1.0 to 1.6, the outline goal
stays open. Run 49's stage drift stays inside every stage margin, but its
layout misses the layer RC fit, with the worst data path at 5.30% and 6 paths
over the 5% bound, where run 47 fitted to 3.63%. The clock pin slew at tt
reads 106.9 ps against 150 ps, with none of the 27,091 clock pins over.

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

The following table gives each group's place, from the abstract of run 49
(release commit c109713), whose pins are those of release 1.1. Positions are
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

The following table gives the met5 straps of run 49, from its abstract
(release commit c109713), with the pin shapes of the layout that sign-off fed.
They are unchanged from release 1.6. Centres are in um from the south edge.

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

The following table gives the shares, from sign-off of run 49 (commit
c84aca4), at 286.81 mW, which sign-off estimates from the testbench workload's
activity (about 159 mA).

========  =======  ===============  ====================
net       limit    block            left to the chip
========  =======  ===============  ====================
``VPWR``  54.0 mV  10.14 mV, 0.56%  43.9 mV, 2.44%
``VGND``  54.0 mV  9.84 mV, 0.55%   44.2 mV, 2.45%
========  =======  ===============  ====================

The worst points of both nets lie in the south band, far from both fed
edges, at a buffer of the band's clock tree,
``clkbuf_11_51__f_clock_root_band_net26228`` (x 1,723.2 um, y 59.8 um for
``VGND`` and y 57.1 um for ``VPWR``). The SRAMs have typical views only,
so their share of the power, 179.77 mW in that estimate, is an estimate too.

3. Clocks
=========

3.1 Clock entry
---------------

``clk`` (10 ns) and ``pclk`` (25 ns) enter on the west edge (section 1.2) and
are asynchronous to each other. Each drives its own tree, built from the kit's
clock cells with a ``clkbuf_16`` at the root. The clock pins load the chip's
trees with that buffer's input and the wire to it, 11.5 to 12.5 fF on
``clk`` and 9.8 to 10.2 fF on ``pclk`` from ff to ss, in the timing models
of run 49 (release commit c109713). Below its root the ``clk`` tree feeds two
region roots, each a ``clkbuf_16``, which the tree builder balanced against
each other. A sink is assigned to the south band's root when its placement
row starts below the split line at y 547.16 um, the lower edge of the south
macro row's halo, so a row that crosses the line stays whole in the band. The
band's root serves the registers and clock gates of the band. The macro rows'
root serves the registers beside the macros and the 24 clock pins of the
SRAMs, which are ordinary sinks of that tree. In run 49 the band's root has
12,724 sinks and the macro rows' root 411. Every crossing between the clocks
lands in a synchronizer or the APB handshake inside the block, so the chip
need not relate the two clocks.

The port budgets of section 4 count from the mean clock arrival at the block's
registers, not from the clock pin. The chip's registers that face the block
must therefore be clocked at the block's mean arrival. Any difference between
the two comes out of the setup budget in one direction and out of the hold
margin in the other. The following table gives that mean by corner, from
``make port_clock`` on run 49's routed layout and sign-off parasitics (commit
c84aca4). Sign-off of run 49 gives the same values.

========  ============  ============  ============
clock     ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
========  ============  ============  ============
``clk``   4.763 ns      2.676 ns      1.804 ns
``pclk``  0.841 ns      0.486 ns      0.340 ns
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
and within 1.2 ns in the ``shift`` mode. Sign-off of run 49 found at most
0.135 ns for ``clk`` and 0.010 ns for ``pclk`` in the ``func`` mode, and
0.402 ns in the ``shift`` mode, whose ``clk`` port registers include those of
the scan ports.

The following table gives the figures of the ``make port_clock`` run on run
49's layout (commit c84aca4), in ns, from ``build/port_clock/CORNER.csv``.

============  ===========  ========  =========  =====  =====  =====  ======
corner        group        clock     registers  min    max    skew   offset
============  ===========  ========  =========  =====  =====  =====  ======
ss_100C_1v60  ``a_rx_``    ``clk``   134        4.695  4.821  0.127  0.068
ss_100C_1v60  ``a_tx_``    ``clk``   133        4.742  4.851  0.109  0.088
ss_100C_1v60  ``b_rx_``    ``clk``   134        4.682  4.846  0.164  0.084
ss_100C_1v60  ``b_tx_``    ``clk``   133        4.729  4.868  0.139  0.105
ss_100C_1v60  ``br_in_``   ``clk``   133        4.731  4.830  0.098  0.067
ss_100C_1v60  ``br_out_``  ``clk``   134        4.628  4.867  0.239  0.135
ss_100C_1v60  ``apb_``     ``pclk``  76         0.835  0.850  0.015  0.010
tt_025C_1v80  ``a_rx_``    ``clk``   134        2.635  2.706  0.071  0.042
tt_025C_1v80  ``a_tx_``    ``clk``   133        2.674  2.739  0.065  0.063
tt_025C_1v80  ``b_rx_``    ``clk``   134        2.625  2.737  0.111  0.060
tt_025C_1v80  ``b_tx_``    ``clk``   133        2.662  2.749  0.087  0.073
tt_025C_1v80  ``br_in_``   ``clk``   133        2.667  2.718  0.052  0.042
tt_025C_1v80  ``br_out_``  ``clk``   134        2.599  2.749  0.150  0.077
tt_025C_1v80  ``apb_``     ``pclk``  76         0.483  0.490  0.007  0.003
ff_n40C_1v95  ``a_rx_``    ``clk``   134        1.778  1.818  0.040  0.026
ff_n40C_1v95  ``a_tx_``    ``clk``   133        1.798  1.844  0.046  0.040
ff_n40C_1v95  ``b_rx_``    ``clk``   134        1.775  1.840  0.065  0.036
ff_n40C_1v95  ``b_tx_``    ``clk``   133        1.793  1.846  0.053  0.042
ff_n40C_1v95  ``br_in_``   ``clk``   133        1.800  1.831  0.031  0.027
ff_n40C_1v95  ``br_out_``  ``clk``   134        1.748  1.845  0.097  0.056
ff_n40C_1v95  ``apb_``     ``pclk``  76         0.337  0.342  0.004  0.002
============  ===========  ========  =========  =====  =====  =====  ======

At ss every port register lies within 0.14 ns of the mean. The largest
offset, 0.135 ns, is an early arrival in ``br_out_`` (4.628 ns against the
mean of 4.763 ns). The latest register, in ``b_tx_``, arrives 0.105 ns after
the mean. A group's registers count its input and output ports together, so
the receive groups include the registers that drive their credit outputs and
the transmit groups those that take their credit inputs. The receive groups
count 134 registers, one more than in release 1.6, because the write guard
now takes the valid pin of each receive port. The ``apb_`` group counts 76,
one fewer.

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
10% on the SRAMs. Sign-off of run 49 (commit c84aca4) met every path with
+1.641 ns of setup slack at ss and +0.093 ns of hold slack at ff in the
``func`` mode, and +10.227 ns of setup slack in the ``shift`` mode.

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
the core's 2,713 reset pins, which a buffer tree built at placement drives.
Their exact place is chosen anew in each build. In run 49 (commit c84aca4)
they stand at x 1,326 um, y 229 um (x 1,318 um, y 329 um in run 47), about
1.3 mm from the pin. The path from ``rst_n`` runs through the input buffer
and nine more buffers to the first stage. The eighth of them also drives the
second stage, and the ninth also drives the test bypass mux. Sign-off times
the path at ss, derates included, at 2.77 ns from the pin to the first stage
and 2.52 ns to the second. The model check (section 6.5) reads 7.619 ns of
slack on it at ss against the 10 ns bound of section 4, at the first stage,
where release 1.6 read 7.748 ns, release 1.5 read 8.067 ns, release 1.4 read
8.198 ns, release 1.3 read 8.489 ns and release 1.2, whose synchronizer stood
21 um from the pin, read 9.555 ns.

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

The following table gives the chains of run 49 (commit c84aca4), as placement
stitched them, from the placed design's check and the scan shift simulation.
A lockup latch adds no cycle, so each chain's shift length is its count of
flops.

=======  =================================  =====  ======  ==========================
chains   ports                              flops  lockup  clocks
=======  =================================  =====  ======  ==========================
0        ``scan_in[0]``, ``scan_out[0]``    1,693  2       ``clk``, ``pclk``, ``clk``
1 to 14  ``scan_in[k]``, ``scan_out[k]``    1,693  0       ``clk``
15       ``scan_in[15]``, ``scan_out[15]``  1,694  0       ``clk``
=======  =================================  =====  ======  ==========================

The 16 chains hold all 27,089 flops of the block, 18 more than in release 1.6.
Chain 0 passes from ``clk`` flops to ``pclk`` flops and back through its two
lockup latches. The SRAM wrappers deselect both ports of every macro while
``scan_en`` is high, so the macros neither read nor write while the chains
shift. The scan shift simulation of run 49 found ``csb0`` and ``csb1`` of all
12 macros high at each of their 6,904 clock edges. The scan ports are timed
against ``clk`` with 10 ns outside the block in both modes (section 4).

6. Timing views
===============

6.1 Views
---------

``make handoff`` writes the views of the routed design into
``build/handoff/`` and checks them. ``make views`` copies the abstract, the
six timing models and the two hand-off SDCs into ``views/``, where they are
committed, and sign-off checks the committed copies against those just built.
The copies in ``views/`` are those of run 49, added by the release commit
c109713. The following table lists the views.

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
``tt_025C_1v80`` or ``ff_n40C_1v95``. The abstract check passed on run 49's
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
In run 49's views (release commit c109713) the slow ``func`` model gives
``a_tx_data[0]`` a clock-to-output delay of 6.09 ns and the fast one 2.18 ns,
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
run 49 (release commit c109713).

============  ===================  ====================
corner        ``clk_outside`` ns   ``pclk_outside`` ns
============  ===================  ====================
ss_100C_1v60  4.734                0.841
tt_025C_1v80  2.636                0.484
ff_n40C_1v95  1.772                0.337
============  ===================  ====================

These are measured in the hand-off session on the hand-off SPEFs. For
``clk`` they lie up to 0.041 ns (at tt) below the means of section 3.1, and
for ``pclk`` within 3 ps of them. The trees of release 1.7 are shorter than
those of release 1.6, whose SDCs held 5.216 ns for ``clk_outside`` and
0.897 ns for ``pclk_outside`` at ss. The resets keep their input delays on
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
either mode. On run 49 (commit c84aca4) it passed on all 204 rows, 183 of
them with a path in both and the rest with a path in neither, such as the
scan ports in the ``func`` mode.

The following table gives the largest difference between model and block by
mode and corner, in ns.

============  ========  =========
corner        ``func``  ``shift``
============  ========  =========
ss_100C_1v60  0.0239    0.0239
tt_025C_1v80  0.0151    0.0151
ff_n40C_1v95  0.0096    0.0096
============  ========  =========

At every corner and in both modes the largest is on the setup of the
``a_tx_`` inputs, where the model is the tighter. At ss it reads 2.3260 ns
against the block's 2.3499 ns in the ``func`` mode, 26.1 ps inside the
check's limit, and the ``b_tx_`` inputs follow with 2.6676 ns against
2.6785 ns. The model reads looser in a few places, by 18.9 ps at most. The
largest is on the hold of the ``a_tx_`` inputs, by 18.9 ps at ss (1.3077 ns
against 1.2888 ns), 5.0 ps at tt and 3.2 ps at ff, and the ``a_rx_`` inputs
follow with 9.7, 2.3 and 4.1 ps. On output hold and the setup of a few
inputs it reads looser by 1.1 ps at most. On the resets it reads tighter, by
1.2 ps at ss (7.6182 ns against the block's 7.6194 ns). A chip that times
the block with the model must therefore keep 19 ps of hold margin at ss and
5 ps at tt and ff, and 2 ps of setup margin on the inputs. At ff the model
agrees with the block within 9.6 ps on every group.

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
the hand-off views do. In run 49 sign-off reads 2.627 ns of recovery slack at
ss from ``rst_n`` to the synchronizer's first stage and 2.875 ns to its
second, where the model check reads 7.619 ns.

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
table gives their columns and rows in run 49 (commit c84aca4), unchanged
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
of run 49 found rows at least 40 um deep beyond the halo on every face of
every macro (least 40.02 um) and no cell within a halo. All other logic lies
in the south band below the south row, behind the stream ports. The bridge's
macros are 397.5 um tall against 416.54 um for the others, and share the top
edge of their row.
