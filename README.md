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
| `make report-macro-slew-regfile` | the slew at SS of every bank macro input on the partition's sign-off extraction, against the macro's 0.227 ns tables (a report) |

`build/` holds every generated file and may be a link to a cache folder. A
stage reruns only when the content of its inputs changes. `tests/cases/`
holds the small hand-written bad inputs that each of the project's own
checks is seen to fail on.

Two items of the top's sign-off are beyond what the command can judge and
stay in `signoff/pending` with reasons that begin with `tool:`; both were tried again with `signoff` 1.6d, with the same result. Each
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

- **Partition utilization** (`layout_regfile.utilization`,
  `layout_cluster.utilization_*`): 55.5% routed on the outline derived at
  56%, under the target. Three attempts at 56%: outlines before the south
  row was mirrored overflowed the global routes; smaller outlines without
  the router's hold padding did not close their detailed routes; and an
  outline of 158.004 x 135.540 um (21,416 um2) derived from the routed
  cells, with the west channel widened to 9 um from the congestion map,
  ended its global route with 55 overflowed edges along the band's north
  edge (`runs/regfile_closure.rst`, sections 3 and 5).
- **Top `parasitics` and `electrical:port_buffers`**: `tool:` items, as
  described above, tried again with `signoff` 1.6d with the same result;
  `make check-port-buffers-cluster` and `make timing-flat` stand in.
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
- **Route ECO rounds do not repeat**: the same fault round ended with no
  fault in release 1.1 and with 443 faulty nets in release 1.2, whose stage
  then needed five rounds; the stage allows 12. A rebuild can take a
  different number of rounds and give a layout that differs in its
  rerouted nets, with the same checks at the end.
- **Route ECO stage after the release**: commit `2e20976`, after
  `a3c1e3a`, moves the stage's readings and verdict into
  `flow/regfile/route_eco_checks.tcl` with bad cases in `make test`, and
  its verdict counts every router violation, supplies included. A build
  from it reruns the partition from its route ECO stage; the release's
  last router report had no violation, so its verdict would be the same.
- **Bank input slew beyond the macro's tables**: 944 of the 2,120 bank
  macro inputs have more than 0.227 ns of slew at SS in the release's
  routed partition, on sign-off's extraction (worst 0.714 ns at
  `u_bank1.u_ram_low` `wd_in[63]`; `make report-macro-slew-regfile`, a
  report and not a check). The macro's Liberty characterizes its inputs
  only up to 0.227 ns, its default maximum transition, so their setup and
  hold there are extrapolated. The west banks' write data are driven from
  logic about 100 um away (`runs/regfile_route_eco.rst`, section 1). Not
  repaired.
- **Hand-off SDCs** (`make handoff`, failed in the release run): the plain
  SDC of the partition in both modes, and of the top in shift mode, gives
  the flow SDC's hold slack within 0.4 ps, but setup slack on port paths
  (and, in the partition's shift mode, over all paths) differs by 1.176 ps
  (partition) and 1.231 ps (top) at SS, against the check's 1 ps. The
  partition's hand-off SDC names the reference register that the layout
  session found nearest the mean clock arrival
  (`u_crossbar_high.ex_opa[28]`), and the check's session on the hand-off
  netlist picks another (`u_crossbar_high.ex_opb[132]`); the top's case was
  not probed. The top's SDC of mission mode passes. Not fixed
  (`runs/release.rst`, section 3).
- The macro models record access times in whole nanoseconds under Verilator;
  the testbench times each access by the clock edge before it instead.
