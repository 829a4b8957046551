.. ===========================================================================
.. index.rst
.. Table of the layout runs
.. ===========================================================================

=================
Abergele-HTT runs
=================

Every run of the flow that decided something is listed below, failed ones
too, with a record of its own. Timing is at ss, 1.60 V, 100 C in the ``func``
mode with ideal clocks and placement parasitics, unless the record says
otherwise. Cells are placed standard cells without taps, fill and decap; area
is their area.

===  ===  ============  ======  =======  =======  ========  ===  ============  =============  ======  ============================================================
run  D    stage         WNS ns  TNS ns   hold ns  overflow  DRC  cells         utilization    aspect  change
===  ===  ============  ======  =======  =======  ========  ===  ============  =============  ======  ============================================================
1    20   placement     -2.196  -353.4   n/a      17,712    n/a  about 70,000  n/a            n/a     first full-size placement, early RTL
2    20   placement     -1.576  -518.0   n/a      n/a       n/a  about 72,800  n/a            n/a     RTL complete
3    20   placement     -1.468  -88.4    n/a      n/a       n/a  about 72,800  n/a            n/a     synthesis at high effort
4    20   placement     -2.518  -779.0   n/a      n/a       n/a  n/a           n/a            n/a     synthesis aimed 1.5 ns inside the clock
5    20   placement     0.000   0.0      n/a      n/a       n/a  about 73,000  n/a            n/a     setup repair at placement
6    23   placement     0.000   0.0      n/a      n/a       n/a  84,484        n/a            n/a     queue depth set to 23
7    23   placement     0.000   0.0      n/a      82,039    n/a  84,006        56.0% / n/a    1.600   outline 2,912 x 1,820 um, repair keeps scan
8    23   global route  -2.137  -255.6   -0.649   141,194   n/a  95,259        n/a            1.600   capture registers moved, clock tree
9g   23   placement     0.000   0.0      n/a      787       n/a  about 84,000  44.0% / n/a    1.456   logic below the south row, 2,912 x 2,000 um
10   23   global route  -1.053  -14.58   -0.130   2,159     n/a  88,009        44.0% / n/a    1.456   the outline of 9g in the flow, clock tree
11   23   route         0.000   0.0      +0.089   n/a       0    about 92,900  n/a            1.456   detailed route, extracted
12   23   sign-off      +0.738  0.0      +0.078   n/a       1    96,105        n/a            1.456   first whole sign-off run, ``clk`` chain ends
13   23   route         +0.335  0.0      +0.108   4,279     0    n/a           n/a            1.456   extraction with the kit's rules by corner
14   23   sign-off      +0.403  0.0      +0.103   2,494     0    82,076        44.0% / 51.2%  1.456   npc padding, kit rules, 20% slew margin
15   23   route         +0.918  0.0      +0.102   5,401     0    86,852        45.1% / n/a    1.456   stage margins, weighted gate nets, hold margin 0.02 ns
16   23   sign-off      +0.980  0.0      +0.090   1,355     0    86,159        45.2% / 47.6%  1.456   SRAMs off in shift, F1 constraints; timing only
16a  23   route         +0.262  0.0      +0.120   5,637     0    83,800        44.4% / n/a    1.456   run 14's flow with weighted gate nets alone
17   23   global route  -2.031  -438.6   -0.162   129,100   n/a  90,280        58.0% / n/a    1.596   2,912 x 1,824 um, channel shares 1, 0.5, 0.2
18   23   global route  -1.813  -46.2    -0.229   234,553   n/a  96,155        60.3% / n/a    1.596   as 17, shares 1, 0.8, 0.5, band 0.7
19   23   ECO           +0.518  0.0      +0.150   n/a       0    n/a           n/a            1.456   ECO stage on run 14's routed design, tight targets
20   23   layer RC      n/a     n/a      n/a      n/a       n/a  n/a           n/a            1.456   third layer RC fit on a fresh global route of run 14: 5.26% worst
22   23   sign-off      +0.700  0.0      +0.098   980       0    86,159        45.2% / 48.0%  1.456   release 1.0, make signoff from a fresh clone of 3828053
23a  23   global route  -5.458  -13.57   -0.073   61,227    n/a  91,966        56.5% / n/a    1.596   macros along the edges, 1,824 x 2,912 um, faces flush with the core
23b  23   global route  -0.834  -1.26    -0.165   67,933    n/a  92,498        58.1% / n/a    1.596   as 23a, faces a halo off the core edge, lockups beside their loads
23c  23   global route  -0.948  -55.51   -0.082   70,664    n/a  88,144        57.4% / n/a    1.596   as 23b, channels blocked in global placement
24   23   ECO           +0.552  0.0      +0.103   733       0    86,159        45.2% / n/a    1.456   leaves of 24 registers, clock tree to ECO on run 22's placement
25a  23   route         +0.206  0.0      +0.099   1,142     0    n/a           n/a            1.456   seed 1, 3 threads: placement times ports against the expected tree and pads their hold
25b  23   route         +0.920  0.0      +0.098   2,192     0    n/a           n/a            1.456   as 25a, seed 2, one thread
25c  23   route         +1.246  0.0      +0.090   2,028     0    n/a           n/a            1.456   as 25a, seed 3, one thread
25d  23   route         +1.416  0.0      +0.092   6,593     0    n/a           n/a            1.456   as 25a, seed 4, one thread
26   23   ECO           +1.234  0.0      +0.099   958       0    86,159        45.2% / n/a    1.456   every global route without critical nets; layer RC fit 6.10% (open)
27a  23   sign-off      +1.403  0.0      +0.099   524       0    n/a           n/a            1.456   runs 24 to 26 joined, margins of release 1.0, seed 1
27b  23   route         +0.907  0.0      +0.090   1,594     0    n/a           n/a            1.456   as 27a, seed 2, 3 threads, by hand
27c  23   route         +1.042  0.0      +0.103   1,940     0    n/a           n/a            1.456   as 27a, seed 3
27d  23   route         +1.117  0.0      +0.099   5,508     0    n/a           n/a            1.456   as 27a, seed 4
27e  23   route         +1.402  0.0      +0.092   2,023     0    n/a           n/a            1.456   as 27a, seed 5
27f  23   sign-off      +1.304  0.0      +0.106   4,207     0    n/a           n/a            1.456   as 27a with the margins of the bound over 27a to 27e; ECO keep rule
28   23   sign-off      +1.304  0.0      +0.106   8,467     0    87,469        45.4% / n/a    1.456   release 1.1 from a fresh clone of bea9a17; clock slew at tt fails
29a  23   sign-off      +1.515  0.0      +0.105   2,658     0    n/a           n/a            1.456   run 28's placement, leaves at most 80 um across; clocks, slack, electrical only
29b  23   ECO           +1.364  0.0      +0.088   942       0    n/a           n/a            1.456   run 28's placement, tree aimed at 0.18 ns clock pin slew (adopted)
30   23   sign-off      +1.358  0.0      +0.085   942       0    87,469        45.4% / n/a    1.456   release 1.2 from a fresh clone of fbecd60; placement drift on reset pins over its margin
31   23   layer RC      n/a     n/a      n/a      n/a       n/a  n/a           n/a            1.456   layer RC fit of run 30's layout under the router's plain estimate model: 7.18% worst
32   23   global route  +1.325  0.0      +0.095   942       n/a  n/a           n/a            1.456   route stage's repair rounds of run 30 replayed with a probe on a reset pin; plain estimate model tried
33a  23   route         +0.490  0.0      +0.099   6,191     n/a  n/a           n/a            1.456   run 30's floorplan, reset net kept from timing repair after placement; not adopted
33b  23   route         +1.541  0.0      +0.101   3,796     0    n/a           n/a            1.456   reset tree built at placement, synchronizer moved to the middle of its pins
33c  23   route         +1.041  0.0      +0.097   2,167     0    n/a           n/a            1.456   as 33b, reset ports timed with the expected insertion at placement (adopted)
34a  23   route         +1.041  0.0      +0.097   2,167     0    n/a           n/a            1.456   flow of b44f9eb, seed 1, 8 threads (equals 33c)
34b  23   route         +0.953  0.0      +0.103   8,117     0    n/a           n/a            1.456   as 34a, seed 2, 4 threads
34c  23   route         +1.307  0.0      +0.109   2,100     0    n/a           n/a            1.456   as 34a, seed 3, 4 threads
34d  23   route         +0.911  0.0      +0.101   8,722     0    n/a           n/a            1.456   as 34a, seed 4, 4 threads
34e  23   route         +1.331  0.0      +0.093   2,012     0    n/a           n/a            1.456   as 34a, seed 5, 4 threads
34f  23   ECO           +0.948  0.0      +0.094   3,180     0    n/a           n/a            1.456   as 34a at the margins of the bound over 34a to 34e; not adopted
34g  23   route         +1.047  0.0      +0.102   1,975     0    n/a           n/a            1.456   as 34a with the keep rule that leaves port chains alone (2742a80)
35   23   sign-off      n/a     n/a      n/a      2,167     0    n/a           n/a            1.456   release attempt from a fresh clone of 025a0c0; electrical fails on rst_n's port buffer, stopped
36   23   sign-off      +1.119  0.0      +0.098   1,975     0    87,451        45.5% / n/a    1.456   release 1.3 from a fresh clone of cbb4fc7; every stage margin covered, clk tree 6.138 ns
37a  23   clock tree    n/a     n/a      n/a      n/a       n/a  n/a           n/a            1.456   run 36's placement, one clock root for the south band and one for the macro rows
37b  23   ECO           +1.409  0.0      +0.091   1,343     0    n/a           n/a            1.456   flow of f55d307: two clock roots, 19 to 23 levels (adopted)
37c  23   layer RC      n/a     n/a      n/a      n/a       0    n/a           n/a            1.456   run 36's repaired netlist routed with the router's timing off: fit 6.27% worst
37d  23   ECO           +0.163  0.0      +0.090   1,343     0    n/a           n/a            1.456   as 37b with the router's timing off; not adopted
38   23   sign-off      +1.460  0.0      +0.085   1,343     0    87,451        45.5% / n/a    1.456   release 1.4 from a fresh clone of 6fb4e36; clk tree 4.777 ns, every stage margin covered
39   23   ECO           +1.351  0.0      +0.099   1,152     0    n/a           n/a            1.456   flow of ae32855 (clock split by placement row) on a new machine; layer RC fit 7.54%
40a  23   route         +1.152  0.0      +0.098   7,107     0    n/a           n/a            1.456   nets over 500 um kept to met3 and met4 (ccf3d3c); layer RC fit 3.14% on both routes
40b  23   route         +1.434  0.0      +0.101   1,626     0    n/a           n/a            1.456   as 40a at 800 um, 6 threads; layer RC fit 4.86%
41   23   ECO           +1.573  0.0      +0.098   3,931     0    n/a           n/a            1.456   40a with its fitted values as the flow's wire values; layer RC fit 5.36%, not adopted
42   23   ECO           +1.507  0.0      +0.093   4,505     0    n/a           n/a            1.456   41 with bridge capture registers in front of their pins; fit 8.61%, not adopted
43   23   sign-off      n/a     n/a      n/a      7,107     0    n/a           n/a            1.456   release attempt from a fresh clone of b4afec9 (layout of 40a); electrical fails on a tie net's slew, build not kept
44   23   sign-off      +1.546  0.0      +0.100   5,343     0    87,205        45.5% / n/a    1.456   release 1.5 from a fresh clone of f557134; tie cell for every constant load; layer RC fit 5.48%
45   23   route         +1.502  0.0      +0.100   5,913     0    n/a           n/a            1.456   44's tree with long nets of up to three pins held within 1.1 times their half perimeter; 50 slew misses, fit 5.75%, not adopted
46b  23   route         +1.260  0.0      +0.099   9,182     0    n/a           n/a            1.456   release 1.5's flow, seed 2, 8 threads; drift covered, layer RC fit 3.63% on both routes
46c  23   route         +1.265  0.0      +0.100   9,454     0    n/a           n/a            1.456   as 46b, seed 3, 7 threads; drift covered, layer RC fit 4.62% on both routes
46d  23   route         +1.568  0.0      +0.100   8,670     0    n/a           n/a            1.456   as 46b, seed 4, 8 threads; drift covered, layer RC fit 5.10%
46e  23   route         +1.604  0.0      +0.105   2,324     0    n/a           n/a            1.456   as 46b, seed 5, 7 threads; placement drift 2.847 ns over its margin on reset pins, fit 9.12%
47   23   sign-off      +1.277  0.0      +0.097   9,182     0    87,530        45.5% / n/a    1.456   release 1.6 from a fresh clone of be1b99e, placement seed 2; layer RC fit 3.63% on both routes
48   23   sign-off      +1.640  0.0      +0.096   11,349    0    87,768        45.5% / n/a    1.456   release attempt from a fresh clone of 7d5b383, port-fault mends; a 67 um tie net, 14 bench runs
49   23   sign-off      +1.641  0.0      +0.093   10,625    0    87,768        45.5% / n/a    1.456   release 1.7 from a fresh clone of c84aca4, tie cells follow their loads; layer RC fit 5.30% (open)
===  ===  ============  ======  =======  =======  ========  ===  ============  =============  ======  ============================================================

Utilization follows the plan's definition (section 9.1), at placement and
after routing, and the aspect ratio is width over height, or the long side
over the short one for the macros along the edges (run 23). Overflow is the
global router's total on met1 to met4, where a scratch global route was run; n/a marks a run that stopped before global routing. On a route
row the DRC column counts the router's violations at the end, and on a
sign-off row the faults of sign-off's DRC deck.
