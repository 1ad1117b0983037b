.. ==========================================================================
.. cluster_placement.rst  Top level placed with the partition abstracts
.. ==========================================================================

==================================================
Run record: top level placed at full size
==================================================

1. Run
======

``make place-cluster picture-cluster`` on the top level, reading the
placed abstract of the partition (LEF and Liberty written from its placed
database, one session per corner). Timing is at the slow corner with ideal
clocks, 5% derate, 10% on the attribute-buffer macros, 35 ps setup
uncertainty, scan flops and clock gates in.

.. image:: pictures/cluster_placed.png
   :width: 600

2. Floorplan
============

The die is 346.572 x 271.890 um (aspect 1.275). The partitions are stacked
two on each side with a 5.05 um channel, the west pair in R0 and the east
pair in MY, their outer edges forming the die's west and east edges. The
spine is 32.4 um wide, because each facing pair of attribute-buffer macros
is 24.7 um wide and leaves a 3.6 um strip on each side for wires to the
partition pins. The sensor sits at the die's centre inside its 5 um halo,
with the vertex buffer's macros south of it and the pixel buffer's north.
All 6,476 ``smN_`` ports lie exactly on their partition pins.

3. Results
==========

The figures of the run are listed below.

===============================  ============================================
Item                             Value
===============================  ============================================
Synthesized cells of the top     9,160 (2,211 flops), against 11,000 planned
Placed cells                     11,363 and 2,331 taps, 36.8% of the spine's
                                 rows
Worst setup slack, core_clk      +176.5 ps (``pix_ready`` output)
Worst setup slack, axi_clk       +455.8 ps
Total negative slack             0
Scan chains                      4: sensor clock (26 flops), AXI then core
                                 (728, one lockup latch), core (728, 729)
Early sign-off                   lock, placement (taps), sdc, constrained,
                                 exceptions pass
===============================  ============================================

4. Not checked
==============

The partition's views come from its placed database without a clock tree,
so they leave out its insertion delay. The partition's inner-edge pins face
the attribute-buffer macros and are reached through the 3.6 um strips and
over the macros on M5 to M7, so a global-route trial of the top is needed
before routing.
