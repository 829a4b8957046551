.. ===========================================================================
.. ordering_models.rst
.. Murphi models of ordering, credits and tags
.. ===========================================================================

=========================================
Abergele-HTT tunnel core: ordering models
=========================================

The order, credit and tag rules of the tunnel core are checked in two Murphi
models, written from the specification alongside the first ordering RTL. The message model follows packets,
credits and bridge tags through the whole tunnel, one event at a time. The
pick model follows one queue and its two transmit units cycle by cycle, with
every table of the pick-and-clear loop. Both are explicit-state models at the
smallest size at which requests collide. They are translated by Rumur
(Debian package ``rumur``), compiled with ``gcc -O2 -mcx16`` and run with two
threads. ``make model`` checks both models with the rules of section 6 and
fails on any error or on a run longer than 5 minutes. ``make model-faults``
runs the rules as the specification now words them and fails unless each
counterexample of section 5 is found again.

Output, logs and traces go to ``build/model``. The rules refer to the
specification (*Abergele-HTT tunnel core: specification*, sections 4, 5 and 7)
and to the ordering rules of the interface (*Abergele-HTT tunnel core:
interface*, section 4.2).

1. Message model
================

1.1 Contents
------------

Side A faces the host. The model holds the three queues (``u_q_a``, ``u_q_b``,
``u_q_br``) with their entries, wait rows and age rows, the transmit credit
counters of ``a_tx``, ``b_tx`` and ``br_in``, the receive credits that each
partner holds, and the bridge's tag tracker. A packet lands in its queue,
is picked and sent at once, and frees its entry in a later step (at the pick
when it has no data). A partner returns a transmit credit in any later step.
Bridge tags are assigned at the pick and freed when the host's response is
accepted on ``a_rx``. A response whose tag is not outstanding is dropped and
counted, and a bridge read is not picked while no tag is free. The partners
expect exactly what they asked for: a read that the host does not expect, or a
response that its requester does not expect, is an error.

The following table gives the traffic.

========  ========================================  ===========
sender    packets                                   destination
========  ========================================  ===========
bridge    1 posted write, 3 reads (PassPW either)   ``a_tx``
far side  1 read                                    ``a_tx``
host      1 posted write                            ``b_tx``
host      a response to every read (PassPW either)  ``br_in``,
                                                    ``b_tx``
host      1 response that matches no tag            dropped
========  ========================================  ===========

The model checks that no packet is sent without a credit, that no credit is
lost or doubled, rules 1 and 2 of the interface's ordering, that each tag
belongs to at most one read, that every unmatched response is dropped and
counted, and that every read completes. Every step but the last uses up a
packet, a stage or a buffer, so a state with no step enabled is a deadlock.

1.2 Size
--------

The following table gives the size.

=====================  ========================
item                   value
=====================  ========================
entries a channel (D)  2
transmit credits       1 a channel at each port
bridge tags            2, one UnitID
state                  524 bits
=====================  ========================

1.3 Left out
------------

The message model leaves out reset and the initial credit exchange, the
windows (each packet's destination is given), unknown commands and the drops
counted in ``ERR_BRIDGE``, the second bridge UnitID, non-posted writes,
flushes and target-done responses, data contents, and timing. The far side
sends no posted write, because the run with it exceeded 5 minutes. The
collision at ``a_tx`` is between the bridge's reads and the far side's read.

2. Pick model
=============

2.1 Contents
------------

The model is ``u_q_br`` with its destinations ``a_tx`` (shared with
``u_q_b``) and ``b_tx`` (whose other source, ``u_q_a``, stays idle). One rule
is one cycle. It holds every table of specification section 5:

- ``valid`` and ``pending`` bits, the wait matrix ``W`` and the age matrices;
- the registered ``REQ`` flags, including an entry written in the same cycle;
- the grant register of each transmit unit with its channel mask, the credit
  counters, the consume message seen a cycle later, the switch, park and
  revoke rules, and the port held for the data beats of the last packet;
- the read sequencer, the rule that a queue picks at most one packet a cycle
  and not for the same destination in two cycles running, and release after
  the last beat;
- the free bridge tags.

Between clocks the partners offer packets (written in the next cycle), return
credits and free tags. ``u_q_b`` is cut down to its ``REQ`` flag, which
changes freely, and its posted picks under the grant. Arrival and departure
in one cycle are both reachable, including the case of design review finding
R2.

The model checks that no header leaves without a credit (no counter goes
below zero), that no grant moves to the other source in a cycle in which its
holder picks under it, that no two beats meet on a transmit port, that order
holds within a channel and destination, that no non-posted request or
response leaves before an earlier posted write of its source unless its
PassPW is set, that no entry is lost or duplicated, that every wait bit names
a posted entry still ahead (no stale bit), that the age bits follow arrival
order, and, as a liveness property, that the queue can always drain.

2.2 Size
--------

The following table gives the size.

=====================  =================================================
item                   value
=====================  =================================================
entries a channel (D)  2
packets held at once   3, picked or not
packets offered        posted to ``a_tx`` or ``b_tx``, read to ``a_tx``
                       (PassPW clear), response to ``a_tx`` (PassPW set)
data beats             posted 2, read 0, response 1
transmit credits       1 a channel at each port
bridge tags            1
revoke after           4 cycles
state                  246 bits
=====================  =================================================

2.3 Left out
------------

The pick model leaves out the detail of ``u_q_b`` (its entries, order and
second destination), any traffic of ``u_q_a``, reads and responses to
``b_tx``, responses with PassPW clear, packets of more than two beats, the
initial credit exchange, the data path and fairness between the two sources
(no bound on the wait for a grant is checked). With a fixed host side only the
host-side receive queue uses both of its destinations, so the second
destination of ``u_q_br`` is a superset of the traffic that the core meets.

3. Decisions
============

The specification left the following points open. The models settle them as
listed, and the RTL is expected to follow them.

===  ===================================================================
no.  decision
===  ===================================================================
D1   A grant's channel mask is taken from the counter after the
     consume message of the same cycle and the credit pulses of that
     cycle. The other reading fails (section 5.2).
D2   The grant register's source is chosen every cycle, also while the
     port is held for data beats. A source that has just consumed hands
     the grant over even though the grant then stays invalid for a
     cycle. Otherwise a holder with two-beat packets re-parks after
     every packet and the round robin between the sources is lost.
D3   A consume of k beats holds the grant invalid for the next k - 1
     grants, so the next header follows the last beat.
D4   ``REQ`` is computed from the state registered at the start of the
     cycle: an entry picked in the cycle still counts, and a wait row
     cleared in the cycle counts from the next one. The entry being
     written counts without the tag condition. Each costs at most a
     cycle of a grant parked without a pick.
D5   A queue takes the (destination, channel) pairs that may go in turn,
     from one pointer set by its last pick.
D6   The new entry is chosen when it is written. If the RTL chooses it a
     cycle earlier, the entry being written in that cycle must count as
     taken.
D7   The revoke counter counts cycles in which the grant is valid, both
     ``REQ`` flags are set, no consume message of the holder is seen, and
     a credit is in hand for a channel on which the other source has an
     eligible head (registered with its ``REQ``). Counting also while
     neither source can send moves the grant every 5 cycles, so a credit
     returned after a fixed delay can meet the same holder every time and
     starve the other source. After the invalid cycle the grant goes
     to the other source whatever its ``REQ``, and comes back at once if
     that ``REQ`` is clear.
D8   A credit pulse in a cycle sets the channel's mask bit for the next
     grant.
===  ===================================================================

4. Results
==========

The following table gives the runs of ``make model`` with the rules of
section 6, on two threads.

================  =========  ===========  =====  ======  ======
model             states     rules fired  time   memory  result
================  =========  ===========  =====  ======  ======
``htt_messages``  1,530,020  8,923,434    90 s   132 MB  pass
``htt_pick``      2,494,486  11,504,560   141 s  152 MB  pass
================  =========  ===========  =====  ======  ======

The pick model's checks were also seen to fail on seeded faults: a queue
allowed to pick for one destination in two cycles running, a grant without its
channel mask, a head chosen without the age bits, a grant that always
alternates, the port hold of D3 removed, and the read port rule relaxed.

5. Counterexamples
==================

Cycles below count entry writes in the queue. A packet's header is on its
receive pins two cycles before its entry is written, and on its transmit pins
three cycles after its pick.

5.1 Age bits left on a reused entry
-----------------------------------

Specification section 5.2 sets ``O[i][j]`` when entry i is written but never
clears it. When entry j leaves and is reused while i still waits, i counts
the new packet as older, and the new packet counts i as older. Neither is
ever the head again. Both models find it (``age bits follow arrival order``).
With the age invariant removed the message model reports a deadlock and the
pick model fails its liveness property. The pick model's trace is:

1. Response R1 (one data beat, PassPW set) is written to response entry 0.
2. The ``a_tx`` grant moves from ``u_q_b`` (``REQ`` clear) to ``u_q_br``.
3. R1 is picked. R2 is written to entry 1 with its age bit for entry 0 set.
4. R1's beat is read and entry 0 is released. The consume takes the only
   ``a_tx`` response credit, and R2 may not go in this cycle anyway.
5. R3 is written to entry 0 with its age bit for entry 1 set. Entry 1 still
   has its bit for entry 0. R2 and R3 never leave, credits or not.

The message model finds the same with three bridge reads R0, R1, R2 and one
``a_tx`` non-posted credit. R0 and R1 land, R0 is sent and freed, and R2 lands
in R0's entry while R1 waits for the credit.

The testbench cases below count cycles at the pins, from the first header on
``br_out``. The grant of ``a_tx`` is parked on ``u_q_b`` at the start.

- ``a_tx`` has one response credit, returned 20 cycles after each use.
  ``br_out`` sends three read responses with one data beat each, headers in
  cycles 0, 2 and 4. All three must leave ``a_tx`` in order.
- ``a_tx`` has one non-posted credit, returned 20 cycles after each use.
  ``br_out`` sends three reads, headers in cycles 0, 1 and 3. All three must
  reach ``a_tx`` and complete.
- ``a_tx`` has ample credits. ``br_out`` sends four reads, headers in cycles
  0 to 3. R0 is written in cycle 2, picked in cycle 4 after the grant moves
  and freed at its pick. R1 may not go in cycle 5, the cycle in which R3 is
  written to R0's entry, so R1 to R3 stop without any credit shortage. This
  case is derived from the rules by hand and was not run in the models.

5.2 Channel mask taken before the consume
-----------------------------------------

Specification section 5.3 lets a grant cover a channel "whose credit counter
was non-zero when the grant was registered". If the mask is read from the
counter as registered at the start of the cycle in which the consume message
arrives, the consume is missed. The pick model's trace is:

1. Response R1 is written.
2. The ``a_tx`` grant moves to ``u_q_br``.
3. R1 is picked under a counter of 1.
4. The consume message takes the counter to 0, R2 is written, and the grant
   registered at the end of the cycle carries the response channel.
5. R2 is picked with no credit (``pick without a credit``).

Testbench case: ``a_tx`` with one response credit, withheld; two responses
from ``br_out``, headers in cycles 0 and 2. The second must not appear on
``a_tx`` before a credit pulse.

5.3 Wait bit for a departing posted write
-----------------------------------------

This is design review finding R2, run to show that the pick model covers it.
If a new row took posted entries that leave in the same cycle, the model
fails ``wait bits match the posted entries still ahead``:

1. Posted write P is written to posted entry 0.
2. The ``a_tx`` grant moves to ``u_q_br``.
3. P is picked, and read N is written with its wait bit for entry 0 set.
   Nothing clears that bit again.

The rule of specification section 5.2 (pending and not picked in that cycle)
passes.

6. Rules checked
================

The models pass with the rules of specification sections 4, 5 and 7, with
two changes:

- section 5.2, age matrix: when entry i is written, ``O[k][i]`` is cleared in
  every row k of its channel;
- section 5.3, grant: a grant covers a channel whose credit counter, after
  the consume message and credit pulses of the cycle in which the grant is
  registered, is non-zero.

The clear is made at the write, so it stays out of the pick-and-clear loop.
