.. ===========================================================================
.. plan.rst
.. Specification of the tunnel core
.. ===========================================================================

=======================================
Abergele-HTT tunnel core: specification
=======================================

1. Design
=========

Abergele-HTT (``htt_tunnel``) is the non-coherent HyperTransport tunnel core of
the cluster-node I/O chip. It joins two 16-bit links at 800 MT/s, side A and
side B, and the chip's PCI-X bridge. The link layer and the bridge pass each
packet stream as 128 bits per cycle in each direction. The core decodes every
control packet, claims downstream requests for the bridge or forwards them to
the other side, keeps HyperTransport's producer-consumer order, tracks the
bridge's source tags and returns buffer credits. It is one flat level on
sky130hd at 100 MHz, with 12 SRAM macros as data buffers.

What the core does at its ports and registers is given in the interface
document (*Abergele-HTT tunnel core: interface*). This document gives how it
is built, and derives its sizes and margins.

2. Clocks, resets and modes
===========================

The core has two clocks, asynchronous to each other. The following table gives
their periods in each mode.

========  ========  =========  =======================================
clock     ``func``  ``shift``  domain
========  ========  =========  =======================================
``clk``   10 ns     40 ns      everything but the APB slave
``pclk``  25 ns     40 ns      APB slave and its half of the handshake
========  ========  =========  =======================================

Setup uncertainty is 3% of each period (0.30, 0.75 and 1.20 ns) and hold
uncertainty 50 ps. Setup is signed off at ss, 1.60 V, 100 C with 5% OCV, and
hold at ss and ff. Every crossing between the clocks is bounded by one core
period (10 ns).

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(``scan_en`` = 1, ``test_mode`` = 1).

2.1 Resets
----------

Each reset is asserted asynchronously and released through a two-stage reset
synchronizer (``htt_reset_sync``). In ``test_mode`` the synchronizers pass the
reset pins straight through.

2.2 APB handshake
-----------------

The APB slave (``htt_apb``, ``pclk``) and the register block (``htt_regs``,
``clk``) exchange a four-phase level handshake. The ``pclk`` half raises a
request with address, data and direction held in registers that have no reset;
it loads them only when a new transfer starts and the acknowledge is low. The
``clk`` half latches address, data and direction when it first sees the
synchronized request, performs the access, and raises the acknowledge with the
read data and an error flag held steady.

After its own reset each half acts only once it has seen the other idle: the
``clk`` half waits for the request low, the ``pclk`` half for the acknowledge
low. The ``pclk`` half also sees the ``clk`` domain's reset through a
synchronizer that asserts asynchronously. If that reset is seen while the
request of a transfer is raised, the ``pclk`` half ends the transfer with
``apb_pslverr`` and drops the request. A write that the ``clk`` half applied
before its reset is erased by that reset, so the write has not landed and the
error is true. ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are ``pclk``
flops, so a ``clk`` domain reset that falls once the ready cycle has begun
comes after the transfer.

A window write is applied to both matcher copies before the acknowledge rises,
so it takes effect for every header that arrives after the APB transfer
completes.

3. Units
========

Each unit is one module in its own file. The following table lists them.

====================  =========================  =====================================================
module                instances                  function
====================  =========================  =====================================================
``htt_tunnel``        top                        wiring of the units
``htt_rx``            ``u_rx_a``, ``u_rx_b``     input register, framing, decode, route decision,
                                                 tag lookup, data write, credit release
``htt_window_match``  one in each ``htt_rx``     own copy of the 16 windows, registered route decision
``htt_brx``           ``u_rx_br``                the same for the bridge's stream
``htt_queue``         ``u_q_a``, ``u_q_b``,      ``3 D`` command entries, one clock gate an entry,
                      ``u_q_br``                 packet sequencer, credit release
``htt_order``         one in each ``htt_queue``  PassPW matrix, age matrices, pick
``htt_tx``            ``u_tx_a``, ``u_tx_b``,    credit counters, two-source grant, output register
                      ``u_tx_br``
``htt_databuf``       ``u_buf_a``, ``u_buf_b``   four 512x32 SRAMs and the registers beside them
``htt_databuf_br``    ``u_buf_br``               four 256x32 SRAMs and the registers beside them
``htt_sram_512x32``   8                          SRAM wrapper
``htt_sram_256x32``   4                          SRAM wrapper
``htt_tags``          ``u_tags``                 64 source tags over the bridge's two UnitIDs
``htt_regs``          ``u_regs``                 registers, ``clk`` half of the handshake, guard
``htt_apb``           ``u_apb``                  APB slave, ``pclk`` half of the handshake
``htt_sync``          many                       two-stage synchronizer
``htt_reset_sync``    2 and more                 reset synchronizer
``htt_clock_gate``    many                       clock gate (``sdlclkp``)
====================  =========================  =====================================================

4. Sources, destinations and grants
===================================

Each source feeds two destinations, and each destination takes two sources.
The following table gives them, with the source that a destination's grant
parks on after reset.

===========  =========================  =====================
unit         destinations (index 0, 1)  sources (index 0, 1)
===========  =========================  =====================
``u_q_a``    ``b_tx``, ``br_in``
``u_q_b``    ``a_tx``, ``br_in``
``u_q_br``   ``a_tx``, ``b_tx``
``u_tx_a``                              ``u_q_b``, ``u_q_br``
``u_tx_b``                              ``u_q_a``, ``u_q_br``
``u_tx_br``                             ``u_q_a``, ``u_q_b``
===========  =========================  =====================

A grant parks on source 0 after reset.

5. Queues, ordering and arbitration
===================================

5.1 Entries
-----------

Each source has ``3 D`` entries: 0 to D-1 posted, D to 2D-1 non-posted and 2D
to 3D-1 response. An entry holds its 64-bit control packet, a destination bit,
its number of data beats (0 to 4) and two state bits, ``valid`` (allocated)
and ``pending`` (not yet picked). A new packet takes the lowest-numbered free
entry of its channel. An entry is released (``valid`` cleared) and its credit
returned after its last data beat has been read from the buffer, or at its pick
when it has no data.

5.2 Ordering state
------------------

Each non-posted and response entry i has a row of D wait bits ``W[i][j]``, one
for each posted entry j. When entry i is written, ``W[i][j]`` is set for every
posted entry j that is pending and is not being picked in that cycle, unless
i's ``PassPW`` is set. When a posted entry is picked, its column is cleared in
every row in the same cycle.

Each channel has an age matrix: ``O[i][j]`` is set when entry j of the same
channel was valid and pending, and is not picked, in the cycle in which entry
i is written. A pick of entry j clears column j in every row, in the same
cycle. The head of a channel for a destination is its pending entry for that
destination with no older pending entry for the same destination. Without the
column clear, an entry that is reused while an older row still holds its bit
makes two entries each older than the other, and the channel deadlocks (the
ordering models, *Abergele-HTT tunnel core: ordering models*, section 5).

5.3 Request flags and grants
----------------------------

Each queue registers one request flag for each of its two destinations,
together with the channels behind it:

``REQ[d]`` is set when the head of some channel for destination d will be
eligible in the next cycle: pending, with a clear wait row and, for a bridge
non-posted request, a free tag of its UnitID. An entry being written in this
cycle counts with the wait row that it is written with. A younger entry that
could pass a blocked head does not set the flag, so it never holds a grant
that cannot be used. The channels of the heads that set ``REQ[d]`` are
registered beside it, so the transmit unit knows which credits each source
waits for.

Each transmit unit holds a grant register (source, valid, channel mask) and a
credit counter for each channel. The channel mask is registered every cycle as
the channels whose counters, after the consume message and the credit pulses
of that cycle, are non-zero; a mask read before the consume lets a second
packet leave on the credit that the first one took (ordering models,
section 5). A
grant lets its holder send one packet of a channel in the mask. After a pick
in cycle t of a packet with b data beats, the port carries that packet from
cycle t+3 to t+3+b, so the transmit unit registers its next grant no earlier
than the end of cycle t+b, and the next pick for the port comes no earlier
than cycle t+b+1.

A queue picks at most one packet in a cycle. It may pick for destination d in
cycle t only if all of the following hold:

- destination d's grant names the queue and is valid;
- the queue's own ``REQ[d]``, as registered at the end of cycle t-1 and seen by
  the transmit unit in cycle t, is set;
- the queue did not pick for destination d in cycle t-1;
- the queue's read port is free: its previous pick, of a packet with b data
  beats, was in cycle t-b-1 or earlier (the sequencer loads the read address
  of line j of a packet picked in cycle t at the end of cycle t+j);
- the entry is the head of its channel for d, its wait row is clear, the
  credit of its channel is covered by the grant, and for a bridge non-posted
  request a tag of its UnitID is free.

Among the channels that may go, the queue takes them in turn (round robin).
The pick is registered at the end of cycle t. It tells the transmit unit the
channel and the number of data beats (the consume message, seen in cycle
t+1), clears the entry's ``pending`` bit, clears the entry's column if it is
posted, and starts the read sequencer.

The transmit unit, on seeing a consume message in cycle t+1, takes one credit
of its channel and computes its next grant. It switches the grant to the other
source when that source's ``REQ`` is set and either the holder's ``REQ`` is
clear or the holder has just consumed; otherwise it re-grants the holder
(parking). A grant whose holder's ``REQ`` is clear is switched at once,
because the holder cannot pick under it in that cycle. A holder whose ``REQ``
stays set for 4 cycles without a pick, while the other source's ``REQ`` is set
and a credit is in hand for one of the other source's channels, loses the
grant: the transmit unit clears the grant's valid bit for a cycle, counts any
consume message that then arrives, and grants the other source. While neither
source has a credit that it can use, the grant stays with its holder, so the
holder takes the next credit and the grant moves on at its consume. Sources
that wait for the same scarce credit are therefore served in turn, whatever
the partner's credit count and return time.

Because the pick depends on the registered ``REQ`` seen by both sides, the
transmit unit never takes a grant away in a cycle in which the holder can use
it, and no control beat leaves without a credit.

5.4 The pick-and-clear loop
---------------------------

The pick reads the registered matrices, pending bits, grants and credits, and
its result clears a column of ``W`` and the ``pending`` bit in the same cycle.
This is a one-cycle loop across all ``3 D`` entries of a source, and the
longest logic path of the queue. It was placed at ss before and after setup
repair (runs table, runs 2 to 6): the loop missed by 1.5 ns as synthesized and
met with 0.9 ns to spare after repair at placement, so it stays one cycle.

5.5 Implementation
------------------

The age state is kept as one row for each entry: row i marks the older pending
entries of the same channel that go to the same destination. A row is loaded
when its entry is written, without any entry picked in that cycle, and a pick
clears its column, as for the wait rows. An entry is the head of its channel
for its destination when its row is clear. Wait and age rows have no reset,
because a row is loaded whole whenever its entry is written. The round robin
over channels is kept for each destination, posted first after reset; when
both destinations could go in one cycle, the queue takes the one that it did
not pick last.

The receive unit starts the tag lookup in cycle 1 for every header, and the tag
tracker registers the hit and the recorded bridge tag, so cycle 2 sees only
registers. A free in the same cycle for the same tag makes the lookup miss, so
a second response to one tag is dropped. A response that misses its lookup
loads an entry's payload but never sets its valid bit, and its data beats go
to that free entry's lines, which nothing reads. Packets with an unknown
command, and bridge packets that fail the UnitID or non-posted-write check,
get no entry and write no data. The credit of a dropped packet is returned two
cycles after its header.

The consume message (channel and number of beats) is registered at the pick in
cycle t. The header is read from the entry in cycle t+1 and registered, and the
transmit unit loads it at the end of cycle t+2, so it is on the pins in cycle
t+3. A bridge non-posted request takes the tag offered at the pick. An entry
with data is released, and its credit counted, at the end of cycle t+b, when
the macro latches its last line address; an entry without data is released in
cycle t+1. Each channel has a counter of credits owed, which starts at D and
pulses once a cycle from 16 cycles after reset.

The tag tracker recomputes its offer (lowest free tag, a tag free, two or more
free) every cycle from the next state of its outstanding bits. A pick's tag is
recorded a cycle after the pick, and in that cycle a UnitID counts as having a
free tag only if two or more were free, so the last tag is never given out
twice. A tag freed in cycle t is offered from cycle t+2.

After reset each grant is valid on source 0. While a packet's beats are still
going out, the grant is held invalid until the end of cycle t+b. A holder's
stall is counted only while the grant is valid, both request flags are set and
no consume is seen and the transmit credit mask holds a channel that the other
source waits for; on the fourth such cycle the grant is cleared for a cycle
and then moved to the other source.

Read data is captured beside the macros only in the cycle after a read. The
bridge's buffer is a module of its own (``htt_databuf_br``), so that every
macro keeps the name ``u_buf_*.u_sram_N.u_macro``.

6. Memories
===========

The data buffers are the kit's SRAMs. Each has a read-write port 0 and a read
port 1; port 0 only writes and port 1 only reads. Four macros side by side make
a 128-bit line, and each entry owns four lines (64 bytes), lines ``4 i`` to
``4 i + 3`` of entry i. The bridge's non-posted entries carry no data, so its
buffer holds posted entries at lines 0 to ``4 D - 1`` and response entries at
``4 D`` to ``8 D - 1``.

========================  =========================================  =====  ==========
buffer                    macros                                     lines  lines used
========================  =========================================  =====  ==========
``u_buf_a``, ``u_buf_b``  4 x ``sky130_sram_2kbyte_1rw1r_32x512_8``  512    12 D = 276
``u_buf_br``              4 x ``sky130_sram_1kbyte_1rw1r_32x256_8``  256    8 D = 184
========================  =========================================  =====  ==========

The bridge's buffer bounds D at 32.

A write crosses the block from the receive unit's input register and is
latched by the macro at the end of the next cycle. A read address crosses from
the queue's sequencer register and is latched at the end of the next cycle.
The read data leaves the macro after the falling edge and is captured by a
register beside the macro. No register is added on either path (W = R = 0),
which meets R <= W <= R + 1. The SRAM wrapper asserts that its two ports never
address one line in one cycle.

The SRAM wrapper deselects both ports while ``scan_en`` is high. In shift the
enables and addresses follow the chains, and the macros would otherwise read
and write random lines at 25 MHz, with same-line collisions and macro power
that the power and IR-drop figures leave out.

7. Pipeline and latency
=======================

A write forwarded without contention follows this pipeline, counted from its
header on the receive pins in cycle 0.

=====  ============================================================
cycle  step
=====  ============================================================
0      header on the receive pins, captured at the end of the cycle
1      decode and window match, route decision and entry registered
2      tag lookup, entry written, wait row set, ``REQ`` registered
3      pick under a parked grant
4      read address crosses to the macro, latched at the end
5      read data after the falling edge, captured beside the macro
6      header on the transmit pins, data crosses back
7      first data beat on the transmit pins
=====  ============================================================

Forwarding latency is therefore 6 cycles at the pins, against a limit of 8,
when the grant is parked on the packet's source, and 7 when it is parked on the
port's other source. Data beat k arrives in cycle k, is written at the end of
cycle k + 1 and read at the end of cycle k + 3, two cycles after its write.

8. Sizes and margins
====================

8.1 Queue depth
---------------

Full rate needs the credit round trip of a channel to stay under ``5 D``
cycles, since a saturated port uses one entry every 5 cycles. The buffer lines
bound D at 32 on the bridge side (``8 D <= 256``) and at 42 on the link sides
(``12 D <= 512``). The accepted range is 8 to 24, and D is set within it to
bring the placed cell count nearest 86,000. The following table gives the
trial counts (runs table, runs 1 and 6).

==  =================  ============  ======
D   synthesized cells  placed cells  flops
==  =================  ============  ======
20  62,077             72,800        23,224
23  71,857             84,484        27,071
24  75,339             about 88,500  28,410
==  =================  ============  ======

D = 23 comes nearest, and is the depth of this release. A credit loop of
``5 D`` = 115 cycles holds the core's own 9 cycles from a header to its
receive credit pulse and 5 cycles from a credit pulse to the control beat that
it allows, so a partner has up to 106 cycles to send on a receive credit and
110 cycles to return a transmit credit (interface, section 4.3).

8.2 Flops
---------

The queues hold most of the flops. The following table counts them for one
source at D = 23.

=========================  ============  =====
item                       formula       flops
=========================  ============  =====
control packets            ``3 D x 64``  4,416
destination, beats, state  ``3 D x 6``   414
wait matrix                ``2 D x D``   1,058
age rows                   ``3 D x D``   1,587
=========================  ============  =====

Three sources hold about 22,400 flops, and the rest of the core (input,
output and crossing registers, tags, windows, registers) about 4,700.

8.3 Timing budgets
------------------

Port budgets leave at least 4 ns of the 10 ns period to the logic: a link
input arrives 4.5 ns after the clock and is captured by the input register,
and a transmit output leaves the output register and must reach its pin
within 5.5 ns less the setup uncertainty (0.3 ns). Every SRAM access crosses
the block from register to register in a full cycle; the longest such wire is
about 3.5 mm. Read data leaves the macro 0.58 ns after the falling edge at ss
with the 10% derate, which leaves about 4 ns of the half period for the wire
to the capture register beside the macro.

9. Floorplan
============

9.1 Outline
-----------

The specification asks for a rectangle of about 1.6:1 at 56% utilization
within 7 mm2. Utilization is the placed standard-cell area (without taps, fill
and decap) over the core area outside the macros and their 10 um halos. The
macros take 3.04 mm2 by their LEFs and 3.29 mm2 with their halos, and at
D = 23 the placed cells take 1.09 mm2.

At 56% (2,912 x 1,820 um) the south band could not hold the cells, the rest
spilled into the channels, and global route overflowed by 82,039 (run 7,
design review R15). All logic is therefore kept below the south macro row,
apart from the registers and buffers beside the macros, and the band is made
tall enough to hold it at about 68% density. The outline is 2,912 x 2,000 um
(5.82 mm2), which routes globally with 787 overflow at placement and 2,159
after the clock tree (runs 9 and 10). It keeps the 7 mm2 limit and misses two
targets, which stay listed as open: the aspect ratio is 1.456:1 and the
utilization 44.0%. While the logic stays below the south row, utilization
tops out near 45%, because the channels count as about 0.9 mm2 of free area
and hold only the registers beside the macros.

9.2 Macros
----------

The macros stand in three rows across the north, in four columns. From the
west, the columns are A's buffer (three 512x32), a mixed column (A's and B's
fourth 512x32 and the bridge's fourth 256x32), the bridge's buffer (three
256x32) and B's buffer (three 512x32). They fit in
``3 x 703 + 500 + 5 x 40 = 2,809`` um across and ``3 x 437 + 4 x 40 = 1,471``
um down, with their halos. On the outline of section 9.1 the inner channels are
90.6, 120.0 and 61.1 um wide from the west, and the south band is 552 um tall
(run 10). The bridge's fourth macro stands at the west side of the mixed
column, which leaves 203 um free beside the channel that carries the write
faces of the mixed and bridge columns. Every
macro has pins on all four faces, so each face has a channel with placement
rows at least 40 um wide, and no macro is flush with the die edge. Macros are
placed in R0, MX, MY or R180 only, since a turn by 90 degrees puts their met4
supply bars parallel to the met5 straps. Neighbours alternate orientation so
that they share a face channel.

9.3 Ports and units
-------------------

The six stream ports lie on the south edge in the I/O hub's order, and the
receive, queue and transmit units sit in the south band behind them. The
registers beside the macros sit in the channels. APB, clocks, resets and scan
lie on the west edge.

Every constant load, an SRAM's tied pins among them, has a tie cell of its
own within 30 um (half perimeter of the two pins), since the flow's timing
sees no slew on a constant net and synthesis leaves one tie cell for each
value (run 43). ``make check_floorplan`` holds the placed design to that
(``tie_cells``); on the floorplan's netlist, before placement repairs it,
the check fails on two tie nets, the widest 4,433 um with 43 loads.

9.4 Power grid
--------------

The grid is met1 rails, met4 vertical straps and met5 horizontal straps. The
met5 straps run over the macros and join each macro's met4 supply bars, and
the block is fed at the west and east ends of its met5 straps. With straps of
1.6 um every 27.2 um the static drop is estimated at 15 to 25 mV, against the
specification's 3% (54 mV at 1.8 V), counting 10 mW for each active SRAM.

9.5 Clock tree
--------------

The clock enters on the west edge, 62 um above the south-west corner. Of the
27,000 registers and SRAM clock pins on ``clk``, all but about 400 lie in
the south band. The others are the registers beside the macros and the
macros' own clock pins, spread over the upper 70% of the die. The tree stage
puts two root buffers on the port net, one for the sinks below the south
macro row (split 10 um below the lowest macro) and one for those above it.
A sink belongs to the band when its placement row starts below that line,
so that the band's top row, which crosses it, stays whole. The stage stops
with an error on a sink without placement, on any macro arrangement other
than rows, and when the band root would take less than 90% of the sinks
(``cts_band_share``), since the split then no longer finds the band it
assumes; in run 39 the band root took 12,707 of the 13,117 sinks on the
port net.
The tree builder builds a tree from the kit's clock cells below each, moves
each root to the middle of its region, lays a buffered trunk from the port
to them and balances the two. In run 38 the trunk has seven cells (about
1.37 ns at ss) and the builder copied the band root once. Each macro's two clock pins are sinks of the
macro-row tree like the registers beside them.

Over one set of sinks the builder put its first branch in the middle of the
die, among the macro rows, and every branch to the band ran up there and
back. That gave 5.5 mm of clock path to a register 1.2 mm from the entry,
and 6.138 ns of mean arrival at sign-off (run 36). Two roots took the tree
on the same placement from 25 to 29 levels down to 19 to 23 (run 37).

Each entry's clock gate drives about 68 registers. Global placement gives the
gate's output net eight times the weight of a data net, so that the
registers of one gate stay together rather than spreading along their data
buses.

Sign-off holds every register clock pin to 150 ps at tt, about 240 ps at ss
on the same wires. The tree stage sets a transition limit of 0.18 ns on the
clock path in its own session, so that the tree builder aims the leaves at
139 ps on placement parasitics and leaves room for what routing adds (29% in
run 28). Later stages read the constraints without it. Run 29 gives the
trials behind the value.

9.6 Channel budget
------------------

Every wire between the south band and a macro of the middle or north row
crosses the rows below it in the vertical channels, because the macros block
met1 and met2, most of met3 and 98% of met4 over their area. The following
table gives the vertical tracks on met2 and met4 at the middle of each macro
row, less the supply straps and times the global router's share (0.65 on
met2, 0.9 on met4), and the nets with pins both above and below the row. The
figures come from ``make channel_budget`` on the routed database of run 14.

======  ========  ========  ========  =====
row     channels  capacity  crossing  usage
======  ========  ========  ========  =====
north   5         829       98        12%
middle  5         800       396       49%
south   5         1,278     511       40%
======  ========  ========  ========  =====

The south row's capacity includes the 323 um beside the bridge's fourth
macro. On the same database the band's rows cover 1.571 mm2 and the rows of
the channels 0.890 mm2. After routing the standard cells (without taps, fill
and decap) take 1.268 mm2, of which 1.239 mm2 lie in the band, at 78.9%
density, and 0.029 mm2 beside the macros.

The arrangement of runs 7 to 14 keeps all logic but the cells beside the
macros below the south row. The band must then hold 1.24 mm2 of cells at
the 79% density at which it routed, which takes 1.57 mm2 of rows, a band
541 um tall and a die 2,000 um tall. That is the outline of section 9.1, and
the arrangement stops there, at 44% utilization, because its channels hold
no logic.

At 2,912 x 1,824 um, the outline of the 56% target, the band's rows shrink to
1.05 mm2 and hold 0.83 mm2 at 79%. The other 0.44 mm2 must go into the
channels' 0.89 mm2 of rows, at about 49% density, or 0.6 of the band's. The
south row's channels have 767 tracks to spare, and logic at 0.6 of the
band's density takes about 0.6 of the share of tracks that the band's own
logic takes, so the budget holds as long as the crossings do not grow. They
did grow in runs 7 and 9a, where global placement filled the channels at
the band's density: 1,083 nets crossed the south row and global route
overflowed by about 84,000.

9.7 Outline at 1,824 um
-----------------------

The third outline attempt keeps the macros, halos, pins and channel widths
of run 14 on a 2,912 x 1,824 um outline (1.6:1, 55.2% at placement) and
lets logic into the channels at a share of the band's density that falls
with height. During global placement, stripes of placement blockage across
the macro rows leave the channels beside the south row all their rows,
those beside the middle row half and those beside the north row a fifth, so
that most channel logic stays below the middle row, whose channels are 49%
used by crossings alone. The stripes are lifted before repair and
legalization. The attempt is judged at global route after placement, with
placed timing, against run 16 at 2,000 um with the same settings
(``DIE_HEIGHT=1824 CHANNEL_SHARE="1.0 0.5 0.2"``).

Run 17 left the channels at 21% density and packed the band to 95%, and
global route overflowed by 129,100. Run 18 also blocked three rows in ten of
the band, which put 0.47 mm2 into the channels at 53%. The crossings of the
middle row then rose from 392 to 562 and those of the south row from 461 to
665, and overflow reached 234,553 (runs table, runs 17 and 18). Logic in the
channels adds crossings as fast as it relieves the band, so this arrangement
does not route at 1,824 um, and the 2,000 um outline of section 9.1 stays.
The outline goal, the aspect ratio and the utilization stay open, with runs
7, 17 and 18 as the attempts at 1.6:1.

9.8 Macros along the edges
--------------------------

The fourth outline attempt changes the arrangement itself. The outline is
turned to 1,824 x 2,912 um (5.31 mm2, 1.6:1 on its short side), A's buffer
stands in a column along the west edge, B's along the east edge and three
of the bridge's macros in a row along the north edge. The bridge's fourth
macro stands at the foot of B's column. Every macro is one deep, and the
channels between stacked macros open sideways into one logic core. That
core is a spine 407 um wide between the columns' halos and a band across
the south, and no wire to a macro crosses another macro. The arrangement
was taken through global route in runs 23a to 23c and does not route
(section 9.8.5), so the arrangement of section 9.2 stays.

The budget counts the signal nets on each macro face of run 22's routed
database (``make macro_faces``). Faces are named by the macro's own LEF.
The following table gives them.

==========  ==========================  =====  ====  ==================  ==================
macro       face                        nets   pins  layer               signals
==========  ==========================  =====  ====  ==================  ==================
512x32      south (write)               40     72    met4                din0, wmask0, addr
512x32      north (read)                35     35    met4                dout1, addr1, clk1
512x32      west (port 0 control)       10     10    met3                csb0, web0, addr0
512x32      east (port 1 control)       6      6     met3                csb1, addr1
256x32      south (write)               42     74    met4                din0, wmask0, addr
256x32      north (read)                34     34    met4                dout1, addr1, clk1
256x32      west (port 0 control)       9      9     met3                csb0, web0, addr0
256x32      east (port 1 control)       4      4     met3                csb1, addr1
==========  ==========================  =====  ====  ==================  ==================

``dout0`` has no load, so the write face has fewer nets than pins. The block
has 798 stream ports on the south edge and 119 ports on the west edge.

A channel between stacked macros carries its nets across, on met1 and met3.
At the global router's shares (0.55 and 0.9 of the tracks) and with the met1
rails taken off, that is about 2.5 tracks a micron. A vertical gap carries
about 2.4 tracks a micron on met2 and met4, less the straps. A channel is
20 um of halo and 40 um of rows, and with the row allowance and the 6.9 um
step of the top edges it comes to 64.8 to 69.4 um from macro to macro.

9.8.1 Candidates
~~~~~~~~~~~~~~~~

The following table compares the candidates with every macro one deep.

=========================  ===============  ====================================  ======
candidate                  outline um       one-deep fit                          result
=========================  ===============  ====================================  ======
(a) edges                  2,912 x 1,824    a column of four needs 1,876 um,      no
                                            1,295 um lie under the north row
(b) column per buffer      2,912 x 1,824    three columns of four need 1,932 um   no
                                            of 1,814
(b) column per buffer      1,824 x 2,912    683 + 480 + 683 um and two gaps       no
                                            need 1,966 um of 1,814
(c) edges, turned          1,824 x 2,912    west 1,876 and east 2,340 um of       yes
                                            2,383, north 1,439 um of 1,814
=========================  ===============  ====================================  ======

On the 2,912 um wide outline, the west and east edges hold two macros each
below a north row of the four bridge macros and one 512x32, so three of the
twelve would stand two deep in front of a column macro. Candidate (b) fits
in neither direction, and its gaps between columns would carry every face net
of both neighbours (about 600), which needs gaps about 270 um wide and brings
back the crossings of section 9.6. Candidate (c) is taken.

9.8.2 Channels
~~~~~~~~~~~~~~

The following table gives the nets that leave each channel of candidate (c)
for the core, against its tracks. The side faces facing the core (10 or 9
nets) open straight into it.

============================  =============  ====  ========  ======  =====
channel                       faces          nets  rows um   tracks  usage
============================  =============  ====  ========  ======  =====
north edge                    3 read         102   46.5      383     14%
                                                   (gaps)    a gap
north row, A.0 (west end)     2 write        82    44.8      112     73%
north row, B.0 (east end)     2 write        82    44.8      112     73%
A.0 / A.1, B.0 / B.1          2 read         70    46.5      116     60%
A.1 / A.2, B.1 / B.2          2 write        80    46.5      116     69%
A.2 / A.3, B.2 / B.3          2 read         70    46.5      116     60%
B.3 / br.3                    2 write        82    46.5      116     71%
============================  =============  ====  ========  ======  =====

The north edge channel leaves through the two gaps of 177 um between the
north row's macros, about 51 nets each. A.3's write face and br.3's read face
look straight into the core. Each column macro has its port 1 control face
(6 or 4 pins) toward the die edge, and those nets reach a channel along
the gap between that face and the core edge. Flush with the core, as
first drawn, they had only the 5 um core margin, where the global router
found no track, and 49 of their drivers stood 60 to 122 um from their pins
(run 23a). The face therefore stands one halo (10 um) off the core edge,
without rows, and the drivers of its pins stand in the channel at the
nearer end of the face.

The spine carries the nets between the south band and the upper macros. At
its mid-height it has about 980 vertical tracks at the router's shares, less
the straps. The macros above that height (A.0, A.1, B.0, B.1 and the north
row) have about 520 distinct nets to the logic, 53% of the tracks before the
logic's own nets. This is the figure that the first global route must
confirm. It did not hold (section 9.8.5).

9.8.3 Core and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core outside the macros and their halos is 2.026 mm2, counted on the
floorplan at 1 um. The following table gives its parts.

==============================  =======
region                          mm2
==============================  =======
logic core (spine and band)     1.689
column channels                 0.227
north edge channel              0.089
strip below br.3                0.021
==============================  =======

Run 22's logic, 1.239 mm2 of routed cells outside the cells beside the
macros, would hold 73.4% of the logic core alone, against the 78.9% at which
run 22's band routed clean. With the column channels at half that density
it falls to 67%. Run 22's placed cells (1.123 mm2) give 55.4% utilization at
placement and 62.6% after routing, and the aspect ratio is 1.596.

9.8.4 Macros and pins
~~~~~~~~~~~~~~~~~~~~~

The following table gives each macro's lower-left corner and orientation.
Top edges lie 0.8 um above a multiple of 6.9 um, and the faces toward the
die edge stand 10.12 um off the core (one halo, rounded up to a site).

======  ==================  ===========  ==========  =============================
macro   lower left um       orientation  top um      faces
======  ==================  ===========  ==========  =============================
br.0    15.18, 2,453.00     MY           2,850.50    read up, port 1 control west
br.1    672.06, 2,453.00    R0           2,850.50    read up
br.2    1,328.94, 2,453.00  R0           2,850.50    read up, port 1 control east
A.0     15.18, 1,971.66     R180         2,388.20    write up
A.1     15.18, 1,488.66     MY           1,905.20    write down
A.2     15.18, 1,005.66     R180         1,422.20    write up
A.3     15.18, 522.66       MY           939.20      write down
B.0     1,125.62, 1,971.66  MX           2,388.20    write up
B.1     1,125.62, 1,488.66  R0           1,905.20    write down
B.2     1,125.62, 1,005.66  MX           1,422.20    write up
B.3     1,125.62, 522.66    R0           939.20      write down
br.3    1,328.94, 58.70     MX           456.20      write up
======  ==================  ===========  ==========  =============================

The following table gives the pin fields.

===========  ==========================  =====  =====  ===========
edge         span um                     pins   layer  pitch um
===========  ==========================  =====  =====  ===========
south        65.06 to 1,318.94           798    met2   1.38
west         60 to 512.66                119    met3   3.40
===========  ==========================  =====  =====  ===========

The south field stops at br.3's halo, so no port wire passes under a macro.
It holds the six ports in the hub's order in slots of 209.0 um, bit 0
westmost. The west ports lie below A's column.

The floorplan check holds this arrangement to the following rules in place
of the rows' own (``MACRO_ARRANGEMENT=edges``).

==================  ===================================================================
check               rule along the edges
==================  ===================================================================
aspect              long side over short side, 1.6:1 within 0.05
macro_orient        stacked macros face each other with like faces (read to read, write
                    to write), and the north row's read faces look up
macro_channels      40 um of rows beyond the halo on every face, except a face too near
                    the core edge for a channel, which must be the port 1 control face
                    (east in the macro's LEF) and stand at least 10 um off the core edge
sram_drivers        50 um from pin to driver, counted for a pin on such a face from the
                    face's nearer end
port_clearance      every port pin has 100 um clear of macros and halos straight into
                    the core
==================  ===================================================================

9.8.5 Global route
~~~~~~~~~~~~~~~~~~

The arrangement was placed, given its clock tree and routed globally at 4
threads in runs 23a to 23c, and judged against run 22, whose clock-tree
database routes globally at 4 threads exactly as at 8 (1,355 overflow, +0.392
ns). The following table gives the figures (runs table, run 23 record).

==============================  ============  ============  ============  ============
figure                          run 22        run 23a       run 23b       run 23c
==============================  ============  ============  ============  ============
faces toward the die edge       n/a           flush         10 um off     10 um off
channels in global placement    blocked       open          open          blocked
placed cells                    86,159        91,966        92,498        88,144
cell area, mm2                  1.120         1.140         1.145         1.130
utilization at placement        45.2%         56.5%         58.1%         57.4%
placed worst slack, ss          +1.728 ns     +1.596 ns     +2.362 ns     +2.125 ns
clock latency after the tree    4.805 ns      4.822 ns      4.221 ns      4.565 ns
global-route overflow           1,355         61,227        67,933        70,664
routing usage                   48.3%         71.3%         73.3%         69.3%
wire length                     8.14 m        9.63 m        9.85 m        9.46 m
setup worst slack, ss           +0.392 ns     -5.458 ns     -0.834 ns     -0.948 ns
setup worst slack, ff           +6.670 ns     +6.444 ns     +6.827 ns     +6.589 ns
hold worst slack, ss / ff       -0.166 /      0.000 /       -0.137 /      0.000 /
                                -0.071 ns     -0.073 ns     -0.165 ns     -0.082 ns
==============================  ============  ============  ============  ============

The clock latency is the mean late arrival at the registers at ss. The core
outside the macros and their halos is 1.969 mm2 with the faces off the
edge, against 2.479 mm2 in run 22, and has 19% fewer routing resources,
while the wire grew by 16 to 21%.

The following table gives the channel budget of section 9.8.2 against ``make
channel_budget`` on run 23b's global routes. A channel's crossing nets are
those whose routes cross its mouth toward the spine, and the spine's are all
nets with pins above and below the middle of the A.2 and B.2 row (1,214 um).

=================================  ==========  ============  ======  =========
place                              budget      nets          tracks  usage
=================================  ==========  ============  ======  =========
sideways channels, column          70 to 82    200 to 249    177     113-141%
channels under the north row       82          303 and 309   172     176-180%
spine at the A.2 and B.2 row       520 (1)     1,123         945     119%
gaps at the die edge               6           31 to 60      24      128-248%
=================================  ==========  ============  ======  =========

(1) nets of the upper macros alone, before the logic's own.

The budget counted only the macro faces' own nets. Global placement puts
0.23 mm2 of logic into the channels and 0.97 mm2 in the spine and band,
each queue beside its buffer's macros, and the channels then carry that
logic's nets to the spine as well. Blocking the channels (run 23c) brought
their mouths to 45 to 91%, apart from the two under the north row, but the
logic then packed the spine and band to 71% and more than 90% in places, and
overflow rose again, now on met2 in the spine. Spreading the cells where the
routing estimate overflows left the placement unchanged. In every run more
nets cross the spine than it has tracks, before any local wire, so the
arrangement cannot route within the outline goal, and no detailed route was
tried. The lockup latches of chain 0 are placed beside the flop they feed
along the edges, since at the chain's head they drove 1 pF (-5.458 ns in run
23a).

Run 22's arrangement stays the default (``MACRO_ARRANGEMENT=rows``), and the
outline goal, aspect ratio and utilization stay open.

10. Test
========

The design has full scan, 16 chains of 1,691 or 1,692 flops each, shifted at
25 MHz. A chain holds flops of one clock domain, or has a lockup latch where
the domain changes, and no chain ends on a synchronizer's first stage. Clock
gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind a wrapper, with the test
enable from ``scan_en``. Scan flops are swapped in after the floorplan and
stitched by location after the first global placement. The macros are not
scanned.

10.1 Netlist simulations
------------------------

Two simulations of the placed netlist check what sign-off does not trace.
They use the kit's functional cell models with 1 ns from clock to output on
every flop and no other delay, and the kit's SRAM models, and start with every
register and memory unknown. The following table gives them.

=============  ==================================================  =============================================
target         stimulus                                            passes when
=============  ==================================================  =============================================
``scan_sim``   ``shift`` mode with both resets high, and ``clk``   Each chain's output equals its input delayed
               and ``pclk`` in phase at 40 ns. Each chain takes    by exactly its listed length, with no x, over
               alternating bits, a single one at an offset of its  its length plus at least 64 bits. ``csb0``
               own, then alternating bits of the other phase.      and ``csb1`` of every macro are 1 before
                                                                   every clock edge.
``xprop_sim``  ``func`` mode. Both resets are low until 203 ns     No control output is x or z, and data is
               with the clocks running. After 300 idle ``clk``     known whenever its qualifier is high. The
               cycles ``ID`` and ``STATUS`` are read over APB.     reads return the reset values, and each
               Idle inputs are 0 in one run and x in another.      receive credit bit pulses D times.
``sim_cases``  Faulty netlist copies from ``tests/cases``.         Each copy fails as its case file expects.
=============  ==================================================  =============================================

The control outputs are every ``*_valid``, ``*_ctl`` and ``*_credit`` output,
``apb_pready`` and ``apb_pslverr``. The ``clk`` domain counts as released at
the second rising edge after ``rst_n`` rises (edge 22, 215 ns), and the
``pclk`` domain at the second after ``presetn`` rises (edge 10, 241.2 ns).
Outputs are sampled at every falling edge of their clock from then on. A
lockup latch adds no cycle, so a chain's shift length is its count of flops.
Two flops of one chain that trade places leave a shift register of the same
length, which no shift test can see.

11. Size
========

The planned size is about 86,000 cells as placed. Trial synthesis counts the
cells, and D is then set within 8 to 24 to bring the placed count nearest that
figure. The sign-off bar ``cells`` is twice the estimate, because synthesis
settings alone move the count by half, so it only guards against runaway
synthesis. The project's own cell count, at every synthesis and placement,
fails above 150,000 synthesized cells, and the floorplan check fails when the
placed count (without taps, fill and decap) is more than 5% from 86,000. The
placed count at D = 23 is 82,076 (run 14), and the route stage adds 9,770
cells before detailed routing, most of them repair buffers and antenna
diodes.

12. Sign-off
============

There is one level, ``htt_tunnel``, so sign-off timing is already flat. The
modes are ``func`` and ``shift``, the clocks ``clk`` and ``pclk``, and the
port prefixes those of the interface. The testbench's workload prints
``FIGURE write_interval`` and ``FIGURE forward_latency``. The project's own
scripts measure what sign-off does not: utilization and aspect ratio, the
placed cell count, pin sides and order, macro orientation and channels, the
distance from each macro input to its driver, the scan chains by a shift
simulation, unknowns on the control outputs after reset, the fitted layer RC
and the stage margins. ``make signoff`` builds the GDS and the hand-off views,
runs the whole sign-off and then each of these scripts, and fails if any of
them fails. A miss of the project's own scripts stands in the pending list
under a key without a colon.

13. Flow release
================

The flow release holds the set-up, built by script from the installed kit,
which only removes: the hd library without its ``lpflow`` and probe cells, the
clock cells (``clkbuf``, ``clkinv``, ``clkinvlp``, ``clkdlybuf4s``) reserved
for the tree, the delay cells (``dlygate4sd``, ``dlymetal6s``) allowed for
hold repair alone, and signals on met1 to met4. It also holds per-layer R and
C fitted to OpenRCX on this block's routes, and a setup margin for each stage
from placement to detailed route, each covering the block's measured drift to
extracted sign-off.

The release lives in ``flow/``: the set-up script ``setup.tcl``, the cell
lists in ``flow/cells`` with their generator ``cells.tcl`` and the npc pairs
from ``npc_pairs.py``, the SRAM antenna script ``macro_antenna.py``, the
stage margins in ``settings.tcl``, and the layer RC as ``flow/layer_rc.tcl``
once a fit holds. After ``make signoff``, ``make flow_release`` gathers into
``build/flow_release`` the set-up as built from the kit, the cell lists, the
SRAM LEFs with their antenna figures, the layer RC (the best fit and its report while no
fit holds, as in release 1.7), and the margins with the drift report and the two
scripts that measure it. It fails when any of these is missing.

The kit's SRAM LEFs carry no antenna figures, and the set-up copies them
unchanged. The gate area behind each SRAM input pin is measured on the macro's
own layout in the kit's GDS (``flow/macro_antenna.py``, a connectivity
extraction from the pin label to every gate that the pin's net reaches through
poly and metal) and agrees with the kit's transistor netlists on every pin.
The following table gives the figures, which are the same for both macros.

==========================================  =========  ===============================
pins                                        gate area  driven cell
==========================================  =========  ===============================
``din0``, ``wmask0``, ``addr0``, ``addr1``  0.600 um2  D input of one register
``csb0``, ``csb1``, ``web0``                0.600 um2  D input of one register
``clk0``, ``clk1``                          0.222 um2  first inverter of the clock tree
==========================================  =========  ===============================

No input pin reaches diffusion. A stage of its own, after the set-up, writes
LEF copies that carry these figures, and the flow and sign-off read those
copies, so the antenna checks and repair judge every net into the macros.

13.1 Cell spacing and extraction
--------------------------------

Some of the kit's cells break the npc spacing rule where they abut certain
neighbours. The set-up lists every such pair from the kit's cell layouts (340
pairs, every one with ``and2_0`` or ``conb_1``), and each legalization from
placement on keeps one site free on either side of those two cells. The route
stage extracts each corner with the kit's rules for it, the widest wires with
the slow cells and the narrowest with the fast, as sign-off does, and keeps
20% of every slew and load limit in hand for what sign-off's extraction adds.

13.2 Layer RC
-------------

``make layer_rc_fit`` fits per-layer R and C on met1 to met4, and via R, to
the nets of the 200 worst setup paths extracted with the slow rules. The
global-route estimate with the fitted values must then give every path's
data path delay within 5% of extraction. The fit reads the routed database
and, in its own session, removes the wire and guides of every signal net and
routes the netlist again globally. The stored global routes are not used,
because they are stale for 270 nets that the route stage's repair moved. The
new route takes the route stage's layer ranges, layer adjustments and share
of critical nets, and is timed with the flow's wire values, as the route
stage's is. Each layer's extracted values per um of routed wire are
scaled by routed over estimated length, and then all values are moved
together to lower the worst path error, each within its range. A second
session routes the netlist again with the fitted values as the flow's wire
values and checks them on that route, since a global router that promotes
critical nets places them by their slack. The fit is kept only if it holds on
both routes. The target reads the verdict from the reports of both sessions,
and fails on a missing report and on a miss that the pending list does not
give, as ``make stage_slack`` does for the stage margins.

The following table gives each value's range beside the kit's values.
Capacitance is that of a min-width wire, the only width that the router draws
for signals. It runs from a wire with no neighbour to one between two
neighbours at the least spacing, over every pattern of layers above and below
in the slow rules. Resistance runs from the lower of the technology LEF's
sheet resistance and the fast rules to the slow rules, all at min width.

=====  ===============  ===========  ================  ====================  ===========
layer  C range fF/um    C platform   R range ohm/um    R LEF, fast, slow     R platform
=====  ===============  ===========  ================  ====================  ===========
met1   0.046 to 0.232   0.172        0.893 to 1.665    0.893, 0.937, 1.665   0.893
met2   0.043 to 0.234   0.136        0.893 to 1.665    0.893, 0.937, 1.665   0.893
met3   0.047 to 0.252   0.215        0.127 to 0.232    0.157, 0.127, 0.232   0.157
met4   0.046 to 0.240   0.148        0.127 to 0.232    0.157, 0.127, 0.232   0.157
=====  ===============  ===========  ================  ====================  ===========

Every signal via of the routed design has one cut, and the kit gives one
resistance a cut, so each via is held at the LEF's value: 9.3 ohm for mcon,
4.5 for via and 3.41 for via2 and via3. The platform's values are 9.25, 4.5,
3.37 and 0.377 ohm.

The following table gives the error of the data path delay on the 200 paths.
Fit 1 is that of run 14, and the rest come from run 16 on run 14's routed
design.

======================================  ======  =====  =======
estimate                                worst   mean   over 5%
======================================  ======  =====  =======
stored global route, platform values    10.44%  2.49%  16
stored global route, fit 1              5.88%   1.46%  3
new global route, platform values       8.31%   1.62%  4
new global route, fit                   4.09%   1.95%  0
route timed with the fit, fit           5.26%   1.86%  3
======================================  ======  =====  =======

The fit meets the bound on the route it was fitted to but not on the route
that its own values give, so the release keeps the platform's values and the
target stays open. The miss lies in the global route rather than in the
values. The global router gives critical nets the upper layers by their
slack, and the slack follows the wire values, so three routes of the same
netlist, timed with the platform's values, the fit and a second fit, move a
path's error by up to 5.8% (2.3% rms) under one set of values. The best
values over all three routes reach 4.93% on a linear model, with no margin.
The new route follows the router no more closely than the stored one. On the
path nets it lays 1.35 times the routed length (1.8 times on met3 and met4),
and 82% of the routed wire lies on the same layer in both. Routed without
critical nets (``-critical_nets_percentage 0``), the global route no longer
depends on the wire values, and a fit on it reached 3.96% (mean 1.33%) and
held on its own route. That fit was made in a copy of the fit script on run
14's routed design, whose routes still had critical nets promoted.

Every global route of the flow is therefore routed without critical nets
(``groute_critical_nets`` in the settings): the global route stage, the full
and incremental routes of the route stage, the incremental routes of the ECO
stage and the fit's own route. The following table gives what that costs at
global route on run 22's clock-tree database, both routes made by the global
route stage's script at 4 threads. The first column equals run 22's own
global route.

==========================  ==================  =================
global route                critical nets       without critical
                            promoted (run 22)   nets
==========================  ==================  =================
overflow, met1 to met4      383, 720, 243, 9    237, 539, 172, 10
overflow, total             1,355               958
wire length                 8,137,466 um        8,160,225 um
setup worst slack, ss       +0.392 ns           -0.161 ns
setup TNS, ss               0.000 ns            -0.161 ns
setup worst slack, ff       +3.239 ns           +3.174 ns
hold worst slack, ss / ff   -0.166 / -0.071     -0.130 / -0.055
hold TNS, ss / ff           -1.074 / -0.765     -0.435 / -0.348
==========================  ==================  =================

The setup loss lies on one path, from ``u_q_b.entry_valid[44]`` to
``u_regs.status_queues``, and the next endpoint has +0.288 ns. The layout was
then rebuilt from the floorplan at 4 threads on commit 1f14167 (run 26).
Placement and clock tree came out equal to run 22's. The following table compares the route and ECO stages with run 22.

=========================================  ===================  ===================
route and ECO stages                       run 22               run 26
=========================================  ===================  ===================
setup ss, repair rounds 1 to 3 (ns)        1.278, 1.250, 1.152  1.180, 1.034, 1.040
overflow, repair rounds 1 to 3             5,053, 653, 980      4,987, 5,519, 5,616
cells added before routing                 4,300                4,491
setup ss, extracted, after repair (ns)     +0.654               +1.233
slew misses after the route stage          0                    1
setup ss after the ECO stage (ns)          +0.654               +1.234
hold ss / ff after the ECO stage (ns)      +0.497 / +0.097      +0.493 / +0.099
router violations, antenna violations      0, 0                 0, 0
=========================================  ===================  ===================

The route stage's repair on extracted wires left the one slew miss, and the
ECO stage mended it in one round with 14 cells added and 24 resized. The
full new routes of the later repair rounds overflow several times more than
in run 22, without router violations after detailed routing.

``make layer_rc_fit`` on this layout missed. The following table gives the
error of the data path delay on its 200 paths. The fit's values end at their
ranges' limits: the resistance of met1 and met3 at the slow rules', and that
of met2 and met4 at the lower limit.

======================================  ======  =====  =======
estimate, run 26                        worst   mean   over 5%
======================================  ======  =====  =======
stored global route, platform values    12.00%  2.62%  21
new global route, platform values       10.27%  2.39%  22
new global route, scaled routed values  9.38%   2.29%  22
new global route, fit                   6.10%   1.65%  12
route timed with the fit, fit           6.10%   1.65%  12
======================================  ======  =====  =======

The target skips the check on the fit's own route once the first route
misses, so that check was run alone on the rejected values
(``LAYER_RC_CHECK``). Routed with the fit's values as the wire values, the
netlist gave the same overflow (855), wire length (8,272,568 um) and path
errors as on the fit's route. The route no longer depends on the wire
values, and the two checks judge the same route.

The miss comes from a few long nets on each path that the global route and
the router lay on different layers or at different lengths, in both
directions. On the path nets the new route lays 1.16 and 1.09 times the
routed length on met1 and met2 but 1.42 and 1.57 times on met3 and met4.
The estimate is too fast where the router keeps long runs on met1 that the
global route puts on met3, or where the global route lays less wire than the
router, and too slow where it lays more. The following table gives the
paths of largest error, each with the long net whose stage moves most, its
routed and estimated length on met1 and met3, and its extracted and
estimated wire capacitance.

===================================  =======  ====================  ===========  =============  =============
endpoint                             error    long net              met1 um      met3 um        wire C pF
===================================  =======  ====================  ===========  =============  =============
``u_q_br.u_order.request[0]``        +6.10%   ``net7703``           26 / 20      251 / 391      0.079 / 0.103
``u_q_a.consume_beats[0..2]`` (DE)   -5.98%   ``net39030``          765 / 139    226 / 1,090    0.359 / 0.289
``u_q_a.consume_beats[1]``           -5.93%   ``net36871``          661 / 502    706 / 1,267    0.380 / 0.429
``u_rx_b.write_slot[1]``             -5.86%   ``net36003``          40 / 29      334 / 161      0.161 / 0.116
``u_rx_br.in_data[127]``             -5.79%   ``br_out_data[127]``  506 / 64     218 / 888      0.210 / 0.236
``u_rx_br.in_data[122]``             +5.76%   ``br_out_data[122]``  662 / 841    49 / 2         0.136 / 0.173
===================================  =======  ====================  ===========  =============  =============

A path that is too fast asks for slower met3, and one that is too slow for
faster met3 or met1, so no single set of layer values within the physical
ranges meets the bound on this route. Routing without critical nets removes
the dependence of the route on the wire values, but not the disagreement of
the global route with the router on long nets. The 3.96% of the copy did not
carry over to a layout routed that way, so the release keeps the platform's
values and the target stays open.

The released flow was fitted twice more. On run 27a the fit reached 5.33%
worst (mean 1.22%, 4 of 200 paths over 5%, platform values 10.10% on the
same route), and on the release layout (run 28) 6.64% (30 over). Both stay
above the bound, for the cause given above, and the release keeps the
platform's values.

Release 1.2's layout (run 30) reached 6.22% (mean 1.32%, 6 over). On it the
new route as the estimate lays it was 1.37 times the routed length, 1.63
times on met4, and part of that is the router's own estimate model, which
leads estimated wires round places it takes as closed: three straight met4
nets that the router routed along their global routes were laid about 1.5
times as long. Under the router's plain model the estimate lays the global
routes as they stand, 1.06 times the routed length, but the fit on the same
layout was worse, 7.18% with 11 paths over (run 31), because what the
values cannot follow is how far each long net departs from its global route
in the router, not the mean length. The flow keeps the default model, and
the target stays open.

Release 1.3's layout (run 36) reached 10.23% (mean 3.04%, 40 over), with
the platform's values at 12.33% on the same route. Its worst paths are
short bridge inputs into ``u_rx_br.in_data`` with 1.0 to 1.6 ns of data
path, which err by up to 10% in both directions, and the fit holds met2 and
met3 capacitance at the top of their ranges and met4 at the bottom. The
target stays open.

The router lays wires by slack, and on the worst nets it put long runs on
met1 where the global route had met3 (421 um of met1 on the port net
``br_out_data[124]`` against 55 um in its guides). Run 36's repaired netlist
routed again with the router's timing off fitted to 6.27% worst (11 over,
run 37c), but the flow routed that way kept 0.980 ns of setup slack on the
extracted wires against 1.482 ns and ended at 0.163 ns (run 37d), so the
router keeps its timing. Release 1.4's layout (run 38, equal to run 37b's),
with the clock tree of two roots, fitted to 8.38% (mean 2.12%, 14 over)
against 12.96% with the platform's values. Its worst paths are still the
bridge inputs, in both directions, so the target stays open.

Long nets on the upper layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On run 39 (release 1.4's flow on a new machine, 7.54% worst, 24 over) each
bridge input that erred most had one net of 0.7 to 1.4 mm between the
port's buffers and the register, and its error followed that net's split
between met1 and met2 (about 1.7 ohm/um at ss) and met3 and met4 (0.23
ohm/um): ``net43592`` on ``in_data[117]`` lay 631 um low in the router and
200 um low in the estimate (-9.87% with the platform's values), while
``net53096`` on ``in_data[109]`` lay 147 um low in the router and 44 um in
the estimate but 1.4 times as long (+8.70%). The global route stage therefore
gives every signal net whose pins span over ``long_net_length`` (500 um,
half perimeter, once the tree stands) the range met3 to met4, through the
router's hook in ``tools/``. The range is stored in the database, so the
route and ECO stages and the fit's own global route keep it, and nets
behind new buffers take it over. The following table gives the cost and
the fit; runs 39 and 40a are at 8 threads from the same floorplan.

======================================  ===========  ===========  ===========
                                        run 39       run 40a      run 41
======================================  ===========  ===========  ===========
nets kept to met3 and met4              0            1,936        1,746
flow's wire values                      platform     platform     run 40a's fit
overflow at global route                1,152        7,107        3,931
setup at global route, ss (ns)          +0.622       +0.380       +1.287
cells added before routing              6,523        7,535        4,364
setup on extraction, route stage (ns)   +1.422       +1.152       +1.625
detailed route, minutes                 0.6          14.2         9.3
fit, platform values, new route         9.87% (7)    5.00% (1)    8.33% (8)
fit, fitted values, new route           7.54% (24)   3.14% (0)    5.36% (8)
fit, fitted values, own route           not run      3.14% (0)    not run
======================================  ===========  ===========  ===========

The bracketed figure counts the paths over 5%. At 800 um (run 40b, 1,054
nets, 6 threads) the fit reached 4.86%, so 500 um was kept. Run 40a's fit
held on both routes (capacitance 0.162, 0.181, 0.201 and 0.176 fF/um and
resistance 0.90, 1.66, 0.127 and 0.127 ohm/um on met1 to met4), and run 41
took it as the flow's wire values from placement on. The layout that those
values give fitted to 5.36%, and run 40a's values alone gave 6.21% (4
over) on its new route. Its long nets lie on the same layers in
the global route and the router; what is left is length, since the
default estimate model lays a long met3 net 1.1 to 1.6 times as long as
the router, and the worst bridge inputs err by -5.36% and +5.36% with the
values between them. The plain estimate model gave 9.33% on the same
layout. Moving the bridge capture registers in front of their pins (run
42) took the long net off most port paths but left hold delay cells there,
whose delay follows short nets that the estimate lays up to three times as
long, and the fit got worse (8.61%).

The flow keeps long nets on met3 and met4 and the platform's values in its
stages. Used as the flow's wire values, run 40a's fit moved the repair at
placement and after the tree (3,171 fewer cells before routing in run 41)
and with it the long nets on which the bound turns, and missed on the
routes that it produced. The fitted layer RC that the flow hands over is
therefore the fit of the build's own routes, which ``make layer_rc_fit``
makes and checks on both routes and ``make flow_release`` carries.
Release 1.5 (run 44) fitted to 5.48% (mean 1.56%, 5 over), with the
platform's values at 9.00% on the same route. Its worst paths are again
bridge inputs and long queue paths in both directions, so the fit holds on
some layouts of this flow (run 40a) and misses narrowly on others (runs 41
and 44), and the target stays open.

What varies is the routed length of single long nets about any estimate
made before detailed routing. On run 44 the route stage's global route led
one 1,341 um queue net round crowded met3 rows, 190 um up and back, and the
router followed its guides to 1,883 um, while the fit's own new global
route laid it straight. Run 45 held each long net of up to three pins
within 1.1 times its half perimeter plus 10 um in every route: setup at
global route rose by 0.89 ns, but the repair of slew and capacitance no
longer buffered the held nets (50 slew misses after the route stage), the
bridge port nets stayed unbuffered and long, and the fit got worse
(5.75%, 7 over). The router's plain estimate model, and its default model
with gcell centres, which give the same estimate, reached 7.55% on run 44
against the default model's 5.48%: they lay long nets at their global
route's length but short ones at about twice theirs. Neither change was
adopted (run 45's record).

Release 1.5's flow with placement seeds 2 to 5 (runs 46b to 46e) fitted to
3.63%, 4.62%, 5.10% and 9.12% worst, each on its own new route; seeds 2 and
3 held on both routes, and seeds 1 (release 1.5), 4 and 5 missed. The fit
is thus a property of the layout, not of the flow: per-layer values follow
the mean length of the long nets, and how far single long nets depart from
their estimate differs from placement to placement. Seeds 2 and 3 are the
only ones whose layouts meet both results that the flow must deliver, the
fit and every stage margin, and from release 1.6 on the flow places with
seed 2, whose fit has the larger margin. The flow release hands over the
fit of that layout. That the fit misses on three of five seeds is listed
among the known weaknesses.

Release 1.6 (run 47) fitted to 3.63% worst (mean 1.11%, no path over 5%) on
its new global route and again on the route that its own values give, with
the platform's values at 5.43% on the same route. Release 1.7 (run 49), on
the same seed with the mended RTL, missed at 5.30% (6 paths over 5%, the
platform's values 7.00%), while run 48, whose layout differs from it by one
tie cell's place at placement and all that followed, fitted to 3.39% on both
routes. The flow release carries run 49's best fit and its report, and the
miss stands in the pending list.

13.3 Stage margins
------------------

``make stage_slack`` times every setup endpoint at ss as each stage times
itself and against sign-off's own extraction of the routed design, and joins
them endpoint by endpoint; drift is a stage's slack less sign-off's. A stage's
drift in a run is the largest over the 1,000 endpoints worst at sign-off. The
largest is chosen, not a percentile, because any one of those endpoints can
set the sign-off slack, and a margin that left 1% of them out would promise
nothing for the endpoint that fails. The placement and clock-tree figures
hold the repairs of the later stages as well as the estimate's error, so they
bound what a stage's slack promises, not the estimate alone. Each stage's
setup repair aims at its margin.

The margins of release 1.0 were the larger of the drifts of runs 14 and 16, as the
following table gives. Its release run (run 22) measured them again: the
clock-tree, global-route and detailed-route margins covered its drift (1.168,
1.195 and 0.028 ns), and the placement margin fell 0.078 ns short (2.312 ns).

=======================  ===========  ===========  ===========  =========
stage                    largest,     largest,     largest,     margin ns
                         run 14 (ns)  run 16 (ns)  run 22 (ns)
=======================  ===========  ===========  ===========  =========
placement                2.234        2.188        2.312        2.234
clock tree               1.797        1.367        1.168        1.797
global route             0.595        1.361        1.195        1.361
detailed route           0.016        0.049        0.028        0.049
=======================  ===========  ===========  ===========  =========

At placement the margin costs area: setup repair there added 6,693 buffers
against 1,931 in run 14, 5% more placed cells, and fewer hold cells later
(runs 15 and 16).

The placement drift of run 22 was split by timing the same endpoints in
steps: the placed design with ideal clocks, the final netlist with ideal
clocks and placement estimates (the difference is the later stages' repair),
the same with propagated clocks without and with the 5% clock derates (tree
and clock derate), and with sign-off's parasitics (wire). The rest, between
the router's and the open tool's timing of the same parasitics, stayed under
2 ps. The following table gives the parts in ns, as means over the 20
endpoints with the largest placement drift in each class. The 20 largest of
the design are all ports, every one a bridge input (``br_out_data`` into
``u_rx_br.in_data``). No SRAM path is among the 1,000 worst at sign-off, and
their parts are given for the 20 SRAM pins that drift most.

===================  =======  =======  =======  ======  ======  ======
class                mean     largest  repair   tree    clock   wire
                     drift    drift                     derate
===================  =======  =======  =======  ======  ======  ======
port                 2.099    2.312    1.711    -0.029  0.459   -0.042
register to          1.367    1.608    0.699    0.020   0.230   0.418
register
SRAM pins            1.380    2.110    0.365    -0.004  0.310   0.710
===================  =======  =======  =======  ======  ======  ======

The largest part is the hold delay that the clock-tree and route stages add
to the port inputs (a delay cell and three buffers, 1.88 ns at ss, on
``br_out_data[54]``). Port budgets count from one register's clock arrival,
and sign-off gives that path no common credit with the register at the other
end, so a port path carries the derate of the whole 4.9 ns insertion at both
ends: 0.49 ns at ss and 0.2 ns at ff. The fast corner then needs about 0.3 ns
of hold delay on each input, which costs three times as much at ss. The
clock derate part is the same effect on setup.

Placement therefore gives each clock its expected insertion as ideal latency
(4.9 ns on ``clk`` and 0.88 ns on ``pclk`` at ss, from run 22) and puts the
derate of the whole insertion at both ends on the ports' side, so that port
paths see 0.49 ns more at setup and at hold, while register-to-register paths
see none. Hold is then repaired at ss with a margin of 0.35 ns, which gives
the inputs about the 0.25 ns that the fast corner will ask, before setup
repair. On run 22's floorplan the mean placement drift of those 20 bridge
inputs fell from 2.120 to 0.309 ns (largest 0.521 ns), and hold after the
tree moved from -0.334 to +0.221 ns at ss and from -0.200 to +0.030 ns at ff
(runs 22 and 25a, runs table).

Each margin is the upper 95% prediction bound of the next run's drift, from
runs of the same flow that differ in the placement seed, and never less than
the largest drift seen: mean + t x s x sqrt(1 + 1/n), with n runs, their
standard deviation s and Student's t at 95% one-sided for n - 1 degrees of
freedom. The largest of a few runs misses the next one too often, since run
16 and run 22 each exceeded the margin drawn from the runs before them. The
thread count is no perturbation, because the router gives the same layout at
any count (run 22's flow at 3 threads rebuilt its routed DEF exactly).

Runs without sign-off are measured against the route stage's own extraction.
On run 22 that reference gave 2.339, 1.214 and 1.237 ns at placement, clock
tree and global route, 0.027 to 0.046 ns above sign-off's, so it errs on the
safe side. It cannot measure the detailed-route stage, whose own extraction
it is, so that margin comes from the sign-off runs 14, 16 and 22 alone.

Runs 25a to 25d (seeds 1 to 4) used the flow before its global routes
stopped promoting critical nets and before the tree's leaves grew to 24
registers. Their clock-tree and global-route drift came from slack that the
route stage's repair on extracted wires took after them (0.895 to 0.206 ns of
setup in run 25a), up to 3.652 ns, and the bound over them asked for 4.1 to
4.8 ns. They are kept in their record and left out of the bound, because the
flow that is released differs from theirs.

The released flow was run with placement seeds 1 to 5 (runs 27a to 27e), at
the margins of release 1.0. None of them needed the repair on extracted
wires. Run 27a is measured against sign-off's extraction and the others
against the route stage's own, which on run 27a read 1.769, 1.280 and 1.136
ns against sign-off's 1.591, 1.058 and 1.154 ns. The following table gives
their drift and the margins that the bound gives. ``runs/stage_drift.csv``
holds these figures, and ``make stage_slack`` adds each new run's drift and
prints every applied margin against its drift and the bound.

==============  =======  =======  =======  =======  =======  ======  ======  =========
stage           27a      27b      27c      27d      27e      mean    s       margin ns
==============  =======  =======  =======  =======  =======  ======  ======  =========
placement       1.591    2.061    2.014    1.875    1.591    1.826   0.226   2.353
clock tree      1.058    1.318    2.886    1.825    1.576    1.733   0.705   3.380
global route    1.154    1.163    1.887    0.961    1.698    1.373   0.397   2.301
detailed route  0.070    n/a      n/a      n/a      n/a      0.041   0.024   0.103
==============  =======  =======  =======  =======  =======  ======  ======  =========

The detailed-route mean and spread are those of the sign-off runs 14, 16, 22
and 27a (0.016, 0.049, 0.028 and 0.070 ns).

These margins are applied from release 1.1 on. At the clock-tree stage the
margin puts about 10,000 endpoints under repair, which the repair cannot all
lift, and the flow adds 9,662 cells before routing against 5,826 at the
margins of release 1.0 (runs 27f and 27a). Run 27f, the flow with these
margins at seed 1, drifted 1.679, 1.749, 1.481 and 0.047 ns against
sign-off's extraction, each inside its margin, with sign-off setup at +1.304
ns at ss. The release run (run 28) measured the same drift, each inside its
margin.

Release 1.2 (run 30) keeps run 28's placement and builds a new tree. Its
drift was 2.677, 2.262, 1.496 and 0.081 ns, and the placement drift exceeds
its margin. The excess lies on the recovery checks of reset pins alone: the
route stage's setup repair on the global routes rebuffered the reset net in
its second round (18 buffers on the worst path at sign-off, against 4 at
placement), their sign-off slack fell from 4.374 to
2.174 ns, and 91 of them joined the 1,000 endpoints worst at sign-off. The
other endpoints drift at most 1.859 ns. The miss is listed and not mended.
Run 30 is not yet in ``runs/stage_drift.csv``: with it the bound rises to
2.842, 3.272, 2.175 and 0.112 ns (as ``make stage_slack`` printed), which the
flow does not apply yet, since a new margin changes the layout that release
1.2 signs off.

Release 1.3 mends the placement miss at its cause. Placement builds a tree
for the core reset (``flow/reset_tree.tcl``) after the capture registers
move beside the macros and before the scan chains are stitched: it removes
the buffers that global placement put on the net, splits the 2,695 pins at
the median of the longer side of their box into groups of at most 24, each
under a ``buf_8`` at its middle, groups those buffers by at most 6 under
``buf_16`` cells, and moves the synchronizer's two stages and its test
bypass mux to the pin nearest the middle of the pins' box. From
placement's hold repair on, the tree's buffers and nets are kept from timing
repair and set free only for the slew, load and antenna repairs, each of
which traces the tree again. Chains that reach a port are left out, since
the route stage's port buffering skips a port with a kept load (run 35 lost
``rst_n``'s input buffer that way, and sign-off's electrical group failed
on it). The worst recovery slack at placement rose from
2.520 to 4.542 ns, and at the end from 2.073 to 4.018 ns, so the reset pins
leave the 1,000 worst endpoints and no later repair works on them (runs 33a
to 33c). Keeping the old chains without a tree froze their slack at 0.490
ns (run 33a).

Moving the synchronizer showed an error of the placement model on the path
from ``rst_n``. That path is bounded from the port with clock latency left
out, and its input delay counts from a register's clock arrival; at
placement the bound drops that register's ideal latency, while after the
tree its propagated arrival still counts, so placement read the path 5 ns
optimistic (run 30 drifted 5.821 ns there, outside the worst set).
Placement now gives the reset ports the expected late insertion as input
delay (``place_latency_free_ports``).

Runs 34a to 34e are this flow with placement seeds 1 to 5, measured against
the route stage's extraction. Their largest drift was 1.668, 1.668 and 1.528
ns at placement, clock tree and global route, and their own bound 1.849,
1.864 and 1.791 ns. Run 34f at those lower margins drifted 1.725, 1.594 and
1.552 ns, inside them by 0.12 ns or less, but added 8,522 cells before
routing against 7,142 and lost 0.5 ns of setup in an ECO round, so the
flow keeps the margins of runs 27a to 27e, which exceed both bounds.
``runs/stage_drift.csv`` holds runs 34a to 34e beside runs 27a to 27e, and
``make stage_slack`` bounds the next run over both flows.

Release 1.3 (run 36, commit cbb4fc7) drifted 1.528, 1.247, 1.229 and 0.096
ns against sign-off's extraction, each inside its margin. No pin of the
reset tree is among the 1,000 worst endpoints, the worst recovery slack on
the tree's pins is 3.769 ns at sign-off, and the largest placement drift
lies on a data path. The detailed-route drift comes within 0.007 ns of its
margin, and the bound over the sign-off runs with run 36 rises to 0.127 ns.
Run 36 has joined ``runs/stage_drift.csv``, and the route and ECO stages of
release 1.4 aim at that bound. The other margins stay above their bounds.

Release 1.4 (run 38, commit 6fb4e36) drifted 1.341, 1.358, 1.237 and 0.058
ns against sign-off's extraction, each inside its margin (2.353, 3.380,
2.301 and 0.127 ns).

Release 1.5 (run 44, commit f557134), the flow with long nets kept to met3
and met4 and a tie cell for every constant load, drifted 1.014, 1.075,
0.993 and 0.063 ns, each inside its margin. Runs 38 and 44 have joined
``runs/stage_drift.csv``.

Runs 46b to 46e are release 1.5's flow with placement seeds 2 to 5,
measured against the route stage's extraction. Seeds 2 to 4 drifted at
most 2.124, 1.801 and 1.141 ns at placement, clock tree and global route,
inside every margin. Seed 5 drifted 2.847 ns at placement, 0.494 ns over
its margin, on the recovery checks of nine reset and set pins whose path
from the synchronizer passes three buffers of the reset tree and 17 repair
buffers chained between them (9 from placement's repair before the tree is
kept, 8 from the route stage's repair of slew and capacitance, which frees
the tree); its data endpoints drifted at most 1.788 ns. With the four runs
in ``runs/stage_drift.csv`` the bound on the next run's placement drift is
2.847 ns, above the applied 2.353 ns. The margins are not changed for
release 1.6, since a new placement margin changes its layout; the cause to
mend is the repair's chaining of buffers on the reset tree, and until then
the placement margin does not cover the spread between seeds (README, known
weaknesses).

Release 1.6 (run 47, commit be1b99e, seed 2) drifted 1.299, 1.339, 1.186
and 0.080 ns against sign-off's extraction, each inside its margin, and
release 1.7 (run 49, commit c84aca4) 1.204, 1.808, 1.165 and 0.068 ns; both
have joined ``runs/stage_drift.csv``, with run 48.

13.4 Hand-off views
-------------------

``make handoff`` writes into ``build/handoff`` the views of the routed block
that a chip team needs to place it and time it, and checks them.
``make views`` copies the abstract, the timing models and the hand-off
constraints into ``views/``, where they are committed. Each of them says in
its banner that it is generated and that ``make handoff`` is its generator,
and sign-off's rebuilt check compares the committed copies with the ones just
built. The following table lists the views.

==============================  ===============================================
file                            contents
==============================  ===============================================
``htt_tunnel.lef``              abstract, committed
``htt_tunnel_MODE_CORNER.lib``  timing model of a mode and corner, committed
``htt_tunnel_MODE.sdc``         interface constraints of a mode, committed
``htt_tunnel.v``                netlist without physical-only cells
``htt_tunnel_CORNER.spef``      parasitics, extracted with the kit's rules
``htt_tunnel.gds``              layout
==============================  ===============================================

The abstract holds each signal pin on its edge and layer (the stream ports on
the south edge in met2, all others on the west edge in met3) and blocks met1
to met4 over the whole die. The supplies are pins on their full met5 straps,
73 each for VPWR and VGND, and met5 is not blocked, so a top can join them
anywhere along the straps. The writer's own abstract blocked met5 too and
gave the supplies only the ends of their straps. A check of the written file
fails on any other pin edge or layer, an open layer up to met4, a supply pin
without a strap across the die, or a met5 obstruction.

Each model is written in a session that loads only its own corner, from the
mode's constraints without the input driving cell, which would otherwise be
counted into every arc. The setup, hold and clock tree arcs carry the block's
derates, because a check arc mixes late data with an early clock and cannot
take them from the top. The clock-to-output arcs carry none, and the model
states in its banner that its user applies 5% early and late on cell delays,
which the hand-off constraints set, as sign-off sets them on every design.
The resets are bounded at one core period from the pin, with clock latency
left out. The writer counts the capture clock's latency into a reset's arc,
which a top could not take out again, so the arcs of ``rst_n`` and
``presetn`` come from the same layout timed with ideal clocks, each keeping
its transition at the reset synchronizers. The open timer reads each model
after it is written and must find nothing to warn of, since the router reads
a table against a template of the wrong shape without a word.

The block's own constraints count each port budget from the clock arrival at
a register near the mean, which a hand-off file must not name. In the
hand-off constraints, a virtual clock for each clock (``clk_outside`` and
``pclk_outside``) stands for the registers outside, clocked at the mean
arrival at the block's registers, with 5% early and late on it. The file
holds that arrival for each corner and takes the corner of the views loaded.
The following table gives it, from run 21, and it is the same in both modes.

============  ==========  ===========
corner        ``clk`` ns  ``pclk`` ns
============  ==========  ===========
ss_100C_1v60  4.903       1.292
tt_025C_1v80  2.696       0.720
ff_n40C_1v95  1.790       0.490
============  ==========  ===========

Budgets, drive cell (named without its library), loads, case analysis,
exceptions, derates and the transition limit follow as the block's
constraints give them. The model writer leaves out exceptions given with
``-through`` or ``-to``. Here these are the bounds and hold exclusions
between ``clk`` and ``pclk``, which stand in the hand-off constraints with
the outside clocks added. At the ports they cover only the paths from
``rst_n`` to ``pclk`` registers, which the reset bound covers as well.

The resets keep their input delays on ``clk`` and ``pclk`` themselves, whose
arrival at the port is zero, so their bound runs from the pin in every timer,
as the block's constraints intend. The open timer, reading those constraints
as sign-off does, counts the reference register's arrival into the bound as
well. In run 21 it gave the resets 4.07 ns of slack at ss, at the test bypass
input of a reset mux that case analysis cuts off, where the hand-off
constraints give 9.56 ns at the synchronizers.

Other inputs time as in that reading, within 1 ps at ss (run 21). Outputs come
out 10% of the mean arrival tighter (0.49 ns at ss): the outside clock takes
its early arrival when it captures a setup check and its late one for hold, as
a top's registers will, while the reference register of the block's
constraints gives its late arrival to every setup check and its early one to
every hold check.

The model check times, for each mode and corner, the routed block with its
SPEF and each model in a wrapper, both with the hand-off constraints, and
takes the worst setup and hold slack of the inputs and of the outputs of each
port group: the six stream prefixes, ``apb_``, the scan ports and the resets.
It fails where a model's slack differs from the block's by more than 0.05 ns,
where only one of them has a path, or where a group has no path in either
mode. The models' own error, from interpolating their tables, was at most
0.021 ns in run 21. The faults that the check is there for are larger: a model
written without derates reads every stream input group 0.098 to 0.112 ns
optimistic at ff and 0.27 to 0.35 ns at ss, and constraints without the 5%
derate read every output group 0.12 to 0.37 ns optimistic at ss. The tolerance
of 0.05 ns lies between the two. ``scan_en`` and ``test_mode`` are held by
case analysis in both modes and start no path.
