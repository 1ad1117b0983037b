.. ==========================================================================
.. regfile_placement.rst  Partition placed at full size
.. ==========================================================================

==================================================
Run record: partition placed at full size
==================================================

1. Run
======

``make place-regfile`` on the partition with one collector entry, from
synthesis through floorplan, power grid, scan swap, global placement, scan
stitching, repair and legal placement. Timing is at the slow corner (SS,
0.63 V, 100 C) with ideal clocks, 5% derate on cells and nets, 10% on the
bank macros, 35 ps setup uncertainty, scan flops and clock gates in.

.. image:: pictures/regfile_placed.png
   :width: 600

2. Floorplan
============

The outline is derived from the first synthesis. The standard-cell area of
3,788 um2 plus 426 um2 of scan-swap growth, with a 6% placement allowance
and 116 um2 of taps, at 56% utilization, added to the 12,449 um2 of the eight
macros, gives a core of 20,952 um2. The macro rows fix the width at
157.086 um, so the height is 133.380 um.

The lanes 8 to 15 macros form the north row and the lanes 0 to 7 macros the
south row, banks 0 to 3 from west to east. Each row is two facing pairs (MY,
then R0) with an 8 um pin channel in each pair, behind an 8 um strip along
the west edge for the ``ex_`` and ``wb_`` registers. The 1,619 outer-edge
pins lie on the west edge in lane order on M4 and M6, and the 306
inner-edge pins on the east edge in the middle 30 um of the band.

3. Results
==========

The figures of the run are listed below.

===============================  ============================================
Item                             Value
===============================  ============================================
Instances                        32,090 (5,847 scan flops, 2,832 taps and end
                                 caps, 1,867 port buffers)
Utilization                      55.6% (4,724 of 8,503 um2)
Threshold mix                    RVT 98.8%, LVT 1.0%, SLVT 0.1%
Worst setup slack                +170.8 ps (``u_wb_queue.credit_ok``)
Total negative slack             0
Scan chains                      8, of 730 and 731 flops
Equivalence to the RTL           proved, ``scan_en`` held at 0
Early sign-off                   lock, placement (taps), sdc, constrained,
                                 exceptions pass
===============================  ============================================

The worst endpoints at the slow corner are shown below.

.. code-block:: text

   u_wb_queue.credit_ok$_SDFF_PP1_/D        1097.78  927.03  170.75 (MET)
   u_selector.first_wait[16]$_SDFF_PP0_/D   1112.72  931.88  180.85 (MET)
   u_crossbar_low.ex_opa[28]$_DFF_P_/SE     1046.02  862.44  183.58 (MET)

4. Not checked
==============

No clock tree, hold repair or routing was run. The timing uses ideal
clocks, and the bank macros' figures rest on their typical-only view, so
the slack is an estimate.
