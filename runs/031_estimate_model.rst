.. ===========================================================================
.. 031_estimate_model.rst
.. Run 31, the layer RC fit under the router's plain estimate model
.. ===========================================================================

==================================================================
Run 31: the layer RC fit under the router's plain estimate model
==================================================================

The layer RC fit has missed its 5% bound on every layout routed without
critical nets (plan, section 13.2), and the global route as the estimate
lays it was 1.37 times the routed length on the path nets of run 28, 1.43
and 1.68 times on met3 and met4. Run 31 traced that excess and fitted again
without it, on the routed database of run 29b, whose layout release 1.2
(run 30) rebuilt from a fresh clone.

Cause of the excess length
--------------------------

The fit measures how long the estimate lays a net on each layer by giving
one layer a unit capacitance and the others none. On run 28's routed
database, with the stored global routes, three nets of two or three pins
that the router routed straight along their global route on met4 (about 200
um, and 306 um for the third) were laid 1.52, 1.48 and 1.57 times as long on
met4 by the router's default estimate model. That model leads estimated wires
round places where it finds every signal layer along x or y closed, as
every stage's log says. The router's plain model, which lays
each net's global route as it stands, gave 200.1 um on the first net, its
routed length. The flow's stages and the fit had always used the default
model. The router's hook ``tools/estimate_options.tcl`` sets the plain model,
and the fit takes it with ``LAYER_RC_ESTIMATE=plain`` (commit 1cedb76).

The fit under the plain model
-----------------------------

``LAYER_RC_ESTIMATE=plain make layer_rc_fit`` at 4 threads on run 29b's
routed database (route run 189a5c519023, the route stage's stamp), in a
build folder of its own. A first run from a copy of the fit script with the
same one line gave the same figures.

Both fits below ran on the same routed database: the default model in
release 1.2's ``make signoff`` (run 30), the plain one here.

=================================  ================  ================
path nets, new global route        default model     plain model
over routed length                 (run 30)          (run 31)
=================================  ================  ================
met1                               1.38              1.60
met2                               0.95              0.78
met3                               1.29              0.92
met4                               1.63              1.07
all layers                         1.37              1.06
=================================  ================  ================

=====================================  ======================  ======================
data path delay, worst / mean / over   default model (run 30)  plain model (run 31)
5% of 200 paths
=====================================  ======================  ======================
new global route, platform values      7.47% / 1.70% / 7       19.19% / 2.91% / 26
new global route, scaled routed        11.27% / 1.85% / 14     10.75% / 2.56% / 25
new global route, fit                  6.22% / 1.32% / 6       7.18% / 1.95% / 11
=====================================  ======================  ======================

The fit misses, so its values were not checked on their own route. Under
the plain model the total length agrees within 6%, but the global route lays 1.60 times the
routed length on met1 and 0.78 times on met2, and the worst paths are short
bridge input paths (1.1 to 1.6 ns) that one long net rules. On the worst,
to ``u_rx_br.in_data[117]``, that net (``net39329``) is routed with 304 um
of met1, 196 um of met2, 296 um of met3 and 361 um of met4 through 102 vias
(1,328 ohm extracted), where the global route lays 324, 35, 276 and 421 um:
the router's detours on met2 and its vias make the path 7.2% slower than the
estimate. A second trial in a scratch copy let each via's resistance range up
to three times the LEF's value, to stand for vias that the router adds; it
reached 7.04% with 11 paths over, so the vias are not what the values miss.

Not adopted
-----------

The plain model lays the global routes at nearly their routed length, yet
its fit is worse on the same layout (7.18% and 11 paths over, against 6.22%
and 6 under the default model), and with the platform's values far worse
(19.19% against 7.47%). The default model's longer wires stand in, on
average, for the router's own detours and vias in the crowded band, which
the plain model leaves out; what neither model gives is how far each net
departs from its global route. The flow and the fit keep the default model.
