.. ==========================================================================
.. release.rst  Release 1.0: whole sign-off of both levels from a clean checkout
.. ==========================================================================

====================================
Run record: release 1.0
====================================

1. Run
======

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

2. Verdicts
===========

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

3. The project's own checks
===========================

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

4. README figures against the run
=================================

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

5. Pictures
===========

The routed partition and top of this run (``make
runs/pictures/regfile_routed.png runs/pictures/cluster_routed.png``).

.. image:: pictures/regfile_routed.png
   :width: 600

.. image:: pictures/cluster_routed.png
   :width: 600

6. After the release run
========================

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
