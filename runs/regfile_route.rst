.. ==========================================================================
.. regfile_route.rst  Partition from placement to GDS
.. ==========================================================================

==================================================
Run record: partition routed to GDS
==================================================

1. Run
======

``make final-regfile``, ``make views-regfile`` and ``make signoff-regfile``
on the partition with one collector entry. The clock tree is built from
``core_clk`` at the middle of the east edge, and the SDC is read again once
the tree stands, so that the port budgets count from the mean register
arrival. Setup is repaired at the slow corner (SS) and hold at the fast
corner (FF), with 15 ps of hold margin beyond the 10 ps uncertainty. Setup
figures below are at SS and hold figures at FF, in ps.

.. image:: pictures/regfile_routed.png
   :width: 600

2. Hold at the bank macros
==========================

On the placed partition the trial had left 7 overflowed gcell edges. The
clock tree and hold repair raised that to 1,273, all of it in the pin
channels. About 1,700 of the 7,200 hold buffers drove bank macro inputs from
inside the channels, because the macros need 50 ps of hold on every input.
Each macro is now clocked from a net four levels up the tree, through a
buffer of its own in the pin channel beside its clock pin, and hold repair
may use the delay cells. The macro hold
is then met by the clock and no hold buffer stands at a macro input. The
paths into the macros lose the same time from their setup slack, which
they can spare.

3. Outline
==========

With the macros clocked early, the overflow moved to the gcells that
straddle the macros' pin edges. A 2.7 um macro halo and one site of cell
padding brought it to 16 edges, and no placement setting went further. The
detailed route of that layout then left 181,449 violations spread over the
whole band between the macro rows, which held 4,528 um2 of cells in
6,221 um2 (73%) once the tree and repair were in. The outline is therefore
derived at 45% utilization. The core is 157.518 x 144.180 um, 10.8 um
taller than before. The two macro pairs also stand 0.432 um apart, because
abutted macros left 8 spacing violations between their own obstructions.

The trials are listed below, with the hold cells of the clock-tree stage.
Each changes one setting of the row above it unless the row says otherwise.

=============================================  ============  ==========  ==========
Layout                                         Hold cells    Overflow    Detailed
                                                             (edges)     route
=============================================  ============  ==========  ==========
placed partition, 56% (trial)                  --            7           --
clock tree, hold repair with buffers           7,175         1,273       --
hold repair with delay cells                   4,832         1,111       --
macros clocked early                           2,117         112         --
place density 0.56                             2,172         107         --
macro halo 1.62 um                             2,263         44          --
macro halo 2.70 um                             2,283         41          --
outer strip held to 50% of cells               1,426         12,158      --
halo 2.70 um, one site of padding              1,712         20          --
halo 2.70 um, two sites of padding             2,455         159         --
halo 2.70 um, padding, M6 pins off straps      2,104         16          181,449
the same at 50% utilization                    --            --          36,027,
                                                                         stopped
the same at 45% utilization                    --            0           8
the same at 38% utilization                    --            0           8
45%, macro pairs 0.432 um apart (kept)         2,107         0           0
=============================================  ============  ==========  ==========

The M6 power straps run to the die edge, and the router found no way into
the 27 west-edge M6 pins beside them. A pin within 0.3 um of a strap pair
is now placed on M4.

4. Results
==========

The figures of each stage are listed below. Slack before the detailed route
is on estimated wires, and after it on extracted ones.

==============  ========  =====  =======  ========  =====  ==================
Stage           WNS       TNS    Hold     Overflow  DRC    Cells (no fill)
==============  ========  =====  =======  ========  =====  ==================
clock tree      +29.4     0      +15.0    --        --     34,465
global route    +94.3     0      +15.0    0         --     37,253
routed, filled  +137.1    0      +11.9    --        0      37,253
==============  ========  =====  =======  ========  =====  ==================

Before repair on the global routes the setup slack was -36.3 ps and the hold
slack -2.6 ps. The final cells are 34,201 standard cells, 3,044 taps and
the 8 macros. The standard cells and taps fill 50.6% of the core less the
macros, and 136 of the standard cells (0.4%) are SLVT. The tree has 425
buffers and reaches 5,855 sinks. The ``scan_en`` tree is 12 levels deep,
reaches all 5,847 SE pins and drives at most 40 loads a net. Hold repair
put in 4,859 cells over both stages.

The worst routed setup path ends at the enable of a clock gate.

.. code-block:: text

   _33575_/Y (OR2x2_ASAP7_75t_R)                       18.4   37.9 1178.3 ^
   u_launch.u_start_gate.u_cell/ENA (ICGx5p33DC_ASAP7_75t_L)    0.2 1178.5 ^
                                                                    137.1   slack (MET)

The hand-off views were written from the routed partition, one corner a
session, from constraints without the input driver. The top reads
``hwd_regfile.lef`` and ``hwd_regfile_SS.lib``, ``_TT.lib`` and ``_FF.lib``.

5. Sign-off
===========

The first whole sign-off of the kept outline failed the electrical check.
Eight pins were over the 320 ps slew limit at SS, the worst 523 ps at
``u_wb_queue.incoming_data[219]``, each behind a delay cell that hold repair
had put on a long wire. The design rules are now repaired once more behind
hold repair on the global routes, and plain buffers restore the hold that
this takes back. The second run is the one recorded in ``signoff.csv``.

==========================  ==================  ==================
Item                        First run           Second run
==========================  ==================  ==================
electrical                  fail, 8 pins        pass
setup slack (ns)            0.130               0.124
hold slack (ns)             0.013               0.012
record                      no row              written
verdict                     FAIL                OPEN
==========================  ==================  ==================

The figures of the second run are listed below.

==========================  ==================
Item                        Value
==========================  ==================
Core                        157.518 x 144.180 um
Placed cells                34,201
Cell area                   5,105 um2
Clock skew, latency         44.7 ps, 326 ps
Clock pin slew              28.8 ps
Port register skew          15.0 ps
Power                       63.3 mW
Static IR drop              0.85% (5.96 mV)
Wire length                 693,846 um
Router and DRC markers      0, 0 (38,001 stock markers)
==========================  ==================

The verdict is SIGNOFF OPEN, with 25 checks passed. Two stand on the pending
list. ``mutants`` catches 24 of 30 mutants against a bar of 85%.
``gatesim`` fails all 24 runs, on the synthesised netlist as on the final
one, because the bench stops with a null pointer in
``tb/hwd_sm_agent.sv`` from the random and all-ones starts.

6. Open
=======

The outline is 157.518 x 144.180 um, where the floorplan of the
specification gives 157.086 x 133.380 um. The top level's die and its
floorplan check follow the old size until they are derived again. The
sign-off DRC ran on 48 of the die's 240 windows, and the power and IR drop
rest on the macros' stated 4 mW each.
