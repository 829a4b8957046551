.. ===========================================================================
.. 019_eco.rst
.. Run 19, the ECO stage on the routed design
.. ===========================================================================

==========================================
Run 19: the ECO stage on the routed design
==========================================

The ECO stage (``make eco``, ``flow/eco.tcl``) mends the last setup, hold,
slew, load and fanout misses of the routed database in place, and writes
``build/eco`` with the same outputs as the route stage: database, DEF,
netlist without physical-only cells, SPEF of each corner from the route
stage's extraction, timing reports and ``summary.txt``, which
``scripts/route_check.tcl`` reads. Its targets are setup slack at ss and hold
slack at ss and ff of at least the margins of the route stage's repair on
extracted wires (now 0.049 and 0.02 ns; 0.05 and 0.1 ns when these runs were
made), or the values of ``ECO_SETUP_TARGET`` and ``ECO_HOLD_TARGET``.

Each round removes the fill and opens an incremental global route. Limits
are repaired with ``repair_design``, setup with ``repair_timing -setup``, and
each hold endpoint that misses gets one cell of its own, the least of
``buf_1``, ``dlymetal6s2s_1``, ``dlygate4sd1_1``, ``dlymetal6s6s_1`` and
``dlygate4sd3_1`` that reaches the hold target and keeps the setup target.
The cells that the edits left where they were are locked for the
legalization and placed again after it, and the stage fails if one of them
moved. Every net whose pins changed or moved loses its wires, the global
route is closed, and the nets are routed in detail with the route stage's
antenna repair. Fill, the supply connections, the router's check and the
extraction of both corners follow. A round is kept only if its least margin
over the targets and its counts of limit, router and antenna violations are
no worse than the last kept round's. Otherwise the last kept round is
written and the stage stops. The stage fails, after writing its outputs,
when the targets are missed.

Both runs below start from the routed database of run 14 (commit 0102e78),
whose route summary is the one in the run 14 record. They ran at 4 threads
with make's ``-o`` on that database, so that the route stage was not built
again.

At the route stage's margins
============================

``make eco THREADS=4`` found nothing to mend and wrote the routed design
unchanged. Its DEF and netlist are byte for byte those of the route stage.

::

    round    setup ss    short  ends setup ff  hold ss  ends  hold ff    short  ends  slew  cap fanout   drc
    input       0.079    0.000     0    3.260    0.522     0    0.105    0.000     0     0    0      0     0

    Outcome: no violation at the start, so the routed design is written unchanged.

At tighter targets
==================

``make eco THREADS=4 ECO_DIR=build/eco_tight ECO_SETUP_TARGET=0.5
ECO_HOLD_TARGET=0.15`` met both targets in two rounds and 3.6 minutes. At
0.5 ns, two setup endpoints at ss missed (``u_rx_b.u_window.claim`` and
``u_regs.status_queues``). At 0.15 ns, 74 hold endpoints at ff missed, all
of them scan data inputs of registers in the three queues, with 8.0 ns or
more of setup slack at ss.

::

    eco hold     74 cells before 74 endpoints
    eco edits    74 cells added, 0 removed, 4 resized, 150 moved; wires of 518 nets removed
    eco hold     5 cells before 5 endpoints
    eco edits    5 cells added, 0 removed, 1 resized, 8 moved; wires of 23 nets removed

The following table gives the figures of each round on the extraction, in
the ``func`` mode with propagated clocks. Short is the sum of the endpoints'
shortfalls below the target, and ends is their count. Total negative slack
against zero was 0 at every corner throughout. Touched nets have pins that
changed or moved; rerouted nets have wires that changed in the round.

=================================  =======  =======  =======
figure                             input    round 1  round 2
=================================  =======  =======  =======
setup worst slack, ss (ns)         +0.079   +0.488   +0.518
setup short, ss (ns)               -0.798   -0.012   0
setup ends below 0.5 ns, ss        2        1        0
setup worst slack, ff (ns)         +3.260   +3.301   +3.301
hold worst slack, ss (ns)          +0.522   +0.593   +0.593
hold ends below 0.15 ns, ss        0        0        0
hold worst slack, ff (ns)          +0.105   +0.145   +0.150
hold short, ff (ns)                -0.669   -0.009   0
hold ends below 0.15 ns, ff        74       5        0
slew, load and fanout violations   0, 0, 0  0, 0, 0  0, 0, 0
cells added                        n/a      74       5
cells resized                      n/a      4        1
cells moved by the repairs         n/a      150      8
nets touched                       n/a      669      33
nets rerouted                      n/a      3,597    285
router violations at the end       0        0        0
antenna violations, diodes         0, 626   0, 631   0, 631
run time (minutes)                 1.0      1.2      1.4
=================================  =======  =======  =======

The netlist of round 2 was proved equal to the RTL by ``make equiv`` with
``EQUIV_NETLIST=build/eco_tight/htt_tunnel.v``, and ``route_check.tcl``
passed on both summaries.

Hold cells
==========

The first trial gave hold to ``repair_timing -hold``, as the route stage
does. For the same 74 endpoints it inserted 5,921 buffers and resized 617
cells, because its hold pass also pads endpoints that meet the margin
narrowly. Round 1 then touched 12,854 nets, and some 11,000 nets that no
edit had touched were rewired. Rounds 2 and 3 added 1,615 and 493 buffers
for 5 and 8 endpoints. Round 3 ended at +0.452 ns of setup at ss, against
+0.498 ns in round 2, so it was set aside and round 2 was written without
meeting the targets. With one cell for each missing endpoint the stage met
both targets with 79 cells.

Wires of untouched nets
=======================

The untouched nets did not all keep their wires. Each round compares a
checksum of every signal wire with that of the routed input. After round 2,
3,685 of the input's 107,646 signal nets had other wires, 617 of them
touched by the ECO and 3,068 (2.9% of all nets) not. A comparison of the
two DEF files net by net agrees within 15 nets: 82 nets with other pins and 3,618 with the
same pins and other wires, in which a median of 43% of the route statements
changed.
The incremental global route reroutes the nets around congested gcells, and
the detailed router moves sound wires to make way. Both happen near the
edits, so the count grows with the size of the ECO (some 11,000 untouched nets
in the first trial's round 1).

Not checked
===========

Sign-off was not run on either ECO database, so the ECO's slack on
sign-off's extraction is not known. The stage does not hold untouched wires
in place. Hold endpoints on ports, and those whose setup cannot take a
cell, are left to ``repair_timing -hold`` with its padding, which neither
run needed. The cells of the hold list are chosen on estimated wires, so a
round can miss by a few picoseconds, which the next round mends.
