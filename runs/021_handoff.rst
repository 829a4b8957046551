.. ===========================================================================
.. 021_handoff.rst
.. Run 21, hand-off views checked against the routed block
.. ===========================================================================

=========================================================
Run 21: hand-off views checked against the routed block
=========================================================

Run 21 rewrites the hand-off views of run 14's routed layout, which was taken
as it stood: no layout stage was run again. ``make handoff`` wrote them at 2
threads in 4 minutes 26 seconds, the model check included, and ``make views``
copied the abstract, the six models and the two hand-off SDCs into
``views/``.

The views of run 14 had four faults. Their SDC, written by the timer, named
the reference register of every port budget, 1,824 lines of internal clock
pins. Their models gave the resets arcs that held the capture clock's latency,
so that a top could not leave it out of the reset bound, and the resets read
up to 1.43 ns optimistic. Their clock-to-output arcs carry no derate, which
the models did not say. Their abstract blocked met5 over the whole die and
gave the supplies only the ends of their straps. A model of the ``shift``
mode was missing, so the scan ports were timed nowhere.

The hand-off SDCs now clock the registers outside with a virtual clock at the
block's mean clock arrival, by corner, and carry the 5% derate that the
clock-to-output arcs need, which each model states in its banner. The reset
arcs come from the layout timed with ideal clocks. The abstract has the full
met5 straps as supply pins. Specification, section 13.4, gives each fix.

The model check's table has 204 rows. Some of its rows at ss, and its last
line:

::

    mode   corner        group    ports  check      block     model     diff  result
    func   ss_100C_1v60  a_tx_    input  setup     2.3511    2.3306  -0.0205  pass
    func   ss_100C_1v60  br_in_   output setup     1.6567    1.6502  -0.0065  pass
    func   ss_100C_1v60  resets   input  setup     9.5638    9.5635  -0.0003  pass
    shift  ss_100C_1v60  scan     input  hold      0.6092    0.6080  -0.0012  pass
    shift  ss_100C_1v60  scan     output setup    22.5007   22.4949  -0.0058  pass

    model check pass

The following table gives the largest difference between model and block,
with the hand-off SDCs, for run 14's models and this run's, and what changed
in the other views.

=====================================  ==========  =============
item                                   run 14      run 21
=====================================  ==========  =============
resets, ``func``, ss (ns)              +1.429      -0.000
resets, ``func``, tt (ns)              +0.790      -0.000
resets, ``func``, ff (ns)              +0.536      -0.000
other groups, ``func``, ss (ns)        0.021       0.021
scan ports, ``shift``, ss (ns)         untimed     0.006
internal pins named in the SDC         1,824       0
met5 supply shapes of each net         146 ends    73 straps
=====================================  ==========  =============

With the block's own constraints in the open timer, as sign-off reads them,
the inputs' slack at ss agrees with that of the hand-off SDC within 1 ps
(``a_rx_`` setup 1.9736 against 1.9729 ns), while outputs read 0.49 ns
tighter with the hand-off SDC (``a_rx_`` setup 3.4995 against 3.0091 ns).
The outside clock takes its early arrival to capture a setup check, where the
reference pin lent its late one.

Each check was seen to fail on a bad input. A model written from constraints
without derates failed 43 rows, every stream input group by 0.098 to 0.35 ns.
Run 14's models failed the three reset rows. The hand-off SDC with its derate
lines taken out left every output group 0.12 to 0.37 ns optimistic at ss.
Run 14's abstract failed the abstract check three times (no strap across the
die for VPWR and VGND, met5 blocked), and so did a copy with one pin moved
off its edge. Shift results with the scan rows emptied failed on a group with
no path in any mode. The SDC writer stopped on a constraint that named an
inner pin, and the hand-off SDC stopped in a session with two corners loaded.

The first splice of the reset arcs took the ideal model's table templates by
number, which name other templates in the main file. The router read the
tables without a warning and the check passed at 0.028 ns, but the open timer
warned of 18 tables with the wrong axes. Each model is now read by the open
timer after it is written and must raise no warning, and the reset templates
come along under names of their own. Keeping the clock transition at the
reset synchronizers in the ideal timing is worth 0.05 ns of recovery at ss.

Not checked: the GDS, which is the route stage's copy; the models' minimum
period and pulse width arcs, which the check does not time; the views written
at 8 threads (a second writing at 2 threads gave the same files); and any top
that reads them.
