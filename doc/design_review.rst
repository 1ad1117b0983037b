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
