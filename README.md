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

## Release 1.0

Release 1.0 is commit `ec7805b`. From a clean checkout with an empty
`build/`, `make signoff`, `make handoff` and the project's own checks ran
on it, and `signoff run --release` on both levels (`runs/release.rst`).
Both levels are routed to GDS on the specification's outlines, the
partition in 156.978 x 137.700 um (21,616 um2) and the top in 356.724 x
280.530 um (100,072 um2), with no router fault, DRC or LVS fault.

Neither level is signed off, since only SIGNOFF PASS is. What passes at
both levels: function against the reference model, coverage and mutants,
equivalence of the routed netlists, gate-level runs, timing in every mode
and corner, clocks and constraints, routing, DRC, LVS and power; at the
top also its static drop. The partition's whole sign-off ends SIGNOFF
OPEN: 26 checks pass and the static drop is open (1.09% on VDD and 1.14% on
VSS against its 1% share). The top's ends SIGNOFF OPEN: 26 checks pass, the
two `tool:` items (`parasitics`, `electrical:port_buffers`) are open, and
`levels` is open because the partition is. `signoff run --release` allows
nothing open and ends with a failure on both levels, as the release record
prints. Every open item stands in `signoff/pending` with its figure and
reason. The RTL is frozen at commit `cc3c6ec` (`doc/specification.rst`,
section 12.2).

## Targets and results

The table gives each target of the specification against the figure of
the release run (`runs/release.rst`), which also compares every figure
below with the run. The macros have typical-only timing views, so every
timing figure is an estimate. Sign-off figures of the release run are in
`runs/signoff.csv`.

| Target | Specification | Measured in the release run | Run |
|---|---|---|---|
| Core clock, partition | 850 MHz (1.176 ns) | sign-off: setup +100.4 ps (SS), hold +5.1 ps (FF) | `make signoff-regfile` |
| Core clock, top | 850 MHz | sign-off: setup +105.7 ps (SS), hold +9.5 ps (FF); flat over both levels and every partition copy: setup +100.4 ps (SS), hold +1.3 ps (FF, at `sm0_wb_data[34]`) | `make signoff-cluster`, `make timing-flat` |
| AXI clock | 425 MHz (2.352 ns, aligned) | met at sign-off; AXI-to-core skew flat -10.1 ps (FF), +40.8 ps (SS), limit 50 ps | `make timing-flat` |
| Sensor reference clock | 100 MHz, asynchronous | bounded crossings, `crossings` passes | `make signoff-cluster` |
| Partition port budgets | the team's (spec. section 10) | every row of every copy met in both modes and at both corners | `make timing-flat` |
| Clock levels (partition tree against the spine's mean) | within 50 ps at SS and FF | +11.2 to +35.5 ps (SS), +3.3 to +18.5 ps (FF) | `make check-layout-cluster` |
| Scan chains | 8 per partition, 4 at the top | 8 of 730 and 731 flops; 4 at the top (26, 728, 728, 729); all 36 shift through | `make scan-cluster` |
| SLVT share | at most 32% of cells | 1.0% (partition), 3.2% (top's own), 1.2% (whole) | `make check-slvt-cluster` |
| Partition utilization | 56% | 55.6% routed on the 56% outline; pending | `make check-area-regfile` |
| Partition outline | at most 21,630 um2 (56%) | 156.978 x 137.700 um, 21,616 um2 | `make check-floorplan-regfile` |
| Top outline | near-square, at most 100,100 um2 | 356.724 x 280.530 um, 100,072 um2, aspect 1.272 | `make check-floorplan-cluster` |
| Channel between partitions | at most 10 um | 4.956 um | `make check-area-cluster` |
| Cells as placed | about 115,000 | 144,948 (4 x 32,716 partition, 14,084 top), against 104,913 at synthesis; taps excluded | `make cells-regfile cells-cluster` |
| Sustained launch interval | at most 16 cycles | 16.0 | bench `test=workload` |
| Allocation to first register write | at most 6 cycles | 4 | bench, every run |
| Droop alert to allocation halt | at most 4 cycles | 3 | bench `test=droop` |
| Static IR drop, partition | 1% share of 3% | 1.09% (VDD, 7.7 mV), 1.14% (VSS, 7.9 mV) at the bank macros; pending | `make signoff-regfile` |
| Static IR drop, top | 2% share of 3% | 1.67% (VDD, 11.7 mV), 1.62% (VSS, 11.3 mV), at attribute-buffer macros | `make signoff-cluster` |
| Static IR drop at the sensor | 1% | 0.66% (VDD), 0.49% (VSS) | `make check-sensor-ir-cluster` |
| Sensor halo | no cells, no M1 to M4 wires | clean | `make check-halo-cluster` |
| Routing, partition | zero DRC | 0 router faults, DRC and LVS pass | `make signoff-regfile` |
| Routing, top | zero DRC | 0 router faults, DRC and LVS pass with the partition's GDS merged | `make signoff-cluster` |
| Coverage | 90% lines and branches | partition 100% and 98.8%, cluster 99.6% and 98.8% | sign-off `coverage`, also in CI |
| Mutants | 85% of 30, 70% of 20 | partition 90% and 90%, cluster 93.3% and 95% | sign-off `mutants` |

The specification planned about 115,000 cells (26,000 per partition and
11,000 at the top). The release layouts place 144,948 with the sizing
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
| `runs/release.rst` | the release 1.0 run: verdicts, the project's own checks, and every README figure against the run |
| `runs/index.rst` | table of implementation runs, each with its record |
| `tools/README.rst` | the team's tools, their versions and steps |

## Open items

Each item below stands in `signoff/pending` with its figure.

- **Partition static drop** (`hwd_regfile:ir:drop/*`): 1.09% on VDD and
  1.14% on VSS (7.7 and 7.9 mV) against the 1% share, at the bank macros,
  all eight within 0.5 mV. Before the M6 straps were derived from the
  outline it was 1.87% and 1.92% at the north-west corner of the outer
  strip, which the highest M6 pair (118.8 um) no longer reached; the kept
  pattern adds a pair 2.4 um inside the south and north edges, and the
  corner no longer binds. Each macro's 4 mW now comes in through nine
  crossings of its own M5 straps, at twice the core pitch, with the M6
  pairs. Tried: M6 patterns centred at 21.6 um and at 19 um (1,408 and
  1,284 router faults at the west channel's mouths), and the macros' M5
  straps at the core pitch (30 faults that the route ECO stage did not
  clear). After the release run, the macros' M5 straps at twice the core
  pitch but 0.312 um wide in place of 0.12 um routed with no fault after
  the route ECO stage and dropped 0.84% (VDD) and 0.83% (VSS) at the
  partition's own IR check, with the worst node at the outer-edge port
  buffers; that layout was not taken through the rest of sign-off or the
  top, and is not in release 1.0 (`runs/release.rst`, section 6). The top's
  `levels` item is open for as long as this one is.
- **Partition utilization** (`layout_regfile.utilization`,
  `layout_cluster.utilization_*`): 55.6% routed on the outline derived at
  56%, 0.4 points under. Three attempts at 56%: outlines before the south
  row was mirrored overflowed the global routes; smaller outlines without
  the router's hold padding did not close their detailed routes; and an
  outline of 158.004 x 135.540 um (21,416 um2) derived from the routed
  cells, with the west channel widened to 9 um from the congestion map,
  ended its global route with 55 overflowed edges along the band's north
  edge (`runs/regfile_closure.rst`, sections 3 and 5).
- **Top `parasitics` and `electrical:port_buffers`**: `tool:` items, as
  described above; `make check-port-buffers-cluster` and `make
  timing-flat` stand in.
- **Clock lead after routing**: the branches meet the 50 ps clock-level
  limit at both corners, but the routed copies lie 3 to 19 ps after the
  spine registers' mean at FF and 11 to 36 ps after it at SS, where the
  clock-tree stage put them 19 ps ahead. The global routes' estimate puts
  the spine's tree 30 to 40 ps later than its extraction, and the
  branches take two or three delay cells more there to follow it. Flat
  hold at the outer edge is met by 1.3 ps at FF (`sm0_wb_data[34]`).
- **AXI-to-core skew at SS**: +40.8 ps against its 50 ps limit in flat
  timing (-10.1 ps at FF): the AXI root delay is balanced at FF only, with
  standard-threshold buffers, while the core tree's root also has
  super-low-threshold ones.
- The macro models record access times in whole nanoseconds under Verilator;
  the testbench times each access by the clock edge before it instead.
