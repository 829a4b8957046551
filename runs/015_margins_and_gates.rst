.. ===========================================================================
.. 015_margins_and_gates.rst
.. Runs 15, 16 and 16a, stage margins and clock-gate grouping
.. ===========================================================================

====================================================
Runs 15, 16 and 16a: stage margins and grouped gates
====================================================

Run 15 applied the setup margins of run 14 (plan, section 13.3) at each
stage: 2.234 ns at placement, 1.797 ns after the clock tree, 0.595 ns on the
global routes and 0.016 ns on the extracted wires. In the same run each
clock gate's output net got eight times a data net's weight in global
placement (design review F4), and the route stage's repair on extracted wires
aimed at 0.02 ns of hold in place of 0.1 ns. Run 16 added the SRAM deselect in
shift (F2) and the constraints of F1, and kept the scan enable tree free
while antennas are repaired, because run 15 ended with one antenna violation
on a net of that tree. Run 16a is run 14's flow with only the net weight of
the clock gates, to show F4 alone. All three were built from synthesis at 8
threads.

Cause of the route stage's drift
--------------------------------

In run 14 the repair on extracted wires moved setup from +0.640 to -0.077 and
back to +0.080 ns. Its log names the cause: the hold repair of the first round
aimed at 0.1 ns, and the ends that the global-route rounds had left just
under 0.1 ns at ff got cells, so the repair took the detailed wires off 6,318
nets and the second round 2,863. Those nets were then routed again in a
congested band. In run 16 the repair aims at 0.02 ns and the route stage met
both corners on its first extraction, so no net was routed twice. Where a
round is still needed, the router's own repair takes back a round that ends
worse (tools/README.rst, section 6).

The route stage's summary of run 16, at ss and ff in the ``func`` mode:

::

                               setup ss    TNS ss  hold ss  hold ff   slew    cap
    global route                  0.392     0.000   -0.166   -0.071    216     35
    round 1                       0.917     0.000    0.462    0.104      0      0 overflow 5012
    extracted, before repair      0.942     0.000    0.482    0.087      0      0
    cells added before routing               2731

    router violations at the end                0
    antenna violations                          0
    antenna diodes                            663

Sign-off's timing of run 16 (``signoff run --only timing``, own output
folder) passed 42 of 42 slack items, ``shift`` included, with setup +0.980
ns at ss and hold +0.090 ns at ff in ``func``, after the ``shift``
constraints dropped the hold check from ``pclk`` into the data pins of
``clk`` flops (design review F1). Without that exception 40 such ends failed
hold in ``shift`` by up to 3.07 ns at ss.

Figures
-------

The following table compares the runs. Cells are placed standard cells
without taps, fill and decap; hold cells are those that hold repair added,
counted by name in the routed DEF; the clock wire is the routed length of
every clock net.

=================================  ===========  ===========  ===========
figure                             run 14       run 16a      run 16
=================================  ===========  ===========  ===========
placed cells                       82,076       83,800       86,159
utilization at placement           44.0%        44.4%        45.2%
utilization after routing          51.2%        n/a          47.6%
placed worst slack, ss             +1.439 ns    n/a          +1.728 ns
clock buffers and inverters        4,567        3,776        3,682
clock wire                         952,864 um   432,618 um   422,915 um
hold cells, routed                 17,812       7,817        1,947
delay cells, routed                2,016        588          526
cells added before routing         9,770        4,819        2,731
global-route overflow, stage       1,974        5,637        1,355
overflow at the last repair round  2,494        6,041        5,012
route-stage setup, ss (extracted)  +0.080 ns    +0.262 ns    +0.941 ns
route-stage hold, ff (extracted)   +0.105 ns    +0.120 ns    +0.087 ns
router violations                  0            0            0
=================================  ===========  ===========  ===========

The weighted gate nets halve the clock wire and cut the hold cells by more
than half, as F4 expected. The placement margin costs area: setup repair at placement inserted 6,693
buffers against 1,931 in run 14, for 4,083 placed cells more (5%), which keeps the
placed count within 5% of 86,000 (run 16: +0.2%). The hold cells fall again
with the margins, because the paths that setup repair has sized run less
into the slow end of hold. Global-route overflow went up with F4 alone and
down again with the margins; the route-stage rounds ended between 2,500 and
6,000 in all three, and each routed without violations.

Margins against drift
---------------------

``make stage_slack`` on run 16, against sign-off's extraction of run 16 at
ss, gave the following drift over the 1,000 endpoints worst at sign-off.

========  ==========  ============  ==========================
stage     margin run  largest       covered
          16 (ns)     drift (ns)
========  ==========  ============  ==========================
place     2.234       2.188         yes
cts       1.797       1.367         yes
groute    0.595       1.361         no
route     0.016       0.049         no
========  ==========  ============  ==========================

The global-route and detailed-route margins of run 14 did not cover run 16,
so the flow now publishes the larger of the two runs' drifts for each stage
(2.234, 1.797, 1.361 and 0.049 ns), and the release run measures them again.

Not checked
-----------

Run 16a was not timed by sign-off, and its utilization after routing was not
measured. Runs 15 and 16a are development runs on folders of their own.
