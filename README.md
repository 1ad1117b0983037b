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

## Release 1.3

Release 1.3 is commit `da2e71c`. It holds every SRAM input of both levels
within the macros' characterized 0.227 ns at SS, under a limit that
sign-off judges (`set_max_transition 227` on `core_clk` in both levels'
constraints). The run (`runs/release.rst`, sections 21 to 26) started
from a clean clone of commit `4784340` with an empty `build/` and the lock
beside it, and was checked out at later commits as its first sign-off
runs showed faults: the final stages' reference register (`d569140`), the
hand-off check's make rule (`13de720`) and the top's spine width
(`da2e71c`). Of the partition's layout they touch only its final stage,
which ran again and wrote the same database and DEF, so make found every
other stage up to date by content. Both levels are
routed to GDS, the partition in 157.032 x 137.700 um (21,623 um2) and the
top in release 1.2's 356.724 x 280.530 um (100,072 um2), with a spine of
42.660 um.

The partition is signed off: its whole sign-off ends SIGNOFF PASS with 28
checks passed, the lock among them (`electrical` 13 of 13 under the new
limit, `sdc` 20 of 20), and its `signoff run --release` ends SIGNOFF PASS with 29 checks passed. Its setup at SS is
+88.1 ps and its hold at FF +7.7 ps (release 1.2: +101.3 and +6.5 ps); the
worst setup path runs from `u_selector.incoming_warp[0]` to
`u_wb_queue.outstanding[3]` through 28 cells of logic and touches no bank.

The top is not signed off. Its whole run ends SIGNOFF FAIL (26 checks
passed; failed: `sdc`; open: `parasitics`, `electrical`): `electrical`
passes its slew items under the new limit (0 of the 1,168
attribute-buffer inputs over 0.227 ns at SS) and is open on
`port_buffers` alone, and `parasitics` is the other `tool:` item. The
`sdc` item counts the top's port budgets from the mean clock arrival at
TT, and the reference register that the top's final stage picks on its
slow and fast session stands 4.97 ps from that mean, so every budget
misses by that much (`pix_data[0]`: [0.004972, 0.655] ns against at most
0 and at least 0.65). In release 1.2, where each session picked its own
register, the item passed. Its `--release` run ends SIGNOFF FAIL (27 passed; failed: `parasitics`, `electrical`, `sdc`), after the partition's `--release` run had ended. The
top's setup is +85.8 ps at SS and its hold +10.8 ps at FF, and its static
drop 1.70% (VDD) and 1.62% (VSS) against its 2% share.

### What changed against release 1.2

- **Macro input slew.** The limit holds every `core_clk` pin, so the cones
  that drive the west banks' write data from 107 to 116 um away had to
  drive that distance within 227 ps. Buffering those nets near their banks,
  as the placement's repair does, gathered about 1,000 buffers at the mouths
  of the west pin channel, and none of 25 such layouts routed
  (`runs/regfile_macro_slew.rst`, sections 3, 4, 7 and 8). The nets into
  the banks are now held from the repairs up to the route ECO stage, their
  drivers are sized, each one estimated over 120 ps after global placement
  gets a BUFx8 in SLVT at its driver, the west pin channel is 9 um and the
  east one 7 um, and the global route stage routes the repaired design
  again in full. The routes keep release 1.2's topology, and the drivers
  stay by the write queue's registers: the west banks' write-data nets
  keep a half-perimeter of 106.9 to 116.3 um (section 9). The limit costs
  the standard cells 229 um2 against release 1.2 (5,230 um2 placed at
  sign-off, against 5,001).
- **One reference register for the port budgets.** The clock tree stage
  picks the register nearest the mean clock arrival for the layout's own
  sessions, and each level's final stage picks it once more on the
  extracted layout and writes it to the reference file that the views, the
  hand-off constraints and sign-off read. With the clock tree stage's pick
  alone the partition's sign-off `sdc` item missed its budgets by 6.9 ps.
- **The route ECO stage repeats** at a fixed thread count
  (`runs/regfile_route_eco.rst`, section 6); the partition's routing
  stages run at 7 threads (`REGFILE_ROUTE_CORES`), at which the detailed
  route of this release converged.
- **Top outline.** The partition grew by one site, so the spine gave up
  two (42.660 um, from 42.768) and the die, the spine's middle, the
  attribute buffers, the sensor and the bump feed points stay as they
  were. With the die one site wider the top failed its area goal
  (100,102 um2) and its static VSS drop (2.08% against 2%).

Releases 1.2 (commit `a3c1e3a`), 1.1 (commit `0b921f7`) and 1.0 (commit
`ec7805b`) stay buildable from their commits, and their records are kept in
`runs/release.rst`. The RTL is frozen at commit `cc3c6ec`
(`doc/specification.rst`, section 12.2).

## Targets and results

The table gives each target of the specification against the figure of
the release run (`runs/release.rst`), which also compares every figure
below with the run. The macros have typical-only timing views, so every
timing figure is an estimate. Sign-off figures of the release run are in
`runs/signoff.csv`.

| Target | Specification | Measured in the release run | Run |
|---|---|---|---|
| Core clock, partition | 850 MHz (1.176 ns) | sign-off: setup +88.1 ps (SS), hold +7.7 ps (FF) | `make signoff-regfile` |
| Core clock, top | 850 MHz | sign-off: setup +85.8 ps (SS), hold +10.8 ps (FF); flat over both levels and every partition copy: setup +88.1 ps (SS), hold +7.7 ps (FF) | `make signoff-cluster`, `make timing-flat` |
| AXI clock | 425 MHz (2.352 ns, aligned) | met at sign-off; AXI-to-core skew flat -2.2 ps (FF), -7.8 ps (SS), limit 50 ps | `make timing-flat` |
| Sensor reference clock | 100 MHz, asynchronous | bounded crossings, `crossings` passes | `make signoff-cluster` |
| Partition port budgets | the team's (spec. section 10) | every row of every copy met in functional mode at both corners and in shift mode | `make timing-flat` |
| Clock levels (partition tree against the spine's mean) | within 50 ps at SS and FF | copies 4.3 to 15.1 ps ahead of the spine registers' mean (SS), 12.8 to 18.6 ps ahead (FF) | `make check-layout-cluster` |
| Clock lead (spec. section 11) | 19 ps ahead of the spine's mean | routed copies 12.8 to 18.6 ps ahead at FF, within 6.2 ps of the lead (`runs/cluster_clock_lead.rst`) | `make check-layout-cluster` |
| Scan chains | 8 per partition, 4 at the top | 8 of 730 and 731 flops; 4 at the top (26, 728, 728, 729); all 36 shift through | `make scan-cluster` |
| SLVT share | at most 32% of cells | 3.6% (partition), 3.4% (top's own), 3.6% (whole) | `make check-slvt-cluster` |
| Partition utilization | 56% | 57.9% routed (5,315 um2 of cells and taps over 9,175 um2) | `make check-area-regfile` |
| Partition outline | at most 21,630 um2 (56%) | 157.032 x 137.700 um, 21,623 um2 | `make check-floorplan-regfile` |
| Top outline | near-square, at most 100,100 um2 | 356.724 x 280.530 um, 100,072 um2, aspect 1.272 | `make check-floorplan-cluster` |
| Channel between partitions | at most 10 um | 4.956 um | `make check-area-cluster` |
| Cells as placed | about 115,000 | 150,844 (4 x 34,322 partition, 13,556 top), against 104,909 at synthesis; taps excluded | `make cells-regfile cells-cluster` |
| Sustained launch interval | at most 16 cycles | 16.0 | bench `test=workload` |
| Allocation to first register write | at most 6 cycles | 4 | bench, every run |
| Droop alert to allocation halt | at most 4 cycles | 3 | bench `test=droop` |
| Static IR drop, partition | 1% share of 3% | 0.89% (VDD, 6.2 mV), 0.92% (VSS, 6.5 mV) | `make signoff-regfile` |
| Static IR drop, top | 2% share of 3% | 1.70% (VDD, 11.9 mV), 1.62% (VSS, 11.3 mV), at attribute-buffer macros | `make signoff-cluster` |
| Static IR drop at the sensor | 1% | 0.71% (VDD), 0.49% (VSS) | `make check-sensor-ir-cluster` |
| Sensor halo | no cells, no M1 to M4 wires | clean | `make check-halo-cluster` |
| Routing, partition | zero DRC | 0 router faults after three route ECO rounds (one of them a repair), DRC and LVS pass | `make signoff-regfile` |
| Routing, top | zero DRC | 0 router faults after the detailed route (no ECO round), DRC and LVS pass with the partition's GDS merged | `make signoff-cluster` |
| Coverage | 90% lines and branches | partition 100% and 99.4%, cluster 99.6% and 99.1% | sign-off `coverage`, also in CI |
| Mutants | 85% of 30, 70% of 20 | partition 100% and 95%, cluster 96.7% and 95% | sign-off `mutants` |

The specification planned about 115,000 cells (26,000 per partition and
11,000 at the top). The release layouts place 150,844 with the sizing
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
| `make report-macro-slew-groute-regfile` | the slew of every bank input on the partition's global routes, before any detailed route, against 227 ps and 188 ps |
| `make report-pin-hpwl-regfile` | half-perimeter and driver distance of the nets into each bank macro on a placed or routed DEF (`HPWL_DEF`) |
| `make driver-picture-regfile` | the placed partition with the drivers of the west banks' inputs highlighted (`DRIVER_DEF`, `DRIVER_PICTURE`) |

`build/` holds every generated file and may be a link to a cache folder. A
stage reruns only when the content of its inputs changes. `tests/cases/`
holds the small hand-written bad inputs that each of the project's own
checks is seen to fail on.

Two items of the top's sign-off are beyond what the command can judge and
stay in `signoff/pending` with reasons that begin with `tool:`; both were tried again with `signoff` 1.6d, last in release 1.3's run, with the same result. Each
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
| `runs/release.rst` | the release 1.3, 1.2, 1.1 and 1.0 runs: verdicts, the project's own checks, and every README figure against the run |
| `runs/index.rst` | table of implementation runs, each with its record |
| `tools/README.rst` | the team's tools, their versions and steps |

## Open items

The items that `signoff/pending` holds are listed first, with their
figures; the others follow.

- **Top `parasitics` and `electrical:port_buffers`**: `tool:` items, as
  described above, tried again with `signoff` 1.6d with the same result;
  `make check-port-buffers-cluster` and `make timing-flat` stand in.
- **Bank input drivers stay by the write queue**: every bank input is
  within 0.227 ns at SS, but the drivers of the west banks' write data
  stand 106.9 to 116.3 um from the pins (half-perimeter), as in release
  1.2, and not by their banks. Each layout that brought them to the banks,
  by a fence (the cones' 13 inputs then crossed the band, 198 mm more wire)
  or by the repairs' buffers (about 1,000 of them at the west channel's
  mouths), stalled in its detailed route (`runs/regfile_macro_slew.rst`,
  sections 3, 4 and 8); a BUFx8 in SLVT at the cone meets the limit with
  release 1.2's routes. Not tried: a floorplan that brings the write queue
  and the crossbars to both pairs of banks.
- **Partition setup**: +88.1 ps at SS against release 1.2's +101.3 ps, on
  `u_selector.incoming_warp[0]` to `u_wb_queue.outstanding[3]` (28 cells
  of logic, no bank on the path); the route ECO stage aims at +70 ps on the
  flow's extraction and ended at +70.7 ps. Not tried: a higher aim.
- **Top `sdc`, a regression of this release**: the top's port budgets
  miss sign-off's count by 4.97 ps, because the top's final stage picks
  the reference register on its slow and fast session while the check
  counts from the mean arrival at TT (above). The partition's check counts
  at SS and passes. Not tried: picking the top's register at TT, or
  budgets that keep a few ps in hand on each side.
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
  database gave byte-identical layouts, and release 1.3's run repeated the
  trial's routed partition byte for byte at 7 threads); a build at another
  thread count routes differently and may take other rounds. The stage now extracts
  the wires before its first fault round, as release 1.1's did, which on
  release 1.2's routed partition took 3 rounds in place of 5 and ended at
  +77.6 ps (flow) in place of +74.7 ps; a rebuild of release 1.2 from the
  current commits would not repeat its layout (`runs/regfile_route_eco.rst`,
  section 6).
- The macro models record access times in whole nanoseconds under Verilator;
  the testbench times each access by the clock edge before it instead.
