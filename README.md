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

The partition is signed off: its whole sign-off run ends SIGNOFF PASS.
The top level is routed to GDS with no routing violation. Its whole
sign-off run ends SIGNOFF OPEN: 26 checks pass and three items are open,
each in `signoff/pending` with its figure and reason (`runs/full_pass.rst`). The
RTL is frozen at commit `cc3c6ec` (`doc/specification.rst`, section 12.2).

## Targets and results

The table gives each target of the specification against the figure
measured, with the run that gave it. The macros have typical-only timing
views, so every timing figure is an estimate. Sign-off figures of the
latest whole runs are kept in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 850 MHz (1.176 ns) | sign-off: setup +80.8 ps (SS), hold +12.5 ps (FF) | `runs/full_pass.rst` |
| Core clock, top | 850 MHz | sign-off: setup +63.7 ps (SS), hold +11.0 ps (FF); flat over both levels and every partition copy: setup +63.7 ps, hold +9.9 ps | `runs/full_pass.rst` |
| AXI clock | 425 MHz (2.352 ns, aligned) | met at sign-off; AXI-to-core skew +4.2 ps (SS), -6.0 ps (FF); flat -1.2 ps, -9.6 ps | `runs/full_pass.rst` |
| Sensor reference clock | 100 MHz, asynchronous | bounded crossings, `crossings` passes | `runs/full_pass.rst` |
| Scan chains | 8 per partition, 4 at the top | 8 of 730 and 731 flops; 4 at the top (26, 728, 728, 729); all 36 shift through (`make scan-cluster`) | `runs/full_pass.rst` |
| SLVT share | at most 32% of cells | 0.6% (partition), 1.7% (top's own), 0.8% (whole) | `make check-slvt-cluster` |
| Partition utilization | 56% | 50.1% routed (45% target); at 56% the route left 181,449 violations; pending | `make check-area-regfile` |
| Channel between partitions | at most 10 um | 5.004 um | `make check-area-cluster` |
| Outline | near-square | 357.804 x 293.490 um, aspect 1.219 | `runs/full_pass.rst` |
| Partition cells | 26,000 planned | 23,942 at synthesis, 34,232 placed | `runs/full_pass.rst` |
| Top cells of its own | 11,000 planned | 9,169 at synthesis | `runs/full_pass.rst` |
| Sustained launch interval | at most 16 cycles | 16.0 | bench `test=workload` |
| Allocation to first register write | at most 6 cycles | 4 | bench, every run |
| Droop alert to allocation halt | at most 4 cycles | 3 | bench `test=droop` |
| Static IR drop, partition | 1% share of 3% | 0.853% | `runs/full_pass.rst` |
| Static IR drop, top | 2% share of 3% | VDD under 2%; VSS 2.15% (15.1 mV at `u_regfile2`); pending | `runs/full_pass.rst` |
| Static IR drop at the sensor | 1% | 0.83% (VDD), 0.56% (VSS) | `make check-sensor-ir-cluster` |
| Sensor halo | no cells, no M1 to M4 wires | clean | `make check-halo-cluster` |
| Routing, partition | zero DRC | 0 violations, DRC and LVS pass | `runs/full_pass.rst` |
| Routing, top | zero DRC | 0 router violations, DRC and LVS pass with the partition's GDS merged | `runs/full_pass.rst` |
| Coverage | 90% lines and branches | partition 100% and 98.8%, cluster 99.6% and 98.8% | sign-off `coverage` |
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
| `make test` | the checks that CI runs: bench and mutants of both levels under `signoff`, both flows through placement (the top on the placed partition's views) with their checks, equivalence, floorplan checks, early sign-off, and the bad cases of the project's own checks |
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
| `runs/index.rst` | table of implementation runs, each with its record |
| `tools/README.rst` | the team's tools, their versions and steps |

## Open items

- The top's static drop on VSS is 2.15% against its 2% share, at
  `u_regfile2` (`signoff/pending`, `runs/full_pass.rst`).
- The partition is placed at a 45% utilization target against the
  specification's 56%, and routes at 50.1%; at 56% the route left 181,449
  violations (`signoff/pending`).
- The top's `port_buffers` and `parasitics` items stay pending with
  `tool:` reasons, as described above.
- Flat timing (`make timing-flat`) passes setup, hold and the AXI-to-core
  skew at both corners and in both modes, and fails on block budgets. At
  the inner edge the release grant into `u_regfile3` arrives 32.8 ps after
  its 500 ps budget and a scan input of `u_regfile1` 42.0 ps after it; the
  partitions' own margins (40.6 and 42.8 ps) absorb both. Every outer-edge
  input row misses too, by 59 to 120 ps, because the check counts the top
  SDC's driving cell and the clock offset between the top's reference and
  the partition's registers against the outside share of a port that lies
  on its pin; that is a weakness of the check, not of the layout.
- The macro models record access times in whole nanoseconds under Verilator;
  the testbench times each access by the clock edge before it instead.
