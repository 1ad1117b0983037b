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

<img src="doc/layout_small.png" width="420" alt="Top level placed: four partitions, spine with attribute buffers and sensor">

The design is not signed off. The partition is routed to GDS and its whole
sign-off run ends OPEN, with its misses in `signoff/pending`. The top level
is placed; its clock trees and route were tried on an earlier partition
database and stop at 48 routing violations.

## Targets and results

The table gives each target of the specification against the figure
measured, with the run that gave it. The macros have typical-only timing
views, so every timing figure is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 850 MHz (1.176 ns) | routed: setup +137.1 ps at SS, hold +11.9 ps at FF; sign-off slack passes | `runs/regfile_route.rst` |
| Core clock, top | 850 MHz | placed: +141.9 ps (ideal clocks); routed trial on an earlier partition: -14.6 ps, hold -77.7 ps | `runs/placement_rebuild.rst`, `runs/cluster_route.rst` |
| AXI clock | 425 MHz (2.352 ns, aligned) | placed: +481.2 ps; AXI-to-core skew +28.2 ps (SS), +2.1 ps (FF) after the tree | `runs/placement_rebuild.rst`, `runs/cluster_route.rst` |
| Sensor reference clock | 100 MHz, asynchronous | bounded crossings, met at placement | `runs/cluster_placement.rst` |
| Scan chains | 8 per partition, 4 at the top | 8 of 730 and 731 flops; 4 at the top | placement runs |
| SLVT share | at most 32% of cells | 0.4% (routed partition), 2.1% (placed top) | `runs/regfile_route.rst` |
| Partition utilization | 56% | 50.6% routed (45% target): at 56% the route left 181,449 violations; pending | `runs/regfile_route.rst` |
| Channel between partitions | at most 10 um | 5.004 um | `runs/placement_rebuild.rst` |
| Outline | near-square | 347.436 x 293.490 um, aspect 1.184 | `runs/placement_rebuild.rst` |
| Partition cells | 26,000 planned | 23,993 at synthesis (one collector entry), 34,201 routed | `runs/regfile_synth_sizing.rst` |
| Top cells of its own | 11,000 planned | 9,160 at synthesis | `runs/cluster_placement.rst` |
| Sustained launch interval | at most 16 cycles | 16.0 | bench `test=workload` |
| Allocation to first register write | at most 6 cycles | 4 | bench, every run |
| Droop alert to allocation halt | at most 4 cycles | 3 | bench `test=droop` |
| Static IR drop, partition | 1% share of 3% | 0.85% | `runs/regfile_route.rst` |
| Static IR drop, top; sensor supply | 2% share; 1% at the sensor | not yet run | |
| Routing, partition | zero DRC | 0 violations, LVS clean | `runs/regfile_route.rst` |
| Routing, top | zero DRC | 48 violations (earlier partition database) | `runs/cluster_route.rst` |

## Using the repository

The project needs the installed sign-off command `signoff`, OpenROAD,
OpenSTA, Yosys, Verilator and KLayout, and the team's synthesis, layout,
simulation and equivalence tools. The commands that name those tools live
in `tools/`, whose README gives their versions and the step each one runs.
The ASAP7 platform is read from the installed flow scripts
(`/opt/orfs/flow/platforms/asap7`).

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs: bench and mutants of both levels under `signoff`, both flows through placement with their checks, equivalence, floorplan check, early sign-off |
| `make place-regfile` | partition from synthesis to legal placement |
| `make groute-regfile` | partition global-route trial and congestion picture |
| `make place-cluster` | top level through legal placement, with the partition's placed abstract |
| `make bench-cluster` | testbench under `signoff --only lock,design,bench` |

`build/` holds every generated file and may be a link to a cache folder. A
stage reruns only when the content of its inputs changes.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the block specification: design, clocking, resets, floorplan, budgets, clock tree and power, scan, verification |
| `doc/interface.rst` | ports, protocols and registers, with the outcome wherever requests meet |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `runs/index.rst` | table of implementation runs, each with its record |
| `tools/README.rst` | the team's tools, their versions and steps |

## Open items

- `signoff/pending` lists the partition's misses: the mutant bar over all
  modules (24 of 30), gate-level runs stopped by a fault of the bench, and
  the 56% utilization target.
- The top level's clock trees, route, GDS and whole sign-off must be run
  again on the routed partition's views; its route stops at 48 violations.
- IR drop at the top and at the sensor's supply pins, flat timing across
  both levels and the scan shift simulation are not yet run.
- The macro models record access times in whole nanoseconds under Verilator;
  the testbench times each access by the clock edge before it instead.
