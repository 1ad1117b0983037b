.. ==========================================================================
.. integration.rst  Integration notes for the Hillsborough-WD cluster
.. ==========================================================================

==========================================
Hillsborough-WD integration notes
==========================================

1. Design
=========

``hwd_cluster`` is a hard block, placed eight times in the graphics
processor. Its west and east edges are the outer edges of the four
register-file partitions, where the sequencer and execution lanes of each
multiprocessor connect to the ``smN_`` ports. The south edge holds
the warp streams, the AXI4-Lite slave, the clocks, the resets and the test
ports. The north edge has no ports. The droop and thermal sensor sits at the
die's centre.

Every measured figure below names the run that gave it by its make target,
and a specified value names the section of the specification that gives it.
Unless a figure names another release, it is release 1.4's, whose run is
recorded in the run record of the releases in the sections listed in the
table below.

=============================  =================================  =========
Make target                    Run                                Section
=============================  =================================  =========
``make signoff-regfile``       whole sign-off, partition          28
``make views-regfile``         hand-off views of the partition    27
``make final-cluster``         top level routed to GDS            27
``make signoff-cluster``       whole sign-off, top                28
``make check-layout-cluster``  project layout checks              30
``make timing-flat``           flat timing of both levels         30
``make scan-cluster``          scan shift simulation              30
=============================  =================================  =========

The main figures of the block are listed below.

==============================  ======================  =================================
Item                            Value                   Run
==============================  ======================  =================================
Die                             356.724 x 280.530 um    ``make final-cluster``
Partition copy                  157.032 x 137.700 um    ``make final-cluster``
Spine width                     42.660 um               ``make final-cluster``
Channel between partitions      4.956 um                ``make check-layout-cluster``
``smN_`` ports                  6,476, 1,619 per copy   ``make check-layout-cluster``
South-edge ports                448                     ``make final-cluster``
Setup slack, core clock (SS)    +84.7 ps                ``make signoff-cluster``
Hold slack (FF)                 +4.1 ps                 ``make signoff-cluster``
Power at the workload (TT)      317.3 mW                ``make signoff-cluster``
==============================  ======================  =================================

The top's whole sign-off ends SIGNOFF OPEN: the port-buffer and
parasitics items stay pending, because each ``smN_`` port lies on its
partition pin with no wire or cell between (section 6), and the project's
own checks stand in for them. The static drop of each rail is within the
top's 2% share (section 5.3).

2. Clocks
=========

2.1 Clock ports
---------------

The block takes three clocks, listed in the table below with the period of
each mode as the constraints create it.

=================  ===========  ==========  =======================================
Clock              Functional   Shift       Relation
=================  ===========  ==========  =======================================
``core_clk``       1.176 ns     10 ns       reference of the block
``axi_clk``        2.352 ns     10 ns       ``core_clk`` divided by two, aligned
``sns_ref_clk``    10 ns        10 ns       asynchronous to both
=================  ===========  ==========  =======================================

Every clock carries 35 ps of setup and 10 ps of hold uncertainty in both
modes.

2.2 Core and AXI clocks
-----------------------

``axi_clk`` must be made from ``core_clk`` by a divide-by-two outside the
block, with each rising edge at the ports together with every other rising
edge of ``core_clk``. The constraints create both clocks at time zero and
the AXI period at exactly twice the core period, so every path between AXI
and core registers is an ordinary single-cycle timed path with no
synchronizer. The two ports are modelled with no offset between them. Any
offset that the chip's clock network leaves between the two ports adds to
the AXI-to-core skew inside the block, and no separate budget covers it.

Inside the block the ``axi_clk`` tree is delayed at its root to the core
tree's latency at the spine registers. The latencies from the clock ports
to the top's own registers are listed below (``make final-cluster``).

===============  ======  ===========  ===========  ===========  ===========
Clock            Flops   Mean SS, ps  Spread SS    Mean FF, ps  Spread FF
===============  ======  ===========  ===========  ===========  ===========
``core_clk``     2,079   636.9        65.6         339.4        35.4
``axi_clk``      114     651.0        9.1          338.5        6.1
``sns_ref_clk``  26      100.8        9.2          52.0         6.5
===============  ======  ===========  ===========  ===========  ===========

The AXI tree's mean lies 14.1 ps after the core tree's at SS and 0.9 ps
before it at FF. Flat timing on the extracted wires gives +8.4 ps and
-5.4 ps (``make timing-flat``), against a limit of 50 ps.

2.3 Sensor reference clock
--------------------------

``sns_ref_clk`` has no phase or frequency relation to the other two clocks.
It clocks the sensor's ``ref_clk`` pin and the 26 flops of the reference
domain. Every signal that crosses between the reference and AXI domains
is a reset notice, the echo of one, or an end of a four-phase handshake, and
each enters a two-flop synchronizer. The constraints bound each such wire to
one AXI period (2,352 ps) and take no hold check on it, because the
synchronizer takes any arrival. The trim staging register and the
temperature capture register are held stable across the load that the
synchronized request enables, and their paths carry the same bound. The
sign-off crossing check finds 25 crossings, each with a listed reason
(``make signoff-cluster``).

The sensor's ``droop_alert`` enters the core domain through a two-flop
synchronizer. Section 7 gives its constraint and the routed wire's delay,
and section 8 how the timer reads the pin.

2.4 Scan shift
--------------

In shift mode the tester drives all three clock ports at 100 MHz (10 ns) and
in phase, and holds ``scan_en`` and ``test_mode`` high. Every clock gate then
opens, because either input drives its test enable. In functional mode both
test inputs must be held low. Section 9 gives the chains and their
ports.

3. Resets
=========

The reset ports are listed below. Each is active low and may be asserted
and released at any time, asynchronously (interface specification, section
2).

==============  ===============  ===========================================
Port            Domain           Reaches
==============  ===============  ===========================================
``core_rst_n``  ``core_clk``     spine, and each partition one edge later
``axi_rst_n``   ``axi_clk``      AXI slave and the AXI-domain registers
``sns_rst_n``   ``sns_ref_clk``  sensor interface, trim and enable
==============  ===============  ===========================================

Each port enters a two-flop synchronizer of plain flops in its own domain,
because the ASAP7 scan flop has no asynchronous reset. A reset therefore
takes effect only while its clock runs. It takes effect within three edges
of that clock and ends two to three edges after the port is released. It
must be held for at least four edges of its clock. At the partition ports
the core reset takes effect within four edges and ends three to four edges
after ``core_rst_n`` is released. The wire from each reset port to the first
synchronizer stage is bounded to one period of its clock, and no hold check
is made on it.

3.1 Reset of one domain alone
-----------------------------

The outcome at the ports of each reset asserted alone is given in the
table below (interface specification, section 2.1). A transfer at the edge
at which a reset takes effect is discarded with the work in progress.

=============  ==============================================================
Reset          Outcome at the ports
=============  ==============================================================
core           ``vtx_ready`` and ``pix_ready`` are low, and so are every
               copy's ``smN_seq_op_ready`` and ``smN_wb_ready``. AXI
               accesses to core-domain registers are held (``arready`` and
               ``awready`` low for them) until the reset ends. Control
               registers keep their values.
AXI            ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
               ``s_axi_bvalid`` and ``s_axi_rvalid`` are low. Warps keep
               flowing with the default control settings, and the sensor's
               trim and enable keep their values.
sensor         Trim and enable return to their defaults (trim 8, enable 1).
               A trim write whose handshake is in flight is answered with
               SLVERR and not applied. ``SNS_TEMP`` reads invalid, and AXI
               accesses to the sensor registers are held until the reset
               ends.
=============  ==============================================================

After a sensor reset, accesses to the sensor registers resume about one
reference cycle after the reference domain leaves reset. After an AXI reset,
a trim write is answered only once the reference domain has seen that reset
end, within nine reference cycles of the release of ``axi_rst_n``
(interface specification, section 6.2).

4. Neighbours
=============

4.1 Sequencer and execution lanes
---------------------------------

The sequencer and the execution lanes of each multiprocessor must keep the
rules below (interface specification, sections 2.2 and 5.2).

* They are reset by the core reset together with the block, and while a
  partition's reset is asserted they discard all work in flight, including
  writebacks that wait for ``wb_ready``.
* A writeback offered while ``wb_ready`` is low is not taken. After the
  reset ends the partition accepts only writebacks of operations that it sent
  on ``ex_`` after the reset.
* The lanes take every operation on ``ex_`` (there is no ready) and return
  exactly one writeback, with the same warp and destination, for each
  operation with ``ex_dst_valid`` high.
* The sequencer sends operations of a warp only from the cycle of its start
  notice to its exit operation.

The partition sustains one operation per cycle on a conflict-free stream when
the lanes return each result within six cycles of ``ex_valid`` (interface
specification, section 5.3).

4.2 Port budgets
----------------

The budgets of the block's ports are listed below. Each gives the share of
the cycle that lies outside the block, and each is counted from the block's
own mean register clock arrival, not from the clock port. For the core
clock that arrival is the mean latency of the core tree in section 2.2, so
the chip's clock to the neighbours must be balanced against it. The layout
names one register per clock as the reference, the one nearest that mean:
the clock tree stage picks it for the layout's own sessions, and it is
picked again on the routed layout, by the partition's final stage and, at
the top, by a step in openroad after the final stage, whose extraction is
sign-off's. The hand-off SDC gives it by ``-reference_pin``, and the views,
the hand-off check and sign-off count from that register. Every input is timed with a ``BUFx4_ASAP7_75t_R``
driver and every output with a 5 fF load.

==============  ===============  ========  ========  =====================================
Ports           Clock            Max, ps   Min, ps   Members
==============  ===============  ========  ========  =====================================
``smN_``        ``core_clk``     470       0         every input and output of the west
                                                     and east edges
streams         ``core_clk``     650       0         ``vtx_`` and ``pix_``
AXI             ``axi_clk``      1,060     0         ``s_axi_``
test            ``core_clk``     200       0         ``scan_en``, ``test_mode``, and
                                                     ``scan_in`` and ``scan_out`` but
                                                     bit 32
chain 32        ``sns_ref_clk``  200       0         ``scan_in[32]``, ``scan_out[32]``
==============  ===============  ========  ========  =====================================

At the ``smN_`` inputs the neighbour's data must therefore arrive within
470 ps after the reference edge and must not change before it. At the
outputs the block's data changes no earlier than the reference edge and
leaves the neighbour 470 ps before the next one. These are the
specification's budgets. The same budgets hold in shift mode.

The constraints of both levels hold every pin of ``core_clk``, data and
clock, to a slew of 227 ps (``set_max_transition`` on the clock), because
the macros' timing views characterize their inputs only that far. The
limit reaches the standard cells' pins too, in place of their own 320 ps,
and the inputs of each partition copy at the top. Release 1.2's layouts
predate it: its partition has 944 bank inputs above it at SS.

4.3 Hold at the west and east edges
-----------------------------------

Each ``smN_`` port lies on its partition pin at the die edge, with no cell of
the top between, so no hold repair at the top reaches these nets. The
partition keeps 20 ps of extra hold at its outer inputs and 30 ps at its
outer outputs (minimum delays of -20 ps and -30 ps in its own constraints),
because the top sees derates on its own tree and on the partition's
clock-to-output that the partition alone does not. The top's clock tree
delays each copy's clock pin until the pin's arrival plus the view's
insertion lies a clock lead of 19 ps ahead of the spine registers' mean at
SS and at FF, within half a delay buffer (block specification, section
11). The project's clock-level check measures the same offset on its own
extraction with the latest insertion that the view gives, and the results
of release 1.4 are listed below (``make check-layout-cluster``).

==============  ============  ===========  =============  =============
Copy            Position      Orientation  Offset SS, ps  Offset FF, ps
==============  ============  ===========  =============  =============
``u_regfile0``  south-west    R0           -4.2           -12.8
``u_regfile1``  north-west    R0           -8.4           -13.6
``u_regfile2``  south-east    MY           -15.1          -18.5
``u_regfile3``  north-east    MY           -12.6          -17.1
==============  ============  ===========  =============  =============

A negative offset puts the partition's registers ahead of the spine
registers' mean, and the limit is 50 ps either way. The routed copies are
4.2 to 15.1 ps ahead of the spine's mean at SS and 12.8 to 18.5 ps ahead at
FF, within 6.2 ps of the 19 ps lead at FF: the global route stage
balances the branches on its estimate, with the clock wires fitted by
layer to extraction, in steps of one delay cell (about 17 ps at FF)
(``runs/cluster_clock_lead.rst``).

Flat timing of both levels, with each copy read from its own extraction,
gives the worst slack at each copy's outer edge in release 1.4 as listed
below (``make timing-flat``).

==============  ======  ============  ============  ============  ============
Copy            Corner  Input setup   Input hold    Output setup  Output hold
==============  ======  ============  ============  ============  ============
``u_regfile0``  SS      111.9         80.1          220.7         119.4
``u_regfile1``  SS      107.9         84.4          225.0         115.5
``u_regfile2``  SS      101.5         91.6          232.2         109.1
``u_regfile3``  SS      103.9         89.2          229.8         111.5
``u_regfile0``  FF      380.7         41.7          476.3         37.4
``u_regfile1``  FF      379.7         42.4          477.0         36.5
``u_regfile2``  FF      375.1         47.8          482.5         31.9
``u_regfile3``  FF      376.4         46.3          480.9         33.2
==============  ======  ============  ============  ============  ============

Slack is in ps, against the partition's budget at each pin, in functional
mode, and every row is met. The worst is output hold at
``sm2_seq_op_ready[4]`` of ``u_regfile2`` at FF, 31.9 ps. The top's whole
sign-off, which times each partition by its Liberty view, meets hold at
every ``smN_`` port (``make signoff-cluster``).

Each Liberty view is written in a session of its own corner, so the fast
view carries the fast corner's clock-to-output. The clock port's driving
cell in the constraints does not enter the views' arcs, which are tables
over the clock pin's slew (``runs/flat_timing.rst``, section 7).

5. Power
========

5.1 Grid and layers
-------------------

The block has one VDD and one VSS net. The partition's grid runs on M1 to
M6, and its supply pins are its M6 straps: pairs every 21.6 um from 10.8 um
above its south edge and a pair 2.4 um inside each of its south and north
edges (block specification, section 9.1). The top's grid runs rails on M1
and M2, straps on M5 and M6 in the spine, M7 straps over the whole die that
drop onto every partition's M6 straps, and M8 and M9 as the block's supply
layers. M8 and M9 carry power only, so the block leaves no signal layer above
M7. The top's straps are listed below (``make final-cluster``).

=======  ==========  ============  =========  ===============================
Layer    Width, um   Spacing, um   Pitch, um  Reach
=======  ==========  ============  =========  ===============================
M5       0.216       0.072         5.400      spine
M6       0.288       0.096         10.800     spine, 1.2 um short of each
                                              partition's inner edge
M7       0.544       0.224         5.400      whole die
M8       1.600       1.000         5.200      whole die
M9       1.600       1.000         5.200      whole die
=======  ==========  ============  =========  ===============================

Each pitch holds one VDD and one VSS strap. One M8 pair and one M9 pair
cross right over the sensor's centre.

5.2 Package bump model
----------------------

The static drop of the top is analysed from a model of the package bumps,
whose parameters are listed below.

===================================  ==========================================
Item                                 Value
===================================  ==========================================
Bump pitch                           one VDD and one VSS bump in every 50 um
                                     square
Pad                                  16 um
Layer                                M9
VDD pad                              centre of the square's lower-left quarter
VSS pad                              centre of the square's upper-right quarter
Feed points                          every 2 um along each M9 strap of the
                                     pad's net under the pad
===================================  ==========================================

Each pad is moved sideways onto the nearest M9 strap of its net. On the
routed die the model gives 42 VDD and 35 VSS pads, with 1,134 VDD and 945
VSS feed points (``make bumps-cluster``, read by ``make signoff-cluster``).
The feed points are written from the top's power grid and must be written
again whenever the die or the M9 straps move. The partition's own sign-off
feeds it at its 24 M6 pin shapes of each net (eight strap pairs).

5.3 Static drop and power
-------------------------

The static drop allowed is 3% per rail, split as 2% for the top and 1%
inside a partition, because the drops of the two levels add. The sensor's
supply pins have a limit of their own of 1%. The measured drops are listed
below.

=====================  ==================  ==================  =============================
Where                  VDD                 VSS                 Run
=====================  ==================  ==================  =============================
partition, limit 1%    0.89% (6.23 mV)     0.92% (6.47 mV)     ``make signoff-regfile``
top, limit 2%          1.70% (11.9 mV)     1.62% (11.3 mV)     ``make signoff-cluster``
sensor pins, limit 1%  0.71% (5.0 mV)      0.49% (3.4 mV)      ``make check-layout-cluster``
=====================  ==================  ==================  =============================

The figures are release 1.4's. The worst partition points are a cell near
the east edge at (146.3, 89.9) um (VDD) and the clock gate
``u_crossbar_high.u_ex_gate`` at (25.5, 89.6) um (VSS). The bank macros, each fed through the
crossings of its own 0.312 um M5 straps with the M6 pairs, no longer bind.
The top's worst VDD point is a pixel attribute-buffer macro and its worst VSS point a vertex one. The sign-off analysis puts a hardened partition's whole
current into one node of its pins and a macro's into one node of its M4
bars, so the straps and vias nearest those nodes decide the figure.

The powers stated for the macros and the sensor are listed below. Standard
cells are taken at the activity of the sustained workload.

==========================  ======  ==========  ===========================
Source                      Count   Power       Where stated
==========================  ======  ==========  ===========================
``fakeram7_64x256``         32      4 mW each   partition sign-off limits
``fakeregfile_128x64``      8       2 mW each   top sign-off limits
``droop_thermal_sensor``    1       0.4 mW      top sign-off limits and the
                                                sensor's Liberty
==========================  ======  ==========  ===========================

The workload draws 64.3 mW in each partition copy (``make
signoff-regfile``) and 317.3 mW in the block (``make signoff-cluster``),
both at TT, in release 1.4. The macro power that each run reports equals
the macros' Liberty power plus the stated figures above. The eight bank
macros of a partition come to 52.7 mW, of which 20.7 mW is from their
Liberty. At the top, the macro power (311.8 mW) is the four partition
copies at 64.3 mW each, 37.8 mW of attribute-buffer Liberty power, the
16 mW stated for those macros, and the sensor twice (section 8).

6. Abutment and keep-outs
=========================

The partitions' outer edges form the block's west and east edges.
``u_regfile0`` and ``u_regfile1`` are placed in R0 on the west side, and
``u_regfile2`` and ``u_regfile3`` in MY on the east side. Each ``smN_`` port
lies on its partition pin at the die edge with no wire between, on M4 or M6
in lane order (859 pins on M4 and 760 on M6 per copy, in the partition's
hand-off LEF from ``make views-regfile``). The neighbours' wires therefore
meet the partition pins directly, and the partition's own port buffers drive
and receive them. South-edge ports lie on M5 and M7. No rule for chip-level
wires over the block is on record, and M8 and M9 carry the block's grid
(section 5.1).

The keep-outs inside the block are listed below.

=====================================  =============================================
Keep-out                               Rule
=====================================  =============================================
sensor halo                            5 um around the sensor, no cells and no
                                       M1 to M4 wires. Launch buses cross it on M5
                                       to M7.
attribute-buffer pin channels          10 um between each facing pair of
                                       macros, kept free by placement blockages
partition pin channels                 9 um (west pair) and 7 um (east pair)
                                       between facing bank macros, at most
                                       15% cells
partition macro halo                   2.7 um off each bank macro's pin edge
channel between stacked partitions     4.956 um, top power only
spine M6 straps                        stop 1.2 um short of each partition's
                                       inner edge
attribute buffers next to the sensor   6.48 um off the halo
=====================================  =============================================

The halo check finds no cell inside the halo, from (167.896, 136.480) to
(189.896, 156.480) um, and no signal shape on M1 to M4 over the sensor or
its halo (``make check-layout-cluster``).

Partitions route on M1 to M6. The top routes signals on M2 to M7 and over
the partitions on M7 only. The sensor's supply pins get a strap stack of
their own up to the M8 pair above it, listed below (``make final-cluster``).

=======  ==========  ============  =========  ====================================
Layer    Width, um   Spacing, um   Pitch, um  Place
=======  ==========  ============  =========  ====================================
M5       0.312       0.120         9.600      west and east of the signal pins
M6       0.288       0.096         4.800      across the M4 supply bars
M7       0.544       0.224         6.000      up to the M8 pair above
=======  ==========  ============  =========  ====================================

7. Sensor
=========

The sensor (``droop_thermal_sensor``, instance ``u_sensor``) is a 12 x 10 um
black box from the analog team, placed with its lower-left corner at
(172.896, 141.480) um. Its data-sheet figures are those listed in section 7
of the block specification. The connections and constraints of each of its
pins are listed below.

==================  ===  ==============================  ================================
Pin                 Dir  Connection                      Constraint
==================  ===  ==============================  ================================
``ref_clk``         in   ``sns_ref_clk`` tree            clock, 10 ns
``trim[3:0]``       in   sensor-interface flops on       120 ps setup and 40 ps hold to
                         ``sns_ref_clk``                 ``ref_clk``, single-cycle path
``enable``          in   sensor-interface flop           as ``trim``
``temp_code[7:0]``  out  capture register, clocked       250 ps after ``ref_clk``,
                         through a gate that             captured at the next edge
                         ``temp_valid`` opens
``temp_valid``      out  capture gate enable             250 ps after ``ref_clk``
``droop_alert``     out  two-flop ``core_clk``           asynchronous, no arc, wire
                         synchronizer                    bounded to 1,176 ps
==================  ===  ==============================  ================================

The trim, enable and temperature paths are single-cycle paths of one clock
and take no exception. The alert is held for at least 20 ns. Its wire is
bounded to one core period, so that one cycle for the wire and three core
edges for the synchronizer keep the alert-to-halt time within four core
cycles. The bench measures 3 cycles (``test=droop`` in ``make
signoff-cluster``) against that bound of 4. Sign-off times the wire in
every mode and corner: on the routed top of release 1.4 it takes 20.0 ps
at SS, against 1,176 ps less the first stage's 37.0 ps setup (slack
+1,119.1 ps, ``make signoff-cluster``). With the bound set to 10 ps in a
copy of the constraints, the same sign-off fails that path in both modes
at all three corners (``runs/release.rst``, section 29).

8. Sensor hand-off views
========================

The sensor's views are written by the project from the data-sheet figures.
They are listed below.

=====================  ======================================  =========================
View                   File                                    Use
=====================  ======================================  =========================
LEF abstract           ``views/droop_thermal_sensor.lef``      floorplan and routing
Liberty, SS            ``views/droop_thermal_sensor_ss.lib``   0.63 V, 100 C
Liberty, TT            ``views/droop_thermal_sensor_tt.lib``   0.7 V, 25 C
Liberty, FF            ``views/droop_thermal_sensor_ff.lib``   0.77 V, 0 C
behavioural model      ``models/droop_thermal_sensor.sv``      bench and gate-level runs
stimulus package       ``models/hwd_sensor_stim_pkg.sv``       bench drives the alert,
                                                               temperature and reading
                                                               period
black box              ``rtl/ctrl/droop_thermal_sensor.sv``    synthesis
=====================  ======================================  =========================

Each data-sheet figure is given below with the place that holds it in each
view. The three Liberty files hold the same figures and differ only in
their operating conditions and output transition tables.

.. list-table:: Data-sheet figures in the sensor's views
   :header-rows: 1
   :widths: 18 27 30 25

   * - Data-sheet figure
     - LEF
     - Liberty (SS, TT, FF)
     - Model
   * - outline 12 x 10 um
     - ``SIZE 12.000 BY 10.000``
     - ``area : 120``
     - not held
   * - signal pins on M5, south edge
     - each signal ``PIN`` on ``LAYER M5``, its ``RECT`` from y 0 to
       0.384 um
     - ``pin`` and ``bus`` groups, which hold no layer
     - ports of the module
   * - supply pins on M4
     - ``PIN VDD`` (``USE POWER``) and ``PIN VSS`` (``USE GROUND``), three
       M4 bars each
     - ``pg_pin (VDD)`` as ``primary_power`` and ``pg_pin (VSS)`` as
       ``primary_ground``
     - not held
   * - ``temp_code`` and ``temp_valid`` 250 ps after ``ref_clk``
     - ``DIRECTION OUTPUT``
     - ``timing_type : rising_edge`` with ``cell_rise`` and ``cell_fall``
       of 250, related to ``ref_clk``
     - ``OUTPUT_DELAY = 0.25`` (ns), a local parameter
   * - ``droop_alert`` asynchronous, held at least 20 ns
     - ``DIRECTION OUTPUT``
     - not held (``pin (droop_alert)`` has no timing group)
     - not held (follows ``droop`` of the stimulus package)
   * - ``trim`` and ``enable``, 120 ps setup and 40 ps hold to ``ref_clk``
     - ``DIRECTION INPUT``
     - ``timing_type : setup_rising`` with 120 and ``hold_rising`` with 40,
       in ``rise_constraint`` and ``fall_constraint``
     - not held (sampled at each edge, no timing check)
   * - power 0.4 mW
     - not held
     - ``cell_leakage_power : 400000000`` in units of 1 pW
     - not held
   * - halo 5 um
     - not held
     - not held
     - not held
   * - own straps from M9
     - not held
     - not held
     - not held

The signal pins lie 0.48 um apart from x 2.400 um, in the order
``droop_alert``, ``temp_valid``, ``temp_code[0]`` to ``temp_code[7]``,
``ref_clk``, ``enable`` and ``trim[0]`` to ``trim[3]``. The VSS bars lie at y
1.296, 4.296 and 7.296 um and the VDD bars at y 2.796, 5.796 and 8.796 um,
each 0.408 um high and reaching from x 0.480 to 11.520 um. The LEF obstructs
M1 to M4 over the whole footprint and leaves M5 and above free outside the
pins, which lets the launch buses cross the sensor. The top's whole sign-off
finds no pin difference between the LEF, the Liberty views and the model
(``make signoff-cluster``).

The views differ from the data sheet in the points below.

* The alert's 20 ns minimum width is in no view. The Liberty gives
  ``droop_alert`` no timing arc and no pulse-width attribute, and the model
  copies the stimulus without checking its width.
* The Liberty gives ``droop_alert`` no arc, so the timer warns that
  ``u_sensor/droop_alert`` is no start point of its own. It starts the
  bounded path of section 7 there all the same, in its "path delay"
  group, wherever the SDC is read: the layout's sessions, every mode and
  corner of the top's sign-off, flat timing and the hand-off SDC.
* The model holds the 250 ps output delay only. It has no setup or hold
  check on ``trim`` and ``enable`` and no power.
* The 250 ps, 120 ps and 40 ps figures are the same at all three corners,
  because the data sheet gives one value for each.
* The 0.4 mW stands in the Liberty and again in the top's sign-off limits.
  The top's sign-off counts both, so the sensor enters its power and IR
  analysis at 0.8 mW.
* The halo and the strap stack from M9 are in no view. The halo is set by
  the top's floorplan and checked by ``make check-layout-cluster``, and the
  strap stack is built by the top's power grid (section 6).
* The input capacitance (0.51 fF), the output load limit (46.08 fF) and the
  output transition tables are not data-sheet figures. The output tables
  are those of a four-fold buffer of the library at 20 ps input slew.

9. Scan chains
==============

Every register is a scan flop, and the block has 36 chains with their own
ports. Bits ``8N+7`` to ``8N`` of ``scan_in`` and ``scan_out`` carry the chains
of ``u_regfileN``, and bits 35 to 32 the top's own chains. The ASAP7 scan flop
has an inverting output only, so a chain's data comes out inverted or not
with the parity of its flops and of the inverters that repair left between
them. The chains are listed below (``make scan-cluster``).

==============  ===============  ======  =======  =======  ============================
Bits            Clock            Length  Lockups  Inverts  Chain
==============  ===============  ======  =======  =======  ============================
8N              ``core_clk``     730     0        no       chain 0 of ``u_regfileN``
8N+3, 8N+6      ``core_clk``     731     0        yes      chains 3 and 6 of
                                                           ``u_regfileN``
other 8N+1 to   ``core_clk``     731     0        no       chains 1, 2, 4, 5 and 7 of
8N+7                                                       ``u_regfileN``
32              ``sns_ref_clk``  26      0        no       top, reference domain
33              ``axi_clk``,     728     1        no       top, AXI then core domain
                ``core_clk``
34              ``core_clk``     728     0        no       top, core domain
35              ``core_clk``     729     0        yes      top, core domain
==============  ===============  ======  =======  =======  ============================

Each partition copy holds 5,847 scan flops and the top 2,211, and all 25,599
lie on exactly one chain each. The chains of the top are ordered by clock
domain, with a lockup latch at the change from ``axi_clk`` to ``core_clk``.
Chain 32 holds only reference-domain flops, so its ports are timed against
``sns_ref_clk``. The shift simulation moves a pattern through all 36 chains in
803 shift cycles, and each pattern comes out after exactly its chain's
length (``make scan-cluster``). In shift mode the top's sign-off leaves
1,094 ps of setup slack at SS, on the ``core_rst_n`` bound that keeps its
functional 1,176 ps, and the partition's leaves 8,619 ps (``make
signoff-cluster``, ``make signoff-regfile``). ``scan_out`` is undefined in
functional mode.
