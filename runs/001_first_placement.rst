.. ===========================================================================
.. 001_first_placement.rst
.. Run 1, first placement at full size
.. ===========================================================================

===================================
Run 1: first placement at full size
===================================

The first netlist of the whole core (D = 20, 58,243 synthesized cells and
23,227 flops, from RTL still in progress) was placed on the planned outline of
2,830 x 1,770 um with the macros in three rows and four columns. Every
floorplan check passed, at 57.5% utilization.

Setup at ss missed by 2.2 ns. The worst paths were logic, not wire: the 28-bit
window compare of ``u_rx_b`` and the queue pick of ``u_q_a``. The reset
distribution missed recovery by 30 ps before any buffer tree.

::

    worst slack                  -2.196 ns
    TNS                        -353.393 ns
    u_q_br.credit[1]$_DFF_PP0_/RESET_B   10.07   10.10   -0.03 (VIOLATED)

A scratch global route on met1 to met4 gave 17,712 overflow. About 1,250
nets must cross the middle macro row, and the five vertical channels give 999
tracks there, so most of the overflow was wires forced over the macros. A
density cap of 45% above the south macro row during global placement brought
it to 4,832 (about 13,000 on two other seeds).

The following table gives the effect of the density cap.

=======================  ========
global placement         overflow
=======================  ========
no cap                   17,712
45% above the south row  4,832
=======================  ========

Fix that followed: the density cap stays in the placement script, and the
routability of the outline is followed up at the set queue depth (run 7).
Not run: clock tree, detailed routing.
