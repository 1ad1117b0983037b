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

The design is not signed off. Both levels are placed at full size; clock
trees, routing and the full sign-off run are still to come.

## Targets and results

The table gives each target of the specification against the figure
measured, with the run that gave it. Timing figures are at the slow corner
after placement, with ideal clocks and the macros' typical-only views, so
they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 850 MHz (1.176 ns) | +170.8 ps worst slack, placed | `runs/regfile_placement.rst` |
| Core clock, top | 850 MHz | +176.5 ps worst slack, placed | `runs/cluster_placement.rst` |
| AXI clock | 425 MHz (2.352 ns, aligned) | +455.8 ps worst slack, placed | `runs/cluster_placement.rst` |
| Sensor reference clock | 100 MHz, asynchronous | bounded crossings, met | `runs/cluster_placement.rst` |
| Scan chains | 8 per partition, 4 at the top | 8 of 730 and 731 flops; 4 at the top | placement runs |
| SLVT share | at most 32% of cells | 0.1% (partition), 2.1% (top) | placement runs |
| Partition utilization | 56% | 55.6% | `runs/regfile_placement.rst` |
| Channel between partitions | at most 10 um | 5.05 um | `runs/cluster_placement.rst` |
| Outline | near-square | 346.572 x 271.890 um, aspect 1.275 | `runs/cluster_placement.rst` |
| Partition cells | 26,000 planned | 23,993 (one collector entry) | `runs/regfile_synth_sizing.rst` |
| Top cells of its own | 11,000 planned | 9,160 | `runs/cluster_placement.rst` |
| Sustained launch interval | at most 16 cycles | 16.0 | bench `test=workload` |
| Allocation to first register write | at most 6 cycles | 4 | bench, every run |
| Droop alert to allocation halt | at most 4 cycles | 3 | bench `test=droop` |
| Static IR drop per rail | at most 3% (2% top, 1% partition) | not yet run | |
| Sensor supply drop | at most 1% | not yet run | |
| Global route of the partition | no overflow | 7 overflowed edges on M4 | `runs/regfile_groute_trial.rst` |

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

- Clock trees, routing, hold repair, GDS and the whole sign-off run at both
  levels are not done.
- The partition's global-route trial leaves 7 overflowed edges on M4 at the
  mouth of its west pin channel.
- The macro models record access times in whole nanoseconds under Verilator;
  the testbench times each access by the clock edge before it instead.
