.. ===========================================================================
.. 025_placement_drift.rst
.. Runs 25a to 25d, placement drift at its cause
.. ===========================================================================

==============================================
Runs 25a to 25d: placement drift at its cause
==============================================

Run 22 missed its placement margin by 0.078 ns (2.312 ns against 2.234 ns).
Its 20 endpoints with the largest placement drift are all bridge inputs
(``br_out_data`` into ``u_rx_br.in_data``). Timed in steps from the placed
design to sign-off's parasitics (plan, section 13.3), 1.71 ns of their 2.10
ns lies in the hold delay that the later stages add to each input, and 0.46
ns in the clock derate that a port path carries over the whole insertion.
The path of ``br_out_data[54]`` shows it:

::

    placed, ideal clocks        input 5.515, no cell on the path        slack 3.725
    routed, ideal clocks        hold67275 buf_1 0.188, hold45239 dlygate4sd3_1 1.205,
                                hold45240 buf_2 0.267, hold50944 buf_2 0.222  slack 1.819
    sign-off                                                             slack 1.414

Placement now gives the clocks their expected insertion as ideal latency,
with that derate on the ports' side, and repairs hold before setup repair, so
the inputs get their hold delay at placement (plan, section 13.3). Runs 25a
to 25d are that flow on run 22's floorplan, run by hand stage by stage into
scratch folders, with placement seeds 1 to 4. Run 25a and run 22's own flow
were run at 3 threads; 25b to 25d at one thread each, since the thread count
leaves the layout unchanged (run 22's flow at 3 threads rebuilt run 22's
routed DEF exactly). Run 25a was made before the seed setting, and seed 1
through it gives the same placed DEF. No ECO stage and no sign-off were run, so drift is
measured against the route stage's own extraction, which read 0.027 to 0.046
ns above sign-off's on run 22.

Before and after
----------------

The following table compares run 22 with run 25a, which differs from it in
the placement script alone.

==========================================  ============  ============
figure                                      run 22        run 25a
==========================================  ============  ============
placed worst slack, ss                      +1.728 ns     +1.239 ns
placement drift, 20 bridge inputs, mean     2.120 ns      0.309 ns
placement drift, 20 bridge inputs, largest  2.339 ns      0.521 ns
placement drift, 1,000 worst, largest       2.339 ns      1.861 ns
clock-tree drift, 1,000 worst, largest      1.214 ns      2.233 ns
global-route drift, 1,000 worst, largest    1.237 ns      1.386 ns
hold after the tree, ss / ff                -0.334 /      +0.221 /
                                            -0.200 ns     +0.030 ns
hold buffers, placement / tree / route      0 / 501 /     605 / 309 /
                                            1,886         3,776
global-route overflow, stage                1,355         1,142
route-stage setup, ss (extracted)           +0.654 ns     +0.206 ns
==========================================  ============  ============

Drift is against the route stage's extraction in both columns. The bridge
inputs no longer set the placement drift. Run 25a's largest drifts lie on
register paths whose slack the route stage's repair takes
(``u_regs.status_queues``: 2.576 ns after the tree, 0.343 ns at the end), and its
worst setup slack after routing is 0.45 ns below run 22's.

Spread between runs
-------------------

The following table gives the largest drift of each stage over the 1,000
worst endpoints in the four runs, with the route stage's figures and the
hold buffers.

==============================  =======  =======  =======  =======
figure                          25a      25b      25c      25d
==============================  =======  =======  =======  =======
placement drift (ns)            1.861    2.509    2.153    1.754
clock-tree drift (ns)           2.233    2.428    3.652    1.563
global-route drift (ns)         1.386    2.420    2.864    1.133
placed worst slack (ns)         1.239    1.847    1.626    1.663
route-stage setup, extracted    0.206    0.920    1.246    1.416
global-route overflow, stage    1,142    2,192    2,028    6,593
hold buffers added, route       3,776    4,450    4,647    2,929
==============================  =======  =======  =======  =======

The bound of plan section 13.3 over these runs gives margins of 2.959,
4.761 and 4.121 ns at placement, clock tree and global route, and 0.087 ns
at detailed route from runs 14, 16 and 22. They are not applied. The
largest clock-tree and global-route drifts come from the route stage's
repair: a link input that gained slew, antenna and hold buffers in run 25b
(2.4 ns), and the reset recovery paths to a queue's entry flags in run 25c
(3.6 ns).

Not checked
-----------

No run of the new placement went through the ECO stage, sign-off or the
project's checks. The route stage added 1.6 to 2.5 times run 22's hold
buffers in every run, which was not traced, and run 22's flow was
not run with other seeds, so it is open whether the placement change or the
seed causes it. The margins of the bound were not applied in any run.
