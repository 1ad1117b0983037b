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

Both levels are routed to GDS on the specification's outlines: the
partition in 156.978 x 137.700 um (21,616 um2) and the top in 356.724 x
280.530 um (100,072 um2). The partition's whole sign-off run ends
SIGNOFF OPEN (27 checks pass, the static drop is open), and the top's SIGNOFF OPEN (26 checks pass, the two `tool:` items and the partition's open drop remain) (`runs/closure.rst`). Every open
item stands in `signoff/pending` with its figure and reason. The RTL is
frozen at commit `cc3c6ec` (`doc/specification.rst`, section 12.2).

## Targets and results

The table gives each target of the specification against the figure
measured, with the run that gave it. The macros have typical-only timing
views, so every timing figure is an estimate. Sign-off figures of the
latest whole runs are kept in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 850 MHz (1.176 ns) | sign-off: setup +80.8 ps (SS), hold +6.6 ps (FF) | `runs/closure.rst` |
| Core clock, top | 850 MHz | sign-off: setup +54.6 ps (SS), hold +11.3 ps (FF); flat over both levels and every partition copy: setup +64.3 ps (SS), hold -0.2 ps (FF, at `sm3_wb_data[493]`) | `runs/closure.rst` |
| AXI clock | 425 MHz (2.352 ns, aligned) | met at sign-off; AXI-to-core skew flat -5.4 ps (FF), +8.4 ps (SS) | `runs/closure.rst` |
| Sensor reference clock | 100 MHz, asynchronous | bounded crossings, `crossings` passes | `runs/closure.rst` |
| Partition port budgets | the team's (spec. section 10) | every row met but the scan input of `u_regfile1` in mission mode (507.1 of 500 ps at SS); the release grant into `u_regfile3` is met | `make timing-flat` |
| Scan chains | 8 per partition, 4 at the top | 8 of 730 and 731 flops, reordered by clock leaf; 4 at the top (26, 728, 728, 729); all 36 shift through | `make scan-cluster` |
| SLVT share | at most 32% of cells | 0.6% (partition), 2.6% (top's own), 0.8% (whole) | `make check-slvt-cluster` |
| Partition utilization | 56% | 54.8% routed on the 56% outline; pending | `runs/regfile_closure.rst` |
| Partition outline | at most 21,630 um2 (56%) | 156.978 x 137.700 um, 21,616 um2 | `runs/regfile_closure.rst` |
| Top outline | near-square, at most 100,100 um2 | 356.724 x 280.530 um, 100,072 um2, aspect 1.272 | `make check-floorplan-cluster` |
| Channel between partitions | at most 10 um | 4.956 um | `make check-area-cluster` |
| Cells as placed | about 115,000 | 138,592 (4 x 31,135 partition, 14,052 top), against 104,941 at synthesis; taps excluded | `make cells-regfile cells-cluster` |
| Sustained launch interval | at most 16 cycles | 16.0 | bench `test=workload` |
| Allocation to first register write | at most 6 cycles | 4 | bench, every run |
| Droop alert to allocation halt | at most 4 cycles | 3 | bench `test=droop` |
| Static IR drop, partition | 1% share of 3% | 1.87% (VDD), 1.92% (VSS); pending | `runs/closure.rst` |
| Static IR drop, top | 2% share of 3% | 1.87% (VDD, 13.1 mV at `u_regfile1`), 1.63% (VSS) | `runs/closure.rst` |
| Static IR drop at the sensor | 1% | 0.61% (VDD), 0.48% (VSS) | `make check-sensor-ir-cluster` |
| Sensor halo | no cells, no M1 to M4 wires | clean | `make check-halo-cluster` |
| Routing, partition | zero DRC | 0 router faults, DRC and LVS pass | `runs/closure.rst` |
| Routing, top | zero DRC | 0 router faults, DRC and LVS pass with the partition's GDS merged | `runs/closure.rst` |
| Coverage | 90% lines and branches | partition 100% and 98.8%, cluster 99.6% and 98.8% | sign-off `coverage`, also in CI |
| Mutants | 85% of 30, 70% of 20 | partition 90% and 90%, cluster 93.3% and 95% | sign-off `mutants` |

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
stay in `signoff/pending` with reasons that begin with `tool:`. Each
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
| `runs/index.rst` | table of implementation runs, each with its record |
| `tools/README.rst` | the team's tools, their versions and steps |

## Open items

- The partition routes at 54.8% utilization on an outline derived at the
  specification's 56% (21,616 um2, within its 21,630 um2 goal). The layouts
  tried at 56% with fewer hold cells did not close their detailed route
  (`runs/regfile_closure.rst`, `signoff/pending`).
- The partition's static drop is 1.87% on VDD and 1.92% on VSS against its
  1% share, at the north-west corner of the outer strip, which the M6
  straps no longer reach on the shorter outline (`runs/closure.rst`,
  `signoff/pending`).
- The top's `port_buffers` and `parasitics` items stay pending with
  `tool:` reasons, as described above.
- Flat timing (`make timing-flat`) misses by little in mission mode: hold
  at `sm3_wb_data[493]` into `u_regfile3` is -0.2 ps at FF, and the scan
  input `scan_in[5]` of `u_regfile1` arrives 507.1 ps after the copy's mean
  against its 500 ps budget at SS. The top's partition clock branches are
  balanced at the fast corner, where hold binds; the branch to `u_regfile1`
  is mostly wire and does not slow down at SS as the spine's cells do, so
  the project's clock-level check also sees `u_regfile1` 75.2 ps ahead of
  the spine's mean at SS against its 50 ps limit. Branches balanced at both
  corners were not tried (`runs/closure.rst`).
- The macro models record access times in whole nanoseconds under Verilator;
  the testbench times each access by the clock edge before it instead.
