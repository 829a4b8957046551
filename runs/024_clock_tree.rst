.. ===========================================================================
.. 024_clock_tree.rst
.. Run 24, the clock tree's insertion delay
.. ===========================================================================

=========================================
Run 24: the clock tree's insertion delay
=========================================

The ``clk`` tree of run 22 has an insertion delay of 5.06 ns at ss, half the
period (design review F6). Run 24 measured that tree, tried changes to the
tree stage on run 22's placed database and took the best one through the
route and ECO stages. Every stage was run by hand at 4 threads into folders of
its own. The unchanged clock tree stage at 4 threads built the same tree as
run 22 at 8 threads (3,645 buffers, 4,445 to 4,680 ps by the tree builder's
own report), so it serves as the reference for the trials.

Run 22's tree
-------------

The following table gives the tree of run 22's final layout, timed with
sign-off's parasitics. Arrivals are taken midway between the early and late
edge, as the port budgets take them, over all 27,008 clock pins of ``clk``
(the 24 SRAM clock pins included). Wire is the routed length.

====================================  =================================
figure                                run 22
====================================  =================================
clock buffers and inverters           3,645 and 24 SRAM leaf buffers
clock gates                           207 (123 sdlclkp_1, 53 _2, 31 _4)
levels from the port                  12 to 16, gates counted
arrival at ss, least / mean / most    4.621 / 5.058 / 5.401 ns
late edge at ss                       4.852 / 5.310 / 5.671 ns
arrival at ff, least / mean / most    1.700 / 1.853 / 1.995 ns
port registers from the mean, ss      0.177 ns (798 registers)
port registers from the mean, ff      0.062 ns
wire, trunk                           80,601 um on 445 nets
wire, leaves of ungated registers     101,096 um on 1,526 nets
wire, below the clock gates           231,848 um on 1,882 nets
wire, SRAM clock pins                 6,860 um on 24 nets
wire, total                           420,404 um
clock power, ss / ff                  26.9 / 37.4 mW
====================================  =================================

Clock power is the clock group of the power report at default activity (the
clocks at their period, data at the default rate). Sign-off's own figure, at
tt on the workload's activity, is 32.9 mW.

Cause
-----

The tree builder balances by levels, so every branch is padded to the
deepest one. Padding shows as stages with a fanout of one and under 60 um of
wire: 249 such cells (115 clkbuf_1, 71 clkbuf_4, 39 clkbuf_2, 13 delay
buffers and others) add 0.45 ns to the average register and up to 1.39 ns.
All 23 delay buffers in the tree were placed by the tree builder. Hold repair
put no cell on a clock net.

The deepest unpadded branch ends at a gated register at 5.53 ns (late edge):

::

    clk (in)                       0.165
    clkbuf_0_clk      clkbuf_16    0.689   224 fF of wire to the first branch
    ... 7 stages ...
    clkbuf_8_10__f    clkbuf_16    3.649
    clkbuf_leaf_13    clkbuf_2     4.032
    u_q_br.g_entry[52].u_gate      4.540   sdlclkp_4
    clkbuf_0__000890_  clkinv_16   4.796
    clkbuf_2_0__f      clkinv_16   5.083
    clkbuf_leaf_4      clkbuf_8    5.520
    header_q[8]/CLK                5.526

Each gate's 68 or so registers sit three levels below it in clusters of 12,
and the tree builder reports 1.37 ns between a gate's clock pin and the last
register. The first seven stages of the trunk take 2.8 ns on loads of up to
330 fF, long met3 and met4 wires that even the strongest clock cell drives
slowly. The top 36 trunk nets already carry the tree builder's spacing rule
(0.705 um on met3, 1.24 um on met4, at the default width of 0.3 um).

The latest register (5.671 ns, late edge) lies behind two clkbuf_1 and a
clkdlybuf4s25_1 of 0.95 ns on a net that also feeds four SRAM clock buffers,
which are hung there after the tree is balanced.

Trials
------

Each trial changed one setting against the reference. The following table
gives the tree builder's report and the arrivals of the project's measure
(midway, ss) after the clock tree (placement parasitics) and on the global
routes.

======================  =======  ======  =============  =============  =====  ========  ======
trial                   buffers  levels  arrival, cts   arrival, gr    hold   overflow  port
                                         mean / most    mean / most    cells            offset
======================  =======  ======  =============  =============  =====  ========  ======
reference               3,645    16      4.576 / 5.159  5.216 / 5.672  501    1,355     0.243
no weak or delay cells  3,352    21      6.093 / 6.220  6.494 / 6.703  690    4,046     0.206
skew limit 0.45 ns      3,949    20      4.623 / 4.852  5.123 / 5.351  649    767       0.163
24 registers a leaf     2,337    15      4.663 / 4.923  5.012 / 5.257  532    1,829     0.142
copied clock gates      3,645    16      as reference   as reference   501    1,355     0.243
======================  =======  ======  =============  =============  =====  ========  ======

Hold cells are those that the tree stage's repair added, the port offset is
the port registers' largest distance from the mean on the global routes, and
the overflow is the global route's. Without clkbuf_1, clkbuf_2, the small
inverters and the delay buffers the tree builder padded with whole stages and
the tree grew five levels deeper. A looser skew limit lets it keep more skew
but not build a shorter tree. The tree builder's copies of clock gates left
the database unchanged. With 24 registers a leaf, a gate's registers hang two
levels below it (1.16 ns between a gate and the last register) and the tree
is one level shallower. It is taken.

Wider trunk wires can be judged only on extracted wires. On the global routes
a rule of twice the width and spacing on the 832 nets above the leaves made
the mean late arrival of 2,000 register clock pins 0.47 ns later, because the estimate prices the wider wire's
capacitance and none of the coupling it saves. The builder's spacing rule on
every level above the leaves, with 24 registers a leaf, was taken through
detailed routing: the mean late arrival fell by 0.010 ns against 24 registers
a leaf alone (5.067 against 5.077 ns), while the global route's overflow grew
from 1,829 to 3,316 and the route stage's last round from 733 to 3,730. It is
not taken.

Route and ECO
-------------

The tree with 24 registers a leaf went through the route and ECO stages. The
route stage's summary:

::

                               setup ss    TNS ss  hold ss  hold ff   slew    cap
    global route                  0.045     0.000   -0.061   -0.023    222     34
    round 1                       0.013     0.000    0.333    0.094      2      2 overflow 977
    round 2                       0.990     0.000    0.349    0.093      3      1 overflow 594
    round 3                       1.333     0.000    0.516    0.100      0      1 overflow 733
    extracted, before repair      1.474     0.000    0.524    0.101     23      0
    extracted, after repair       0.510     0.000    0.524    0.102      0      0
    cells added before routing               5049

    router violations at the end                0
    antenna violations                          0

The ECO stage found nothing to mend and wrote the routed design unchanged.
The following table compares it with run 22, both on the flow's extraction
at ss and ff, with the same measure as above.

====================================  =====================  =====================
figure                                run 22                 run 24
====================================  =====================  =====================
arrival at ss, least / mean / most    4.465 / 4.898 / 5.240  4.480 / 4.835 / 5.092
late edge at ss, mean / most          5.143 / 5.502          5.077 / 5.347
spread at ss                          0.775 ns               0.612 ns
arrival at ff, mean / most            1.764 / 1.898          1.762 / 1.827
port registers from the mean, ss      0.157 ns               0.148 ns
port registers from the mean, ff      0.059 ns               0.054 ns
clock buffers and inverters           3,682                  2,373
clock wire                            420,404 um             400,577 um
clock power, ss / ff                  27.8 / 38.0 mW         27.5 / 37.7 mW
hold cells, routed                    2,388                  3,231
delay cells, routed                   523                    743
cells added before routing            4,300                  5,049
setup at ss, ECO input                +0.654 ns              +0.552 ns
hold at ss / ff                       +0.497 / +0.097 ns     +0.524 / +0.103 ns
worst register clock slew, typical    122.5 ps               141.0 ps
router violations                     0                      0
====================================  =====================  =====================

The mean arrival falls by 0.06 ns and the latest by 0.15 ns, so the spread
over the block falls by 0.16 ns and with it the skew that OCV works on. The
tree has 1,309 clock cells fewer, but hold repair adds 843 hold cells more.
The slew figure is the worst register clock pin with the typical cells on
the flow's extraction with the kit's nominal rules. It gave 122.5 ps on run
22, whose sign-off figure is 118.6 ps, so about 137 ps is expected at
sign-off against the 150 ps limit. The insertion delay stays near 5 ns,
because the trunk's long wires from the west entry and the gated branches
remain.

Not checked
-----------

Sign-off was not run on run 24, so its insertion delay, port skew, clock
slew at typical and power are the flow's figures and not sign-off's. The
final netlist was proved equal to the RTL with ``scan_en`` and ``test_mode``
at 0. The netlist simulations, the shift mode and the stage drift were not
run. The SRAM clock buffers are still hung on the tree after it is balanced.
