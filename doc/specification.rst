.. ==========================================================================
.. specification.rst  Hillsborough-WD block specification
.. ==========================================================================

==========================================
Hillsborough-WD block specification
==========================================

1. Design
=========

Hillsborough-WD (``hwd_cluster``) is the warp dispatch and register-file
cluster of a unified-shader graphics processor, built in ASAP7 for 850 MHz.
The graphics processor carries eight such clusters. The spine at the top
level assembles vertex and pixel warps of 16 threads, keeps their attributes
in two attribute buffers, allocates one of 32 shader slots to each warp and
launches it into the register file of one of four multiprocessors. Each
register file, with its scoreboard, warp selector and operand collectors, is
the hardened partition ``hwd_regfile``, placed four times as ``u_regfile0``
to ``u_regfile3``. The analog team's droop and thermal sensor
(``droop_thermal_sensor``, instance ``u_sensor``) sits at the spine's centre.

The slot scheme follows the preallocated free queues and queue-count load
balancing of "A task scheduling strategy for 3D engine based on load
balance" (Deng, Tian and Han, sections 2.2 to 2.4), with releases in any
order and a rebalance driven by demand. The ports, protocols and registers
are given in the interface specification.

The main figures are listed in the table below.

=====================================  ====================================
Item                                   Value
=====================================  ====================================
Core clock                             850 MHz (1.176 ns)
AXI clock                              425 MHz, core clock divided by two
Sensor reference clock                 100 MHz, asynchronous
Warp                                   16 threads of 128 bits
Shader slots                           32 (4 multiprocessors of 8 warps)
Register file per partition            8 warps x 32 registers x 16 lanes
                                       x 32 bits (128 kbit)
Macros                                 8 ``fakeregfile_128x64`` (top),
                                       8 ``fakeram7_64x256`` per partition
Cells as placed                        34,322 per partition, 13,556 top
                                       (150,844 in all), taps aside
Sustained launch rate                  one vertex and one pixel warp every
                                       16 cycles
Allocation to first register write     at most 6 cycles (4 by design)
Droop alert to allocation halt         at most 4 core cycles
=====================================  ====================================

The plan of 26,000 cells per partition and 11,000 at the top was an
estimate, and with ``COLLECTOR_ENTRIES`` at 1, the lowest value the design
accepts, the layouts of release 1.4 place 34,322 and 13,556, against 23,942
and 9,141 at synthesis. Nothing was padded or cut to meet the estimate. The
table below gives the placed cells by origin after routing, taps aside
(``make cells-regfile cells-cluster`` in the release 1.4 run,
``runs/release.rst``, section 30).

=================================  ===================  ===================
Origin                             Partition (one)      Top
=================================  ===================  ===================
logic from synthesis               18,704               7,045
registers and clock gates          5,880                2,225
clock tree                         220                  101
port buffers                       1,909                377
hold repair                        2,298                1,103
setup and design repair            5,311                2,705
total                              34,322               13,556
taps (not counted)                 2,908                4,645
=================================  ===================  ===================

2. Clocking
===========

``core_clk`` runs the spine and the partitions. ``axi_clk`` is the core clock
divided by two outside the block, with its rising edges aligned to every
other core edge. Both clocks are created at time zero, the AXI clock with a
period of exactly twice the core period (2.352 ns), so that AXI and core
registers exchange data over timed paths without synchronizers. Any other
ratio makes the timer pair edges a picosecond apart. ``sns_ref_clk`` (10 ns)
is asynchronous to both and clocks the sensor and the few registers that
face it.

Clock gating is complete. Every register group with an enable is clocked
through ``hwd_clock_gate``, a wrapper around the ASAP7 integrated clock gate
``ICGx1_ASAP7_75t_R``. Its test enable is driven by ``scan_en`` or
``test_mode``, so every register shifts in scan mode and every gate is open
in scan capture.

3. Resets
=========

Every register has a synchronous reset or none, because the ASAP7 scan flop
has no asynchronous reset. Each top-level reset port enters a two-flop reset
synchronizer of plain flops in its own domain (``hwd_reset_sync``). The
synchronized core reset is registered once for each partition and drives its
``rst_n``, which the partition takes as a synchronous input. Datapath
registers (attribute data, operands, writeback data) have no reset.

Each domain's synchronized reset is passed through a synchronizer
(``hwd_sync``) into every domain it exchanges data with, so that each side
knows when its partner is in reset. The outcome of a reset of one domain
alone is given in section 2.1 of the interface specification.

4. Spine
========

4.1 Units
---------

The spine holds the units listed below.

=========================  =================================================
Unit                       Function
=========================  =================================================
assembler, one per type    counts threads into a warp and writes each
                           thread into the attribute buffer
attribute buffer, one per  four ``fakeregfile_128x64`` macros holding 16
type                       warps in the rotated layout
slot allocator             two free queues, owner map, rebalance
launch engine, one per     streams an allocated warp's eight beats
type
bus arbiter, one per       one launch at a time on each 256-bit bus
partition
release arbiter            one release a cycle, round robin, by a
                           registered grant
droop halt                 two-flop synchronizer on ``droop_alert``
AXI4-Lite slave            control, status, counters, sensor registers
sensor interface           trim and enable in the reference domain,
                           temperature capture, four-phase handshakes
=========================  =================================================

4.2 Attribute layout
--------------------

A thread writes its four 32-bit attribute registers into four different
macros in one cycle, and one read of all four macros returns one register
for eight lanes (256 bits) after a rotate by the register number. Row
``{warp[3:0], reg[1:0], half}`` of macro ``m`` holds register ``reg`` of lanes
``8*half + 2*((m - reg) mod 4) + {0, 1}``. Each launch beat therefore fills
exactly one 256-bit row of a bank macro, and no partial write is needed in
the partition.

4.3 Launch bound
----------------

The launch pipeline is fixed (interface section 4.3). The first register
write lands at A4, four cycles after allocation, which leaves two cycles of
the six-cycle bound for one retiming stage on each launch bus if the far
partitions need it. Beat ``k`` hits bank ``(k mod 4 + w) mod 4``, so
consecutive beats of a warp hit different banks and a bank is taken at most
twice in a row, at the boundary between two launches.

4.4 Droop bound
---------------

The alert reaches the first synchronizer stage at the next core edge (at
most one cycle after its rise), the second stage one edge later, and the
allocator does not allocate from the edge after that. The halt is therefore
in force at most three core edges plus the alert's phase after the rise, so
within four core cycles.

5. Partition
============

The partition's units are described in the interface specification (section
5.3). Register ``r`` of warp ``w`` lies in bank ``(r + w) mod 4`` at row
``{w, r[4:2]}``. Each bank is two ``fakeram7_64x256`` macros, one for lanes 0
to 7 and one for lanes 8 to 15, and the crossbar from banks to collectors is
bit-sliced by that lane half.

6. Memories
===========

Forty macros are placed, each behind a wrapper in the RTL. The platform
ships no usable simulation model for either, so the project's models have
the LEF's pins. Both macros have a typical timing view only, so their
delays carry a 10% derate, and every figure that depends on them is an
estimate.

==============================  ======  ===========================  ======
Macro                           Count   Wrapper                      Power
==============================  ======  ===========================  ======
``fakeregfile_128x64`` (top)    8       ``hwd_ram_1r1w_128x64``      2 mW
``fakeram7_64x256``             32      ``hwd_ram_sp_64x256``        4 mW
==============================  ======  ===========================  ======

7. Sensor
=========

The sensor is a 12 x 10 um black box. Its views are written by the project
from the data-sheet figures listed below.

============================  ==============================================
Item                          Value
============================  ==============================================
Signal pins                   M5, south edge
Supply pins                   VDD and VSS on M4, fed by own straps from M9
Outputs                       ``temp_code[7:0]`` and ``temp_valid``, 250 ps
                              after ``ref_clk``; ``droop_alert``,
                              asynchronous, held at least 20 ns
Inputs                        ``trim[3:0]`` and ``enable``, 120 ps setup and
                              40 ps hold to ``ref_clk``
Power                         0.4 mW
Halo                          5 um, free of cells and of M1 to M4 routing
============================  ==============================================

8. Scan
=======

Every register is a scan flop. Each partition has eight chains, balanced by
length and stitched by location after global placement. The top has four
chains of its own, ordered by clock domain with a lockup latch at each
change. The 32 partition chains and the 4 top chains each have their own
pair of top ports. Since the ASAP7 scan flop has an inverting output only,
chains invert.

9. Floorplan
============

9.1 Partition
-------------

The partition's outline is derived from its synthesized cells and their
growth. The standard-cell area of 3,786 um2 and the 426 um2 of the scan swap
grow by 18.5% through port buffers, timing repair, the clock tree and hold
repair, and with the taps they are to fill the specification's 56% of the
core less the macros. The north row then steps up onto its placement step,
which gave a core of 156.978 x 137.700 um (21,616 um2), within the
21,630 um2 that 56% of the frozen RTL's first routed cells gives. The
9 um and 7 um pin channels of release 1.3 make it one site wider,
157.032 x 137.700 um (21,623 um2). The routed partition of release 1.4
fills 57.9% (``make check-layout-regfile``, ``runs/release.rst``, section
30); a third outline at 56%, derived from the routed cells, did not route
(``runs/regfile_closure.rst``, section 5). Utilization counts standard cells and
taps over the core less the macros' footprints.

The macros' signal pins lie on one edge (M4), one on every track, and fill
its lower 25 um in the macro's own frame. The four lanes 8 to 15 macros form
a row along the north edge in MY, R0, MY, R0, so their pins lie next to the
band between the rows. The four lanes 0 to 7 macros form a row along the
south edge mirrored about the x axis (R180, MX, R180, MX), so that their pins
lie next to the band too, and not at the die's edge, from where every escape
wire ran the macro's full height along its pin channel. The south row stands
0.024 um off the die edge, which keeps the mirrored pins on the M4 tracks.
Each row is two facing pairs with a pin channel in each pair, 9 um in the
west pair and 7 um in the east one: the west channel also takes the write
data that cross the band from the registers by the east edge. A
7.5 um strip along the outer edge holds the ``ex_`` and ``wb_``
registers, because the macros block M1 to M4 over their whole footprint and
the 470 ps edge budget wants these registers at the pins. The two pairs of a
row stand 0.432 um apart, because abutted macros break spacing between their
own obstructions. Macros are never turned by 90 degrees. A 2.7 um halo keeps
cells off the macros' pin and back edges, and 0.54 um off the edges that
face the band.

The bank macros characterize their inputs up to 227 ps, and both levels'
constraints hold ``core_clk`` to that slew. The write data of every bank
come from cones that stay beside the write queue's registers near the east
edge, 100 to 116 um from the west banks' pins. Those nets are kept whole:
repair does not buffer them before the route ECO stage, their drivers are
sized, and each one estimated over 120 ps after global placement gets a
BUFx8 in SLVT at its driver, so that no repair buffer gathers at the mouths
of the west pin channel.

Collectors, scoreboard and selector fill the band between the rows, with the
lanes 0 to 7 logic on its south side. The ``ex_``, ``wb_`` and ``seq_`` pins
spread along the outer edge on M4 and M6 in lane order. The inner-edge pins
sit in the middle 30 um of the east edge. Each pin channel allows cells up to
15% of its area, because fuller channels blocked the macros' escape wires in
the global-route trial (``runs/regfile_groute_trial.rst``). Over the macros,
which draw 4 mW each, the M5 straps are 0.312 um wide and stand at twice
the core pitch (10.8 um), which leaves M5 to the wires that cross the rows
into the band; at the core pitch the detailed route did not close. On every
macro the strap pair nearest the pins stands 8.4 um from the pin edge,
where the pins' escapes turn onto M5 and M6 (``runs/regfile_macro_grid.rst``).

The partition's straps are derived from its outline. The M5 straps keep the
5.4 um pitch and are centred on the core. The M6 straps keep the 21.6 um
pitch from 10.8 um above the south edge and add a pair 2.4 um inside each of
the south and north edges, so that every edge of the core has a pair of each
rail near it, and no pair stands within 4 um of a macro row's band edge,
where the macros' escapes turn onto M6 (``runs/regfile_closure.rst``,
section 6). The pins keep off every M6 pair.

9.2 Top level
-------------

The die is a near-square rectangle with a vertical spine. Two partitions are
stacked on each side with a channel of 5.004 um between them, which carries
only top power. ``u_regfile0`` (south-west) and ``u_regfile1`` (north-west) are
placed in R0, ``u_regfile2`` (south-east) and ``u_regfile3`` (north-east) in MY.
The partitions' outer edges form the die's west and east edges, and each
``smN_`` port lies on its partition pin at that edge.

The spine is 42.660 um wide. It was 42.768 um, a whole number of the
macros' 0.432 um step, until the partitions grew by one site; it gave up
two sites so that the die and the spine's middle stay where they were.
Each type's four attribute-buffer macros stand as two facing pairs with a
10 um pin channel, 26.7 um wide, which leaves a strip of about 8 um on each
side for rows and for the wires to the partition pins. Global placement
keeps out of the pin channels. The sensor sits at the die's centre with a
5 um halo that holds no cells and no M1 to M4 wires. The vertex buffer lies
south of it and the pixel buffer north, each 6.48 um off the halo, so that
the wires out of the pin channels can change to M5 before the halo. The
four launch buses fan out around the halo and cross it on M5 to M7. The AXI
block, the reset synchronizers and the stream input registers lie near the
south edge, where their ports are.

A spine of 32.4 um with 3.6 um strips and an 8 um channel ran out of
vertical tracks in detailed routing. The route record gives the steps from
there to a clean route.

The table below gives the resulting sizes, from the routed top on the
partition's outline of section 9.1. The channel between stacked partitions
aims at 4.9 um, which rounds up to 4.956 um on the partitions' 0.192 um
placement step and keeps the die within the specification's 100,100 um2.

==========================  ===================
Item                        Value
==========================  ===================
Partition                   157.032 x 137.700 um
Spine width                 42.660 um
Channel between partitions  4.956 um
Die                         356.724 x 280.530 um (100,072 um2)
Aspect                      1.272
==========================  ===================

Partitions route on M1 to M6 and have their power pins on M6. The top routes
signals on M2 to M7, over the partitions on M7 only, and M8 and M9 carry
power only. The spine's M6 straps stop 1.2 um short of each partition's inner
edge, because the inner-edge pins lie on M4 and M6 tracks.

10. Port budgets
================

The outer edge of each partition takes the specification's 470 ps in each
direction, as the top's ``smN_`` ports that sit on its pins do. The inner
edge's budget is derived at the slow corner with 5% derates in the table
below.

====================================  ======  ===============================  ======
Into the partition                    ps      Out of the partition             ps
====================================  ======  ===============================  ======
spine launch register clock-to-out    100     wire from pin to spine           90
buffer into the top-level wire        70      release arbiter logic            270
wire to the pin, 150 um, 1 repeater   90      spine register setup             21
top tree against partition tree       50      tree skew                        50
derates                               15      derates                          20
total                                 325     total                            451
====================================  ======  ===============================  ======

The budgets round these up to 500 ps in and 600 ps out. The partition then
has 641 ps from each inner pin to its input register and 541 ps from each
output register to its pin, against about 150 ps needed for a buffer and a
wire. The south-edge budgets are the specification's: 650 ps for the warp
streams against ``core_clk`` and 1,060 ps for AXI against ``axi_clk``.

Hold at the outer edge has no cell at the top to mend it, because each
``smN_`` port lies on its partition pin. The top times those ports against
its own registers' mean arrival with 5% derates on about 350 ps of its own
tree and on the partition's clock-to-output, which the partition alone does
not see, so the top's hold window is about 15 ps narrower than the
partition's. The partition therefore keeps 30 ps of extra hold at its outer
outputs and 20 ps at its outer inputs (output and input minimum delays of
-30 ps and -20 ps), and the top's tree aims each partition a clock lead of
19 ps ahead of its own registers' mean, as section 11 gives.

The test ports (``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode``)
sit on the inner edge. In shift the period is 10 ns, and their budgets are
derived in the table below from the routed top's chains to the farthest
partition (``u_regfile1``), at the slow corner with 5% derates.

====================================  ======  ===============================  ======
Into the partition                    ps      Out of the partition             ps
====================================  ======  ===============================  ======
tester at the top's port              200     wire from pin to the top's       360
                                              port, 230 um, 5 repeaters
driver at the top's port              20      tester at the top's port         200
wire to the pin, 230 um, 4 repeaters  300     tree skew                        50
top tree against partition tree       50
total                                 570     total                            610
====================================  ======  ===============================  ======

The shift budgets round these up to 1,000 ps each way. The partition then
has 8,965 ps from each test input to its first flop and from its last flop
to each scan output. The minimum delays stay at 0 ps, because the hold
window does not widen with the period. In mission mode the test ports
take the inner edge's budgets.

The budgets of each edge by mode are listed below, in ps.

==================  ==================================  =====  =========  =========  ==========  ==========
Edge                Ports                               Mode   Input max  Input min  Output max  Output min
==================  ==================================  =====  =========  =========  ==========  ==========
outer               ``seq_``, ``ex_``, ``wb_``          both   470        -20        470         -30
inner               ``lnch_``, ``rel_``, ``rst_n``      both   500        0          600         0
test, func          test ports                          func   500        0          600         0
test, shift         test ports                          shift  1,000      0          1,000       0
==================  ==================================  =====  =========  =========  ==========  ==========

Flat timing of both levels judges every partition copy in each mode against
that mode's budgets, from the mean clock arrival at the copy's registers.
At the inner edge the boundary is taken at the partition's port cells, and
the shares outside and inside must both be met. At the outer edge each
``smN_`` port lies on its partition pin, so only the partition's share is
judged there, from the pin. The top's share at such a port holds no wire,
only the top's constraints. The partition's timing view times a path from
the spine by its whole length, so the top's flow holds each path from a
spine register or a scan input to an inner-edge input to the budget, less
40 ps for the spread of clock arrivals, during its repair on the global
routes.

11. Clock tree and power
========================

Each partition builds its own tree from ``core_clk`` at the middle of its
inner edge. The top's ``core_clk`` tree runs up the spine from the south edge
to the attribute buffers and the spine registers, and each partition clock
pin has a branch of its own from the port: a ``BUFx12f`` foot at the port,
a trunk up the spine repeated by the spine tree's ``BUFx12`` every 60 um,
and a ``BUFx24`` driver beside the pin. A branch is thus built of cells,
as the spine's tree is, and follows it from one corner to the other; the
unrepeated trunk of 235 um into ``u_regfile1`` had not, and came 75 ps
ahead of the spine registers' mean at SS while it was balanced at FF.

The partition's own tree slows by 1.79 times from FF to SS and a chain of
standard-threshold ``BUFx4`` by 1.94 times, so no single delay cell keeps a
branch balanced at both corners. The delays at the root of the spine's
register tree and at the foot of each branch are therefore built of two
flavours of the tree's buffers, ``BUFx4_ASAP7_75t_R`` and
``BUFx12_ASAP7_75t_SL`` (which slows least), in the numbers that bring the
pin's arrival plus the view's insertion to the clock lead before the spine
registers' mean at SS and at FF alike, within half a buffer
(``flow/cluster/clock_balance.tcl``). The clock lead is 19 ps: it is set at
FF, where hold binds, and kept at SS. The global-route stage balances the
root, the branches and ``axi_clk`` once more on the global routes, with the
clock wires' resistance and capacitance fitted by layer to extraction of a
routed top (``flow/cluster/clock_wire_rc.tcl``). With the platform's values
that estimate put the spine's registers 30 ps (SS) and 22 ps (FF) later
than extraction, and the routed copies of release 1.0 lay 11 to 36 ps after
the spine's mean at SS and 3 to 19 ps after it at FF. With the fit the
estimate is within a few ps of extraction, and the routed copies keep the
clock lead (``runs/cluster_clock_lead.rst``). A copy can still land up to
about 14 ps off the lead, since a delay cell is about 17 ps at FF and the
estimate is a few ps off.
``axi_clk`` gets its own tree near the AXI logic, delayed at its root by
the same two flavours to the core tree's latency at the spine registers at
SS and FF, because AXI and core registers exchange data every cycle.
``sns_ref_clk`` gets a small tree near the sensor.

The limits that the project's own checks hold are listed below.

=====================================================  ========
Item                                                   Limit
=====================================================  ========
partition tree (pin arrival plus insertion) against    50 ps
the spine registers' mean, at SS and FF
``axi_clk`` mean against ``core_clk`` mean at the      50 ps
spine registers, at SS and FF
=====================================================  ========

The partition's grid runs on M1 to M6 with its power pins on M6, eight
pairs derived from its outline (section 9.1). The top's grid runs M7, M8
and M9 straps and drops onto every partition's M6 straps.
The M7 straps over a partition are placed from the partition's own outline,
so every copy, mirrored or not, meets them alike. The VSS straps there are
the mirror image of the VDD straps, and each pin has a via of each rail
within 1.04 um of its ends and 0.38 um of its middle.
The package is modelled as one VDD and one VSS bump in every 50 um square,
each a 16 um pad, and the top's IR analysis is fed at those pads on M9. The
static drop of 3% per rail is shared as 2% for the top and 1% inside a
partition, because the drops of the two levels add. The sensor's supply pins
(M4) get their own stacked straps from M9, and their drop must stay under
1%.

The power used for IR analysis is listed below.

==========================  ======  ========
Source                      Count   Power
==========================  ======  ========
``fakeram7_64x256``         32      4 mW each
``fakeregfile_128x64``      8       2 mW each
sensor                      1       0.4 mW
standard cells              --      from the sustained workload's activity
==========================  ======  ========

12. Verification
================

The interface specification and the SystemVerilog reference model
(``model/hwd_ref_model.sv``) came before the RTL. The top-level testbench is
self-checking against the model, with a sequencer and an execution-lane model
for each multiprocessor and a sensor model, and was written from the
specification. Its runs, the figures they print and the review findings
they cover are listed in the design review.

The same runs pass on the synthesized and on the routed netlist of the
partition, each from three random start states and from all ones. The
bench's clocked blocks judge nothing until the run has built its
environment, because a random start can give a clock a falling edge at
time 0.

Targets that the sign-off command does not measure are held by the project's
own scripts: utilization, keep-outs, pin sides, macro orientation, channel
width, routing layers and scan chains of the placed partition
(``scripts/check_floorplan.tcl``), and, once the design is routed, sensor
halo and sensor IR drop, skew and insertion delay across levels, flat timing
of both levels with every partition copy, the scan shift simulation through
every chain and the four-state reset check.

12.1 Known weaknesses of the testbench
--------------------------------------

The mutant runs of the sign-off command (``make mutants-regfile`` and
``make mutants-cluster``) give the figures in the table below, all above
their bars.

===========  =========================  ======================
Draw         Over all modules (bar 26)  Control logic (bar 14)
===========  =========================  ======================
partition    30 of 30                   19 of 20
cluster      29 of 30                   19 of 20
===========  =========================  ======================

The survivors are listed below with the reason that no run of the bench
catches them. The bench's directed phases catch the others that short runs
had missed: operations issued at the credit limit with the lanes holding
their results (``launch_banks``), the order in which full buffers issue
(``operands``, interface section 5.3), and an idle bank and the AXI access
clock gate in scan capture (``core_reset``, interface section 3.4).

====================================  =========================================
Survivor                              Reason
====================================  =========================================
``lnch_ready`` stuck at 1             shows only at the partition's own port.
(partition, control logic)            After any core reset the first
                                      allocation comes at the spine's fourth
                                      edge out of reset, and the partition's
                                      ``lnch_ready`` has been high since the
                                      second
bit 31 of ``PIX_LAUNCHES``            needs 2^31 pixel allocations, or 2^31
                                      core cycles in scan capture
pixel queue second push at entry 6    changes no output: a second push with a
                                      pop happens only with one free pixel
                                      slot, so entry 6 is past the tail and
                                      is written before it is used
====================================  =========================================

The credit-limit phase checks the number of operations seen on ``ex_``
after each writeback that the lanes return, and every run checks that no
more than 13 operations with a destination have writebacks outstanding
(interface section 5.3).
The round-robin phase of ``operands`` holds the lanes' results until the
credit stops issue in every partition, so that all eight warps fill their
buffers, and then lets the lanes return one result a cycle. Each of the
first 16 operations on ``ex_`` after that must come from the other warp
group than the one before it, and from the warp that follows, in its
group, the one two places before it. In scan capture the AXI read data
also loads at the edge that accepts the response, so the check of
DROOP_COUNT there allows one count either way. No run reaches the case of
allocation, release and a move to the pixel type meeting on the pixel
queue with a second push (``hwd_free_queue.sv``, the second push into
entries 16 and up).

12.2 RTL freeze
---------------

The RTL is frozen at commit ``cc3c6ec`` (the scoreboard's recent destination
held when nothing issues). On that RTL the benches cover 100% of the
partition's lines and 99.4% of its branches, and 99.6% and 99.1% of the
cluster's, and the mutant runs stand at the figures above, all at or above
their bars. A later change to ``rtl/`` needs a reason from a report, a review
finding or a failing test, named in its commit message.
