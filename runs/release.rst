.. ==========================================================================
.. release.rst  Releases 1.2, 1.1 and 1.0: whole sign-off from a clean checkout
.. ==========================================================================

==========================================
Run record: releases 1.2, 1.1 and 1.0
==========================================

1. Release 1.2: run
===================

Release 1.2 is commit ``a3c1e3a``. The run began at 20:10 from a clean
clone of commit ``e0d6ef9`` with an empty ``build/`` and the lock beside
it, on a machine of 15 cores and 47 GB, and made the partition up to its
detailed route (``make build/hwd_regfile/results/9_route.odb``, layout on
four threads) while the new route ECO stage was tried on copies of
release 1.1's routed database (``runs/regfile_route_eco.rst``). At 21:01
the clone was checked out at ``a3c1e3a``, whose changes against
``e0d6ef9`` touch, among the files of the layout, only the partition's
route ECO stage (the stage, its repair hook and their make lines); make
found every earlier stage up to date by the content of its inputs.

A first start of the rest ran several make runs at once; two of them
raced on one stamp file, and two ran the partition's route ECO stage into
one folder. It was stopped within three minutes, before that stage had
written anything but its log and reports, and the rest ran again from the
routed database, one make run at a time:

- ``make build/hwd_regfile/results/final.odb
  build/hwd_regfile/results/final.gds`` (21:04 to 21:35): the route ECO
  stage (section 4 of ``runs/regfile_route_eco.rst`` gives its rounds) and
  the partition's final stages.
- ``make signoff SIGNOFF_FLAGS=--record`` (21:35 to 22:41): the
  partition's whole sign-off, its views one corner a session, the top's
  layout and views and its whole sign-off. ``--record`` wrote
  ``runs/signoff.csv``. Beside the partition's whole sign-off, ``make
  views-regfile final-cluster`` (21:36 to 21:41) built the partition's
  views and the top's layout, which make then found up to date.
- Once that had ended, ``signoff run signoff/hwd_regfile.toml --release``
  (22:41 to 23:19), and once that had ended, ``signoff run
  signoff/hwd_cluster.toml --release`` (23:19 to 00:03), each into a folder of
  its own, with no other sign-off run beside them.
- The project's own checks, one make run after the other, from 22:41, as
  the top's whole run was writing its last line (its layout and reports
  were written): ``make check-layout-regfile check-layout-cluster
  check-floorplan-regfile check-floorplan-cluster cells-regfile
  cells-cluster`` (to 22:44), ``make -j2 timing-flat`` (to 23:12), ``make
  scan-regfile scan-cluster reset-x-regfile reset-x-cluster`` (to 23:14)
  and ``make pin-order runs/pictures/regfile_routed.png`` (to 23:15); then
  ``make handoff`` (23:17 to 00:12), beside the ``--release`` runs.

The run changed only generated files of the clone: ``runs/signoff.csv``
and the two pictures, which are committed from it; the pin tables in
``doc/pins/`` came out unchanged. Setup figures are at SS and hold figures
at FF, in ps.

2. Release 1.2: verdicts
========================

The verdicts as printed are listed below.

======================================  ==============================================================
Run                                     Last line
======================================  ==============================================================
``make signoff``, partition             SIGNOFF PASS hwd_regfile: 28 passed; not applicable: frozen,
                                        antenna, rebuilt, levels, faults, record
``make signoff``, top                   SIGNOFF OPEN hwd_cluster (not signed off): 27 passed; open:
                                        parasitics, electrical; not applicable: frozen, antenna,
                                        rebuilt, faults, record
``--release``, partition                SIGNOFF PASS hwd_regfile: 29 passed; not
                                        applicable: frozen, antenna, rebuilt,
                                        levels, faults
``--release``, top                      SIGNOFF FAIL hwd_cluster (not signed off): 28 passed;
                                        failed: parasitics, electrical; not applicable: frozen,
                                        antenna, rebuilt, faults
======================================  ==============================================================

The partition is signed off, with its setup margin restored: +101.3 ps at
SS, from +18.0 ps in release 1.1. Its worst setup path runs from
``u_launch.beat_warp[0]`` to ``u_bank1.u_ram_low`` ``wd_in[46]``, and its
static drop has the values of release 1.1:

::

    drop/VDD  pass  0.894 % (at most 1), 6.26 mV at output6116 (0.216, 44.01)
    drop/VSS  pass  0.90443 % (at most 1), 6.33 mV at clkbuf_0__07919_ (26.244, 89.64)

The top's whole run is open on its two ``tool:`` items alone, as printed:

::

    fail SS: 6476 of 21344 loaded nets have no or partial parasitics (unrouted or open?): sm0_ex_code[0], ...
    fail port_buffers: 6476 ports meet logic with no buffer or pad between: sm0_ex_code[0], ...

Its ``slack`` item, which failed in release 1.1 on the partition view's
minimum period, passes with all 36 items, and ``levels`` finds the
partition's whole run PASS.

The top's ``--release`` run allows nothing open, so its two ``tool:``
items fail there, and they alone: it ran once the partition's
``--release`` run had ended, with no other sign-off run beside it, and
its ``levels`` item (the partition's run PASS) and its ``record`` item (23
of 23 figures as this run recorded them) pass.

The figures of the whole runs are below (``runs/signoff.csv`` holds those
that ``--record`` wrote).

================================  ====================  ====================
Figure                            Partition             Top
================================  ====================  ====================
setup slack, SS                   +101.3 ps             +100.4 ps
hold slack, FF                    +6.5 ps               +5.8 ps
static drop VDD                   0.89%, 6.26 mV        1.67%, 11.7 mV
static drop VSS                   0.90%, 6.33 mV        1.62%, 11.3 mV
workload power                    63.8 mW               315.1 mW
placed cells (no taps)            32,138                13,940
synthesized cells                 23,942                9,155
router faults, DRC, LVS           0, pass, pass         0 (no ECO round), pass, pass
lines / branches covered          100% / 99.4%          99.6% / 99.1%
mutants caught (all / control)    100% / 95%            96.7% / 95%
gate-level runs                   24 of 24              24 of 24
================================  ====================  ====================

The top's worst setup path runs from the spine's launch registers through
``sm2_wb_data[399]`` into ``u_regfile2`` (+100.4 ps), and its worst hold
path from the port ``pix_data[40]`` to ``u_spine.u_pix.input_data[40]``
(+5.8 ps at FF, a port of the top's own). The cause of release 1.1's top
setup of +46.8 ps is in ``runs/regfile_route_eco.rst``, section 5: the
partition's route ECO round had lengthened a net on the ``wb_data[35]``
input path (87 ps inside the partition), and the restored clock lead takes
the rest from the partitions' input paths, as the plan asks.

3. Release 1.2: the project's own checks
========================================

The project's own checks of the release run are listed below.

========================================  ========  =====================================================
Check                                     Verdict   Figure
========================================  ========  =====================================================
``check-area-regfile``                    OPEN      55.5% (target 56%), 5,086 um2 of cells and taps over
                                                    9,167 um2 of core less macros; pending
``check-area-cluster``                    OPEN      each copy 55.5% (pending); channels 4.956 um
                                                    (limit 10)
``check-slvt-cluster``                    PASS      0.9% partition, 2.7% top, 1.2% whole (limit 32%)
``check-halo-cluster``                    PASS      no cell and no M1 to M4 shape in the 5 um halo
``check-sensor-ir-cluster``               PASS      0.658% VDD, 0.488% VSS (limit 1%)
``check-port-buffers-cluster``            PASS      6,476 ``smN_`` ports, each on its pin alone
``check-clock-levels-cluster-SS``         PASS      worst ``u_regfile2`` -7.9 ps (limit 50), copies
                                                    1.9 to 7.9 ps ahead of the spine's mean
``check-clock-levels-cluster-FF``         PASS      worst ``u_regfile2`` -12.1 ps (limit 50), copies
                                                    9.2 to 12.1 ps ahead of the spine's mean
``check-floorplan-regfile``               PASS      51.6% placed (target 51.6 +- 3), 8 chains of 730
                                                    and 731 flops
``check-floorplan-cluster``               PASS      aspect 1.272, channels 4.956 um, sensor centred
``scan-regfile``, ``scan-cluster``        PASS      8 and 36 chains, 803 shift cycles
``reset-x-regfile``, ``reset-x-cluster``  PASS      RTL and netlists, 455 and 2,214 registers with a
                                                    reset
``pin-order``                             PASS      1,619 west and 306 east pins (partition), 3,238 on
                                                    each side and 448 south (top), tables unchanged
``timing-flat`` func SS                   PASS      setup +101.3, hold +14.8, AXI-to-core -6.6 ps
``timing-flat`` func FF                   PASS      setup +308.1, hold +5.9, AXI-to-core +3.7 ps;
                                                    outer-edge input hold +36.2 ps or more
``timing-flat`` shift SS and FF           PASS      setup +1,094.2 (SS), hold +14.8 (SS) and +5.9 ps (FF)
``handoff``                               FAIL      views, netlists and abstracts pass, and the top's
                                                    SDC in mission mode; the partition's SDC in both
                                                    modes and the top's in shift mode miss the 1 ps
                                                    tolerance by up to 0.231 ps (below)
========================================  ========  =====================================================

``make handoff`` fails (exit 1) on three of the four hand-off SDC checks.
For the partition, each mode's plain SDC gives the flow SDC's worst hold
in every group within 0.07 ps, and in mission mode its worst setup over
all paths, but its setup from the inputs and to the outputs differs by
+1.176 and -1.176 ps at SS (mission mode: 177.033 against 175.857 ps from
the inputs), over the check's 1 ps; in shift mode the setup over all paths
differs too (+1.176 ps: 8,649.354 against 8,648.178 ps). The
port budgets count from the register nearest the mean clock arrival: the
hand-off SDC, written in a layout session of the routed database, names
``u_crossbar_high.ex_opa[28]``, and the flow SDC read in the check's own
session on the hand-off netlist picks ``u_crossbar_high.ex_opb[132]``
(read by a probe of that session), and the slacks of the port paths move
with that choice. The top's plain SDC of shift mode differs on its setup to
the outputs (8,711.255 against 8,712.486 ps, -1.231 ps), and that of
mission mode passes; the top's reference registers were not probed. The check stays as it is and these are listed misses;
the hand-off SDCs were not changed.

The cells by origin (``make cells-regfile cells-cluster``) are 35,046 in
the routed partition (2,908 of them taps, 2,706 hold buffers) and 18,585
at the top (4,645 taps, 1,253 hold buffers).

The flat worst setup is the partition's own path (``u_regfile0``'s
``beat_warp[0]`` to ``wd_in[46]``), and the flat worst hold at FF the top's
port ``pix_data[40]``, as at the top's own sign-off.

4. Release 1.2: README figures against the run
==============================================

Every figure of the README's targets table was compared with this run. The
figures below differed from release 1.1's README and were corrected from
the run; the others (outlines, channel, utilization, bench cycles, scan
chains, drops, coverage, mutants, pin tables) were equal.

==================================  ================================  ================================
Figure                              Release 1.1                       Release 1.2 run
==================================  ================================  ================================
partition setup / hold              +18.0 / +6.6 ps                   +101.3 / +6.5 ps
top setup / hold                    +46.8 / +12.6 ps                  +100.4 / +5.8 ps
flat setup / hold                   +18.1 / +6.6 ps                   +101.3 / +5.9 ps
AXI-to-core skew, flat              -1.2 (FF), -6.3 (SS) ps           +3.7 (FF), -6.6 (SS) ps
clock levels                        -15.1 to +5.4 (SS), -18.0 to      -7.9 to -1.9 (SS), -12.1 to
                                    -10.3 ps (FF)                     -9.2 ps (FF)
clock lead at FF                    within 8.7 ps of 19 ps            within 9.8 ps of 19 ps
cells as placed                     143,154 (32,137 and 14,606)       142,492 (32,138 and 13,940)
cells at synthesis                  104,946 (23,942 and 9,178)        104,923 (23,942 and 9,155)
SLVT share                          0.9%, 4.3%, 1.3%                  0.9%, 2.7%, 1.2%
workload power, top                 315.2 mW                          315.1 mW
partition routing                   0 after one route ECO round       0 after five rounds, one a
                                                                      timing repair
top routing                         0 after one route ECO round       0 after the detailed route
==================================  ================================  ================================

The top's own layout was made again from the new partition's views, so its
cells, clock levels and hold moved with it.

5. Release 1.2: what changed against release 1.1
================================================

- The partition's route ECO stage (``runs/regfile_route_eco.rst``): after
  its fault rounds it repairs timing and limits on extracted wires, and it
  stops the flow on faults or electrical violators left. Setup at SS rose
  from +18.0 to +101.3 ps; hold (+6.6 to +6.5 ps), DRC, LVS, the drop and
  the pins stayed as they were.
- The top: ``slack`` passes, so its whole run is open on its two ``tool:``
  items alone; its worst setup rose from +46.8 to +100.4 ps, and its worst
  hold fell from +12.6 to +5.8 ps, on a port of its own.
- ``make handoff`` fails on the hand-off SDC of the partition in both modes
  and of the top in shift mode (up to 1.231 ps against a tolerance of 1
  ps, section 3), where release 1.1 passed.
- The ``--release`` runs ran one after the other and never beside a run of
  the other level, so the top's ``levels`` and ``record`` items judged the
  finished partition and the figures of this run.

6. Release 1.2: pictures
========================

The routed partition and top of this run (``make
runs/pictures/regfile_routed.png`` and ``make final-cluster``).

.. image:: pictures/regfile_routed.png
   :width: 600

.. image:: pictures/cluster_routed.png
   :width: 600

7. Open after release 1.2
=========================

- Partition utilization: 55.5% against 56% (pending, unchanged attempts).
- Top ``parasitics`` and ``electrical:port_buffers``: ``tool:`` items, tried
  again with ``signoff`` 1.6d with the same result.
- The clock lead is kept within 9.8 ps at FF by the clock-level check.
- The route ECO stage does not guard the top's share of a partition input
  path (``runs/regfile_route_eco.rst``, section 5), and its fault rounds do
  not repeat from run to run.
- ``make handoff``: the partition's hand-off SDC in both modes and the top's
  in shift mode miss the check's 1 ps by up to 0.231 ps on port paths at
  SS; for the partition the session that writes it and the check's
  session pick different reference registers (section 3), and the top's
  case was not probed. All passed in release 1.1.
- 944 of the 2,120 bank macro inputs have more than 0.227 ns of slew at SS
  on sign-off's extraction, beyond the macro's input tables (worst 0.714
  ns, ``u_bank1.u_ram_low`` ``wd_in[63]``; ``make
  report-macro-slew-regfile`` on this run's sign-off outputs, after the
  run); not repaired.

8. After the release 1.2 run
============================

Commit ``2e20976`` moves the route ECO stage's readings of router reports
and its verdict into ``flow/regfile/route_eco_checks.tcl``, counts every
router violation in the verdict, supplies included, and adds their bad
cases to ``make test``. The release's last router report had no
violation. A build from that commit reruns the partition from its route
ECO stage. Commit ``03fff9b`` adds ``make report-macro-slew-regfile``,
whose figures on this run's sign-off outputs (944 of 2,120 bank inputs
over 0.227 ns at SS) stand in section 7.


9. Release 1.1: run
===================

Release 1.1 is commit ``0b921f7``. The run started at 16:56 from a clean
clone of commit ``0a8497c`` with an empty ``build/`` and the lock beside it,
on a machine of 15 cores and 47 GB, and ran ``make signoff
SIGNOFF_FLAGS=--record`` (layout on four threads, sign-off on eight). The
partition was routed to GDS by 18:00, and its whole sign-off began. Beside
it, ``make views-regfile`` and ``make final-cluster`` built the top, whose
route ECO stage left 3 violations between two pins' escapes on the eastern
vertex attribute buffer's pin edge after four rounds, and stopped. Commit
``0b921f7`` changes that stage alone among the files of the layout (each
round also reroutes the nets of the pins within 1 um of a fault), and adds
the bad cases of the wiring check, the reference of the top's own ports in
flat timing and their make targets. The clone was checked out at
``0b921f7`` at 18:14, while the partition's whole sign-off went on; make
found every partition stage up to date by the content of its inputs and
ran the top again from its route ECO stage, which closed in one round of
14 nets. Everything below comes from that clone:

- ``make signoff SIGNOFF_FLAGS=--record`` (16:56 to 19:28):
  synthesis, the partition's layout and whole sign-off, its views one corner
  a session, the top's layout and whole sign-off. ``--record`` wrote
  ``runs/signoff.csv``.
- Beside it, once the top was routed, ``make handoff`` (18:15 to
  19:30) and ``signoff run signoff/hwd_cluster.toml --release``
  (18:15 to 19:14); once the partition's whole run ended,
  ``signoff run signoff/hwd_regfile.toml --release`` (18:39 to 19:28), each
  into a folder of its own.
- The project's own checks: ``make check-floorplan-regfile
  check-floorplan-cluster cells-regfile cells-cluster``, ``make scan-regfile
  scan-cluster reset-x-regfile reset-x-cluster``, ``make pin-order`` and the
  two routed pictures once the top was routed, and ``make
  check-layout-regfile check-layout-cluster`` and ``make -j3 timing-flat``
  once the whole runs had written their layouts and reports (to 19:30, and the flat sessions of shift mode to 19:42).

The run changed only generated files of the clone: ``runs/signoff.csv``,
the pin tables in ``doc/pins/`` and the two pictures, which are committed
from it. Setup figures are at SS and hold figures at FF, in ps.

10. Release 1.1: verdicts
=========================

The verdicts as printed are listed below.

======================================  ==============================================================
Run                                     Last line
======================================  ==============================================================
``make signoff``, partition             SIGNOFF PASS hwd_regfile: 28 passed; not applicable: frozen,
                                        antenna, rebuilt, levels, faults, record
``make signoff``, top                   SIGNOFF FAIL hwd_cluster (not signed off): 26
                                        passed; failed: slack; open:
                                        parasitics, electrical; not
                                        applicable: frozen, antenna, rebuilt,
                                        faults, record
``--release``, partition                SIGNOFF PASS hwd_regfile: 29 passed; not
                                        applicable: frozen, antenna, rebuilt,
                                        levels, faults
``--release``, top                      SIGNOFF FAIL hwd_cluster (not signed off): 25
                                        passed; failed: parasitics, slack,
                                        electrical, levels, record; not
                                        applicable: frozen, antenna, rebuilt,
                                        faults
======================================  ==============================================================

The partition is signed off. Its whole run passes every check, the lock
among them, and its static drop is within its share:

::

    drop/VDD  pass  0.89371 % (at most 1), 6.26 mV at _25150_ (0.189, 44.01)
    drop/VSS  pass  0.904 % (at most 1), 6.33 mV at clkbuf_0__07919_ (26.244, 89.64)

The top is not. Besides its two ``tool:`` items, ``slack`` fails on the
minimum period that the partition's timing view gives its clock pin:

::

    FAIL  slack  35 of 36 items passed
          fail min_period/func/SS: -0.011507 ns (at least 0), u_regfile0/core_clk; 4 of 4 endpoints miss

The partition's own worst setup path at SS is met by 18.0 ps (below), and the top's derates on the view take the rest. The ``tool:``
items print as before:

::

    fail SS: 6476 of 22010 loaded nets have no or partial parasitics (unrouted or open?): sm0_ex_code[0], ...
    fail port_buffers: 6476 ports meet logic with no buffer or pad between: sm0_ex_code[0], ...

The top's ``--release`` run began at 18:15, beside the partition's runs,
and allows nothing open, so the two ``tool:`` items fail there. Its
``levels`` item found no partition run that had judged the GDS while the
partition's ``--release`` run, started at 18:39 into a folder of its own,
was going; the partitions' power was therefore left out (60.2 mW in place
of the whole run's figure), and ``record`` missed the figures recorded at
release 1.0 (power, setup +46.8 against +105.7 ps, wire length). It was not
run again. Its other checks, DRC after 3,500 s among them, pass.

The figures of the whole runs are below (``runs/signoff.csv`` holds those
that ``--record`` wrote).

================================  ====================  ====================
Figure                            Partition             Top
================================  ====================  ====================
setup slack, SS                   +18.0 ps              +46.8 ps
hold slack, FF                    +6.6 ps               +12.6 ps
static drop VDD                   0.89%, 6.26 mV        1.67%, 11.7 mV
static drop VSS                   0.90%, 6.33 mV        1.62%, 11.3 mV
workload power                    63.8 mW               315.2 mW
placed cells (no taps)            32,137                14,606
synthesized cells                 23,942                9,178
router faults, DRC, LVS           0, pass, pass         0 (one ECO round), pass, pass
lines / branches covered          100% / 99.4%          99.6% / 99.1%
mutants caught (all / control)    100% / 95%            96.7% / 95%
gate-level runs                   24 of 24              24 of 24
================================  ====================  ====================

The partition's worst setup path runs from ``u_launch.beat_warp[0]`` to the
write data of ``u_bank1.u_ram_low`` (``wd_in[165]``), whose last net,
rerouted by the route ECO stage, loads its ``NAND2x2`` driver with 70 fF and
has a slew of 0.58 ns at the pin. Setup is met there by 18.0 ps, where the
earlier layouts of this record had about 98 ps. The route ECO stage repairs
slew before its fault rounds and not after them, so a net that a round
lengthens is left as it is; that is a weakness of the stage.

11. Release 1.1: the project's own checks
=========================================

The project's own checks of the release run are listed below.

========================================  ========  =====================================================
Check                                     Verdict   Figure
========================================  ========  =====================================================
``check-area-regfile``                    OPEN      55.5% (target 56%), 5,086 um2 of cells and taps over
                                                    9,167 um2 of core less macros; pending
``check-area-cluster``                    OPEN      each copy 55.5% (pending); channels 4.956 um
                                                    (limit 10)
``check-slvt-cluster``                    PASS      0.9% partition, 4.3% top, 1.3% whole (limit 32%)
``check-halo-cluster``                    PASS      no cell and no M1 to M4 shape in the 5 um halo
``check-sensor-ir-cluster``               PASS      0.657% VDD, 0.488% VSS (limit 1%)
``check-port-buffers-cluster``            PASS      6,476 ``smN_`` ports, each on its pin alone
``check-clock-levels-cluster-SS``         PASS      worst ``u_regfile0`` -15.1 ps (limit 50), copies
                                                    -15.1 to +5.4 ps against the spine's mean
``check-clock-levels-cluster-FF``         PASS      worst ``u_regfile1`` -18.0 ps (limit 50), copies
                                                    -18.0 to -10.3 ps against the spine's mean
``check-floorplan-regfile``               PASS      51.6% placed (target 51.6 +- 3), 8 chains of 730
                                                    and 731 flops
``check-floorplan-cluster``               PASS      aspect 1.272, channels 4.956 um, sensor centred
``scan-regfile``, ``scan-cluster``        PASS      8 and 36 chains, 803 shift cycles
``reset-x-regfile``, ``reset-x-cluster``  PASS      RTL and netlists, 455 and 2,214 registers with a
                                                    reset
``pin-order``                             PASS      1,619 west and 306 east pins (partition), 3,238 on
                                                    each side and 448 south (top), tables unchanged
``timing-flat`` func SS                   PASS      setup +18.1, hold +21.6, AXI-to-core -6.3 ps
``timing-flat`` func FF                   PASS      setup +273.2, hold +6.6, AXI-to-core -1.2 ps;
                                                    outer-edge input hold +36.1 ps or more
``timing-flat`` shift SS and FF           PASS      setup +1,088.3 (SS), hold +21.6 (SS) and +6.6 ps (FF)
``handoff``                               PASS      the hand-off SDC of each level and mode gives the
                                                    flow SDC's worst slack
========================================  ========  =====================================================

The cells by origin (``make cells-regfile cells-cluster``) are 35,045 in
the routed partition (2,908 of them taps, 2,706 hold buffers) and 19,251
at the top (4,645 taps, 1,654 hold buffers).


12. Release 1.1: README figures against the run
===============================================

Every figure of the README's targets table was compared with this run. The
figures below differed from release 1.0's README and were corrected from
the run; the others (outlines, channel, bench cycles, scan chains, pin
tables) were equal.

==================================  ================================  ================================
Figure                              Release 1.0                       Release 1.1 run
==================================  ================================  ================================
partition setup / hold              +100.4 / +5.1 ps                  +18.0 / +6.6 ps
top setup / hold                    +105.7 / +9.5 ps                  +46.8 / +12.6 ps
flat setup / hold                   +100.4 / +1.3 ps                  +18.1 / +6.6 ps
AXI-to-core skew, flat              -10.1 (FF), +40.8 (SS) ps         -1.2 (FF), -6.3 (SS) ps
clock levels                        +11.2 to +35.5 (SS), +3.3 to      -15.1 to +5.4 (SS), -18.0 to
                                    +18.5 ps (FF)                     -10.3 ps (FF)
partition utilization               55.6%                             55.5%
cells as placed                     144,948 (32,716 and 14,084)       143,154 (32,137 and 14,606)
cells at synthesis                  104,913 (23,942 and 9,145)        104,946 (23,942 and 9,178)
SLVT share                          1.0%, 3.2%, 1.2%                  0.9%, 4.3%, 1.3%
partition drop                      1.09% / 1.14%                     0.89% / 0.90%
partition coverage                  100% / 98.8%                      100% / 99.4%
mutants, partition                  90% / 90%                         100% / 95%
mutants, cluster                    93.3% / 95%                       96.7% / 95%
top routing                         0 router faults                   0 after one route ECO round
==================================  ================================  ================================

The top's drop (1.67% and 1.62%) and the sensor's (0.66% and 0.49%) are
equal to release 1.0's.

13. Release 1.1: pictures
=========================

The pictures in ``runs/pictures/`` were made again by the release 1.2 run
(section 6), and release 1.1's are in the history of commit ``96471e0``.

14. Open after release 1.1
==========================

- Partition utilization: 55.5% against 56% (pending, unchanged attempts).
- Top ``parasitics`` and ``electrical:port_buffers``: ``tool:`` items, tried
  again with ``signoff`` 1.6d with the same result.
- Top ``slack``: the partition view's minimum period misses by 11.5 ps at SS.
  The partition's route ECO stage repairs slew before its fault rounds and
  not after them, and a net that its one round rerouted (70 fF into
  ``u_bank1.u_ram_low``'s ``wd_in[165]``, 0.58 ns of slew) took the
  partition's setup from about +98 ps on the earlier layouts to +18.0 ps.
  A repair after the rounds is the fix; it was not run.
- The clock lead is kept within 8.7 ps at FF by the clock-level check, with
  about 14 ps possible from the step of one delay cell and the estimate
  (``runs/cluster_clock_lead.rst``).
- The top's ``--release`` run was not repeated after the partition's runs
  had ended, so its ``levels`` and ``record`` items are not judged on the
  finished partition.


15. Release 1.0: run
====================

Release 1.0 is commit ``ec7805b``. The run started from a clean clone of
that commit with an empty ``build/`` on a machine of 15 cores and 47 GB,
and ran:

- ``make signoff SIGNOFF_FLAGS=--record``: synthesis, the partition's
  layout to GDS, its whole sign-off, its views one corner a session, the
  top's layout on those views and its whole sign-off (08:28 to 09:52,
  84 minutes; layout on four threads, sign-off on eight). ``--record``
  wrote ``runs/signoff.csv``.
- ``make handoff`` (09:52 to 10:27, 35 minutes).
- Beside it from 10:22, the project's own checks (``make
  check-layout-regfile check-layout-cluster check-floorplan-regfile
  check-floorplan-cluster cells-regfile cells-cluster``), ``make -j3
  timing-flat``, ``make scan-regfile scan-cluster reset-x-regfile
  reset-x-cluster``, ``make pin-order`` and the two routed pictures
  (``make runs/pictures/regfile_routed.png
  runs/pictures/cluster_routed.png``), all ended by 10:41.
- Beside them, ``signoff run signoff/hwd_regfile.toml --release`` (09:52 to
  10:20) and then ``signoff run signoff/hwd_cluster.toml --release`` (10:20
  to 10:41), each into a folder of its own.

The run changed only generated files of the clone: ``runs/signoff.csv``,
the pin tables in ``doc/pins/`` and the two pictures, which are committed
from it.

The partition's ``make signoff`` run found no lock beside the clone and
printed its ``lock`` check as not applicable; the lock was placed beside it
before the top's run, whose ``lock`` check passed, and both ``--release``
runs compared it. Setup figures are at SS and hold figures at FF, in ps.

16. Release 1.0: verdicts
=========================

Each verdict line is given as the run printed it.

======================================  ==============================================================
Run                                     Verdict
======================================  ==============================================================
``make signoff``, partition             SIGNOFF OPEN hwd_regfile (not signed off): 26 passed; open:
                                        ir; not applicable: lock, frozen, antenna, rebuilt, levels,
                                        faults, record
``make signoff``, top                   SIGNOFF OPEN hwd_cluster (not signed off): 26 passed; open:
                                        parasitics, electrical, levels; not applicable: frozen,
                                        antenna, rebuilt, faults, record
``--release``, partition                SIGNOFF FAIL hwd_regfile (not signed off): 28 passed; failed:
                                        ir; not applicable: frozen, antenna, rebuilt, levels, faults
``--release``, top                      SIGNOFF FAIL hwd_cluster (not signed off): 27 passed; failed:
                                        parasitics, electrical, levels; not applicable: frozen,
                                        antenna, rebuilt, faults
======================================  ==============================================================

``--release`` allows nothing open, so every item that the whole runs left
open in the pending list fails there. Neither level is signed off.

The open items, with their figures as printed:

- partition ``ir``: drop/VDD 1.0949% (at most 1), 7.66 mV at
  ``u_bank3.u_ram_low.u_macro``; drop/VSS 1.1356%, 7.95 mV at the same
  macro.
- top ``parasitics``: 6,476 of 21,488 loaded nets have no or partial
  parasitics at SS, TT and FF, every one an ``smN_`` port net, which lies on
  its partition pin with no wire (``tool:`` row).
- top ``electrical``: ``port_buffers``, 6,476 ports meet logic with no
  buffer or pad between, the same ``smN_`` ports (``tool:`` row); the other
  12 items pass.
- top ``levels``: the partition's run says OPEN.

The figures of the whole runs are below (``runs/signoff.csv`` holds those
that ``--record`` wrote).

================================  ====================  ====================
Figure                            Partition             Top
================================  ====================  ====================
setup slack, SS                   +100.4 ps             +105.7 ps
hold slack, FF                    +5.1 ps               +9.5 ps
static drop VDD                   1.09%, 7.66 mV        1.67%, 11.7 mV
static drop VSS                   1.14%, 7.95 mV        1.62%, 11.3 mV
workload power                    63.8 mW               315.4 mW
placed cells (no taps)            32,716                14,084
synthesized cells                 23,942                9,145
router faults, DRC, LVS           0, pass, pass         0, pass, pass
lines / branches covered          100% / 98.8%          99.6% / 98.8%
mutants caught (all / control)    90% / 90%             93.3% / 95%
gate-level runs                   24 of 24              24 of 24
================================  ====================  ====================

17. Release 1.0: the project's own checks
=========================================

========================================  ========  =====================================================
Check                                     Verdict   Figure
========================================  ========  =====================================================
``check-area-regfile``                    OPEN      55.6% (target 56%), 5,097 um2 of cells and taps over
                                                    9,167 um2 of core less macros; pending
``check-area-cluster``                    OPEN      each copy 55.6% (pending); channels 4.956 um
                                                    (limit 10)
``check-slvt-cluster``                    PASS      1.0% partition, 3.2% top, 1.2% whole (limit 32%)
``check-halo-cluster``                    PASS      no cell and no M1 to M4 shape in the 5 um halo
``check-sensor-ir-cluster``               PASS      0.659% VDD, 0.489% VSS (limit 1%)
``check-port-buffers-cluster``            PASS      6,476 ``smN_`` ports, each on its pin alone
``check-clock-levels-cluster-SS``         PASS      worst ``u_regfile0`` +35.5 ps (limit 50), copies
                                                    +11.2 to +35.5 ps
``check-clock-levels-cluster-FF``         PASS      worst ``u_regfile0`` +18.5 ps (limit 50), copies
                                                    +3.3 to +18.5 ps
``check-floorplan-regfile``               PASS      51.5% placed (target 51.6 +- 3), 8 chains of 730
                                                    and 731 flops
``check-floorplan-cluster``               PASS      aspect 1.272, channels 4.956 um, sensor centred
``timing-flat`` func SS                   PASS      setup +100.4, hold +6.0, AXI-to-core +40.8 ps
``timing-flat`` func FF                   PASS      setup +292.4, hold +1.3 (``sm0_wb_data[34]``),
                                                    AXI-to-core -10.1 ps
``timing-flat`` shift SS and FF           PASS      setup +1,084.0 (SS), hold +6.0 (SS) and +1.3 ps
                                                    (FF)
``scan-regfile``, ``scan-cluster``        PASS      8 and 36 chains, 803 shift cycles
``reset-x-regfile``, ``reset-x-cluster``  PASS      RTL and netlists, 455 and 2,214 registers with a
                                                    reset
``handoff``                               PASS      the hand-off SDC of each level and mode gives the
                                                    flow SDC's worst slack
``pin-order``                             PASS      1,619 west and 306 east pins (partition), 3,238 on
                                                    each side and 448 south (top)
========================================  ========  =====================================================

Every row of every copy's port budgets in ``timing-flat`` is met in both
modes. At the outer edge the worst margins at SS are listed below, in ps,
from the partition's share at each pin; at FF the worst input hold is
+1.3 ps (``u_regfile0``) and every output hold is +55.8 ps or more.

==============  ============  ============  ============  ============
Copy            Input setup   Input hold    Output setup  Output hold
==============  ============  ============  ============  ============
``u_regfile0``  147.0         6.0           166.8         154.6
``u_regfile1``  124.0         31.7          192.5         131.6
``u_regfile2``  140.0         13.8          174.6         147.5
``u_regfile3``  138.5         15.6          176.4         146.1
==============  ============  ============  ============  ============

18. Release 1.0: README figures against the run
===============================================

Every figure of the README's targets table was compared with this run. The
figures below differed from the README of the previous layouts and were
corrected from the run; the others (outlines, channel, bench cycles,
coverage, mutants, scan chains of the top) were equal.

==================================  ================================  ================================
Figure                              Before                            Release run
==================================  ================================  ================================
partition setup / hold              +80.8 / +6.6 ps                   +100.4 / +5.1 ps
top setup / hold                    +54.6 / +11.3 ps                  +105.7 / +9.5 ps
flat setup / hold                   +64.3 / -0.2 ps                   +100.4 / +1.3 ps
AXI-to-core skew, flat              -5.4 (FF), +8.4 (SS) ps           -10.1 (FF), +40.8 (SS) ps
port budgets                        ``u_regfile1`` ``scan_in[5]``     every row met
                                    507.1 of 500 ps
clock levels                        -75.2 ps (SS), not met            +11.2 to +35.5 (SS), +3.3 to
                                                                      +18.5 ps (FF)
partition utilization               54.8%                             55.6%
cells as placed                     138,592 (31,135 and 14,052)       144,948 (32,716 and 14,084)
cells at synthesis                  104,941                           104,913 (23,942 and 9,145)
SLVT share                          0.6%, 2.6%, 0.8%                  1.0%, 3.2%, 1.2%
partition drop                      1.87% / 1.92%                     1.09% / 1.14%
top drop                            1.87% / 1.63%                     1.67% / 1.62%
sensor drop                         0.61% / 0.48%                     0.66% / 0.49%
==================================  ================================  ================================

19. Release 1.0: pictures
=========================

The pictures in ``runs/pictures/`` were made again by the release 1.1 run
(section 13), and release 1.0's are in the history of commit ``b132b38``.

20. After the release 1.0 run
=============================

While the release ran, one more partition layout was made from the
release commit with the bank macros' own M5 straps 0.312 um wide in place
of 0.12 um, at the same 10.8 um pitch. Its detailed route left 1,131
faults, and the route ECO stage cleared them in four rounds (61, 47, 38,
6 nets). Its own IR check (``signoff run --only ir``) read 0.836% on VDD
(5.85 mV) and 0.826% on VSS (5.78 mV), with the worst nodes at the
outer-edge port buffers at mid-height, and failed only the pending row,
which no longer had a miss under it. Nothing else of its sign-off and no
top on it was run, so it is not part of release 1.0; it is the next change
for the partition's drop.
