.. ==========================================================================
.. design_review.rst  Review findings on the plan and their cover
.. ==========================================================================

==========================================
Hillsborough-WD design review
==========================================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. Each finding below holds a failing
case that they could show. The plan was fixed for each one, and the last
column names the test or run that covers it. Findings R1 to R10 come from
the first review of the plan, and S1 to S5 from a second reading against the
requirements.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 36 7 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A writeback displaced by a launch beat takes its bank in the next
       cycle and delays the next launch's beat 0. Repeated, the launch
       misses the six-cycle bound, and with one holding register a third
       writeback is lost.
     - high
     - Launch beats are never stalled. Beat ``k`` carries register
       ``k mod 4``, so consecutive beats hit different banks. Displaced
       writebacks wait in a queue that drains each bank separately, sized
       with the issue rule of interface section 5.3.
     - bench run ``test=launch_banks`` (three bursts of four back-to-back
       launches into one partition, writebacks aimed at the launch banks)
   * - R2
     - With operands captured one edge after the bank read, an entry lives
       two cycles, so two entries give one operation a cycle only without a
       conflict.
     - high
     - An entry whose operands arrive together goes from the bank outputs
       straight to the ``ex_`` register. The specification states the rate
       when sources and writeback lie in different banks.
     - bench run ``test=workload`` (``FIGURE operands_per_cycle``) and the
       conflict-free window of 151 cycles in ``test=operands``
   * - R3
     - ``mul r8, r1, r5`` loses its r5 read to a writeback, ``mov r5, r2``
       is sent first, and its writeback outranks the older read.
     - high
     - Entries of one warp leave in issue order.
     - bench run ``test=operands``
   * - R4
     - Rebalance with no demand moves a slot back and forth every cycle, and
       during a droop halt takes a slot from the waiting type.
     - medium
     - Rebalance moves a slot only toward a type with a warp waiting
       (interface section 4.2). Each type keeps one owned slot.
     - bench run ``test=rebalance``. Its first run found a swing the
       fixed rule still allowed (vertex two free, pixel one, both waiting,
       allocation halted), and the rule now needs the donor to keep at
       least as many free slots as the receiver
   * - R5
     - Toggle handshakes misfire when one domain is reset alone (a stale
       request reloads the old trim, a reset code reads as valid).
     - high
     - Four-phase handshakes whose ends clear while either side is in
       reset. Each domain's reset is synchronized into its partner.
     - bench run ``test=sensor_reset``
   * - R6
     - A writeback that returns while the partition is in reset is taken by
       a port with only a valid.
     - medium
     - ``wb_ready``, low only in reset.
     - bench run ``test=core_reset`` (188 writebacks offered during the
       partition's reset, none taken)
   * - R7
     - An AXI period of 2.353 ns pairs edges 1 ps apart, leaving every
       core-to-AXI path a 1 ps window.
     - high
     - The constraints create ``axi_clk`` at exactly 2.352 ns, aligned at
       time zero.
     - early sign-off run of ``hwd_cluster`` (timing paths between the
       clocks)
   * - R8
     - No top-level buffer can sit on the ``smN_`` ports, which meet the
       partition pins at the die edge.
     - high
     - The partition's own port buffer serves. If the top's port-buffer
       item lists these ports, it stays pending and a project script stands
       in.
     - top-level sign-off run (``port_buffers`` and ``parasitics`` stay
       pending with a reason that names the check's limit) and
       ``make check-port-buffers-cluster``, which passes on the routed top
       (run record ``runs/full_pass.rst``)
   * - R9
     - With macros flush with the outer edge, outer-edge pins and macro
       escape overload the partition.
     - medium
     - An outer strip sets the macros back from the edge, pins spread on M4
       and M6, and a global-route trial judges the floorplan.
     - run records ``runs/regfile_groute_trial.rst`` and
       ``runs/regfile_route.rst`` (zero overflow, zero DRC)
   * - R10
     - The AXI clock tree is short while the core tree is balanced to the
       partitions, so every AXI-to-core bit needs the difference as hold
       padding.
     - medium
     - The ``axi_clk`` tree is delayed at its root to the core tree's
       latency at the spine registers.
     - run record ``runs/full_pass.rst`` (AXI-to-core skew at the spine
       registers +4.2 ps at SS and -6.0 ps at FF on the routed top) and
       ``make timing-flat``, which reports the skew with the flat timing of
       both levels
   * - S1
     - Two partitions release in the same cycle. With ``rel_ready`` always
       high both drop their request and the arbiter takes only one, so a
       slot is lost for good.
     - high
     - ``rel_ready`` is the arbiter's registered grant. A partition holds
       ``rel_valid`` until it is granted (interface section 4.4).
     - bench run ``test=release_burst``
   * - S2
     - Sizing the writeback queue for launch displacement alone and
       reserving room for every outstanding operation limits the lanes to
       about two operations in flight.
     - high
     - The issue rule reserves only what launch beats can displace, and the
       specification states the lane latency that runs at full rate
       (interface section 5.3).
     - bench run ``test=workload``
   * - S3
     - A sensor reset during a trim handshake removes the acknowledgement,
       so the AXI write never gets a response.
     - high
     - The write is answered with SLVERR and not applied (interface section
       6.1).
     - bench runs ``test=registers`` (sensor reset swept across the
       handshake) and ``test=axi_reset``
   * - S4
     - A result from before a core reset lands in a new warp's register and
       clears its pending bit.
     - high
     - The lanes and sequencer share the core reset and discard all work in
       flight (interface section 2.2).
     - bench run ``test=core_reset``
   * - S5
     - An operation with no register result either never clears its
       pending bit, or frees the slot while a collector still reads r0.
     - high
     - ``seq_op_dst_valid`` and ``ex_dst_valid``. A warp is released only
       after its exit has left the collectors and its pending bits are
       clear.
     - bench run ``test=operands``

2. Revised partition floorplan
==============================

The partition's floorplan was revised for the specification's utilization
(section 9.1 of the specification): the south macro row mirrored about the x
axis so that both rows face their pins to the band, 0.54 um halos on the
edges that face the band, sparser M5 straps over the macros, hold repaired
to a smaller margin and scan chains reordered by clock-tree leaf. The
revised plan was read once against the requirements alone, and its findings
F1 to F12 are listed below with the run or check that answers each.

.. list-table:: Findings on the revised partition floorplan
   :header-rows: 1
   :widths: 5 36 7 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - Utilization leaves the keep-outs and pin channels in the free area,
       so at 56% the band between the rows holds about 71% of its area in
       cells, where the crossbar sits.
     - high
     - Confirmed: every outline tried before the south row was mirrored
       overflowed after the clock tree, and the mirrored outline routes
       with no fault. The partition of release 1.0 is 55.6% utilized,
       0.4 points under 56%, and that miss stands in the pending list; a
       third outline at 56% overflowed its global route.
     - ``runs/regfile_closure.rst``, ``make check-area-regfile``
   * - F2
     - Each pin channel takes two full pin fields, one pin on every M4
       track, and every escape wire must turn onto a vertical layer in a
       2.6 um placeable strip.
     - high
     - Both rows face their pins to the band, so no escape wire runs more
       than half the macro's height along its channel. The channels keep
       15% of cells and a 2.7 um halo on each pin edge.
     - global route after the clock tree (no edge over), routed DRC of the
       partition's sign-off
   * - F3
     - Two thirds of the outer edge lies beside the macro rows, and its
       wires reach the band only through the 7.5 um strip or over the
       macros on M5.
     - high
     - The strip keeps a 2.7 um halo on the macros' back edges. With
       0.54 um it filled up beside the first column and overflowed there.
     - ``runs/regfile_closure.rst``, slack of the partition's sign-off on
       the ``ex_`` and ``wb_`` ports
   * - F4
     - The outline leaves about 1 um a partition under the top's aspect
       limit of 1.3.
     - medium
     - The partition came out 137.700 um tall, 2.2 um more than planned,
       and the top's aspect is 1.27.
     - ``make check-floorplan-cluster`` (outline row)
   * - F5
     - The width does not add up from the macros and channels, and nothing
       keeps the mirrored east copies on the track grid.
     - medium
     - Each macro column snaps to the 0.054 um site grid, which adds up to
       0.05 um a column. The top places the copies on the track grid, and
       the routed top's DRC covers them.
     - ``make check-floorplan-regfile`` (channels), the top's sign-off DRC
   * - F6
     - The outline rests on a growth allowance measured before the hold
       changes, and the collector entries (1 to 3) are the largest size
       driver.
     - medium
     - The growth is measured again on the routed partition
       (``make cells-regfile``). The frozen RTL has one collector entry,
       and three entries were not placed.
     - ``make cells-regfile``; three entries not covered
   * - F7
     - The M5 straps over the macros stand at half density above the
       heaviest load.
     - medium
     - The macros take their supply from M4 bars across their width, which
       every M5 strap above them meets, and they draw 4 mW each. Their own
       M5 straps are 0.312 um wide, with the pair nearest the pins 8.4 um
       from the pin edge (``runs/regfile_macro_grid.rst``).
     - the partition's sign-off IR check
   * - F8
     - A macro's clock and enables sit at the end of its pin edge away
       from the band.
     - medium
     - Each macro's clock buffer stands in the channel beside its clock
       pin, and the enables are timed like every other macro input.
     - setup at SS and hold at FF of the partition's sign-off
   * - F9
     - A smaller hold margin, argued from checks that sign-off does not
       make, leaves less for the effects it leaves out and for flat timing
       of both orientations.
     - medium
     - Hold keeps 6 ps beyond the 10 ps uncertainty, and the router's own
       padding of ends that meet it narrowly stays. Sign-off and flat
       timing of all four copies judge the result.
     - hold of the partition's sign-off, ``make timing-flat``
   * - F10
     - The extra hold on the outer edge is argued from the top, though the
       outer edge faces the lanes.
     - low
     - Each ``smN_`` port of the top lies on its partition pin, so the
       top's hold window at those ports is the lanes' window, and the top
       clocks the partitions ahead of its own registers.
     - ``make timing-flat`` (outer-edge rows)
   * - F11
     - Reordering the chains after the clock tree may unbalance them or
       break a chain, and changes the netlist after equivalence.
     - low
     - Each chain keeps its flops, so the lengths are unchanged. Only scan
       inputs move, so the function is unchanged.
     - ``make scan-regfile`` (shift through every chain), sign-off
       ``equiv`` on the routed netlist
   * - F12
     - A hundred rounds of congestion repair in global routing can hide an
       outline that does not route.
     - low
     - The rounds are judged by the detailed route.
     - routed DRC of the partition's sign-off
