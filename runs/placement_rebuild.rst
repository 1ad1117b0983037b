.. ==========================================================================
.. placement_rebuild.rst  Both levels placed again on the 45% partition outline
.. ==========================================================================

==================================================
Run record: both levels placed on the new outline
==================================================

1. Run
======

``make test`` in a clean checkout rebuilt both levels through legal
placement after the partition's outline moved to a 45% target
(``runs/regfile_route.rst``). The partition is 157.518 x 144.180 um and the
die 347.436 x 293.490 um. Timing is at the slow corner with ideal clocks,
5% derates, 10% on the macros, 35 ps setup uncertainty, scan flops and
clock gates in.

.. image:: pictures/cluster_placed_rebuild.png
   :width: 600

2. Results
==========

The figures before and after the outline change are listed below.

==============================  ======================  ======================
Item                            56% outline             45% outline
==============================  ======================  ======================
Partition core                  157.086 x 133.380 um    157.518 x 144.180 um
Partition worst setup slack     +170.8 ps               +217.3 ps
Die                             346.572 x 271.890 um    347.436 x 293.490 um
Aspect                          1.275                   1.184
Channel between partitions      5.052 um                5.004 um
Top worst slack, core_clk       +176.5 ps               +141.9 ps
Top worst slack, axi_clk        +455.8 ps               +481.2 ps
==============================  ======================  ======================

The top's worst core path now runs into the vertex free queue's count
(``u_spine.u_allocator.u_vtx_queue.count[4]``), and the next into a pixel
attribute-buffer macro's write mask. Both floorplan checks, the equivalence
proof and the early sign-off of both levels passed in the same run.
