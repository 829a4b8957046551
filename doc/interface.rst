.. ===========================================================================
.. interface.rst
.. Ports, packets, registers and reset behaviour
.. ===========================================================================

===================================
Abergele-HTT tunnel core: interface
===================================

The tunnel core (``htt_tunnel``) joins two 16-bit HyperTransport links, side A
and side B, and the chip's PCI-X bridge. This document gives what is seen at
every port and register, fully enough to verify the core from. All timing is
in cycles of ``clk`` unless ``pclk`` is named. ``D`` is the queue depth, 23 in
this release.

1. Ports
========

1.1 Stream ports
----------------

The six stream ports lie on the south edge. Each carries a beat in every cycle
in which ``valid`` is high. The following table lists them in the I/O hub's
order from the west.

=====  ===========  ===========  ===================================  ======
order  prefix       direction    signals                              budget
=====  ===========  ===========  ===================================  ======
1      ``a_rx_``    from link A  ``valid``, ``ctl``, ``data[127:0]``  4.5 ns
                                 in, ``credit[2:0]`` out
2      ``a_tx_``    to link A    ``valid``, ``ctl``, ``data[127:0]``  4.5 ns
                                 out, ``credit[2:0]`` in
3      ``br_in_``   to bridge    as ``a_tx_``                         5.5 ns
4      ``br_out_``  from bridge  as ``a_rx_``                         5.5 ns
5      ``b_tx_``    to link B    as ``a_tx_``                         4.5 ns
6      ``b_rx_``    from link B  as ``a_rx_``                         4.5 ns
=====  ===========  ===========  ===================================  ======

The receive ports (``a_rx_``, ``b_rx_``, ``br_out_``) are called sources
below, and the transmit ports (``a_tx_``, ``b_tx_``, ``br_in_``) destinations.

1.2 APB, clocks, resets and test
--------------------------------

These ports lie on the west edge.

========================  =========  ==========================================
signal                    direction  function
========================  =========  ==========================================
``clk``                   in         core clock, 100 MHz, from the link layer
``pclk``                  in         APB clock, 40 MHz, asynchronous to ``clk``
``rst_n``                 in         reset of the ``clk`` domain, active low
``presetn``               in         reset of the ``pclk`` domain, active low
``apb_paddr[11:0]`` in               byte address; bits 1:0 are ignored
``apb_psel``              in         APB select
``apb_penable``           in         APB enable
``apb_pwrite``            in         1 for a write
``apb_pwdata[31:0]`` in              write data
``apb_prdata[31:0]`` out             read data, valid with ``apb_pready``
``apb_pready``            out        transfer complete
``apb_pslverr``           out        transfer failed, valid with ``apb_pready``
``scan_en``               in         scan shift enable, 0 in functional mode
``test_mode``             in         test mode, 0 in functional mode
``scan_in[15:0]``         in         scan chain inputs
``scan_out[15:0]``        out        scan chain outputs
========================  =========  ==========================================

2. Packets
==========

2.1 Beats
---------

A packet is a control beat (``ctl`` high) followed by its data beats (``ctl``
low) in consecutive cycles, without gaps. A control beat holds one control
packet in bits 63:0. On the transmit ports bits 127:64 of a control beat are
zero, and they are ignored on the receive ports. A data beat holds four
doublewords, doubleword 0 in bits 31:0. A packet with ``Count`` = c carries
c + 1 doublewords in ``floor(c / 4) + 1`` data beats, so a 64-byte write is one
control beat and four data beats. Every data beat is forwarded bit for bit,
including the unused doublewords of a last beat.

2.2 Control packet
------------------

Requests and responses share one layout, given in the following table.

=====  ==============  ==========
bits   request         response
=====  ==============  ==========
5:0    ``Cmd``         ``Cmd``
7:6    ``SeqID[3:2]``  reserved
12:8   ``UnitID``      ``UnitID``
13     ``SeqID[0]``    ``Error``
14     ``SeqID[1]``    ``Bridge``
15     ``PassPW``      ``PassPW``
20:16  ``SrcTag``      ``SrcTag``
21     ``Compat``      reserved
25:22  ``Count``       ``Count``
63:26  ``Addr[39:2]``  reserved
=====  ==============  ==========

Fields that the core does not change are forwarded as received.

2.3 Commands
------------

The core decodes the commands in the following table. ``x`` stands for either
value.

==========  =============  ===============  ====
``Cmd``     name           virtual channel  data
==========  =============  ===============  ====
``101xxx``  posted write   posted           yes
``001xxx``  write          non-posted       yes
``01xxxx``  read           non-posted       no
``000010``  flush          non-posted       no
``110000``  read response  response         yes
``110011``  target done    response         no
==========  =============  ===============  ====

Every other code is dropped and counted in ``ERR_CMD`` alone, whatever its
source, ``UnitID`` or ``Bridge`` bit, and frees no tag. Its credit is returned
on the channel that its top bits give (``110xxx`` response, ``101xxx`` and
``111xxx`` posted, any other non-posted), except for Atomic Read-Modify-Write
(``111101``), a non-posted request, whose credit is returned on the non-posted
channel. The data beats of a dropped packet are discarded.

3. Routing
==========

One side faces the host, selected by ``CTRL.host_side``. The following table
gives the destination of every packet.

=================  =================================================  ==================
source             packet                                             destination
=================  =================================================  ==================
host-side receive  request whose ``Addr[39:12]`` lies in an enabled   ``br_in``
                   window
host-side receive  request outside every enabled window               far-side transmit
host-side receive  response with ``Bridge`` set and ``UnitID`` equal  ``br_in``
                   to ``UNITID.id0`` or ``UNITID.id1``
host-side receive  any other response                                 far-side transmit
far-side receive   every packet                                       host-side transmit
``br_out``         every packet                                       host-side transmit
=================  =================================================  ==================

A window w claims an address when ``WCTRL[w].enable`` is set and
``WBASE[w] <= Addr[39:12] <= WLIMIT[w]``.

3.1 Source tags of the bridge
-----------------------------

The core owns 32 source tags for each of the bridge's two UnitIDs. When a
non-posted request from ``br_out`` is sent, the core replaces its ``SrcTag``
with the lowest-numbered free tag of its UnitID and records the bridge's own
tag. A response routed to ``br_in`` carries the recorded tag in ``SrcTag``,
and the core's tag is freed when the response is accepted from the host-side
receive port. A non-posted request from the bridge is not sent while its UnitID
has no free tag. Posted requests and responses from the bridge keep their
``SrcTag``.

The following packets are dropped, their credit returned, and counted:

==========================================  ==============
packet                                      counter
==========================================  ==============
response to the bridge that matches no      ``ERR_RESP``
outstanding tag of its UnitID
packet from ``br_out`` whose ``UnitID`` is  ``ERR_BRIDGE``
neither ``id0`` nor ``id1``
non-posted write from ``br_out``            ``ERR_BRIDGE``
==========================================  ==============

4. Flow control
===============

4.1 Credits
-----------

Each stream port has a three-bit credit bus: bit 0 posted, bit 1 non-posted,
bit 2 response. A pulse of one cycle on a bit returns one entry of that
virtual channel. Every bit may pulse in every cycle.

The core's receive credit outputs return the queue entries of their source.
Each source has ``D`` entries in each virtual channel. After ``rst_n`` has
risen and the core has left reset, the core waits 16 cycles and then pulses
each bit of each receive credit bus ``D`` times, once a cycle. After that an
entry's credit is returned once the entry is free: for a packet with data
after its last beat has been read out, for one without data after it is sent,
and for a dropped packet within 8 cycles of its last beat.

The core's transmit credit counters leave reset at zero and count up by one
for each pulse on the transmit credit bus. A packet is sent only with a credit
of its virtual channel, and sending it takes the credit. A partner must be able
to count credits within 8 cycles of ``rst_n`` rising, and returns its initial
credits only after the core's first receive credit pulse on the same interface
pair (``a_rx``/``a_tx``, ``b_rx``/``b_tx``, ``br_out``/``br_in``). A partner
holds at most 63 unused credits in each channel.

4.2 Ordering
------------

The core keeps the following order between packets of one source. The order
between packets of different sources is free, apart from arbitration
(section 4.3).

1. Packets of one virtual channel from one source to one destination leave in
   the order in which they arrived.
2. A non-posted request or a response leaves after every posted request that
   arrived before it from the same source, whatever the destination, unless
   its ``PassPW`` bit is set. "Leaves after" means that its control beat
   appears on its transmit port in a later cycle.
3. A posted request may pass non-posted requests and responses.
4. Between virtual channels to one destination, the core takes the channels
   in turn (round robin) among those that may go.

4.3 Throughput, latency and arbitration
---------------------------------------

A write forwarded without contention, with a credit at hand, leaves its control
beat on the transmit port 6 cycles after its control beat arrived when the
port's grant is parked on the packet's source, and 7 cycles when it is parked
on the port's other source (the limit is 8). Its data beats follow back to
back. After reset each grant is parked on the port's first source (plan,
section 4).

Each port that the offered load saturates carries one 64-byte write every 5
cycles, as long as the credit loop of each virtual channel stays within ``5 D``
cycles. The core takes 9 cycles from a control beat on a receive port to the
credit pulse that returns its entry, and 5 cycles from a transmit credit pulse
to the control beat that it allows. Full rate therefore holds while a partner
sends each packet within ``5 D - 9`` cycles of the receive credit pulse that
allows it, and returns each transmit credit within ``5 D - 5`` cycles of the
control beat that took it. Where two sources feed one transmit port, the core grants them
in turn, so each source gets one write in 10 cycles.

5. Registers
============

The registers lie in the ``clk`` domain and are reached from APB through a
four-phase handshake, so every access takes several ``pclk`` cycles with
``apb_pready`` low. Registers are 32 bits wide. The following table gives the
map. Unused bits read zero, and writes to them are ignored. An address that
the table does not list reads zero, and a write to it has no effect and
completes without error. A write to ``ID`` or ``STATUS`` has no effect and
completes without error.

===========  ==============  ======  ==========  =====================================================
offset       name            access  reset       contents
===========  ==============  ======  ==========  =====================================================
0x000        ``ID``          RO      0x48540001  identification
0x004        ``CTRL``        RW      0x0         [0] ``host_side``: 0 side A, 1 side B
0x008        ``UNITID``      RW      0x00000201  [4:0] ``id0``, [12:8] ``id1``: the bridge's UnitIDs
0x00C        ``STATUS``      RO      0x0         [6:0] outstanding bridge tags, [8] a queue holds an
                                                 entry, [9] a receive pipeline holds a packet,
                                                 [10] a bridge request awaits its response
0x010        ``ERR_CMD``     RW      0x0         [15:0] dropped unknown commands, saturating
0x014        ``ERR_RESP``    RW      0x0         [15:0] dropped unmatched bridge responses, saturating
0x018        ``ERR_BRIDGE``  RW      0x0         [15:0] dropped bridge packets, saturating
0x100 + 16w  ``WBASE[w]``    RW      0x0         [27:0] window w base, address bits 39:12
0x104 + 16w  ``WLIMIT[w]``   RW      0x0         [27:0] window w limit, address bits 39:12
0x108 + 16w  ``WCTRL[w]``    RW      0x0         [0] window w ``enable``
===========  ==============  ======  ==========  =====================================================

Here w runs from 0 to 15. ``id0`` and ``id1`` must differ. A write of any
value to an ``ERR_*`` register clears it. A window write takes effect for
every control beat that arrives after the write's APB transfer has completed.
A control beat that arrives during the transfer is matched with the old or the
new value, and once a control beat of a source has seen the new value, every
later one of that source does.

5.1 Guarded writes
------------------

A write to ``CTRL`` or ``UNITID`` completes with ``apb_pslverr`` and has no
effect while any of the following holds:

- a bridge tag is outstanding;
- a queue holds an entry;
- a receive pipeline holds a packet;
- a non-posted request sent to ``br_in`` has not yet had a response from
  ``br_out`` sent on to the host side.

``STATUS`` shows each condition. A receive pipeline holds a packet from the
cycle in which its first beat is on the receive pins. The count behind the
last condition falls only when a response from ``br_out`` is sent on, so a
bridge response that is dropped leaves the guard set until ``rst_n``. At most
255 non-posted requests sent to ``br_in`` may await their responses. The
bridge sends a response only for a request that it received on ``br_in``.

6. Resets
=========

6.1 Reset of the ``clk`` domain
-------------------------------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer. It is shared by the link layers' and the bridge's port logic,
so every partner is reset with the core. While the ``clk`` domain is in reset:

- every transmit ``valid`` and every receive credit output is low;
- the configuration registers return to their reset values, and packets in the
  core are lost; a packet partly sent is cut short;
- an APB access whose ready cycle begins during the reset completes with
  ``apb_pslverr`` and has no effect, and reads return zero.

After ``rst_n`` rises the ``pclk`` side sees the ``clk`` domain out of reset
two ``pclk`` cycles later at most plus the synchronizer's two cycles; an APB
access that completes before then returns ``apb_pslverr``. An access that
starts later completes normally. An access that starts within those cycles
either completes with ``apb_pslverr`` and has no effect, or completes
normally.

6.2 Reset of the ``pclk`` domain
--------------------------------

``presetn`` is asserted asynchronously and released through a two-stage
synchronizer. It leaves the configuration and the traffic untouched. While the
``pclk`` domain is in reset, ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` are low, so a transfer started during the reset or in the first
cycles after it waits, and completes normally once the ``pclk`` domain has left
reset.

6.3 APB writes and resets
-------------------------

``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are driven from ``pclk``
flops and change only on a rising ``pclk`` edge, or at once when ``presetn``
is asserted. An assertion of ``rst_n`` once the ready cycle has begun comes
after the transfer, which completes as it would have without it.

An APB access during which ``rst_n`` is asserted either completes with
``apb_pslverr`` and has no effect, or is performed whole, before or after the
reset, and completes normally. An APB write in flight when either reset is
asserted lands whole or not at all. When the transfer completes,
``apb_pslverr`` is returned only if the write did not land. A write whose
transfer was cut short by ``presetn`` may have landed.

7. Test
=======

In ``test_mode`` the reset synchronizers pass ``rst_n`` and ``presetn``
straight through. With ``scan_en`` high the 16 scan chains shift from
``scan_in[k]`` to ``scan_out[k]`` on the rising edge of each chain's clock.
