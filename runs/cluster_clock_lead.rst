.. ==========================================================================
.. cluster_clock_lead.rst  Top: the clock lead kept through routing
.. ==========================================================================

=============================================
Run record: the clock lead through routing
=============================================

1. Cause
========

The top's clock-tree stage puts every partition copy 19 ps ahead of the
spine registers' mean (the clock lead, specification section 11), and the
global-route stage balanced the branches once more on its estimate. In
release 1.0 the routed copies were then 3 to 19 ps behind the mean at FF
and 11 to 36 ps behind at SS, and the flat outer-edge input hold was
+1.3 ps at ``sm0_wb_data[34]``.

``scripts/compare_clock_estimate.tcl`` reads the spine's mean arrival and
each copy's lead (pin arrival plus the view's insertion, less the mean) on
the estimate of a global-routed stage and, in a session of its own, on
extraction of the routed layout. Three tops were routed for this record,
each on four threads: A on the views of a partition with wider macro straps
and the release flow, B on the same views with the flow of this record, and
C on the kept partition's views with the same flow. On top A, with the
platform's wire values:

=====================  ======  ======  ======  ======  ======  ======
Source                 Corner  Spine   u_rf0   u_rf1   u_rf2   u_rf3
=====================  ======  ======  ======  ======  ======  ======
estimate, global route SS      613.2   -15.1   -30.4   -16.0   -19.1
extraction, routed     SS      583.0   +10.7   -12.5   +10.7   -1.2
estimate, global route FF      351.1   -23.3   -24.7   -24.0   -16.3
extraction, routed     FF      329.0   -3.3    -11.0   -4.4    -2.9
=====================  ======  ======  ======  ======  ======  ======

Figures are in ps, and a negative lead is ahead of the mean. The estimate
put the spine registers 30 ps (SS) and 22 ps (FF) later than extraction,
the partition pins about right, and so the global-route stage delayed
branches that extraction found already late.

The flow set ``set_wire_rc -clock -layer M5`` for clock wires. Setting
the clock values to nearly zero changed neither the placement nor the
global-route estimate of that stage, while the same for every layer's
values (``set_layer_rc``) moved the spine by 136 ps at SS: the router's
estimates take each layer's values for clock nets too, and the clock wire
values serve only the tree builder.

2. Fit
======

``scripts/fit_wire_rc.py`` reads each net's routed length by layer from the
DEF and its total capacitance and resistance from the SPEF of extraction,
and fits resistance and capacitance per um by layer by least squares,
weighted so that each net counts by its relative error, apart for clock and
signal nets. The fit on the routed top of the kept partition (213 clock
nets, 4,717 um; 14,880 signal nets, 257,175 um) is below, against the
platform's values, in ohm/um and fF/um.

=====  =======  =========  ========  =========  ========  =========
Layer  Clock R  Platform   Clock C   Platform   Signal C  Signal R
=====  =======  =========  ========  =========  ========  =========
M2     29.20    46.23      0.1651    0.1845     0.2236    28.75
M3     30.83    36.33      0.1674    0.1540     0.1833    30.79
M4     17.80    20.31      0.1511    0.1894     0.1752    18.04
M5     18.83    19.30      0.1226    0.1716     0.2053    19.04
M6     11.75    11.86      0.1454    0.1761     0.1812    11.83
M7     12.48    12.53      0.1493    0.1470     0.2050    12.48
=====  =======  =========  ========  =========  ========  =========

The platform's values give the clock nets 20% more resistance than
extraction (113.6 against 94.5 kohm in all), mostly on M2 and M3, and 4%
more capacitance (772 against 744 fF). The clock nets' capacitance is
below the signal nets' on M4 to M6, where the tree's double-spaced rule
lies. The residual per net is 1.3% (rms) for resistance and 16.9% for
capacitance, whose share of coupling the length alone does not tell. The
signal nets' fit (residual 2.5% and 22.3%) is recorded and not used: the
platform's values give them 14% less capacitance than extraction, which
the repairs' margins cover.

The clock fit is written to ``flow/cluster/clock_wire_rc.tcl``, and the
global-route stage reads it for its balance alone. The same comparison on
top A, with its own fit in force (resistance within 1% and capacitance
within 9% of top B's):

=====================  ======  ======  ======  ======  ======  ======
Source                 Corner  Spine   u_rf0   u_rf1   u_rf2   u_rf3
=====================  ======  ======  ======  ======  ======  ======
estimate, with the fit SS      587.1   +8.2    -9.8    +5.2    +0.2
extraction, routed     SS      583.0   +10.7   -12.5   +10.7   -1.2
estimate, with the fit FF      335.1   -8.9    -12.2   -10.5   -4.3
extraction, routed     FF      329.0   -3.3    -11.0   -4.4    -2.9
=====================  ======  ======  ======  ======  ======  ======

The spine is within 4 ps (SS) and 6 ps (FF) and every lead within 6 ps.

3. Balance on the global routes
===============================

The global-route stage (``flow/cluster/global_route.tcl``) now delays the
register tree's root, then each branch at its foot, then ``axi_clk``'s
root, each by the two-flavour mix of ``flow/cluster/clock_balance.tcl`` at
SS and FF, on the estimate with the fit. The clock-tree stage builds
``axi_clk``'s root delay of the same two flavours, balanced at both corners,
where it was balanced at FF alone.

4. Results
==========

Top C, read by the same script:

=====================  ======  ======  ======  ======  ======  ======  ======
Source                 Corner  Spine   AXI     u_rf0   u_rf1   u_rf2   u_rf3
=====================  ======  ======  ======  ======  ======  ======  ======
estimate, with the fit SS      598.0   593.6   -10.9   -9.5    -17.2   -15.1
extraction, routed     SS      601.4   594.0   -13.6   -17.1   -21.9   -24.6
estimate, with the fit FF      342.3   343.5   -17.7   -16.3   -21.6   -20.6
extraction, routed     FF      339.6   342.9   -15.3   -17.7   -19.7   -21.4
=====================  ======  ======  ======  ======  ======  ======  ======

Every routed copy is 15.3 to 21.4 ps ahead of the mean at FF, within 3.7 ps
of the 19 ps lead, and 13.6 to 24.6 ps ahead at SS. The root and branches
needed no new cell at the global route in this run. The granularity of the
mix is one delay cell, about 17 ps at FF, and the estimate's residual is a
few ps either way, so a copy can land up to about 12 ps off the lead.

The detailed route of top B left 97 violations along the eastern
attribute-buffer macros' pin edge and at the inner-edge pins, and the new
route ECO stage (``flow/cluster/route_eco.tcl``) cleared them in one round
of 74 nets.
