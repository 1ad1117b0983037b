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

## Release 1.4

Release 1.4 is commit `5e308f9`. The commits after it change documents,
run records, comments and the cluster testbench, which gains the
round-robin phase of its `operands` run (gate-level runs in
`runs/release.rst`, section 33); they change no RTL, constraint or flow
code. Release 1.4's layouts are release 1.3's, rebuilt
from a clean clone with every figure that sign-off records equal to
release 1.3's (`runs/signoff.csv`); the top's route ECO stage finds no
slew or capacitance violator on their extracted wires. What changed is what the top's sign-off
reads: the port budgets count from a reference register that a step after
the final stage picks in openroad (`make clock-reference-cluster`), and the
droop alert's wire bound is shown timed at sign-off. The run is recorded in
`runs/release.rst`, sections 27 to 32. Both levels are routed to GDS, the
partition in 157.032 x 137.700 um (21,623 um2) and the top in 356.724 x
280.530 um (100,072 um2), with a spine of 42.660 um.

The partition is signed off: its whole sign-off ends SIGNOFF PASS with 28
checks passed, the lock among them, and its `signoff run --release` ends
SIGNOFF PASS with 29 checks passed. Its setup at SS is +88.1 ps and its
hold at FF +7.7 ps; the worst setup path runs from
`u_selector.incoming_warp[0]` to `u_wb_queue.outstanding[3]` through 28
cells of logic and touches no bank.

The top is not signed off. Its whole sign-off ends SIGNOFF OPEN with 27
checks passed, open on its two `tool:` items alone: `parasitics`, and
`electrical` on `port_buffers` (its slew items pass, with 0 of the 1,168
attribute-buffer inputs over 0.227 ns at SS). Its `sdc` item passes 22 of
22. Its `signoff run --release`, which allows nothing open, ends SIGNOFF
FAIL on those two items (28 passed; `levels`, `goals` and `record` among
them). The top's setup is +84.7 ps at SS (`sm2_wb_data[449]` into
`u_regfile2`) and its hold +4.1 ps at FF (the input `vtx_valid`), and its
static drop 1.70% (VDD) and 1.62% (VSS) against its 2% share.

The droop alert's wire, from `u_sensor/droop_alert` to the first stage of
`u_ctrl.u_droop_sync`, is held to one core period by the top's constraints
and timed by sign-off in every mode and corner (path group "path delay"):
on the routed top it takes 20.0 ps at SS against 1,176 ps less the stage's
37.0 ps setup, slack +1,119.1 ps. With the bound set to 10 ps in a copy of
the constraints, the same sign-off fails on that path in both modes at all
three corners (setup -46.9 ps at SS).

### What changed against release 1.3

- **Port-budget reference register of the top.** Sign-off counts the
  budgets on openroad's extraction, which puts the top's clock arrivals a
  few ps later than the layout tool's. The register that the final stage
  picked on its own extraction (`u_spine.u_pix.input_last`) stood 4.97 ps
  from sign-off's TT mean, and every budget failed. The step after the
  final stage extracts the routed top in openroad and picks the register
  nearest the mean at SS, TT and FF
  (`u_spine.u_allocator.u_pix_queue.entry[23][1]`); `sdc` passes 22 of 22.
- **Slew on the routed top.** The top's route ECO stage extracts the
  routed top, repairs any slew or capacitance violator there before its
  fault rounds, and stops the flow on one left.
- **Droop alert bound.** The constraint is unchanged; it is now shown to
  be timed at sign-off, in flat timing and under the hand-off SDC.

Releases 1.3 (commit `da2e71c`), 1.2 (commit `a3c1e3a`), 1.1 (commit
`0b921f7`) and 1.0 (commit `ec7805b`) stay buildable from their commits,
and their records are kept in `runs/release.rst`. The RTL is frozen at
commit `cc3c6ec` (`doc/specification.rst`, section 12.2).

## Targets and results

The table gives each target of the specification against the figure of
the release run (`runs/release.rst`), which also compares every figure
below with the run. The macros have typical-only timing views, so every
timing figure is an estimate. Sign-off figures of the release run are in
`runs/signoff.csv`.

| Target | Specification | Measured in the release run | Run |
|---|---|---|---|
| Core clock, partition | 850 MHz (1.176 ns) | sign-off: setup +88.1 ps (SS), hold +7.7 ps (FF) | `make signoff-regfile` |
| Core clock, top | 850 MHz | sign-off: setup +84.7 ps (SS), hold +4.1 ps (FF); flat over both levels and every partition copy: setup +88.1 ps (SS), hold +4.1 ps (FF) | `make signoff-cluster`, `make timing-flat` |
| AXI clock | 425 MHz (2.352 ns, aligned) | met at sign-off; AXI-to-core skew flat -2.2 ps (FF), -7.8 ps (SS), limit 50 ps | `make timing-flat` |
| Sensor reference clock | 100 MHz, asynchronous | bounded crossings, `crossings` passes | `make signoff-cluster` |
| Partition port budgets | the team's (spec. section 10) | every row of every copy met in functional mode at both corners and in shift mode | `make timing-flat` |
| Clock levels (partition tree against the spine's mean) | within 50 ps at SS and FF | copies 4.2 to 15.1 ps ahead of the spine registers' mean (SS), 12.8 to 18.5 ps ahead (FF) | `make check-layout-cluster` |
| Clock lead (spec. section 11) | 19 ps ahead of the spine's mean | routed copies 12.8 to 18.5 ps ahead at FF, within 6.2 ps of the lead (`runs/cluster_clock_lead.rst`) | `make check-layout-cluster` |
| Scan chains | 8 per partition, 4 at the top | 8 of 730 and 731 flops; 4 at the top (26, 728, 728, 729); all 36 shift through | `make scan-cluster` |
| SLVT share | at most 32% of cells | 3.6% (partition), 3.4% (top's own), 3.6% (whole) | `make check-slvt-cluster` |
| Partition utilization | 56% | 57.9% routed (5,315 um2 of cells and taps over 9,175 um2) | `make check-area-regfile` |
| Partition outline | at most 21,630 um2 (56%) | 157.032 x 137.700 um, 21,623 um2 | `make check-floorplan-regfile` |
| Top outline | near-square, at most 100,100 um2 | 356.724 x 280.530 um, 100,072 um2, aspect 1.272 | `make check-floorplan-cluster` |
| Channel between partitions | at most 10 um | 4.956 um | `make check-area-cluster` |
| Cells as placed | about 115,000 | 150,844 (4 x 34,322 partition, 13,556 top), against 104,909 at synthesis; taps excluded | `make cells-regfile cells-cluster` |
| Sustained launch interval | at most 16 cycles | 16.0 | bench `test=workload` |
| Allocation to first register write | at most 6 cycles | 4 | bench, every run |
| Droop alert to allocation halt | at most 4 cycles | 3 in the bench; the alert's wire within its one-cycle bound at sign-off (20.0 ps at SS against 1,176 ps less 37.0 ps setup, slack +1,119.1 ps) | bench `test=droop`, `make signoff-cluster` |
| Static IR drop, partition | 1% share of 3% | 0.89% (VDD, 6.2 mV), 0.92% (VSS, 6.5 mV) | `make signoff-regfile` |
| Static IR drop, top | 2% share of 3% | 1.70% (VDD, 11.9 mV), 1.62% (VSS, 11.3 mV), at attribute-buffer macros | `make signoff-cluster` |
| Static IR drop at the sensor | 1% | 0.71% (VDD), 0.49% (VSS) | `make check-sensor-ir-cluster` |
| Sensor halo | no cells, no M1 to M4 wires | clean | `make check-halo-cluster` |
| Routing, partition | zero DRC | 0 router faults after three route ECO rounds (one of them a repair), DRC and LVS pass | `make signoff-regfile` |
| Routing, top | zero DRC | 0 router faults and no slew or capacitance violator on extracted wires after the detailed route (no ECO round), DRC and LVS pass with the partition's GDS merged | `make signoff-cluster` |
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
stay in `signoff/pending` with reasons that begin with `tool:`; both were tried again with `signoff` 1.6d, last in release 1.4's run, with the same result. Each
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
- **Clock lead, narrowly kept**: the clock-level check puts the routed
  copies 12.8 to 18.5 ps ahead of the spine's mean at FF, within 6.2 ps of
  the 19 ps lead where the aim is 10 ps. The balance at the global route
  steps by one delay cell (about 17 ps at FF) and its estimate is within
  about 6 ps of extraction, so a copy can land up to about 14 ps off. Not
  tried: a finer step by sizing a branch's driver, or a balance on the
  extracted routed top (`runs/cluster_clock_lead.rst`).
- **The partition's reference register** is still picked by its final
  stage on the layout tool's extraction, whose clock arrivals differ from
  sign-off's by a few ps, as the top's did; the partition's `sdc` item
  passes with it in this release. Picking it in openroad as at the top
  would change the partition's views and rebuild the top; not done.
- **Top hold margin**: +4.1 ps at FF at the input `vtx_valid`, because
  the layout's hold repair counted the port budgets from release 1.3's
  reference register, 4.97 ps after sign-off's TT mean, and the budgets now
  count from a register at that mean.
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
