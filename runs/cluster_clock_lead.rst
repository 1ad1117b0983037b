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

Every routed copy of top C is 15.3 to 21.4 ps ahead of the mean at FF,
within 3.7 ps of the 19 ps lead, and 13.6 to 24.6 ps ahead at SS. The root
and branches needed no new cell at the global route in this run.

The release 1.1 top (``runs/release.rst``), on the partition with two-cut
strap vias, read by the same script:

=====================  ======  ======  ======  ======  ======  ======  ======
Source                 Corner  Spine   AXI     u_rf0   u_rf1   u_rf2   u_rf3
=====================  ======  ======  ======  ======  ======  ======  ======
estimate, with the fit SS      600.2   596.0   -24.4   -10.4   -0.3    -0.3
extraction, routed     SS      593.9   596.0   -15.8   -11.0   +4.0    -1.3
estimate, with the fit FF      346.1   345.2   -20.5   -20.0   -13.1   -12.8
extraction, routed     FF      340.2   344.7   -13.5   -19.2   -8.5    -12.4
=====================  ======  ======  ======  ======  ======  ======  ======

The clock-level check of the release run (``make check-layout-cluster``),
which reads each view's insertion at the pin's slew where this script
takes the first entry, puts the copies 10.3 to 18.0 ps ahead of the
spine's mean at FF (within 8.7 ps of the lead) and from 15.1 ps ahead to
5.4 ps behind at SS, against the 50 ps limit:

::

    PASS  partition_skew  worst u_regfile0 -15.1 ps against the spine mean (limit 50), partitions 585.5 to 606.0 ps  (SS)
    PASS  partition_skew  worst u_regfile1 -18.0 ps against the spine mean (limit 50), partitions 327.3 to 335.0 ps  (FF)

By this script ``u_regfile2`` is 8.5 ps ahead at FF, 10.5 ps short of the
lead, so the aim of 10 ps is met by the check's measure and missed by
0.5 ps by the script's. At the global route it was the latest copy, 16.0 ps
(SS) and 4.5 ps (FF) short of the lead, and the root's mix added no cell,
because one cell of either flavour (about 27 to 32 ps at SS, 17 ps at FF)
would have left the FF side 12 ps over, worse against its tolerance of
4.6 ps than the shortfall. Extraction then put it 4.6 ps later than the
estimate. The granularity of the mix is one delay cell, about 17 ps at FF,
and the estimate's residual is up to 6 ps either way, so a copy can land
up to about 14 ps off the lead. A finer step (sizing the branch drivers or
the root's last cell) or a balance on the extracted routed top, as an ECO
stage, would close it; neither was tried.

In the release run's flat timing (``make timing-flat``) the outer-edge
input hold at FF is met by 36.1 to 44.1 ps across the copies
(``wb_data[483]``), from +1.3 ps at ``sm0_wb_data[34]`` in release 1.0, and
the AXI-to-core skew is -1.2 ps at FF and -6.3 ps at SS, from -10.1 and
+40.8 ps.

The detailed route of top B left 97 violations along the eastern
attribute-buffer macros' pin edge and at the inner-edge pins, and the new
route ECO stage (``flow/cluster/route_eco.tcl``) cleared them in one round
of 74 nets.
