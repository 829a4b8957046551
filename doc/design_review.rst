.. ===========================================================================
.. design_review.rst
.. Review findings against the plan, and their cover
.. ===========================================================================

=======================================
Abergele-HTT tunnel core: design review
=======================================

1. Scope
========

The plan was reviewed against the requirements alone, by working concrete
cases through it: ordinary traffic, limits, errors and mode changes, and the
timing, area and power budgets. A second pass over the plan added three cases
(S1 to S3). Each finding below gives the failing case, its severity, the fix
now in the specification or the reason for none, and the test or run that
covers it. Bench runs are named by their ``+test`` value.

2. Findings
===========

The following table lists the findings of the first review.

===  ========  ============================================  ==============================================  ===========================================
no.  severity  failing case                                  fix                                             test or run
===  ========  ============================================  ==============================================  ===========================================
R1   high      ``a_tx`` holds one posted credit; ``u_q_b``   Each transmit unit grants a cycle ahead on      ``arbitration``: ``a_tx`` posted credits
               and ``u_q_br`` both pick on it, so a write    registered request flags; a queue picks only    held at 1, one write each on ``b_rx`` and
               is lost or link A gets two packets against    under a grant; the grant parks.                 ``br_out``, skew 0 to 5 cycles; a bench
               one credit.                                                                                   assertion that no header leaves without a
                                                                                                             credit.
R2   high      A posted write leaves in the cycle in which   A new row takes only posted entries that are    Pick model (deadlock); ``ordering``: credit
               a read's row is written; the row keeps a      pending and not picked in that cycle.           return swept around the read's entry write.
               stale bit and the read waits for ever.
R3   medium    Latency counted from the input register, not  Latency counted at the pins (6 cycles); the     ``workload``: ``forward_latency`` over
               the pins; a grant stage and a crossing        grant parks; a grant cycle and a crossing       A to B, B to A, A to the bridge, the
               register make 9 cycles.                       share the two spare cycles.                     bridge to A.
R4   medium    With two write registers and none on the      W = R = 0; an entry and its credit are freed    ``ordering``: full rate with one free
               read address, beat k is written and read on   after its last beat is read; the SRAM wrapper   entry per channel and data compare; the
               one line in one cycle.                        asserts no same-line access.                    wrapper assertion in every run.
R5   high      ``b_rx`` and ``br_out`` both feed ``a_tx``,   Full rate is required on each port that the     ``workload``: ``write_interval`` at most 5
               so the worst port under full load gets one    load saturates, measured in two phases; two     in each phase; ``arbitration``: shared
               write in 10 cycles whatever the RTL.          sources share a port round robin.               ``a_tx`` at 5, each source at 10 +- 0.5.
R6   medium    Tags assigned on arrival: the 33rd read of    Tags are assigned at the pick; a request waits  ``tags``: 40 reads on one UnitID with the
               one UnitID has nowhere to wait.               while its UnitID has no free tag.               responses held back.
R7   high      ``rst_n`` alone in mid-traffic loses or       ``rst_n`` is shared with the partners' port     ``resets``: ``rst_n`` for 50 cycles in the
               doubles credits; a partner pulsing right      logic; transmit counters leave reset at zero;   workload, partners pulsing as early as
               after reset loses pulses in the               a partner returns its credits only after the    allowed, one with a single non-posted
               synchronizer.                                 core's first credit pulse.                      entry.
R8   high      Host side or a UnitID rewritten with 32       Such writes complete with ``apb_pslverr`` and   ``guard``: 64 bridge reads, each guarded
               bridge reads outstanding: no tag is freed     no effect while a tag is outstanding or a       write before the responses, then the
               and later bridge reads hang.                  queue holds an entry.                           write accepted.
R9   high      A 2 ns ``rst_n`` pulse during an APB write:   Each half waits to see the other idle after     ``apb_reset``: each reset's instant and
               error returned, yet the write lands later;    its reset; the ``clk`` half latches on first    width (2 to 100 ns) over every ``pclk``
               ``presetn`` clears address and data while     seeing the request; the ``pclk`` side's         cycle of a write and a read; an access in
               they are sampled.                             address and data registers have no reset.       the first cycle after each reset.
R10  medium    ``cells = 172000`` lets sign-off pass up to   None: the bar guards against runaway            The project's cell count at every
               258,000 synthesized cells.                    synthesis; the project's own count fails        synthesis and placement (runs table).
                                                             above 150,000.
R11  high      Four 512x32 macros stacked are 1,746 um tall  Three macro rows in four columns, 40 um         Floorplan run: the floorplan check,
               and leave no south band for the A ports.      channels, a south band of about 300 um.         legal placement, global-route overflow.
R12  high      Macro pins on all four faces; a 2 x 2 block   A 40 um row channel on every face, no macro     Floorplan check: SRAM input to driver
               leaves inner pins 180 um from any row; a 90   flush with the die edge, orientations R0, MX,   within 50 um, orientations; sign-off
               degree turn puts the supply bars parallel     MY, R180 only.                                  ``macros`` and ``grid``.
               to the met5 straps.
R13  high      The SRAMs' 0.04 ns pin transition limit is    The pins are listed with their reason; the      Sign-off ``electrical`` on the SRAM pins
               missed at ss by every kit cell, and repair    SDC sets the limit; repair uses a run-time      at ss.
               stops.                                        Liberty copy without it.
R14  medium    One window copy feeds matchers 2.35 mm        Each matcher keeps its own copy, written over   Global route after placement: overflow
               apart: 912 static wires cross the centre.     a narrow bus.                                   in the south band, wire length.
===  ========  ============================================  ==============================================  ===========================================

The following table lists the cases of the second pass.

===  ========  ===========================================  =============================================  ========================================
no.  severity  failing case                                 fix                                            test or run
===  ========  ===========================================  =============================================  ========================================
S1   high      A host read claimed for the bridge has left  The guard also refuses while a receive         ``guard``: host switch while the bridge
               its queue; with no queue entry and no tag    pipeline holds a packet or a non-posted        owes a response, and while a header is
               outstanding, a host-side switch is accepted  request sent to ``br_in`` has had no response  in a receive pipeline.
               and the response leaves on the wrong link.   sent on yet.
S2   high      The core leaves reset a cycle before a       The core waits 16 cycles after its reset       ``resets``: a partner that starts
               partner and the partner misses its first     release before its first credit pulse; a       counting 8 cycles after ``rst_n`` rises
               credit pulse.                                partner must count within 8 cycles.            gets every initial credit.
S3   high      ``presetn`` falls 5 ns before the ``clk``    The handshake's address, data and direction    ``apb_reset``: window base read back and
               half latches a window write; address and     registers have no reset and are loaded only    a routed request show the old or the new
               data clear while direction still reads as a  when a new transfer starts.                    value, never a mix.
               write, and a mixed value lands.
===  ========  ===========================================  =============================================  ========================================

The placed runs added one finding, given in the following table.

===  ========  ============================================  ==============================================  =========================================
no.  severity  failing case                                  fix                                             test or run
===  ========  ============================================  ==============================================  =========================================
R15  high      At 56% utilization the south band (1.05 mm2)  All logic is kept below the south macro row     Runs 7, 9 and 10: global-route overflow
               cannot hold the cells (1.10 mm2), so 28% of   but the registers beside the macros; the        82,039 before; 787 at placement and 2,159
               them sit in the channels; with the SRAMs'     bridge's fourth macro moves west in its         after the clock tree with the fix.
               own 620 crossing wires, 1,083 nets cross the  column; the outline grows to 2,912 x 2,000 um,
               south macro row through channels of about     missing 1.6:1 and 56% (listed as open).
               860 tracks on met1 to met4.
===  ========  ============================================  ==============================================  =========================================

Budgets recomputed by the review and found to hold: the port budgets (at
least 4 ns of slack), the SRAM read after the falling edge (0.58 ns against a
5 ns half period), one-cycle crossings of about 3.5 mm, buffer lines for D
from 8 to 24, 16 scan chains for about 22,000 flops, and a static drop of 15 to
25 mV against 54 mV. The window match and the pick-and-clear loop were owed a
placed timing run (see the runs table).

3. Review of run 14
===================

Run 14 passed every sign-off group. Its layout, constraints and bench were
then read again for faults that sign-off does not judge. The following table
gives the findings.

===  ========  ============================================  ==============================================  =========================================
no.  severity  failing case                                  fix                                             test or run
===  ========  ============================================  ==============================================  =========================================
F1   high      ``clk`` and ``pclk`` are asynchronous in      The crossing exceptions apply in ``func``       Run 16, ``signoff run --only timing``:
               both modes, with no hold check between them.  only. In ``shift`` both clocks are timed as     slack 42 of 42. Lockup paths in
               In ``shift`` both come from the tester in     synchronous. The kit's scan flop views check    ``shift``: hold into the latches 0.90
               phase and chain 0 passes from ``clk`` to      their data pins whatever the scan enable, so    and 1.52 ns at ss, 0.20 and 0.40 ns
               ``pclk`` flops through lockup latches, so     the data and enable pins of ``clk`` flops       at ff; out of them 17.86 and 22.92 ns
               that transfer's hold is never checked.        have no hold check from ``pclk`` in ``shift``   at ss, 19.13 and 22.17 ns at ff;
                                                             (40 functional crossings that capture nothing   worst shift hold 0.49 ns at ss, 0.09
                                                             there failed by up to 3.07 ns without it).      ns at ff.
F2   high      ``csb0`` and ``csb1`` follow the shifting     Both ports of every macro are deselected        ``scan_sim``: every macro's ``csb0``
               flops, so all 12 macros read and write        while ``scan_en`` is high, in the SRAM          and ``csb1`` high at every edge of the
               random lines at 25 MHz during shift, with     wrappers (an RTL change after the freeze, for   shift (12 of 12; the netlist of run 14
               same-line collisions and macro power that     this finding).                                  fails, 0 of 12). Case
               the power and IR figures do not show.                                                         ``scan_sram_selected``. Equivalence
                                                                                                             with ``scan_en`` at 0 on the placed
                                                                                                             netlist, and against the frozen RTL.
F3   medium    Mutant 110 (bit 0 of a queue's                No port shows it: a trace of every port on      Bench case ``entry_reuse`` (in
               ``lines_left`` decrement stuck at 1)          the RTL and on the mutant, over ``ordering``,   ``ordering``): a freed entry written
               survives. The read sequencer reads on past    ``workload`` and ``random``, differed only in   again at six offsets after 2 to 4
               a packet's last line until the next pick.     ``data`` of an idle transmit port, which the    beats; it stops on the wrappers'
                                                             interface leaves undefined. In an ordinary      assertion under the mutant at 2,280 ns.
                                                             bench run the SRAM wrappers' same-line          Sign-off's mutant run strips
                                                             assertion fires; sign-off's mutant run removes  assertions, so the mutant survives
                                                             assertions. Listed as a weakness.               there (listed in the README).
F4   medium    Each of the 207 entry clock gates drives      Global placement gives each gate's output net   Run 16a against run 14: clock buffers
               about 68 registers spread over about          eight times the weight of a data net; the       4,567 to 3,776, clock wire 952,864 to
               861 x 258 um, which lengthens the tree and    registers of one gate then spread over about    432,618 um, hold cells added by repair
               costs hold buffers in the band.               275 x 116 um.                                   17,812 to 7,817, global-route overflow
                                                                                                             1,974 to 5,637 (run 16 with the stage
                                                                                                             margins: 1,355).
F5   low       The README's figures name a run but not the   Every figure's run is named with the commit     README.
               commit that built it.                         that built it.
===  ========  ============================================  ==============================================  =========================================

4. Review of the outline at 1,824 um
====================================

The third outline attempt (plan, section 9.7) was read against the
requirements and the plan before its runs. The following table gives the
findings and what the runs then showed.

===  ========  ============================================  ==============================================  =========================================
no.  severity  failing case                                  fix                                             test or run
===  ========  ============================================  ==============================================  =========================================
R16  high      The middle macro row's channels are 49% used  Shares by row: the channels beside the south    Run 17: global-route overflow 129,100
               by crossings alone, its 120 um channel 65%.   row take logic at the band's density, those     against 1,355 for run 16 at 2,000 um.
               Logic let in at 0.6 of the band's density     beside the middle row half of it and those
               overflows that row unless the band's logic    beside the north row a fifth.
               takes less than 58% of its tracks.
R17  high      Logic in the channels talks to the band, so   Each row gets its own share, and the            Runs 17 and 18: ``make channel_budget``
               the crossings grow (run 7: by 463 to 1,083).  crossings are measured on the attempt's         on the global routes. Run 17 kept the
               Only about 0.36 mm2 of channel rows lie       global routes.                                  crossings at 461 but left the channels
               below the middle row, too little for the                                                      at 21% and packed the band to 95%; run
               0.44 mm2 that the band cannot hold.                                                           18 capped the band and overflowed by
                                                                                                             234,553.
R18  high      The change also raised the stage margins      The outline is judged against run 16, which     Runs 16, 17 and 18 in the runs table.
               and weighted the clock gates' nets, so a      has the same settings at 2,000 um.
               comparison with run 14 mixes the causes.
R19  medium    The budget report counted a crossing net in   A net goes into the channel that its guide      ``make channel_budget`` on run 14:
               no channel when its guide's middle lay over   overlaps most; the rest are counted apart.      396 and 511 crossing nets, 1 of each in
               a macro, so channel sums fell short of the                                                    no channel.
               row totals (379 against 396).
R20  low       The soft blockages at the lower ends of the   Not changed: lifting them brings back the       Run 17's placement.
               south row's channels stay under the stripes   overflow at the channels' mouths for which
               and take about 0.06 mm2 from the channels.    they were added.
R21  low       The plan gave 3.39 mm2 for the macros with    Corrected to 3.29 mm2; 2,912 x 1,824 um gives   Floorplan check on run 17: 58.0% with
               their halos; the LEF sizes give 3.29 mm2.     55.2% with the 1.09 mm2 of run 14's cells.      run 17's placed cells.
===  ========  ============================================  ==============================================  =========================================

5. Review of run 22
===================

The release run's clock tree was read for what makes it long and what that
costs at the chip. The following table gives the finding.

===  ========  ============================================  ==============================================  =========================================
no.  severity  failing case                                  fix                                             test or run
===  ========  ============================================  ==============================================  =========================================
F6   medium    The ``clk`` tree's insertion delay is 5.06    Leaves of 24 registers in place of 12, so a     Run 24 against run 22, on the flow's
               ns at ss, half the period, and the chip's     gate's registers hang two levels below it and   extraction at ss: mean arrival 4.898 to
               tree must match it at the I/O hub. With 5%    the tree is 15 levels deep in place of 16,      4.835 ns, latest 5.240 to 5.092 ns, port
               OCV, each nanosecond of tree below a          with 2,337 clock buffers in place of 3,645.     registers within 0.157 and 0.148 ns of
               register pair's common point costs 0.05 ns    Weak and delay cells left out of the tree, a    the mean, clock wire 420,404 to 400,577
               of setup on either side (the worst setup      0.45 ns skew limit and the spacing rule on      um, clock power 27.8 to 27.5 mW at
               pair's launch clock passes 14 levels). The    every trunk level were tried and dropped. The   default activity, hold cells 2,388 to
               tree builder pads every branch to the         trunk's long wires from the west entry remain.  3,231. Not signed off.
               deepest, a clock gate's: three levels below
               the gate for its 68 registers, and 0.45 ns
               of padding on the average register.
===  ========  ============================================  ==============================================  =========================================

The change did not hold on the release layout. Sign-off of run 28 gives a
mean ``clk`` arrival of 5.510 ns at ss against 5.058 ns in run 22, port skew
0.404 ns against 0.381 ns, clock power 33.3 mW against 32.9 mW, and a clock
pin slew of 157.6 ps at tt on 16 of 27,073 pins, over the 150 ps limit,
against 118.6 ps. Run 24 had measured leaves of 24 registers on run 22's
placement only. On the placement of the released flow, at the new 2.353 ns
placement margin, the tree came out longer and wider: 4.846 ns mean early
arrival and 0.613 ns spread at ss after the tree stage in run 27f, against
4.449 ns and 0.244 ns on the same seed's placement at the 2.234 ns margin of
release 1.0. The tree stage rerun at its old margin on run 27f's placement
gave the same arrivals, so the tree stage's repair is not the cause; what in
the placement lengthens the tree was not traced.
F6 stayed open after release 1.1, with the clock slew miss listed.

Run 29 traced the slew miss to the tree builder's slew aim. With no
transition limit on the clock path it aims leaves at 162.8 ps at ss, taken
from the libraries; leaves of 24 registers then reached 199 ps at ss on the
tree stage's estimate, and routing added 29%. The flow now sets a transition
limit of 0.18 ns on the clock path in the tree stage alone, which the builder
aims at 139 ps. On run 28's placement the tree then has 4,810 buffers in 23
levels, a mean early arrival of 4.348 ns at ss after the tree stage against
4.846 ns, and, once routed, every clock pin at most 110.2 ps at tt on the
registers and 122.9 ps on the clock gates (a scratch extraction; run 29,
adopted as run 29b). A bound of 80 um on a leaf's span gave a shorter tree
still (4.620 ns mean arrival and 0.208 ns port skew at sign-off, run 29a),
but kept the registers only 8.4 ps under the limit and the gates' pins at
197 ps, and was not adopted. The trials show no order between the settings
and the tree's length, so how far the shorter tree holds on another
placement is not known.

Release 1.2 (run 30) built the adopted tree from a fresh clone. Sign-off gives
a mean ``clk`` arrival of 4.936 ns at ss (5.058 ns in run 22, 5.510 ns in run
28), port skew 0.335 ns, a clock pin slew of 108.4 ps at tt, and clock power
of 39.3 mW against 32.9 and 33.3 mW, the cost of 4,810 clock buffers. F6 is
closed on that layout, with the tree's sensitivity to its settings left as a
weakness.

Release 1.3 (run 36) builds the tree with the same settings on a new
placement, the one that the reset tree gives. Sign-off gives a mean ``clk``
arrival of 6.138 ns at ss, 1.2 ns above release 1.2's, from a tree of 29
levels and 3,681 buffers (23 levels and 4,810 buffers in run 30), port
skew 0.237 ns, a clock pin slew of 118.3 ps at tt, and clock power of 41.8
mW. The extra levels are padding near the leaves that balances every
branch to the deepest, and what makes that branch deeper on this placement
was not traced. F6 is open again on release 1.3.

Run 37 traced the long branch. The builder put its first branch in the
middle of its sinks' extent, among the macro rows at (1,268, 994) um,
although all but about 400 of the 27,000 sinks lie in the south band. Every
branch to the band ran from the south-west entry up there and back, 5.5 mm
of clock path to a register 1.2 mm from the entry. The tree stage now puts
two root buffers on the port net, one for the band and one for the macro
rows, with the SRAM clock pins as sinks of the macro-row tree (plan,
section 9.5). On run 36's placement the tree fell from 25 to 29 levels to
19 to 23, and from 3,681 to 3,204 buffers. Release 1.4 (run 38) gives a mean
``clk`` arrival of 4.777 ns at ss at sign-off (6.138 ns in run 36, 4.936 ns
in run 30), port skew 0.261 ns, a clock pin slew of 111.3 ps at tt, clock
power of 39.0 mW, and 0.341 ns more setup slack than run 36. F6 is closed on
that layout. The trunk from the west entry to the band's middle remains,
about 1.8 mm and seven cells before the first branch.

Release 1.5 (run 44) gave 4.659 ns of mean ``clk`` arrival at ss. Release
1.6 (run 47) places with seed 2, so that the layer RC fit holds, and its
tree gives 5.249 ns, port skew 0.251 ns, a clock pin slew of 115.4 ps at tt
and clock power of 40.3 mW. On the route stage's extraction the five seeds
of the flow gave mean early arrivals of 4.31 to 4.96 ns at ss, and seed 2
the longest. Where the builder spends the difference was not traced. F6 is
open again on release 1.6.

Release 1.7 (run 49), with the same seed on the mended RTL, gives 4.763 ns
of mean ``clk`` arrival at ss, a clock pin slew of 106.9 ps at tt and clock
power of 38.1 mW, and port skew of 0.402 ns, the largest since release 1.0.
F6 is closed on that layout, with the tree's dependence on the placement
left as a weakness.

6. Review of the macros along the edges
=======================================

The fourth outline attempt (plan, section 9.8) was read against the
requirements and the plan before its first placement. Its figures were
recomputed from the macro and technology LEFs, the power grid and the
router's layer shares, on the floorplan of the arrangement and on run 22's
floorplan, routed layout and sign-off. The following table gives the
findings.

===  ========  ============================================  ==============================================  =========================================
no.  severity  failing case                                  fix                                             test or run
===  ========  ============================================  ==============================================  =========================================
R22  high      Every data net of a macro face that opens     None within the outline. The spine's foot is    To be covered by the first global route
               into the spine or its channels passes the     the binding cut, against 49% in run 22's        of the arrangement, with the crossings
               spine between A.3 and B.3, because its other  busiest macro row and the overflows of runs 17  counted at the cut between A.3 and B.3.
               end is a port register at the south edge.     and 18, where logic was placed beside
               These are 640 data bits, and 700 distinct     crossings of that share. At 60% the spine
               signal nets with the addresses and controls   would need about 100 um more, a die 1,924 um
               (clocks aside). Between the halos the spine   wide (5.60 mm2), over the goal.
               has 946 vertical tracks at the router's
               shares less the met4 straps (989 from macro
               to macro), so these nets alone take 74%. The
               plan counts only the 509 nets above
               mid-height (53%).
R23  high      The logic core of 1.689 mm2 includes the two  The plan gives 1.497 mm2 and 82.8%. At 78.9%    To be covered by the first global
               gaps between the north-row macros (0.140      at least 0.06 mm2 of cells must go into the     placement and global route of the
               mm2) and the ends of the channel below the    channels and gaps, which raised the crossings   arrangement.
               north row (0.062 mm2), whose tracks the       in runs 17 and 18 (R17), and the logic fills
               channel table already gives to face nets at   the spine to its top (R24).
               73%. The band west of br.3 (0.672 mm2) and
               the spine (0.825 mm2) make 1.497 mm2, which
               run 22's 1.239 mm2 of logic fills to 82.8%,
               above the 78.9% at which run 22's band
               routed.
R24  medium    The band west of br.3 holds 0.53 mm2 of       Placed timing decides. A crossing register      To be covered by the first placement of
               cells at 78.9%, so at least 0.71 mm2 lies in  would spend one of the two spare cycles of      the arrangement, with placed timing at
               the 428 um spine or beyond it, which fills    forwarding latency and needs the grant timing   the queue endpoints.
               the spine to its top, 2.4 mm from the ports.  of R1 reviewed again.
               Most of it is the three queues (0.61 mm2 of
               cells in run 22). Their paths to the receive
               and transmit units at the south edge
               lengthen by up to 2 mm. The queues' worst
               endpoints had 1.49 ns of slack at sign-off
               in run 22 (``u_q_br.header_entry[1]``), with
               every queue in the band beside its ports,
               and the plan gives no budget for them.
R25  high      Eleven faces stand on the core edge with no   None that keeps the outline. A 50 um channel    Floorplan check on the arrangement's
               rows (A.0 to A.3 west, B.0 to B.3 east, br.0  on the outer faces takes 100 um from the spine  floorplan: ``macro_channels`` fails on 11
               west, br.2 and br.3 east), against the rule   (R22) or widens the die to about 1,924 um       faces. The driver reach is to be covered
               of section 9.2 that every face has 40 um of   (5.60 mm2). Otherwise the floorplan check must  by the first placement
               rows. Their port 1 address pins have no row   exempt these faces with a written reason, and   (``sram_drivers``).
               within the 50 um driver reach: 49 of the 700  each such pin must meet the constraints'
               macro inputs, farthest 108.5 um               transition limit from 79 to 109 um away
               (``u_buf_a.u_sram_1`` ``addr1[2]``). On run   through the 5 um core margin.
               22's floorplan the farthest is 12.6 um.
R26  low       br.1 and br.2 both stand in R0, so the gap    br.2 stays in R0, because MY would put its      Floorplan check on the arrangement's
               between them faces br.1's port 1 control      port 0 control face (``csb0``, ``web0`` and     floorplan: ``macro_orient``, 1 fault.
               face (4 nets) and br.2's port 0 control face  seven address bits) on the die edge in place
               (9 nets), and ``macro_orient`` fails.         of four pins. The plan and the check take the
               Section 9.2 requires neighbours to            north-row gaps as an exception, since each is
               alternate.                                    187 um wide and holds both faces.
R27  medium    The floorplan check and the runs table take   The plan defines the ratio as the long side     Floorplan check on the arrangement's
               the aspect ratio as width over height,        over the short side, and the check follows it.  floorplan: ``aspect`` 0.626:1,
               which gives 0.626:1, and ``aspect`` fails.    If the arrangement is adopted, the integration  ``pin_sides`` and ``pin_order`` pass.
               The turned outline also gives the hub a       notes give the new edge and pitch, which the
               south edge of 1,824 um in place of 2,912 um   chip's hub must match.
               and halves the stream pin pitch to 1.38 um
               (3 met2 tracks), where the integration notes
               give 2,912 um and 2.76 um.
R28  low       The core outside the macros and their halos   The plan takes the floorplan check's figure.    Floorplan check on the arrangement's
               is 2.016 mm2, not 2.026 mm2, so run 22's                                                      floorplan: 2.016 mm2.
               cells give 55.7% at placement and 62.9%
               after routing, not 55.4% and 62.6%.
R29  low       Section 8.3 gives about 3.5 mm for the        The plan gives the new lengths. Run 22's worst  To be covered by the first placement of
               longest SRAM crossing. In run 22 it is        slacks at the ``tx_data`` registers (2.11 ns)   the arrangement, with placed timing at
               already 4.09 mm (b.0's read face to           and at the macro inputs (2.61 ns) leave room    ``tx_data`` and the macro inputs.
               ``a_tx``), and in this arrangement 4.36 mm    for about 0.3 mm more.
               (br.2's read face through its gap and the
               spine to ``a_tx``). The longest write grows
               from 3.36 mm (``b_rx`` to b.3) to 3.61 mm
               (``a_rx`` to A.0, out to the spine and
               back).
===  ========  ============================================  ==============================================  =========================================

7. Review of the clock roots
============================

The tree stage's split of ``clk`` into a root for the south band and one for
the macro rows (plan, section 9.5) was read against the requirements and the
plan after release 1.4 was built. The cases were worked on run 38's routed
DEF and sign-off timing at ss and ff. Paths that cross the split met setup by
2.238 ns or more at ss and hold by 0.158 ns or more at ff, the port
registers lay within 0.155 ns of the mean arrival, every clock gate hangs on
the band's tree, and the shift mode met setup by 11.968 ns. Slacks through
the SRAMs are estimates, since their timing views are typical only. The
balance of the two trees on another placement was not checked. The
following table gives the findings.

===  ========  ============================================  ==============================================  =========================================
no.  severity  failing case                                  fix                                             test or run
===  ========  ============================================  ==============================================  =========================================
R30  medium    The split line is the lowest macro's bottom   Mended in commit ae32855. The split is          Run 39: 12,707 of 13,117 sinks to the
               edge less its halo, over every macro. With    defined for the rows arrangement alone, whose   band root. Both stops seen on bad inputs:
               the macros along the edges (plan, section     lowest macro is the south row, and the tree     MACRO_ARRANGEMENT=edges, and a share of
               9.8) the bridge's fourth macro stands at y =  stage stops with an error on any other          0.99 (12,707 of 13,117 under it).
               58.7 um, so the line falls at 48.7 um and     arrangement and when the band root would take
               nearly every band register joins the macro-   under 90% of the sinks (``cts_band_share``).
               row root, which brings back run 36's long
               tree.
R31  low       The band's top row (y = 546.72 um) crosses    Mended in commit ae32855: a sink joins the      Run 39: the band root took 12,707 sinks,
               the split line at 547.16 um, so the cell-     band when its placement row starts below the    two more than by cell centre; the two
               centre test puts three band registers under   line, so the top row stays whole.               registers of row 546.72 um are among
               the macro-row root                                                                            them, and ``u_rx_br.write_line[0]``
               (``u_rx_br.write_line[0]``,                                                                   stands one row higher there (554.88 um),
               ``u_q_br.u_order.wait_row[30][17]``,                                                          beside the macros.
               ``u_tags.recorded[0][129]``). The least hold
               slack into them from the band is 0.194 ns at
               ff.
R32  low       A sink without a placement sits at (0, 0)     Mended in commit ae32855: the tree stage        Seen on a bad input: run 39's placement
               and joins the band root with no message.      stops on a sink of ``clk`` without              with one register set unplaced stopped
                                                             placement.                                      the stage with the sink's name.
R33  low       The plan said two root buffers stand on the   The plan describes the trunk and the copied     Run 38: sign-off's setup report at ss in
               port net. In run 38 the builder copied the    root (section 9.5). No design change is         ``func``, first path.
               band root, so there are three, and laid a     needed, since every path meets timing.
               trunk of seven cells (about 1.37 ns at ss)
               from the port to them. Paths between the two
               band roots share only that trunk, about 0.13
               ns of common-path credit.
===  ========  ============================================  ==============================================  =========================================
