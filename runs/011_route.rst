.. ===========================================================================
.. 011_route.rst
.. Run 11, detailed route and the layout and timing checks
.. ===========================================================================

=======================================================
Run 11: detailed route and the layout and timing checks
=======================================================

The route stage starts from the global route of run 10. It repairs setup,
hold, slew and load on global-route parasitics in rounds, buffers the inputs
whose nearest load is far from the pin, puts diodes on nets over the antenna
ratio with a 30% margin, routes on met1 to met4, fills the rows and extracts.

The following table gives the stage's own figures (func mode, propagated
clocks; the last row on the extraction of the flow).

================  ========  ======  =======  =======
step              setup ss  TNS ss  hold ss  hold ff
================  ========  ======  =======  =======
global route      -0.816    -5.274  +0.200   -0.057
repair round 1    +0.264    0       +0.335   +0.020
repair round 2    +0.318    0       +0.385   +0.050
extracted, final  +0.203    0       +0.395   +0.089
================  ========  ======  =======  =======

These figures are from a run at 8 threads. The CI run of the same commit at 4
threads placed and repaired differently and ended at +0.202 ns of setup at ss
and +0.039 ns of hold at ff, also with no router violation.

The router's checker found no violation at the end; its violations fell from
20,129 in the first pass to 802 after the fourth and to none after the last.
Detailed routing took under a minute on 8 threads.

Sign-off's layout and timing groups were run on an earlier database of this
stage (``signoff run --only`` with its own folder): grid, placement, macros,
electrical, parasitics and routing passed. Two checks failed:

::

    FAIL  antenna      27 nets break an antenna rule: _013785_ on met4 at
          u_tx_br.tx_data[118]$_DFF_P_/D (ratio 3016.91, at most 2952.08) ...
    FAIL  slack        setup/shift/ss_100C_1v60: -7.3953 ns, scan_in[0] to
          u_apb.request_address[2]$_DFFE_PP_/SCD; 1 of 56198 endpoints miss

An earlier round had 269 antenna nets on the inputs' long met4 wires and 91
ports with no buffer; input buffers and the diode repair with margin cut
those to 27 nets just over the ratio, because the flow's antenna model and
sign-off's differed in the diode cell's gate area (the set-up now removes it,
as the platform's LEF does). The shift miss comes from chain 0, which starts
on a ``pclk`` flop of the APB slave while the shift constraints time
``scan_in`` against ``clk``: the stitching must keep ``pclk`` flops away from
a chain's head. Not run yet: the function, logic, power, IR drop and deck
groups (gate simulation, equivalence, crossings, DRC and LVS), so the design
has had no whole sign-off run.
