.. ==========================================================================
.. regfile_synth_sizing.rst  First partition synthesis and collector sizing
.. ==========================================================================

======================================================
Run record: first partition synthesis and sizing
======================================================

1. Purpose
==========

The partition is planned at 26,000 cells, and ``COLLECTOR_ENTRIES`` (1 to 3)
moves its size most. The first synthesis of each value, with the flow's
synthesis script at the slow corner (RVT, LVT and SLVT offered, registers
kept, same-polarity mapping), chose the value that comes nearest the plan.

2. Results
==========

The counts are those that synthesis reported (FLOW-040), macros included.

==================  =======  =========  ======================  ==============
COLLECTOR_ENTRIES   Cells    Registers  Area, um2 (8 macros in)  Estimated slack
==================  =======  =========  ======================  ==============
1                   23,993   5,847      15,927                  4 ps
2                   30,936   6,909      16,784                  5 ps
3                   32,360   7,972      17,320                  1 ps
==================  =======  =========  ======================  ==============

One collector entry gives 23,993 cells, 7.7% under the plan, and two give
30,936, 19% over it. One entry was chosen. With one entry the partition
still sustains one operation per cycle on a conflict-free stream with
six-cycle lanes, because an entry whose operands arrive together is busy for
one cycle only.

About 5,400 cells are inverters behind the scan flops' inverting outputs,
which same-polarity mapping needs for the equivalence proofs. By module the
two crossbar halves, the writeback queue and the selector hold most of the
logic.

3. Notes
========

The slack figures are the synthesis tool's own estimate of the layout, not
placed timing. Placed timing of the chosen netlist is recorded with the
partition's placement run.
