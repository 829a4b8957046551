.. ===========================================================================
.. 048_release_attempt.rst
.. Run 48, release attempt after the port-fault mends
.. ===========================================================================

=====================================
Run 48: release attempt, port faults
=====================================

Run 48 was ``make signoff`` at 8 threads on a fresh clone of commit 7d5b383
with an empty build folder. It is release 1.6's flow with four RTL mends at
the ports (the write guard's decode cycle, grant turns at a transmit port
short of credits, the credit of a dropped Atomic Read-Modify-Write, and APB
outputs from ``pclk`` flops), the SRAM antenna figures measured on the macro
layouts in place of the set-up's invented 0.06 um2, and the cell count's
bound of 150,000. The whole run took 100 minutes. Its build was not kept.

Layout
------

The route stage met every target on extraction: setup +1.637 ns at ss, hold
+0.097 ns at ff, no slew or load miss, no router or antenna violation, with
587 antenna diodes. Global route overflowed 11,349 tracks before repair, and
the route stage added 4,506 cells before detailed routing, which took 12.4
minutes. The ECO stage found nothing to mend. The placement counted 87,768
cells.

Sign-off
--------

Sign-off passed 26 groups, antennas among them on the measured gate areas,
and failed two:

::

    FAIL  rebuilt      0 of 9 items passed, 6 s
    FAIL  design       13 of 14 items passed, 7 s
            fail bench/runs: 14 runs (at most 12)
    SIGNOFF FAIL htt_tunnel (not signed off): 26 passed; failed: design, rebuilt; open: goals; not applicable: lock, frozen, levels, faults, record

``rebuilt`` compared release 1.6's views, which were still committed. The
bench held each of the four new tests as a run of its own, 14 runs against
the bar of 12; commit 2a8a900 joins them into one run, ``port_faults``.
Setup was +1.640 ns in ``func`` and +10.688 ns in ``shift`` at ss, hold
+0.476 ns at ss and +0.096 ns at ff, the mean ``clk`` arrival at ss 4.784
ns, power 287.3 mW and static IR drop 0.57%.

Project checks
--------------

The scan shift and reset-unknown simulations, the stage margins and the
layer RC fit passed. ``make stage_slack`` measured drift of 1.405, 1.498,
1.043 and 0.054 ns against margins of 2.353, 3.380, 2.301 and 0.127 ns, and
``make layer_rc_fit`` held on both routes:

::

    PASS  layer_rc_fit  worst 3.39%, mean 1.08%, 0 paths over the bound, 0 values out of range (build/layer_rc/fit_report.txt)
    PASS  layer_rc_fit  worst 3.39%, mean 1.08%, 0 paths over the bound, 0 values out of range (build/layer_rc/own_route/check_report.txt)

The floorplan check failed on one tie net:

::

    FAIL     tie_cells          96 tie cells, 0 nets with more than one load, 1 spanning over 30 um; widest 67.1 um (net10589, 1 loads)

Its tie cell drives the D pin of ``u_apb.u_pclk_reset``'s first stage. Tie
insertion had put it beside that register, which improvement and repair then
moved about 30 um east and 30 um north; the reset tree step, which takes a tie cell
along with the registers that it moves, does not treat the ``pclk`` reset
(it has fewer sinks than its bound). Commit c84aca4 moves each tie cell that
alone drives a standard cell more than 15 um away onto that cell after the
last repair and legalizes it. On the same placement one tie cell moved and
the widest tie net became 24.8 um. Run 49 is the release built with it.
