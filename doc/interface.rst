.. ==========================================================================
.. interface.rst  Ports, protocols and registers of Hillsborough-WD
.. ==========================================================================

==========================================
Hillsborough-WD interface specification
==========================================

1. Overview
===========

Hillsborough-WD (``hwd_cluster``) assembles vertex and pixel warps of 16
threads, stores their attributes, allocates one of 32 shader slots for each
warp and launches it into the register file of one of four multiprocessors.
Each register file is a hardened partition (``hwd_regfile``), instanced as
``u_regfile0`` to ``u_regfile3``. Slot ``s`` (0 to 31) is warp ``s[2:0]`` of
multiprocessor ``s[4:3]``, and multiprocessor N is ``u_regfileN``.

This document gives what is visible at the ports and registers. Times are
counted in rising edges of ``core_clk`` unless stated. A transfer on a
valid/ready interface happens at a rising edge at which both are high. A
signal described as registered changes only at rising edges of its clock and
has no combinational path from an input.

2. Clocks and resets
====================

The clocks and resets of the cluster are listed in the table below.

=================  =========  ============================================
Port               Period     Use
=================  =========  ============================================
``core_clk``       1.176 ns   spine and partitions
``axi_clk``        2.352 ns   AXI4-Lite port; ``core_clk`` divided by two
``sns_ref_clk``    10 ns      sensor and its trim, enable and capture logic
``core_rst_n``     --         core domain reset, active low
``axi_rst_n``      --         AXI domain reset, active low
``sns_rst_n``      --         sensor reference domain reset, active low
=================  =========  ============================================

``axi_clk`` rises together with every other rising edge of ``core_clk``.
``sns_ref_clk`` has no phase relation to either. Each reset port may be
asserted and released at any time, asynchronously. Each is synchronized in
its own domain by two flip-flops, so a reset takes effect within three edges
of its clock and ends two to three edges after the port is released. A reset
must be held for at least four edges of its clock. The partitions' reset is
registered once more, so at the partition ports the core reset takes effect
within four edges and ends three to four edges after ``core_rst_n`` is
released. ``vtx_ready`` and ``pix_ready`` rise at the third or fourth edge
after ``core_rst_n`` is released, and the partitions' ready outputs one edge
later.

2.1 Reset of one domain alone
-----------------------------

The outcome of each reset is stated in the table below. In every case no
port accepts a transfer while the logic behind it is in reset. A transfer
at the edge at which a reset takes effect is discarded with the work in
progress.

=============  ==============================================================
Reset          Outcome
=============  ==============================================================
core           Assemblers, attribute buffers' warp pointers, free queues
               (returned to the split of section 4.2), launch engines,
               release arbiter and every partition are emptied. ``vtx_ready``,
               ``pix_ready`` and every partition's ``seq_op_ready``,
               ``wb_ready``, ``lnch_ready`` and ``rel_ready`` are low.
               Launch counters and slot counts return to their reset values.
               AXI reads and writes of core-domain registers are held
               (``arready``, ``awready`` low for them) until the reset ends.
               Control registers keep their values.
AXI            Control and status registers of the AXI domain return to
               their defaults. ``s_axi_awready``, ``s_axi_wready`` and
               ``s_axi_arready`` are low and ``s_axi_bvalid`` and
               ``s_axi_rvalid`` are low. Warps keep flowing with the default
               control settings. Sensor trim and enable keep their values.
sensor         Trim and enable return to their defaults (trim 8, enable 1).
               A trim write whose handshake is in flight is answered with
               SLVERR and is not applied. The last temperature reading is
               marked invalid. AXI accesses to the sensor registers are held
               until the reset ends.
=============  ==============================================================

2.2 Work in flight at a core reset
----------------------------------

The execution lanes and the sequencer of each multiprocessor share the core
reset. While a partition's reset is asserted they discard all work in flight,
including writebacks that are waiting for ``wb_ready``. A writeback presented
while ``wb_ready`` is low is not taken. After the reset ends the partition
accepts only writebacks of operations sent on ``ex_`` after the reset.

3. Top-level ports
==================

3.1 Warp streams (south edge)
-----------------------------

The vertex stream uses the ports below, and the pixel stream has the same
ports with the prefix ``pix_``.

===============  ===  =====  =================================================
Port             Dir  Width  Description
===============  ===  =====  =================================================
``vtx_valid``    in   1      a thread is offered
``vtx_ready``    out  1      registered; the thread is taken at this edge
``vtx_last``     in   1      the thread is the last of its warp
``vtx_data``     in   128    the thread's attributes, register ``r`` in bits
                             ``[32r+31:32r]`` (``r`` = 0 to 3)
===============  ===  =====  =================================================

Threads fill lanes 0 to 15 in order. A warp ends after its 16th thread, or
earlier at a thread with ``vtx_last`` high; ``vtx_last`` on the 16th thread
changes nothing. The warp's thread mask has bit ``l`` set for every lane that
received a thread. A thread that has not been taken may be withdrawn or
changed. ``vtx_ready`` is low in core reset and exactly while the type's
attribute buffer holds 16 warps that are waiting or being launched. A
thread taken at the edge at which the buffer becomes full waits at the
input register until an entry is free. A warp that this thread ends is
waiting from the edge after the entry frees.

3.2 AXI4-Lite slave (south edge)
--------------------------------

The slave uses the ports listed below, all timed against ``axi_clk``.

==================  ===  =====  ==============================================
Port                Dir  Width  Description
==================  ===  =====  ==============================================
``s_axi_awvalid``   in   1      write address valid
``s_axi_awready``   out  1      write address ready
``s_axi_awaddr``    in   12     byte address; bits [1:0] are ignored
``s_axi_wvalid``    in   1      write data valid
``s_axi_wready``    out  1      write data ready
``s_axi_wdata``     in   32     write data
``s_axi_wstrb``     in   4      byte strobes
``s_axi_bvalid``    out  1      write response valid
``s_axi_bready``    in   1      write response ready
``s_axi_bresp``     out  2      OKAY (0) or SLVERR (2)
``s_axi_arvalid``   in   1      read address valid
``s_axi_arready``   out  1      read address ready
``s_axi_araddr``    in   12     byte address; bits [1:0] are ignored
``s_axi_rvalid``    out  1      read data valid
``s_axi_rready``    in   1      read data ready
``s_axi_rdata``     out  32     read data
``s_axi_rresp``     out  2      OKAY (0) or SLVERR (2)
==================  ===  =====  ==============================================

The slave serves one access at a time. A write is taken when ``awvalid`` and
``wvalid`` are both high, with ``awready`` and ``wready`` raised together for
one cycle. When a write and a read are both offered in the same cycle, the
write is taken first and the read waits for its response to complete, so a
read of the written register returns the new value. The next access is taken
only after ``bvalid`` or ``rvalid`` has been accepted. An address that names
no register answers SLVERR, and reads of it return 0.

3.3 Multiprocessor ports (west and east edges)
----------------------------------------------

Each outer-edge port of partition N appears at the top as ``smN_`` followed
by the partition's port name (for example ``sm2_wb_data``). The partitions'
ports are given in section 5.

3.4 Test ports
--------------

``scan_en`` and ``test_mode`` are held at 0 in functional mode and at 1 in
shift mode. ``scan_in[35:0]`` and ``scan_out[35:0]`` carry 36 chains: bits
``8N+7`` to ``8N`` are the chains of partition N and bits 35 to 32 are the
top's own chains. In functional mode ``scan_out`` is undefined.

With ``test_mode`` at 1 and ``scan_en`` at 0 (scan capture) every clock gate
is open, so every register behind a gate loads on every edge of its clock.
Other registers and the macros behave as in functional mode, and a bank
macro that is not enabled keeps its read data. The AXI slave's access
register then follows ``s_axi_araddr`` except in the cycle that takes a
write, so a read whose address changes after its handshake answers, from
its second response cycle on, with the register of the new address.
DROOP_COUNT advances at every ``axi_clk`` edge, wrapping from 0xFFFF to 0,
and VTX_LAUNCHES and PIX_LAUNCHES at every ``core_clk`` edge. An operation held in a partition's
collector while one source waits for its bank keeps the value of the source
already read. After scan capture the block's state is undefined until all
three resets have acted.

4. Spine behaviour
==================

4.1 Attribute buffers
---------------------

Each type's attribute buffer holds 16 warps in four ``fakeregfile_128x64``
macros. Row ``{warp[3:0], reg[1:0], half}`` of macro ``m`` holds register
``reg`` of lanes ``8*half + 2*((m - reg) mod 4)`` and one more, the lower
lane in bits [31:0] of the row and the upper in bits [63:32]. Warps are
assembled and launched in arrival order, so the buffer is a ring of 16 warp
entries. An entry is free again at edge A8 of its launch (section 4.3), at
which its eighth beat's read address is sampled, so ``vtx_ready`` can be
high again after A8.

4.2 Slot allocation
-------------------

The 32 slots are held in two free queues of slot numbers, one for vertex and
one for pixel warps, and an owner bit per slot gives the type that owns it.
After a core reset the vertex type owns the slots with ``s[2:0]`` from 0 to 3
and the pixel type those from 4 to 7. Each queue holds its 16 slots in the
order ``w`` major and multiprocessor minor: the vertex queue is 0, 8, 16, 24,
1, 9, 17, 25 and so on to 27, and the pixel queue is 4, 12, 20, 28, 5 and so
on to 31.

A type's warp is waiting from the edge after its last thread was taken until
it is allocated. In each cycle the allocator does the following.

1. Allocation. A type allocates the head of its queue when it has a warp
   waiting, its queue is not empty, its launch engine is idle, the head
   slot's partition bus is free, that partition's ``lnch_ready`` was high in
   the previous cycle, the droop halt is not active and
   ``CTRL.alloc_halt`` is 0. A write to ``CTRL`` acts on allocation from
   the third core edge after its handshake. When both types would
   allocate to the same partition, only the pixel warp is allocated. The
   vertex warp then waits, with no bound, for as long as pixel warps keep
   taking that partition. Vertex and pixel warps to different partitions
   can be allocated in the same cycle.
2. Release. The slot taken from the release arbiter, if any, is pushed onto
   the tail of its owner's queue.
3. Rebalance. With ``F`` the free slots of each type after steps 1 and 2,
   ``O`` the slots it owns and ``W`` whether it still has a warp waiting,
   one slot moves to the pixel type when ``W_pix``, ``F_pix`` <= 1 and
   either ``F_vtx`` >= ``F_pix`` + 2, or ``F_pix`` = 0, ``F_vtx`` = 1,
   ``O_vtx`` >= 2 and not ``W_vtx`` (the pixel bias). One slot moves to the
   vertex type when ``W_vtx``, ``F_vtx`` <= 1 and ``F_pix`` >= ``F_vtx`` + 2.
   A move takes the slot at the donor queue's tail, flips its owner bit and
   pushes it onto the receiver's tail. At most one slot moves in a cycle.

Rebalance therefore moves a slot only toward a type that has a warp waiting.
After a move the donor still has at least as many free slots as the
receiver, or, after the pixel bias, no vertex warp was waiting and the
vertex type then has no free slot to ask for. A move therefore can never be
undone in the next cycle, even while both types wait and allocation is
halted. Each type always owns at least one
slot.

4.3 Launch
----------

An allocation at edge A0 launches the warp's eight beats on the partition
bus. The schedule below is fixed, because a partition never stalls a beat.

======  =================================================================
Edge    Event
======  =================================================================
A0      slot number registered (allocation)
A1      attribute buffer samples the beat 0 read address
A2      beat 0, rotated, registered in the spine's launch register
A3      beat 0 registered at the partition's input
A4      bank macro samples the beat 0 write
A4+k    beat ``k`` written (``k`` = 0 to 7)
A12     ``seq_start_valid`` rises, for one cycle
======  =================================================================

Beat ``k`` carries register ``k mod 4`` of lanes ``8*(k div 4)`` to
``8*(k div 4)+7``, lane ``8*(k div 4)+i`` in bits ``[32i+31:32i]``. The
warp's attributes thus land in registers r0 to r3. The allocation to first
register-file write time is four cycles.

A bus carries one warp at a time, so a partition's next allocation is at A8
at the earliest, and its beats follow the previous launch's without a gap.
Each type's launch engine reads one warp at a time, so a type allocates at
most once every eight cycles.

4.4 Release arbiter
-------------------

Each partition raises ``rel_valid`` with ``rel_warp`` when a warp has ended,
and holds both until a cycle in which ``rel_ready`` is high. The spine drives
``rel_ready`` of at most one partition high in any cycle, choosing round
robin among the partitions whose ``rel_valid`` was high in the previous
cycle. A release taken at an edge is pushed onto its owner's queue at the
next edge, and its slot can be allocated from the edge after that. ``rel_ready`` is registered, so it can be high while ``rel_valid`` is
low, and such a cycle transfers nothing. Each release reaches its owner's
free queue exactly once, at most one per cycle. With all four partitions
releasing, each is served within four cycles.

4.5 Droop halt
--------------

``droop_alert`` from the sensor passes a two-flop synchronizer in the core
domain, whose output blocks allocation from the next edge on. From the
alert's rise at the sensor pin to the first edge at which no allocation is
made is at most four core cycles. Launches already allocated complete. The
halt ends with the synchronized alert. The alert also sets
``STATUS.droop_seen`` and counts in ``DROOP_COUNT``.

5. Partition ports
==================

The partition's ports are grouped by edge in the tables below. The outer edge
is west for ``u_regfile0`` and ``u_regfile1`` and east for the mirrored
``u_regfile2`` and ``u_regfile3``. Every output is registered, and every
input is registered before use.

5.1 Inner edge
--------------

The inner-edge ports face the spine.

==================  ===  =====  ==============================================
Port                Dir  Width  Description
==================  ===  =====  ==============================================
``core_clk``        in   1      core clock
``rst_n``           in   1      synchronous reset, active low
``scan_en``         in   1      scan shift enable
``test_mode``       in   1      test mode; clock gates open
``scan_in``         in   8      scan chain inputs
``scan_out``        out  8      scan chain outputs
``lnch_valid``      in   1      a launch beat
``lnch_ready``      out  1      low only in reset
``lnch_type``       in   1      0 vertex, 1 pixel
``lnch_warp``       in   3      warp (slot bits [2:0])
``lnch_beat``       in   3      beat number ``k``
``lnch_mask``       in   16     thread mask of the warp
``lnch_data``       in   256    beat data (section 4.3)
``rel_valid``       out  1      a warp has ended
``rel_ready``       in   1      the spine takes the release (section 4.4)
``rel_warp``        out  3      the warp that has ended
==================  ===  =====  ==============================================

Beats of one warp arrive on eight consecutive cycles in the order 0 to 7.
Beat ``k`` of warp ``w`` writes one macro row, so no partial write is needed.

5.2 Outer edge
--------------

The outer-edge ports face the sequencer and the execution lanes.

======================  ===  =====  ==========================================
Port                    Dir  Width  Description
======================  ===  =====  ==========================================
``seq_op_valid``        in   1      a decoded operation is offered
``seq_op_ready``        out  8      registered; bit ``w``: warp ``w`` can take
                                    an operation
``seq_op_warp``         in   3      warp
``seq_op_code``         in   6      operation code, passed to ``ex_code``
``seq_op_srca``         in   5      first source register
``seq_op_srcb``         in   5      second source register
``seq_op_dst``          in   5      destination register
``seq_op_dst_valid``    in   1      the operation writes ``seq_op_dst``
``seq_op_exit``         in   1      the warp's last operation
``seq_start_valid``     out  1      a launch has been written (one cycle)
``seq_start_warp``      out  3      its warp
``seq_start_type``      out  1      its type
``seq_start_mask``      out  16     its thread mask
``ex_valid``            out  1      an operation with its operands
``ex_warp``             out  3      warp
``ex_code``             out  6      operation code
``ex_dst``              out  5      destination register (``seq_op_dst``,
                                    also when ``ex_dst_valid`` is 0)
``ex_dst_valid``        out  1      the operation writes ``ex_dst``
``ex_exit``             out  1      the warp's last operation
``ex_opa``              out  512    value of the first source, lane ``l`` in
                                    bits ``[32l+31:32l]``
``ex_opb``              out  512    value of the second source
``wb_valid``            in   1      a result is offered
``wb_ready``            out  1      low only in reset
``wb_warp``             in   3      warp
``wb_dst``              in   5      destination register
``wb_data``             in   512    result, lane ``l`` in bits ``[32l+31:32l]``
======================  ===  =====  ==========================================

An operation transfers at an edge at which ``seq_op_valid`` and
``seq_op_ready[seq_op_warp]`` are both high. Each warp holds two operations
waiting to issue. The sequencer sends operations of a warp only from the
cycle of its start notice to its exit operation.

``ex_valid`` is high for one cycle per operation. The lanes take every
operation, and for each one with ``ex_dst_valid`` high they return exactly one
writeback with the same warp and destination. A writeback may be offered
from the cycle in which its operation is on ``ex_``. Operations of one warp leave on
``ex_`` in the order they were taken on ``seq_op_``. Operations of different
warps may leave in any order.

5.3 Register file behaviour
---------------------------

Register ``r`` of warp ``w`` is in bank ``(r + w) mod 4`` at row
``{w, r[4:2]}``. The value on ``ex_opa`` of an operation is the value of
``seq_op_srca`` as left by all earlier operations of the same warp, and the
same holds for ``ex_opb``. An operation is held until its sources and its
destination have no writeback outstanding, so a younger operation never
reads a stale value, and never overwrites a register that an older one has
still to read. Registers r0 to r3 of a launched warp hold its attributes in
the lanes that its mask sets. Attribute lanes outside the mask and registers
r4 to r31 are undefined until written.

Operations issue from the warps' buffers by a two-level round robin: warps
0 to 3 and warps 4 to 7 form two groups, served in turn, and inside a group
the warps are served in turn. A warp whose oldest operation is held is
skipped, so every warp with an operation that can issue gets its turn.

The bank scheduler serves one access per bank per cycle in this order: a
launch beat, the oldest writeback waiting for that bank, then operand reads
of the oldest operation first. A writeback lands in its bank, at the latest,
in the first cycle with no launch beat on that bank after all older
writebacks to that bank. Writebacks held back by launch beats wait in a
queue of four entries, and an operation with a destination is issued only
while the queue can take the writebacks of all operations sent before it and
its own. Because launch beats take a bank once in four cycles, and twice in
a row at a launch boundary, n outstanding writebacks may need (n + 6) / 4
queue entries, rounded down, so at most 13 operations with a destination
have their writebacks outstanding. While the queue is empty, the credit
holds an operation only when 13 are. Issue also stops while an operand
read has waited four cycles. The partition has one collector entry, so an
operand read waits at most 20 cycles for its bank, counted from the cycle
after its operation is issued (28 with two entries and 31 with three).

Two operands and one writeback are delivered each cycle when the two
sources and the writeback lie in three different banks and no launch beat
takes them. With the lanes returning each result within six cycles of
``ex_valid``, such a stream sustains one operation per cycle, from one warp
or from several, as long as no operation uses a register written by one of
the ten operations issued before it. Slower lanes, bank conflicts and launch
beats reduce the rate, and the testbench reports the measured rate in
``FIGURE operands_per_cycle``.

5.4 Release and start notice
----------------------------

The start notice of a launch is raised in the cycle after beat 7 is written,
for one cycle, with the launch's warp, type and mask. A warp is released
after its exit operation has left on ``ex_`` and all its writebacks have
landed. ``rel_valid`` rises at the second edge after the exit's
``ex_valid``, or at the edge after the warp's last writeback lands,
whichever is later, unless the partition is already offering another
release. The partition then holds ``rel_valid`` and ``rel_warp`` until
``rel_ready`` is high. Releases of several warps of one partition go out one
at a time, lowest warp first.

6. Registers
============

The registers are listed in the table below. Offsets are byte addresses.
Each register lives in the clock domain given, and accesses to a register
whose domain is in reset are held until that reset ends.

======  ================  ======  =====  =====================================
Offset  Name              Domain  Type   Description
======  ================  ======  =====  =====================================
0x000   ``ID``            AXI     RO     0x48574401
0x004   ``CTRL``          AXI     RW     [0] ``alloc_halt`` (0): stop new
                                         allocations; [1] ``droop_enable``
                                         (1): the droop alert halts allocation
0x008   ``STATUS``        AXI     RO,    [0] ``droop_seen``: sticky, write 1
                                  W1C    to clear; [1] ``droop_now``: the
                                         synchronized alert; [2]
                                         ``core_in_reset``; [3]
                                         ``sns_in_reset``
0x00C   ``DROOP_COUNT``   AXI     RO     rises of the synchronized alert,
                                         saturating at 0xFFFF
0x010   ``VTX_LAUNCHES``  core    RO     vertex warps allocated, 32 bits,
                                         wrapping
0x014   ``PIX_LAUNCHES``  core    RO     pixel warps allocated
0x018   ``SLOTS``         core    RO     [5:0] vertex free, [13:8] pixel free,
                                         [21:16] vertex owned, [29:24] pixel
                                         owned
0x020   ``SNS_CTRL``      sensor  RW     [3:0] ``trim`` (8), [4] ``enable``
                                         (1)
0x024   ``SNS_TEMP``      sensor  RO     [7:0] last temperature code, [8]
                                         ``valid``: a reading has arrived since
                                         the sensor reset
======  ================  ======  =====  =====================================

Writes honour ``wstrb`` byte by byte. Writes to read-only registers are
ignored and answered OKAY. Bits that are not listed read as 0 and ignore
writes.

6.1 Sensor registers
--------------------

A write to ``SNS_CTRL`` is passed to the reference domain by a four-phase
handshake, and its response is sent when the reference domain acknowledges
it. If the sensor domain enters reset before the acknowledgement, the write
is answered with SLVERR and is not applied. Reads of ``SNS_CTRL`` return the
last value acknowledged by the reference domain, or the defaults after a
sensor reset. An AXI reset leaves the sensor's trim, enable and this copy
unchanged.

Each ``temp_valid`` pulse of the sensor captures ``temp_code`` in the
reference domain, and a four-phase handshake carries it to the AXI domain.
``SNS_TEMP`` shows it once the handshake completes. Readings that arrive
while a handshake is in flight are dropped, so ``SNS_TEMP`` shows a recent
reading, not every reading.

6.2 Register details
--------------------

The following rules settle the remaining cases.

* A read offered while a write is held waits with it.
* ``STATUS.droop_seen`` is set in every cycle in which the synchronized
  alert is high, so a clear has no effect while the alert lasts.
* ``DROOP_COUNT`` counts rises seen in the AXI domain. An alert that is
  already high when an AXI reset ends is not counted.
* An AXI reset leaves ``SNS_TEMP`` unchanged. After a sensor reset
  ``SNS_TEMP`` keeps its last code with ``valid`` at 0.
* A trim write whose response is lost to an AXI reset may or may not be
  applied. ``SNS_CTRL`` then reads the value that the reference domain
  holds.
* A write to ``SNS_CTRL`` with ``wstrb[0]`` low changes nothing and is
  answered after the handshake.
* A trim write taken in the cycle in which the sensor domain enters reset is
  answered with SLVERR.
* ``STATUS.core_in_reset`` and ``STATUS.sns_in_reset`` show the resets as
  seen in the AXI domain. ``core_in_reset`` follows the synchronized core
  reset within two ``axi_clk`` edges. ``sns_in_reset`` rises about one
  reference cycle after the sensor reset takes effect, and it falls about
  one reference cycle after the sensor domain leaves reset. Accesses to sensor registers resume about one
  reference cycle after the sensor domain leaves reset.
* Each domain keeps a reset notice raised after its own reset until the
  partner domain has echoed it back, and keeps its handshake end cleared
  until then, because an AXI reset of four edges is shorter than one
  reference period. A trim write after an AXI reset is therefore answered
  only once the reference domain has seen that reset end, within nine
  reference cycles of the release of ``axi_rst_n``.
* The partitions' ``rst_n`` is registered once more in the spine, so each
  partition enters and leaves reset one core edge after the spine.

7. Requests that meet on one resource
=====================================

The table below gives the outcome wherever two requests can meet.

==========================================  =================================
Case                                        Outcome
==========================================  =================================
allocation, release and rebalance of one    all complete in the cycle, in the
queue in one cycle                          order of section 4.2
vertex and pixel allocation to one          pixel is allocated, vertex waits
partition
releases of several partitions in one       one taken per cycle, round robin;
cycle                                       others hold ``rel_valid``
launch beat and writeback to one bank       the beat is written, the
                                            writeback waits in the queue
launch beat and operand read to one bank    the beat is written, the read
                                            waits
writeback and operand read to one bank      the writeback is written, the
                                            read waits (section 5.3)
writeback and operand read of one register  the operation is not issued while
                                            the writeback is outstanding
AXI read and write in one cycle             write first, then the read
AXI write to one register twice             applied in order
trim write against a sensor reset           SLVERR, not applied, trim at its
                                            default
droop alert against an allocation edge      an allocation made at that edge
                                            completes its launch
core reset against a writeback              not taken (section 2.2)
==========================================  =================================
