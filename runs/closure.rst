.. ==========================================================================
.. closure.rst  Both levels signed off on the specification's outlines
.. ==========================================================================

==================================================
Run record: closure of both levels
==================================================

1. Run
======

The partition was routed on its 56% outline (``runs/regfile_closure.rst``)
and the top on the partition's routed views, with the top's grid giving the
partitions M7 of their own (``runs/cluster_ir.rst``) and its repair holding
the inner-edge budgets. ``make signoff-regfile`` and ``make
signoff-cluster`` ran the whole sign-off of each level with
``SIGNOFF_FLAGS=--record``, and ``make timing-flat``, the layout checks,
the scan and reset checks and ``make handoff`` followed on the same
layouts. Setup figures are at SS and hold figures at FF, in ps.

.. image:: pictures/cluster_routed.png
   :width: 600

2. Partition
============

The partition's whole sign-off ends SIGNOFF OPEN: 27 checks pass and the
static drop is open. Its figures are listed below.

==========================  ===========================================
Item                        Value
==========================  ===========================================
Core                        156.978 x 137.700 um (21,616 um2)
Utilization                 54.8% (``make check-area-regfile``)
Placed cells                31,135 and 2,908 taps (23,942 at synthesis)
Setup, hold                 +80.8 ps (SS), +6.6 ps (FF)
Shift setup                 +8,619 ps (SS)
Clock latency, skew         359 ps, 41.0 ps (SS); pin slew 28.5 ps
Port register skew          26.0 ps
Power                       63.7 mW (52.8 mW in the macros)
Static IR drop              1.87% on VDD, 1.92% on VSS (13.4 mV)
Wire                        688,452 um; router and DRC faults 0, 0
Equivalence, RTL, LVS       pass
Gate-level runs             24 of 24
Coverage                    100% of lines, 98.8% of branches
Mutants                     90% of all, 90% of control
==========================  ===========================================

The drop misses the partition's 1% share. On the 137.7 um outline the
highest M6 strap pair of the 21.6 um pitch stands at 118.8 um, so the top
19 um of the outer strip is fed over the M5 straps from below, and the worst
cell sits at the north-west corner, 0.2 um from the die's edge. The M6
pitch leaves M6 to the wires that cross the macro rows, and a strap pair
near the north edge was not tried, because it changes the partition's pins
and every stage after the power grid. The row stands in the pending list.

The first whole run of this layout failed ``equiv``, ``rtl`` and
``gatesim`` on a scan reorder that had moved a shared buffer, and
``electrical`` on one slew of 0.388 ns (``runs/regfile_closure.rst``,
section 4). A second run after the layout was rebuilt failed only the drop,
and the third, with the drop listed, is the one recorded in ``signoff.csv``.

3. Top level
============

The top's whole sign-off ends SIGNOFF OPEN: 26 checks pass, the two
``tool:`` items stand as before (each ``smN_`` port lies on its partition
pin), and ``levels`` carries the partition's open drop. Its figures are
listed below.

==========================  ===========================================
Item                        Value
==========================  ===========================================
Die                         356.724 x 280.530 um (100,072 um2), aspect 1.272
Channel between partitions  4.956 um
Placed cells of its own     14,052 and 4,645 taps (9,173 at synthesis)
Setup, hold                 +54.6 ps (SS), +11.3 ps (FF)
Shift setup                 +1,094 ps (SS)
Power                       314.6 mW
Static IR drop              1.87% on VDD (13.1 mV at ``u_regfile1``), 1.63% on VSS
Router and DRC faults       0, 0; LVS pass with the partition's GDS merged
Coverage                    99.6% of lines, 98.8% of branches
Mutants                     93.3% of all, 95% of control
==========================  ===========================================

The first top on the new partition stopped in its power grid: the spine's
rows start at a partition's inner edge, where the partitions' grid halo may
not reach a row (PDN-0008), so the halo now stays off the inner edges. At a
5 um target the channel between stacked partitions rounded up to 5.148 um
and the die to 100,168 um2, over its 100,100 um2 goal, so the target is
4.9 um. With the partitions clocked 7 ps ahead of the spine's mean, the
top's timing at sign-off missed hold by 5.4 ps at 8 of the ``smN_`` inputs
of ``u_regfile3``, while every ``smN_`` output had 50 ps or more. The
extracted branches put ``u_regfile3`` about 40 ps later against the western
copies than the estimate on the global routes, and with a clock lead of 19 ps the
whole sign-off passes hold with +11.3 ps.

4. Flat timing and the project's checks
=======================================

Flat timing of both levels (``make timing-flat``) gives the figures below.

==============================  ===============================  =======
Row                             Worst                            Result
==============================  ===============================  =======
setup, mission mode, SS         +64.3 ps                         pass
hold, mission mode, FF          -0.2 ps, ``sm3_wb_data[493]``    fail
AXI to core skew                -5.4 ps (FF), +8.4 ps (SS)       pass
release grant into each copy    within its 500 ps budget         pass
scan input, mission mode, SS    ``u_regfile1`` 507.1 of 500 ps   fail
shift mode, both corners        every budget met                 pass
==============================  ===============================  =======

The budget rows of every copy are listed below for mission mode at SS, as
the flat setup slack of each group and whether both shares meet the
group's budget. In shift mode, and at FF in mission mode, every setup row
passes.

==============  ===============  ===============  ===============  ===============
Copy            Outer inputs     Outer outputs    Inner inputs     Inner outputs
==============  ===============  ===============  ===============  ===============
``u_regfile0``  179.1, pass      164.8, pass      387.2, pass      356.4, pass
``u_regfile1``  116.6, pass      235.4, pass      243.5, fail      222.0, pass
``u_regfile2``  200.7, pass      140.5, pass      406.5, pass      373.2, pass
``u_regfile3``  190.9, pass      153.0, pass      336.9, pass      116.0, pass
==============  ===============  ===============  ===============  ===============

The release grant into ``u_regfile3``, which took 533 ps of its 500 before,
is met since the top's repair holds each spine path into an inner-edge
input to the budget. The two misses come from one cause. The partition
clock branches are balanced at the fast corner, where hold binds, and the
branch to ``u_regfile1`` is mostly wire and does not slow down at SS as the
spine's cells do: the project's clock-level check (``make
check-layout-cluster``) sees it 75.2 ps ahead of the spine's mean at SS,
over its 50 ps limit, while at FF every copy is within 22.2 ps. Branches
balanced at both corners, with delay cells that follow the corners, were
not tried.

The other checks on the final layouts pass: scan shift through all 36
chains and the 8 of the partition, the four-state reset check of both
levels, the sensor's drop (0.61% on VDD, 0.48% on VSS) and halo, the
``smN_`` port check, the SLVT share (0.8%) and the channels. The hand-off
views of both levels and the sensor were built (``make handoff``) and each
level's plain SDC gives the flow's worst slack within 0.2 ps.

5. Cells as placed
==================

The cells of each level as placed are listed below beside those of
synthesis, taps left out (``make cells-regfile cells-cluster``).

=====================  ===========  ===========  ==========
Level                  Synthesis    Placed       Copies
=====================  ===========  ===========  ==========
partition              23,942       31,135       4
top, its own cells     9,173        14,052       1
cluster                104,941      138,592      --
=====================  ===========  ===========  ==========

The specification estimates about 115,000 cells as placed. The partition
gains 7,193 cells after synthesis: port buffers (1,876), hold cells
(1,772), setup and design repair (3,461) and clock buffers (414) add 7,523,
and repair takes 330 of the synthesized cells away.
