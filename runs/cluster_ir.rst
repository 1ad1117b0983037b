.. ==========================================================================
.. cluster_ir.rst  Top grid over the partitions against the VSS drop
.. ==========================================================================

==============================================
Run record: the top's static drop on VSS
==============================================

1. Run
======

``make route-cluster`` rebuilt the top from its power grid on, on the
routed partition's views, and ``signoff run signoff/hwd_cluster.toml --only
ir`` judged the routed top before and after the change. Layout stages ran
on four threads. Each partition copy draws the 63.46 mW of the partition's
own sign-off run, and the package bumps are those of ``make bumps-cluster``.

2. Cause
========

Sign-off feeds a partition's current into its M6 supply pins, at the middle
of every pin strap and at the two 0.032 um pin pieces on its ends. Between
such a point and the nearest M7 via the 0.288 um pin has 1.3 ohm/um
(0.38 ohm a square), against 0.29 ohm for the 28-cut via above it, so the
length of pin up to the first via sets most of the drop. The die's M7 pairs
(5.4 um pitch) put a VDD strap within 0.27 um of the inner pin end of every
copy, while the nearest VSS via lay 0.90 um away on the western copies and
4.90 um away on the mirrored eastern ones, whose VSS strap at x 199.8 um
falls just outside the partition. Every copy was 5 to 7 mV worse on VSS
than on VDD, and ``u_regfile2`` was the worst.

An analysis of the grid alone (partitions, attribute buffers and sensor at
their sign-off power, the kit's resistances) gave the same 15.08 mV at
``u_regfile2`` as sign-off and was used for trials. Moving the die's M7
pairs by 0.768 um, one strap and its spacing, swapped the rails: VSS fell
to 8.4 to 12.0 mV at the partitions and VDD rose to 14.4 to 19.8 mV.
Swapping the VDD and VSS pads of the bump map moved about 3 mV between the
western and eastern copies and left VSS the worse rail at all four, so the
bumps are not the cause and stay where they are.

The distances from each feed point of a partition's middle pin to the
nearest via of its rail are listed below, in um, for the outer end, the
middle and the inner end, which faces the spine.

==========================  ==========================  ==========================
Copy and rail               Die's M7 pitch              Partition's own M7
==========================  ==========================  ==========================
u_regfile0, 1  VDD          6.152  2.391  0.195         1.037  0.384  0.269
u_regfile0, 1  VSS          5.384  2.241  0.902         0.269  0.384  1.037
u_regfile2, 3  VDD          0.620  2.523  0.266         0.269  0.384  1.037
u_regfile2, 3  VSS          1.388  1.755  4.898         1.037  0.384  0.269
==========================  ==========================  ==========================

3. Change
=========

The partitions' grid in ``flow/cluster/pdn.tcl`` now carries their M7
straps, placed from the partition's outline. Each partition gets 31 pairs at
a pitch of 5.206 um, the even number of pitches that keeps the pitch at or
below the die's 5.4 um, with the first strap centre 0.285 um from the edge.
The VSS straps are then the mirror image of the VDD straps, a pair
straddles the middle of every pin and each end has a strap of each rail
next to it. All of this follows the partition's width, so it holds for any
outline.

The top's own M7 keeps 0.072 um, the layer's spacing for a 0.544 um strap,
clear of the partitions' sides, and leaves the channels between stacked
partitions, where its short pieces came within 0.14 um of the partitions'
straps. A side halo of 0.224 um also removed the spine's strap 0.21 um from
``u_regfile2``. That layout routed clean as well, but global placement is
routability driven and sees the grid, and the clock tree that followed left
the ``smN_`` outputs of ``u_regfile1`` 2.0 ps short of hold at FF in the
flow's own timing, so the narrower halo was kept. M8, M9 and the bump map
are unchanged, and ``make bumps-cluster`` writes the same file again.

4. Results
==========

The static drop at each partition's feed node, from sign-off's node
voltages, is listed below.

==============  ====================  ====================
Copy            Before, VDD / VSS     After, VDD / VSS
==============  ====================  ====================
u_regfile0      8.82 / 14.69 mV       6.05 / 9.29 mV
u_regfile1      9.48 / 14.58 mV       6.29 / 9.21 mV
u_regfile2      8.40 / 15.08 mV       9.19 / 7.27 mV
u_regfile3      8.79 / 14.95 mV       9.39 / 7.15 mV
u_sensor        5.80 / 3.89 mV        5.19 / 3.73 mV
==============  ====================  ====================

The western copies are now the worse on VSS and the eastern ones on VDD,
because the VDD pads sit in the lower-left and the VSS pads in the
upper-right quarter of each 50 um square. The worst node of each rail
before and after is listed below.

======  ================================================  ================================================
Rail    Before                                            After
======  ================================================  ================================================
VDD     1.7956%, 12.6 mV, pixel buffer macro 0            1.749%, 12.2 mV, vertex buffer macro 0
        (169.636, 181.104)                                (169.636, 111.984)
VSS     2.1549%, 15.1 mV, ``u_regfile2``                  1.9126%, 13.4 mV, pixel buffer macro 0
        (279.045, 75.6)                                   (169.636, 180.72)
======  ================================================  ================================================

::

    pass drop/VDD: 1.749 % (at most 2), 12.2 mV at u_spine.u_vtx.u_buffer.g_macro[0].u_ram.u_macro (169.636, 111.984)
    pass drop/VSS: 1.9126 % (at most 2), 13.4 mV at u_spine.u_pix.u_buffer.g_macro[0].u_ram.u_macro (169.636, 180.72)

The VSS row of ``signoff/pending`` is removed. The route and the flow's own
timing before and after are listed below. No overflowing edge of the global
route is short of tracks.

=============================  ==============  ==============
Item                           Before          After
=============================  ==============  ==============
Global route overflow          4 edges         15 edges
Router violations              0               0
Wiring faults                  0               0
Signal wire, all layers        259,623 um      259,554 um
Signal wire on M7              40,651 um       42,908 um
Setup WNS (SS, flow)           +55.4 ps        +55.6 ps
Hold WNS (FF, flow)            +10.0 ps        +9.5 ps
Power at the workload          313.7 mW        313.8 mW
=============================  ==============  ==============

The power figure moves only with the spine's own cells and wires (5.33 to
5.38 mW), and every partition, buffer and the sensor draw what they drew
before. The spine was placed again on the new grid and after repair has
114 more logic cells and 49 more hold buffers. The project's own checks on
the new layout all pass (``make check-layout-cluster``), among them the
sensor's drop of 0.742% (VDD) and 0.533% (VSS) against its 1% and a clean
sensor halo.

5. Not checked
==============

The whole sign-off was not run on the new layout, so slack, DRC, LVS,
parasitics and flat timing still stand at ``runs/full_pass.rst``. The
picture of the routed top was not drawn again. The VSS margin is now set by
the pixel attribute buffers (13.4 mV against 14 mV), which this change did
not touch.
