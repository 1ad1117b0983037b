.. ==========================================================================
.. release.rst  Releases 1.1 and 1.0: whole sign-off from a clean checkout
.. ==========================================================================

====================================
Run record: releases 1.1 and 1.0
====================================

1. Release 1.1: run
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

2. Release 1.1: verdicts
========================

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

The partition's own worst setup path at SS is met by 18.0 ps (section 2,
below), and the top's derates on the view take the rest. The ``tool:``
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

3. Release 1.1: the project's own checks
========================================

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


4. Release 1.1: README figures against the run
==============================================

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

5. Release 1.1: pictures
========================

The routed partition and top of this run (``make
runs/pictures/regfile_routed.png runs/pictures/cluster_routed.png``).

.. image:: pictures/regfile_routed.png
   :width: 600

.. image:: pictures/cluster_routed.png
   :width: 600

6. Open after release 1.1
=========================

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


7. Release 1.0: run
===================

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

8. Release 1.0: verdicts
========================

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

9. Release 1.0: the project's own checks
========================================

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

10. Release 1.0: README figures against the run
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

11. Release 1.0: pictures
=========================

The pictures in ``runs/pictures/`` were made again by the release 1.1 run
(section 5), and release 1.0's are in the history of commit ``b132b38``.

12. After the release 1.0 run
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
