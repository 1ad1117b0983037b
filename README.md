# Hillsborough-WD

Hillsborough-WD (`hwd_cluster`) is the warp dispatch and register-file cluster
of a laptop graphics processor, in ASAP7 at 850 MHz. A spine at the top level
assembles vertex and pixel warps of 16 threads into two attribute buffers of
four `fakeregfile_128x64` macros each, allocates one of 32 shader slots from
two free queues with a demand-driven, pixel-biased rebalance, and launches
each warp over its partition's 256-bit bus. The register file of each of the
four multiprocessors is the hardened partition `hwd_regfile` (eight
`fakeram7_64x256` macros in four banks, scoreboard, warp selector, operand
collectors), placed four times with the east pair mirrored. The analog team's
droop and thermal sensor sits at the spine's centre, and the registers are on
AXI4-Lite at 425 MHz.

<img src="runs/pictures/cluster_routed.png" width="420" alt="Top level routed: four partitions, spine with attribute buffers and sensor">

## Release 1.2

Release 1.2 is commit `a3c1e3a`. A clean clone with an empty `build/` and
the lock beside it ran `make signoff SIGNOFF_FLAGS=--record`, then
`signoff run --release` on the partition and, once that had ended, on the
top, and beside those the project's own checks and `make handoff`
(`runs/release.rst`). The clone started at commit `e0d6ef9` and was
checked out at `a3c1e3a` once the partition's detailed route had ended;
the two differ, among the files of the layout, only in the partition's
route ECO stage, so make found every earlier stage up to date by content.
Both levels are routed to GDS on the specification's outlines, the
partition in 156.978 x 137.700 um (21,616 um2) and the top in 356.724 x
280.530 um (100,072 um2), with no router fault, DRC or LVS fault.

The partition is signed off: its whole sign-off ends SIGNOFF PASS with 28
checks passed, the lock among them, and its `signoff run --release` ends
SIGNOFF PASS with 29 checks passed. Its route ECO stage now repairs
timing and limits on extracted wires after its fault rounds (`runs/regfile_route_eco.rst`), and its setup
at SS is back to +101.3 ps, from +18.0 ps in release 1.1.

The top is not signed off, and is open only on its two `tool:` items: its
whole run ends SIGNOFF OPEN (27 checks passed; open: `parasitics`,
`electrical`), and its `signoff run --release` ends SIGNOFF FAIL (28 passed; failed:
`parasitics`, `electrical`), as a run that allows nothing open must.
`slack`, which failed in release 1.1 on the partition view's minimum
period, passes, and the top's own worst setup is +100.4 ps at SS, from
+46.8 ps: in release 1.1 the partition's route ECO round had lengthened a
net on the `wb_data[35]` input path (87 ps), which the top's budget paths
read in the partition's view, and the clock lead that release 1.1 restored
takes the rest from the partitions' input paths, as the specification's
plan asks (`runs/regfile_route_eco.rst`, section 5). Every open
item stands below, and the `tool:` items in `signoff/pending` with their
figures and reasons. Of the project's own checks, all pass in the release
run but the partition's utilization (pending) and `make handoff`, whose
checks of the partition's hand-off SDC (both modes) and the top's (shift
mode) miss their 1 ps tolerance by up to 0.231 ps (below).

Releases 1.1 (commit `0b921f7`) and 1.0 (commit `ec7805b`) stay buildable
from their commits, and their records are kept in `runs/release.rst`. The
RTL is frozen at commit `cc3c6ec` (`doc/specification.rst`, section 12.2).

## After release 1.2

The commits after release 1.2 work toward a release 1.3, which is not cut:
the partition does not yet close its detailed route under the macros'
slew limit below. Release 1.2 (commit `a3c1e3a`) stays the signed-off
layout, and the figures of the targets table are its own.

- **Macro input slew, judged by sign-off.** Both macro views characterize
  their inputs up to 0.227 ns, and the timer applies a library's default
  limit to outputs only, so nothing held the macro inputs. Both levels'
  constraints now set `set_max_transition 227` on `core_clk`, the
  narrowest form that reaches every macro input; it holds every
  standard-cell pin of that clock to 227 ps too, in place of the cells'
  own 320 ps. Under it, release 1.2's routed partition fails sign-off's
  `electrical` item with 2,703 pins over at SS (944 of them macro inputs,
  worst 0.714 ns at `u_bank1.u_ram_low` `wd_in[63]`); release 1.2's top has
  none of its 1,168 attribute-buffer inputs over (`make report-macro-slew`).
  The west banks' write data were driven from 107 to 117 um away because
  each bit's cone of 13 inputs stays beside the registers that all four
  banks share; fencing the cones at their banks cost 198 mm of wire and
  overflowed global routing, so the placement's repairs now buffer those
  nets near their banks (35 to 41 um from the pins). The detailed route of
  the partition then did not converge: the run started as release 1.3's
  stood at 5,493 violations after 20 iterations at the corner of
  `u_bank1.u_ram_low` beside the west pin channel, and the further trials
  did not close either (`runs/regfile_macro_slew.rst`, sections 4 and 8:
  a strong buffer at each cone, keep-outs at the channel's mouths, the
  placement's aims and repairs, a full global route after the repairs).
  The limit costs about 350 um2 of standard cells (7%, mostly the
  placement's rebuffering of the long nets into the banks) on the
  specification's outline, whose free area for cells is 7,193 um2: the
  placement needs a density of 0.806 where release 1.2's needed 0.739
  (section 7). A trial outline with 4.7% more free area (21,955 um2, over
  the 21,630 um2 limit) brought the first global route back to release
  1.2's level. A build from the current commits therefore stops in the
  partition's detailed route or its route ECO stage.
- **One reference register for the port budgets.** The clock tree stage of
  each level picks the register nearest the mean clock arrival once and
  writes it to the level's `clock_reference.tcl`; every later session
  reads it (`sdc/hwd_clock_reference.tcl`, bad cases in `make test`). On
  release 1.2's layouts, read again with the registers their layout
  sessions had picked, the hand-off SDC checks of both levels in both
  modes pass with no difference on any path, where three of them missed by
  up to 1.231 ps.
- **The route ECO stage repeats.** Run twice at four threads on release
  1.2's routed partition, it gave the same rounds and byte-identical
  layouts. The difference between releases 1.1 and 1.2 (0 against 443
  faulty nets after the same round) was the stage's: release 1.1's
  extracted the wires before that round, and the stage does so again
  (`runs/regfile_route_eco.rst`, section 6).

## Targets and results

The table gives each target of the specification against the figure of
the release run (`runs/release.rst`), which also compares every figure
below with the run. The macros have typical-only timing views, so every
timing figure is an estimate. Sign-off figures of the release run are in
`runs/signoff.csv`.

| Target | Specification | Measured in the release run | Run |
|---|---|---|---|
| Core clock, partition | 850 MHz (1.176 ns) | sign-off: setup +101.3 ps (SS), hold +6.5 ps (FF) | `make signoff-regfile` |
| Core clock, top | 850 MHz | sign-off: setup +100.4 ps (SS), hold +5.8 ps (FF); flat over both levels and every partition copy: setup +101.3 ps (SS), hold +5.9 ps (FF) | `make signoff-cluster`, `make timing-flat` |
| AXI clock | 425 MHz (2.352 ns, aligned) | met at sign-off; AXI-to-core skew flat +3.7 ps (FF), -6.6 ps (SS), limit 50 ps | `make timing-flat` |
| Sensor reference clock | 100 MHz, asynchronous | bounded crossings, `crossings` passes | `make signoff-cluster` |
| Partition port budgets | the team's (spec. section 10) | every row of every copy met in functional mode at both corners and in shift mode | `make timing-flat` |
| Clock levels (partition tree against the spine's mean) | within 50 ps at SS and FF | copies 1.9 to 7.9 ps ahead of the spine registers' mean (SS), 9.2 to 12.1 ps ahead (FF) | `make check-layout-cluster` |
| Clock lead (spec. section 11) | 19 ps ahead of the spine's mean | routed copies 9.2 to 12.1 ps ahead at FF, within 9.8 ps of the lead (`runs/cluster_clock_lead.rst`) | `make check-layout-cluster` |
| Scan chains | 8 per partition, 4 at the top | 8 of 730 and 731 flops; 4 at the top (26, 728, 728, 729); all 36 shift through | `make scan-cluster` |
| SLVT share | at most 32% of cells | 0.9% (partition), 2.7% (top's own), 1.2% (whole) | `make check-slvt-cluster` |
| Partition utilization | 56% | 55.5% routed on the 56% outline; pending | `make check-area-regfile` |
| Partition outline | at most 21,630 um2 (56%) | 156.978 x 137.700 um, 21,616 um2 | `make check-floorplan-regfile` |
| Top outline | near-square, at most 100,100 um2 | 356.724 x 280.530 um, 100,072 um2, aspect 1.272 | `make check-floorplan-cluster` |
| Channel between partitions | at most 10 um | 4.956 um | `make check-area-cluster` |
| Cells as placed | about 115,000 | 142,492 (4 x 32,138 partition, 13,940 top), against 104,923 at synthesis; taps excluded | `make cells-regfile cells-cluster` |
| Sustained launch interval | at most 16 cycles | 16.0 | bench `test=workload` |
| Allocation to first register write | at most 6 cycles | 4 | bench, every run |
| Droop alert to allocation halt | at most 4 cycles | 3 | bench `test=droop` |
| Static IR drop, partition | 1% share of 3% | 0.89% (VDD, 6.3 mV), 0.90% (VSS, 6.3 mV) | `make signoff-regfile` |
| Static IR drop, top | 2% share of 3% | 1.67% (VDD, 11.7 mV), 1.62% (VSS, 11.3 mV), at attribute-buffer macros | `make signoff-cluster` |
| Static IR drop at the sensor | 1% | 0.66% (VDD), 0.49% (VSS) | `make check-sensor-ir-cluster` |
| Sensor halo | no cells, no M1 to M4 wires | clean | `make check-halo-cluster` |
| Routing, partition | zero DRC | 0 router faults after five route ECO rounds (one of them a timing repair), DRC and LVS pass | `make signoff-regfile` |
| Routing, top | zero DRC | 0 router faults after the detailed route (no ECO round), DRC and LVS pass with the partition's GDS merged | `make signoff-cluster` |
| Coverage | 90% lines and branches | partition 100% and 99.4%, cluster 99.6% and 99.1% | sign-off `coverage`, also in CI |
| Mutants | 85% of 30, 70% of 20 | partition 100% and 95%, cluster 96.7% and 95% | sign-off `mutants` |

The specification planned about 115,000 cells (26,000 per partition and
11,000 at the top). The release layouts place 142,492 with the sizing
parameter `COLLECTOR_ENTRIES` at 1, the lowest value the design accepts, so
the estimate is exceeded at the smallest setting; nothing was padded or cut
(`doc/specification.rst`, section 1, gives the cells by origin).

## Using the repository

The project needs the installed sign-off command `signoff`, OpenROAD,
OpenSTA, Yosys, Verilator and KLayout, and the team's synthesis, layout,
simulation and equivalence tools. The commands that name those tools live
in `tools/`, whose README gives their versions and the step each one runs.
The ASAP7 platform is read from the installed flow scripts
(`/opt/orfs/flow/platforms/asap7`).

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs, three at a time (about 10 minutes on 15 cores): bench, coverage and mutants of both levels under `signoff`, both flows through placement (the top on the placed partition's views) with their checks, equivalence, floorplan checks, early sign-off, and the bad cases of the project's own checks |
| `make signoff` | every level from the RTL to its whole sign-off: partition, its hand-off views, top |
| `make final-regfile`, `make views-regfile` | partition routed to GDS, and its views one corner a session |
| `make final-cluster` | top level routed to GDS on the routed partition's views, with its picture |
| `make signoff-regfile`, `make signoff-cluster` | whole sign-off of one level (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make check-layout-regfile`, `make check-layout-cluster` | the project's own layout checks (utilization, channels, SLVT, sensor halo, sensor IR, `smN_` ports, clock skew across levels) |
| `make timing-flat` | flat timing of both levels with every partition copy, block budgets and the AXI-to-core skew |
| `make scan-regfile`, `make scan-cluster` | scan shift simulation through every chain of the routed netlists |
| `make reset-x-regfile`, `make reset-x-cluster` | four-state reset check of the RTL and the synthesized netlists |
| `make bumps-cluster` | regenerates the package bump feed points of the top's IR analysis |
| `make handoff` | the views of both levels and the sensor for integration, in `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS and FF, plain SDC of each mode), with the check that each SDC gives the flow's worst slack |
| `make pin-order` | the pin tables of both levels from their routed layouts, in `doc/pins/` |
| `make report-macro-slew` | the slew at SS of every macro input of both levels on their sign-off extractions, against the macros' 0.227 ns tables (a report; sign-off's `electrical` is the check) |
| `make report-pin-hpwl-regfile` | half-perimeter and driver distance of the nets into each bank macro on a placed or routed DEF (`HPWL_DEF`) |
| `make driver-picture-regfile` | the placed partition with the drivers of the west banks' inputs highlighted (`DRIVER_DEF`, `DRIVER_PICTURE`) |

`build/` holds every generated file and may be a link to a cache folder. A
stage reruns only when the content of its inputs changes. `tests/cases/`
holds the small hand-written bad inputs that each of the project's own
checks is seen to fail on.

Two items of the top's sign-off are beyond what the command can judge and
stay in `signoff/pending` with reasons that begin with `tool:`; both were tried again with `signoff` 1.6d, last on release 1.2's top after these commits, with the same result. Each
`smN_` port lies on its partition pin at the die edge, so the command finds
no buffer at the port (`port_buffers`) and no extracted wire on its net
(`parasitics`). `make check-port-buffers-cluster` and `make timing-flat`
stand in for both.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the block specification: design, clocking, resets, floorplan, budgets, clock tree and power, scan, verification |
| `doc/interface.rst` | ports, protocols and registers, with the outcome wherever requests meet |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `doc/integration.rst` | integration notes: clocks, resets, neighbours' budgets, power and bumps, keep-outs, the sensor and its hand-off views, scan chains |
| `runs/release.rst` | the release 1.2, 1.1 and 1.0 runs: verdicts, the project's own checks, and every README figure against the run |
| `runs/index.rst` | table of implementation runs, each with its record |
| `tools/README.rst` | the team's tools, their versions and steps |

## Open items

The items that `signoff/pending` holds are listed first, with their
figures; the others follow.

- **Top `parasitics` and `electrical:port_buffers`**: `tool:` items, as
  described above, tried again with `signoff` 1.6d with the same result;
  `make check-port-buffers-cluster` and `make timing-flat` stand in.
- **Macro input slew; release 1.3 not cut** (the largest gap): release
  1.2's partition has 944 bank inputs over the macros' 0.227 ns at SS (worst
  0.714 ns), which sign-off now judges and fails (2,703 pins with the
  standard cells between 227 and 320 ps). Under the limit the partition's
  detailed route has not closed on the specification's outline: the run
  started as release 1.3's (commit `60c5e16`) stalled at about 5,000
  violations at the west pin channel's mouth. Trials that repaired to the
  cells' 320 ps before routing, repaired on the routed partition (2,326
  buffers at once, 105,031 violations), held the buffers in strips along
  the band (4,004 violations, its route ECO stage stalled at about 600
  faulty nets), widened the west channel within the outline (-137.7 ps
  at the global route), drove each bank input from a BUFx8 at its cone
  (50,093 violations), kept the channel's mouths free of cells (71,395),
  changed the placement's routability aims and repairs (about 60,000
  tracks over what the detailed route fills, against 17,518 in release
  1.2), or routed the whole design again after the global route stage's
  repairs (4,155 violations when its route ended) did not close either
  (`runs/regfile_macro_slew.rst`, sections 4, 7 and 8). The limit's
  repairs need about 350 um2 more than the 7,193 um2 that the outline
  leaves for cells; the write data of the west banks and the read data of
  the east banks cross the band, since the write queue stands east and
  the crossbars west. Banks turned so that two of them share a middle
  channel crowded the outer strip instead (721 gcell edges short). Not
  tried: a floorplan that brings the write queue and the crossbars to
  both pairs of banks, and a larger outline carried through the detailed
  route without the global route stage's repairs filling it again. A build
  from the current commits stops in the partition's detailed route or
  route ECO stage.
- **Partition utilization**: 55.5% routed in release 1.2 (pending there).
  Under the slew limit the placed partition stands at 55.9% and reaches
  59.3% at the global route stage on the same outline, above the
  specification's 56%, so the pending rows are gone; no routed layout of
  the current flow exists to measure it.
- **Clock lead, narrowly kept**: the clock-level check puts the routed
  copies 9.2 to 12.1 ps ahead of the spine's mean at FF, within 9.8 ps of
  the 19 ps lead where the aim is 10 ps. The balance at the global route
  steps by one delay cell (about 17 ps at FF) and its estimate is within
  about 6 ps of extraction, so a copy can land up to about 14 ps off. Not
  tried: a finer step by sizing a branch's driver, or a balance on the
  extracted routed top (`runs/cluster_clock_lead.rst`).
- **Partition input paths in the route ECO stage**: the stage repairs the
  partition's own timing to its target, but a fault round that lengthens a
  net on an input path can take tens of ps from the top while the
  partition's own slack on the path stays above the target (release 1.1:
  `wb_data[35]`, 87 ps, partition +106.5 ps, top +46.8 ps). Only the top's
  sign-off and `make timing-flat` show it (`runs/regfile_route_eco.rst`,
  section 5).
- **Route ECO stage**: it repeats at a fixed thread count (two runs on one
  database gave byte-identical layouts); a build at another thread count
  routes differently and may take other rounds. The stage now extracts
  the wires before its first fault round, as release 1.1's did, which on
  release 1.2's routed partition took 3 rounds in place of 5 and ended at
  +77.6 ps (flow) in place of +74.7 ps; a rebuild of release 1.2 from the
  current commits would not repeat its layout (`runs/regfile_route_eco.rst`,
  section 6).
- **Hand-off SDCs**: in release 1.2, `make handoff` failed because the
  layout session and the check's session named different reference
  registers (1.176 ps on the partition's port paths, 1.231 ps on the top's
  in shift mode). The reference is now written once by the clock tree
  stage. On release 1.2's layouts, re-read with the registers their
  layout sessions had picked, all four checks (both levels, both modes)
  pass with no difference on any path (`runs/regfile_macro_slew.rst`,
  section 5). `make handoff` has not been run on a release of the current
  flow.
- The macro models record access times in whole nanoseconds under Verilator;
  the testbench times each access by the clock edge before it instead.
