.. ==========================================================================
.. regfile_macro_slew.rst  Macro inputs within their characterized slew
.. ==========================================================================

=====================================================
Run record: macro input slew, limit and placement
=====================================================

1. The limit
============

Both macro views, ``fakeram7_64x256`` (the partition's banks) and
``fakeregfile_128x64`` (the top's attribute buffers), characterize their
inputs up to 0.227 ns: that is their ``default_max_transition`` and the
last index of their input tables. The timer applies a library's default
limit to output pins only, and no constraint named the macro inputs, so
sign-off's ``electrical`` item did not judge them; release 1.2's
partition had 944 of its 2,120 bank inputs above 0.227 ns at SS on
sign-off's extraction (worst 0.714 ns, ``u_bank1.u_ram_low``
``wd_in[63]``; ``make report-macro-slew-regfile``).

An SDC limit names clocks, ports or the design, not pins. Every macro input
of both levels is timed by ``core_clk``, so ``set_max_transition 227
[get_clocks core_clk]`` in both levels' common constraints is the narrowest
form that reaches all of them (``sdc/hwd_regfile.common.sdc``,
``sdc/hwd_cluster.common.sdc``). It holds every ``core_clk`` pin, data and
clock, to 227 ps, and so costs the standard cells the band between 227 ps
and their own 320 ps.

Seen failing: release 1.2's routed partition (its release build, commit
``a3c1e3a``), read under the new constraints, with its layout session's
reference register written into the reference file by hand (section 5),
``signoff run signoff/hwd_regfile.toml --only electrical`` with an
``--out`` of its own:

====================  =========================================================
Item                  Result
====================  =========================================================
``slew/func/SS``      fail: 2,703 pins over; worst ``u_bank1.u_ram_low``
                      ``wd_in[63]`` 0.7137 ns (at most 0.227)
``slew/func/TT``      fail: 459 pins over
``slew/func/FF``      fail: 159 pins over
``slew/shift/*``      fail, as in the functional mode
capacitance, ports    pass
verdict               ``FAIL electrical 7 of 13 items passed``
====================  =========================================================

The 2,703 pins at SS are the 944 macro inputs and 1,759 standard-cell pins
between 227 and 320 ps. The top of release 1.2, read the same way by
``scripts/macro_slew.tcl`` with its own constraints, has none of its 1,168
attribute-buffer inputs above 227 ps at SS.

2. Where the drivers stood, and why
===================================

``make report-pin-hpwl-regfile`` on release 1.2's detailed placement
(``6_detail.def``): mean half-perimeter of each macro's write-data nets,
nets over 80 um, and mean distance from driver to pin (um).

==============================  ==========  ========  ==========
Macro                           Mean HPWL   > 80 um   Driver
==============================  ==========  ========  ==========
``u_bank0.u_ram_high``          116.7       250       116.7
``u_bank0.u_ram_low``           115.7       247       115.7
``u_bank1.u_ram_high``          108.9       234       108.9
``u_bank1.u_ram_low``           107.4       230       107.4
``u_bank2.u_ram_high``          52.5        0         52.5
``u_bank2.u_ram_low``           52.3        0         52.3
``u_bank3.u_ram_high``          51.4        0         51.4
``u_bank3.u_ram_low``           51.4        5         51.4
==============================  ==========  ========  ==========

The address, enable and write-enable nets serve both macros of a bank and
average 109 to 130 um of half-perimeter, with their drivers 63 to 84 um
from the pins.

Nearly every write-data pin (2,035 of 2,048) is driven by a ``NAND2x1`` of two ``OA332x1``
(``hwd_rf_bank.sv``, ``hwd_rf_wb_queue.sv``), and the drivers of all eight
macros stood at x = 120 to 124 um, by the east pin channel
(``runs/pictures/regfile_write_drivers_1.2.png``). What holds them there
is read from the netlist: the 13 inputs of each bit's cone are six data
registers (``u_launch.beat_data``, ``u_wb_queue.incoming_data`` and the
four queue entries' ``stored_data``), each shared by the same bit of all
four banks (4 to 16 loads), and seven selects of about 256 loads each; its
output is one pin. The cones sit beside their shared registers, so each
west macro bit costs one long net, where a cone at its bank would pull six
register nets across the band.

3. Trials at placement and global route
=======================================

Each trial rebuilt the partition from release 1.2's synthesized netlist
through the global route stage, at 4 threads, with the new constraints.
``groute_trial`` is the trial global route of ``flow/regfile/groute_trial.tcl``
on the detailed placement; the stage's own global route is
``global_route.tcl``, whose first route gets 100 rounds to remove overflow.

======================================  ========================  =====================================
Trial                                   Drivers of the west       Global route
                                        write data
======================================  ========================  =====================================
A. fence regions for the west banks'    HPWL 39.9 to 40.8 um      trial: 1,111.7 mm, 43,125 overflowed
cones at the channel mouth              (0 nets over 80 um)       edges; stage: failed (about 30,000)
(``REGION_BANKS="0 1"``)
B. the limit alone                      repair buffers; HPWL      trial: 913.6 mm, 608 edges; stage's
                                        36.2 to 41.2 um           first route: 4 edges left, failed
C. B, with the pin channels closed to   533 cells in the west     first route: 13 edges at the macro
cells after global placement            channel in B, none here   edges beside the channel mouth
D. C, with the last buffer of each      in strips along the       first route: 7 edges
west net held to the band's edge        band's edge
E. B, the first route allowed to end    as B                      first route 4 edges; after the repairs
congested, the closing incremental                                the incremental route: none; setup
route not                                                         +41.4 ps, hold +6.8 ps
F. E, the repairs of the global route   as B                      as E; setup +59.0 ps, hold +6.3 ps
stage at 227 ps, with no margin off it                            (functional mode: +90.1 ps)
======================================  ========================  =====================================

A brought the west drivers to their banks, but each cone's 13 inputs then
crossed the band in place of its output: 198 mm more wire and an overflow
that no later step could clear. Without the fence (B) the cones stay by
their registers, and the placement's repairs, under the new limit, put a
buffer on each long net near its macro (the drivers at the pins are then
35 to 41 um away for every bank, west and east). The overflow that is left
sits where the nets into the west banks' pins cross the macro edges beside
the west pin channel, a capacity of 1 to 12 tracks a gcell over the
macros: closing the channel to cells (C) or spreading the buffers along
the band's edge (D) moved it without clearing it. The stage's repairs
move cells and buffers, and its incremental route at the end reroutes
their nets around the congestion, which cleared it (E). F is the committed
flow: the global route stage's design repairs keep their 20% margin on the
cells' own limits but take none off the 227 ps, which is already below
320 ps less 20% (the router's design repair through the hook that
``GROUTE_REPAIR`` names in ``tools/``). With the margin (E) they aimed at
182 ps, chained buffers on the address nets, and the worst path, into
``u_bank3.u_ram_high`` ``addr_in[0]``, had +41.4 ps; without it the worst
path into a bank has +90.1 ps. The route ECO stage repairs slew on the
extracted wires with its 5% margin.

Setup at the global route stage is counted with the test inputs free, as
the flow times them; its worst paths run from ``scan_en`` (shift paths,
which the functional mode holds off). The worst functional path of F runs
into ``u_bank3.u_ram_low`` ``wd_in[165]``, +90.1 ps, against +102.5 ps for
release 1.2's global route stage.

The same report on the detailed placement of F (the run of section 4,
commit ``60c5e16``), where the nets into the macros now start at the
repairs' buffers:

==============================  ==========  ========  ==========
Macro                           Mean HPWL   > 80 um   Driver
==============================  ==========  ========  ==========
``u_bank0.u_ram_high``          41.2        0         41.2
``u_bank0.u_ram_low``           38.4        0         38.4
``u_bank1.u_ram_high``          38.3        0         38.3
``u_bank1.u_ram_low``           36.2        1         36.2
``u_bank2.u_ram_high``          39.8        0         39.8
``u_bank2.u_ram_low``           36.3        0         36.3
``u_bank3.u_ram_high``          37.1        0         37.1
``u_bank3.u_ram_low``           35.3        0         35.3
==============================  ==========  ========  ==========

The address, enable and write-enable nets then average 41.4 to 48.4 um.

4. The detailed route under the limit
=====================================

The flow of F (commit ``60c5e16``) was started as release 1.3's run from a
clean clone, at 8 threads. Its partition went through the global route
stage as F did (first route 4 overflowed edges, none after the stage's
repairs; setup +59.0 ps, hold +6.3 ps), and its detailed route did not
converge: after 20 iterations it stood at 5,493 violations (release 1.2's
route: 214 after 10 iterations and 42 after its last), most of them where more nets
asked for a region than it had tracks, at (51.8 to 56.1, 44.7 to 48.9) um, the corner of
``u_bank1.u_ram_low`` beside the mouth of the west pin channel, where the
repairs had put the buffers of the west banks' nets. The run was stopped
there. The global router's closing incremental route had reported no
overflow on the same region; only its first route, and the detailed
route, show the shortage.

Further trials, each from release 1.2's synthesized netlist, at 7 or 8
threads, judged by their detailed route against release 1.2's (43,452,
51,933, 27,297, 10,271, 5,282, 2,975, 1,716, 1,187 violations over its
first eight iterations):

======================================  =================================  ==================================
Trial                                   First global route                 Detailed route
======================================  =================================  ==================================
G. the stages before the detailed       29 overflowed edges after 100      21,881 after 6 iterations, 13,987
route held to the cells' 320 ps on      rounds (the placement differs      after 8; stopped
``core_clk`` (the macros too), the      from release 1.2's: 17,315 um2
route ECO stage at 227 ps               placed against 17,183)
H. the placement and tree stages at     29 edges                           43,352 after 11; stopped
320 ps, the global route stage at 227
I. the stages before the detailed       converged (as release 1.2's)       stopped for J's result
route with no macro limit (1,000 ps),
the route ECO stage at 227 ps
J. I's route ECO stage alone, on        --                                 2,790 slew violators on extracted
release 1.2's routed partition                                             wires; its repair resized 2,216
                                                                           cells and added 2,326 buffers,
                                                                           and the incremental route
                                                                           stood at 105,031 violations
                                                                           after 6 iterations; stopped
K. F, with the last driver of each      1 edge                             4,004 when it ended after 22
west input legalized into strips                                           iterations; route ECO stage: setup
along the band's edge                                                      +71.9 ps (flow), hold +4.9 ps, 40
(``PIN_DRIVER_ROWS=8``)                                                    slew violators before its rounds,
                                                                           then 877 to 601 faulty nets over
                                                                           eight rounds; stopped in round 9
L. F, with the estimates before the     1 edge; setup -39.0 ps at the      stopped at its start
global route priced at M4's wire        global route stage
values in place of the platform's
M. F, with the west pin channel 9 um    3 edges; setup -137.7 ps           stopped at its start
and the east one 7 um (same outline)
======================================  =================================  ==================================

A last trial, N, limited the placement stage's setup repairs to steps
that change a few cells at a time, so that they would not buffer the
design's nets anew: its global route stage ended at -39.7 ps and its
detailed route at 83,099 violations after 4 iterations; stopped.

L and M lost setup on the launch paths into the west banks
(``u_launch.beat_warp[1]`` to ``u_bank0.u_ram_high``, and
``u_launch.beat_number[0]`` to ``u_bank1.u_ram_low``), against +59.0 ps
for F, and were not routed.

None closes. The shortage is at the west pair's pin edges, which the
detailed route of every release has found tightest (release 1.1 and 1.2:
most of the 85 violations of their detailed route's report lay there), and
the limit adds to it from
both sides: the repairs put one or two buffers on each of the 1,000 long
nets into the west banks, and they also buffer or size the standard
cells' pins between 227 and 320 ps, 1,386 of them at the placement's
estimate (1,759 at sign-off in release 1.2's layout), which the clock-wide
form of the limit cannot spare. Repairing all of them at once on a routed
partition (J) breaks its routes. Not tried: other macro orientations or
pin edges, a wider west channel with the timing of M repaired, and
repairs that size the cones' drivers before they buffer.

5. The reference register of the port budgets
=============================================

The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``). In release 1.2 the partition's layout session, which
wrote the hand-off SDC, picked ``u_crossbar_high.ex_opa[28]``, and the
hand-off check's session on the hand-off netlist picked
``u_crossbar_high.ex_opb[132]``: registers whose distances from the mean
rank differently at a fraction of a picosecond, so the two SDCs differed
by 1.176 ps on port paths and the check failed. Now the clock tree stage
of each level picks the register once, on the built tree with estimated
wires, and writes its clock pin to ``RESULTS/clock_reference.tcl``; every
later session (the layout's later stages, the views, the hand-off SDC and
its check, sign-off, flat timing) reads the pin from that file through
``sdc/hwd_clock_reference.tcl``, which stops the session when the file is
missing, lacks the clock or names no pin of the design
(``make clock-reference-bad-case``). The file is generated and not
committed.

Checked on release 1.2's layouts: both levels' routed databases and views
of its release build, read under the current constraints with a
reference file that names the register each layout session of that
release had picked (``u_crossbar_high.ex_opa[28]`` for the partition;
``u_spine.g_bus[0].u_bus.lnch_beat[0]``, ``u_ctrl.u_axi.droop_count[5]``
and ``u_ctrl.u_sensor_if.sns_trim[1]`` for the top's three clocks, written
by hand for this check), the hand-off SDCs written again and compared by
the hand-off check of ``make handoff`` (its 1 ps tolerance unchanged):

========================  ==========================================  ==========
Check                     Flow and hand-off SDC, worst slack          Verdict
========================  ==========================================  ==========
partition, func           setup 75.301 / 75.301 ps, ports 177.033 /   PASSED
                          165.813 ps, hold 6.604 ps, differences 0
partition, shift          setup 8,649.354 ps both, hold 6.604 ps,     PASSED
                          differences 0
top, func                 setup 98.409 ps both, outputs 201.075 ps,   PASSED
                          hold 5.068 ps, differences 0
top, shift                setup outputs 8,711.255 ps both, hold       PASSED
                          5.068 ps, differences 0
========================  ==========================================  ==========

In release 1.2 the partition's two checks and the top's shift check missed
by 1.176 and 1.231 ps. Sign-off's timing items (``slack``, ``clocks``,
``sdc``, ``constrained``, ``exceptions``) on the same partition, read with
the fixed reference, passed (``--only timing`` with an ``--out`` of its
own; its ``electrical`` item failed on the slew limit, section 1).

6. Pictures
===========

- ``runs/pictures/regfile_write_drivers_1.2.png``: release 1.2's detailed
  placement, with the 1,044 drivers of the west banks' write-data, address,
  enable and write-enable pins highlighted (``make
  driver-picture-regfile`` with ``DRIVER_DEF`` set to that build's
  ``6_detail.def``): they stand in the east half of the band.
- ``runs/pictures/regfile_write_drivers.png``: the same for F's detailed
  placement (section 4's run, commit ``60c5e16``): the drivers are the
  repairs' buffers, gathered at the band's edges beside the mouth of the
  west pin channel and in the west half of the band.

7. Where the room goes under the limit
======================================

The trials of section 4 all ended at the west pin channel. The counts
below compare release 1.2's build with F's (commit ``60c5e16``), both from
the same synthesized netlist, read from their logs and DEFs.

==========================================  =====================  =====================
Figure                                      Release 1.2            F, under the limit
==========================================  =====================  =====================
free area for cells at global placement     7,192.6 um2            7,192.6 um2
placement's own repair (timing-driven)      +402.4 um2 (+8.2%)     +947.4 um2 (+19.3%),
                                                                   then -57.5 um2
density the placement needs                 0.739                  0.806
cells and taps after the global route       5,085.7 um2            5,432.1 um2
stage
of them rebuffer cells                      3,420 (298.0 um2)      6,910 (558.9 um2)
of them slew repair buffers                 83 (8.0 um2)           315 (30.2 um2)
of them logic                               1,989.5 um2            2,057.3 um2
of them hold cells                          3,518 (239.3 um2)      3,408 (237.5 um2)
rebuffer cells at x 40 to 60 um (the        440                    1,399
west channel and its mouths)
drivers of the bank inputs there            NAND2x1 1,071,         rebuffer INVx1 626,
                                            NAND2x2 910            INVx2 423, INVx4 220,
                                                                   BUFx3 211, ...
routes over 115% of what the detailed       11,395 after the       18,071 after the
route fills (the router's GRT-9012          first route, 17,518    first route, 25,434
estimate, in tracks)                        at the stage's end     at the stage's end
detailed route                              42 at its end          5,493 after 20
                                                                   iterations, stalled
==========================================  =====================  =====================

The limit costs about 350 um2 of cells, 7% of the standard cells, most of
it in the placement's own repair, whose rebuffering of the long nets into
the banks (inverter pairs at the west channel's mouths) doubles the
rebuffer cells; the outline and its free area stay those of the
specification's 56%. The data flow sets the long nets: the four write
queue entries' data registers (``u_wb_queue.entry[].stored_data``, 2,048
flops) stand at x = 78.5 to 155.5 um, mean 120.9, and the launch beats at
x = 154 um, beside the spine's launch ports, while the crossbars that take
every bank's read data (2,048 flops) stand at x = 0 to 76 um, mean 20 to
44; the write data of banks 0 and 1 cross the band westward, as the read
data of banks 2 and 3 cross it eastward. The router's estimate of routes
over what the detailed route fills, at the end of the global route stage,
foretold each detailed route below: 17,518 tracks in release 1.2 (closed),
25,434 in F (stalled at about 5,000), about 60,000 and more in the trials
below (50,000 to 100,000).

8. Trials after the release attempt
===================================

Each from the synthesized netlist of section 4, judged at the end of the
global route stage ("first" and "end": the router's estimate above, in
tracks; setup at SS with the test inputs free) and, where it went on, by
its detailed route. The flow's global route stage gave the same figures at
5 and 8 threads (F: 18,071 and 25,434 tracks, the same slacks).

======================================  ==============================  ==================================
Trial                                   Global route stage              Detailed route
======================================  ==============================  ==================================
O. one BUFx8 at the driver of each      576 of 2,112 nets estimated     82,592 after its first iteration,
bank input net estimated over 182 ps,   over 182 ps on the stitched     50,093 after 9, and the router
dont_touch (``MACRO_DRIVERS=1``,        placement; first 18,622, end    rested (two starts without gain);
``macro_drivers.tcl``; commit           61,137 (9 edges short); setup   stopped
``c303fb0``, clean clone, 8 threads)    -150.6 ps after the stage's
                                        repairs; 17,961 um2
P. keep-outs in the band at the west    188.2 um2 kept out; first       219,904 after its first iteration,
channel's mouths, 4 um west to 12 um    17,792, end 62,424 (61 edges    71,395 after 8; stopped
east of the channel, 4 um deep          short); setup met
(``MOUTH_KEEPOUT``, commit
``e575164``, clean clone, 7 threads)
Q. P at 4 um west, 20 um east, 5 um     320.1 um2; first 18,659, end    98,626 after 8; stopped
deep (commit ``034c6ec``)               74,625 (51 edges short)
R. global route layer adjustments in    end 18,438, 37,649 and 39,420;  not run
the stage: 0.15 on M2 to M6; 0.10 on    overflow left (13,843, 39,366
M2 and M3 with 0.25 above; 0.4 on M4    and 3,162 tracks); setup 0,
to M6 at the west mouths alone          -73.0 and -9.5 ps
S. a full global route after the        end 18,718, 5 edges short; the  not run
stage's repairs, in place of the        stage stopped on the overflow
incremental one
S'. S, the full route allowed to end    end 18,736, no edge short;      45,503, 68,105, 29,490, 12,444,
congested (``GROUTE_REROUTE=1``)        setup -1.1 ps                   6,655, 4,866, 4,894, 2,048, then
                                                                        3,200 to 4,200; 4,155 when it
                                                                        ended after 23 iterations
T. the placement's routability aim      first 17,935, 23,067 and        not run
at 0.9 and 0.8 of capacity, and cells   19,055; end 60,837, 65,899 and
swelling faster (coefficient 3, up to   58,803; setup -90.0, -86.0 and
4 times)                                -128.4 ps
U. setup repair keeping the slew        first 20,184, 18,433 and        with S': 43,013, 69,883, 30,537,
buffers (no buffer removal at the       19,522; end 27,914, 24,063      12,442, 6,056, then 3,400 to
placement), adding no buffers (every    and 23,740; setup met           4,500 (3,745 after 18)
stage), or both
V. no netlist change inside the global  placement density 0.683; first  not run
placement; with the pin channels        77,275 (1,738 edges short at
closed to cells too                     the foot of the west channel,
                                        49.0, 9.1 um), -297.5 ps;
                                        closed: 60,453 (1,708 short),
                                        -211.3 ps
W. the outline at 54% (21,954.9 um2,    free area 7,530.5 um2, density  with S': the stage ended at
139.860 um high, 339 um2 over the       0.762; first 12,820, end        22,896 tracks (3 edges short),
limit of 21,630 um2)                    60,543 (incremental), setup     -69.1 ps; 48,595, 73,318, 35,268,
                                        -50.6 ps                        17,057, 11,418; stopped
X. S' with the west pin channel 9 um    first 16,486, end 26,047 (16     60,607, 93,825, 55,750, 32,982,
and the east one 7 um (as M)            edges short); setup -36.7 ps    21,220, 14,003, 9,821, 10,110;
                                                                        stopped
Y. S' with the banks turned so that     free area 7,249.6 um2, density  not run
u_bank0 faces the outer strip, u_bank1  0.795; first 33,313 (721 edges
and u_bank2 share one channel in the    short at the outer strip, 8.0,
middle and u_bank3 faces the east       99.2 um), end 35,235 (800
edge (157.410 um wide, 45 um2 over the  short); setup -102.9 ps
limit)
======================================  ==============================  ==================================

With the west channel at 10 um and the east one at 6 um the clock tree
stage found no free site for the macros' clock buffer in the east channel.
S' with set_effort high on the detailed route alone, and S' with another
router seed, repeated S' (3,654 after 17 iterations; 3,667 after 18).

``finish_route``, the router's mending step, run on F's routed partition,
left 5,509 markers (5,493 before). At 52% the power grid's clearance check
stopped the outline (an M6 pair 0.34 um from a macro edge).

Neither the buffers by the pins (F), nor a strong driver at the cone (O),
nor keep-outs (P, Q) closed the west mouths, and every change to the
placement's repairs or aims (T, U, V) left the band as full or fuller; a
wider west channel (X) and banks turned toward the middle (Y) moved the
crowding, to the channel's mouth and to the outer strip, without clearing
it. A
full route after the stage's repairs (S') brought the stage's end back to
the level of release 1.2's (18,736 tracks against 17,518) and took the
detailed route nearer release 1.2's for five iterations, but it stalled at
about 4,000 violations. With the outline's free area 4.7% larger (W) the
first route asked for 12,820 tracks, near release 1.2's 11,395, and the
partition's utilization at the global route stage was 56.3%, the
specification's figure; but the stage's repairs, from -103.2 ps on the
first route's wires, filled it again (22,896 tracks with S'), and its
detailed route fared worse than S' on the specification's outline. That
outline is over the limit of 21,630 um2 and was a trial only.

9. Strong drivers at the cones, held nets
=========================================

Every trial above that buffered the nets into the west banks near their
banks stalled at the west pin channel, and section 7 showed that the
placement's repair spent most of its added area on those nets. The
estimate on a trial's global placement also showed why the placer's repair
had buffered them: the cone's NAND2 drives 110 um within 227 ps only when
it is strong. With the bank input nets held from the global placement's
repair (dont_touch on the nets, not on their drivers), the repair sized
the cones' NAND2x1 to NAND2x2 in LVT and SLVT, and a 110 um net into
``u_bank0.u_ram_high`` ``wd_in[61]`` (27.8 fF) was estimated at 181 ps.
So the nets now keep release 1.2's topology, from the cones by their
registers straight into the channel, and only their drivers change.

Each trial below ran from the synthesized netlist through the global route
stage at 4 threads (about two minutes). "First" and "end" are the router's
count of tracks over 115% of what the detailed route fills (GRT-9012)
after the stage's first route and at its end, setup is at SS with the test
inputs free, and the bank input slews are those of the global routes
(``make report-macro-slew-groute-regfile``, which also counts the pins over
188 ps, the limit less sign-off's extraction excess of up to 21%).

======================================  ========================  ==========================
Trial                                   Global route stage        Bank inputs (2,112)
======================================  ========================  ==========================
Z1. nets held in the global placement   first 20,121, end         --
alone, BUFx8 at the driver over 182 ps  23,571; setup -89.3 ps
(130 nets), then released               (later repairs put
                                        inverter pairs on them)
Z2. Z1, the nets held up to the route   first 14,578, end         258 over 227 ps, worst
ECO stage                               19,488; setup +31.3 ps    312.7 ps
Z3. Z2, a buffer at the driver of each  first 13,431, end         15 over 227 ps, 131 over
net over 120 ps: BUFx8 SLVT (953)       16,683; setup +78.7 ps    182 ps, worst 294.7 ps
Z3 with BUFx12f SLVT                    first 13,587, end         14 over, worst 296.5 ps
                                        19,592; +34.8 ps
Z4. Z3, nets over 100 um (721) with     first 17,825, end         none over, worst 217.8 ps
their buffer 45% of the way along the   21,477; +75.9 ps
band (BUFx6f SLVT: 18,436, 24,825)
Z4 at 120 um (329 nets) and 135 um      first 16,638 and 15,225,  5 and 18 over, worst 269.4
(76 nets)                               end 21,637 and 19,180     and 493.3 ps
Z5. Z3, the buffer at the driver pin    first 14,593, end         --
(the committed form)                    17,799; +67.2 ps
Z6. Z5 with a full global route after   end 14,127; +56.6 ps      7 over, worst 436.2 ps
the stage's repairs (S')
Z7. Z5 with the west pin channel 9 um   first 12,010, end         16 over, worst 255.7 ps
and the east one 7 um                   14,975; +52.7 ps
Z8. Z7 with S' (the flow of commit      first 12,010, end 14,975  8 over 227 ps, 78 over
``4784340``)                            and 11,233 after the      188 ps, worst 276.2 ps
                                        full route; +32.8 ps      (``u_bank1.u_ram_low``
                                                                  ``wd_in[177]``)
======================================  ========================  ==========================

Buffers along the band (Z4) met the limit on the global routes but put a
column of 300 to 700 buffers into the middle of the band, and its
estimate rose again. Buffers at the drivers (Z3, Z5) gave the lowest
figures of any trial on the specification's outline, below release 1.2's
17,518.

Detailed routes, at 7 threads (release 1.2's: 43,452, 51,933, 27,297,
10,271, 5,282, 2,975, 1,716, 1,187 over its first eight iterations, 42 at
its end):

======================================  ============================================================
Trial                                   Detailed route
======================================  ============================================================
Z5                                      35,219, 40,733, 15,485, 6,778, 5,317, 3,670, 3,275, then
                                        2,400 to 2,800 up to iteration 18; stopped. 2,674 in the
                                        last report, most in the west channel's mouths
                                        (x 40 to 60 um, y 40 to 50 and 80 to 90 um)
Z7                                      34,240, 41,486, 11,250, 3,939, 3,041, 1,729, 1,194, 852;
                                        stopped for Z8
Z8                                      31,659, 37,383, 6,781, 2,533, 2,000, 889, 603, 494, 233,
                                        265, 141, then 71 to 106; 150 left after 18 iterations
                                        (22 minutes), 30 of them at (50, 50) um and 26 at (40, 80)
======================================  ============================================================

Z8's route ECO stage released the held nets and repaired on its
extracted wires:

==============================  ==========  ==========  =====================
Point                           Setup (SS)  Hold (FF)   Slew violators
==============================  ==========  ==========  =====================
before the first round          +30.5 ps    +7.9 ps     108
after round 2 (80 faulty nets   -65.8 ps    +8.0 ps     30
routed again)
after round 3 (repair)          +70.7 ps    +8.0 ps     0
==============================  ==========  ==========  =====================

It ended with no router fault after three rounds, one of them a repair,
and no electrical violator on the flow's extraction. The route stage's
setup is the flow's estimate, which reads about 25 ps later than sign-off.

The drivers stay where release 1.2's stood: the half-perimeter of the
west banks' write data is 106.9 to 116.3 um on Z8's detailed placement
(``make report-pin-hpwl-regfile``), against 107.4 to 116.7 um in release
1.2 and 35.3 to 41.2 um in F. This departs from bringing the drivers to
their banks: every trial that did so (A, F, K, O) stalled in the west
channel's mouths, and the limit is met here by the strength of the driver
at the cone instead. The picture of Z8's placement with the west banks'
drivers highlighted is ``runs/pictures/regfile_write_drivers_1.3.png``
(``make driver-picture-regfile
DRIVER_PICTURE=runs/pictures/regfile_write_drivers_1.3.png``).
