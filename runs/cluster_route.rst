.. ==========================================================================
.. cluster_route.rst  Top level through clock trees and routing
.. ==========================================================================

==================================================
Run record: top level clock trees and routing
==================================================

1. Run
======

``make cts-cluster route-cluster`` on the top level, four threads, from a
placement rebuilt on the current partition views. The partition was being
routed at the same time, so its placed database was copied once and the
views were written from that copy (``CLUSTER_PARTITION``). Those views come
from a partition without a clock tree, so the insertion delay that they
give is 0 ps and the ``core_clk`` pin loads 468 fF. The copy had the partition's
earlier outline of 157.086 x 133.380 um. The partition now has the outline
of 157.518 x 144.180 um and routed views with a clock tree, so this run
does not rebuild from the files as they stand and must be repeated on the
routed partition's views.

Setup is timed at the slow corner (SS) and hold at the fast corner (FF),
with 5% derates, 10% on the attribute-buffer macros, 35 ps setup and 10 ps
hold uncertainty, and the port delays counted from the mean register
arrival once the trees stand.

.. image:: pictures/cluster_routed.png
   :width: 600

2. Clock trees
==============

The stock tree builder put the partition pins and the attribute-buffer
macros on the register tree. With no tree inside the partitions, their
pins set the pace. The tree reached 504 to 604 ps with 941 ps of slew at
those pins, and 2,332 hold buffers still left the ``smN_`` ports 80 ps
short. The partition pins are therefore taken off before the tree is built.
Each partition gets a branch of its own from the port (a buffer at the
south edge and a BUFx24 beside the pin), and the branch or the register
tree's root is delayed until the pin's arrival plus the view's insertion
lies a set clock lead before the spine registers' mean. The insertion is read
from the partition's timing view, so the balance follows the routed views.

The branches are mostly the wire into the heavy pin, which the fast corner
does not speed up, so they are balanced at the fast corner, where hold
binds. The register tree took ten delay buffers at its root and the
branches none to four.

Hung one level above a register leaf, the eight attribute-buffer macros
first shared one tree net. Their clock pins load 25 fF each, so that net
slowed by 500 ps and setup missed by 316 ps. Each macro now has a buffer of
its own. ``axi_clk`` took 17 delay buffers at its root to reach the core
tree's mean, and ``sns_ref_clk`` got a tree of four buffers without help.

The latencies at the registers after the tree are listed below. Spread is
the difference between the earliest and latest register.

===============  ======  ===========  ==========  ===========  ==========
Clock            Flops   Mean SS, ps  Spread SS   Mean FF, ps  Spread FF
===============  ======  ===========  ==========  ===========  ==========
``core_clk``     2,079   641.5        58.0        346.2        38.0
``axi_clk``      114     669.7        13.1        348.3        9.4
``sns_ref_clk``  26      113.6        7.0         59.5         3.9
===============  ======  ===========  ==========  ===========  ==========

The AXI tree's mean lies 28.2 ps after the core tree's at SS and 2.1 ps
after it at FF. On the routed layout the figures are 23.2 ps and -1.6 ps.
The partition pins, with their 0 ps insertion, arrive 13 to 29 ps before
the spine registers' mean at FF.

3. Global route
===============

The first trial routed signals on M2 to M7 and overflowed 52 gcell edges,
37 of them already on the placement. All lay beside the pixel buffer's
upper pair, 35 horizontal edges on M6 against the northern partitions'
inner edges and 17 vertical edges along the pair's top, where about 1,480
nets cross 1,476 tracks. Each trial below changed one cause and was judged
by the overflow.

==================================  ======================
Trial                               Overflowed gcell edges
==================================  ======================
M2 to M7 (first)                    52
M6 strap pitch 21.6 um              70
M5 strap pitch 10.8 um              53
Placement density 0.45              73
Random capacity changes, 2 seeds    199, 193
M1 to M7 (kept)                     0
==================================  ======================

With M1 as a routing layer, 14.4% of the resources are used and no edge
overflows. The global routes move the partitions' arrivals against the
spine's, so their branches take five to eight more delay buffers, routed
in increments, before the repair.

4. Detailed route
=================

The first detailed route left 2,139 violations, 1,700 of them along the
pin edge of the eastern attribute-buffer macros. The mirrored western
macros have an M5 track 4 nm outside each pin and the eastern ones 12 nm,
and there the router's M4 stubs broke the spacing to the macro's
obstruction. The eastern macros now sit 16 nm east of the 0.432 um step.
Shifts of 64 and 112 nm left 290 and 413 violations. A macro halo of
2.7 um, which empties the pin channels of rows, overflowed the global route
after repair and was dropped. The violations after each route are listed
below.

=====================================  ==========  ======================
Route                                  Violations  Wiring faults
=====================================  ==========  ======================
Macros on the step                     2,139       8
Eastern macros 16 nm east              147         6
Second call on the nets at the faults  48          0
=====================================  ==========  ======================

The second call destroys the wires of the nets at the faults and routes
them again from another seed. Of the 48 violations left, 25 lie along the
eastern macros' pin edge, where the router finds more nets than tracks,
19 at the inner-edge pins of ``u_regfile0`` and ``u_regfile1``, between the
partition's obstruction and the spine's supply straps, and 4 elsewhere in
the spine. They are listed below by rule, from the router's check.

========================  =====  ==========
Rule                      Layer  Violations
========================  =====  ==========
End-of-line keep-out      M5     18
End-of-line keep-out      M6     4
End-of-line spacing       M5     6
Metal spacing             M6     7
Metal spacing             M5     1
Short                     M6     6
Short                     M5     2
Corner spacing            M1     4
========================  =====  ==========

5. Timing
=========

Slack after each stage is listed below in ps. The routed figures come from
extraction of the route with its 48 violations, filled in a scratch
folder, since the flow stops at the detailed route.

======================  ===========  ===========  =========  ===========
Stage                   Setup WNS    Setup TNS    Hold WNS   Hold TNS
======================  ===========  ===========  =========  ===========
Placed, ideal clocks    met          0            --         --
Trees, before repair    -105.3       -322.3       -54.1      -95,334
Trees, repaired         -3.2         -4.3         -42.8      -84,230
Global route, repaired  +33.4        0            -41.2      -74,140
Routed, extracted       -14.6        -14.6        -77.7      -37,550
======================  ===========  ===========  =========  ===========

After the tree and after global routing every hold miss lies on an ``smN_``
port. Those nets join a top port to a partition pin with no cell between,
so no repair reaches them. With the placed views the window that they
leave is negative: their inputs want the partition clocked at least
10 ps before the spine's mean, and their outputs, with 41 ps of
clock-to-output, want it clocked later, and the 5% derates on about 330 ps
of latency on each side take more than the window. The clock lead of 27 ps sets
the partitions near the middle, where both directions miss by 20 to 40 ps.
The routed setup miss is the bounded ``core_rst_n`` path to its first
synchronizer stage.

6. Sign-off
===========

The timing sign-off (slack, clocks and electrical, four jobs, 17 minutes)
ran on the filled route from a copy of the configuration whose layout files
point at the scratch folder. Its findings are listed below. Slack and
electrical fail, and clocks pass.

==============================  ==========================================
Check                           Result
==============================  ==========================================
Setup                           one miss of 11.3 ps at SS, ``pix_data[58]``
                                into its input register
Hold                            993, 1,344 and 2,502 misses at SS, TT and
                                FF, the worst on ``smN_`` ports, 134.6 ps
                                (``sm0_wb_data[497]`` at SS)
Pulse width                     4 misses at the partition clock pins, worst
                                2.82 ns at SS
Slew                            10 pins at SS, worst the partition clock
                                pins at 598 ps against 320 ps
Port buffers                    6,476 ``smN_`` ports meet the partition pins
                                with no buffer
Clocks                          pass, 22 of 22 items (tree, clock-pin
                                slew and register skew at every corner)
==============================  ==========================================

The pulse width and slew misses come from the partition views, whose clock
pin loads 468 fF and asks for a 2.98 ns pulse without a tree. The branches
are balanced at FF, but at SS their six to eleven delay buffers slow down
more than the register tree does, and the partition pin then comes about
150 ps after the reference register (757 against 603 ps), so the ``smN_``
hold misses are worst at SS. The branches should be cut from the register
tree itself, which scales with it and shares its pessimism credit.

The port-buffer rule fails the floorplan's choice to put every ``smN_``
port straight on its partition pin, which needs a decision.

7. Failed or not checked
========================

The detailed route does not close. 48 violations are left at the eastern
macros' pin edge and at the inner-edge pins of the western partitions, so
``route-cluster`` stops there and no final DEF of the flow exists. Fill,
the routed timing, the picture, the GDS merge and the sign-off run above
used that route, filled in a scratch folder. The GDS has empty cells for
the partitions, the attribute-buffer macros and the sensor.

The partition copied for this run was 157.086 x 133.380 um. The routed
partition that followed is 157.518 x 144.180 um, so the top must be
floorplanned again on its views before these figures stand.

The balance of the partitions rests on views without a tree, with 0 ps of
insertion and a 468 fF clock pin. It must be run again on the routed
partition's views, and the ``smN_`` hold window judged on them. Routing
over the partitions on M7 was not checked against the routed partition's
own wires, and the sensor halo, IR drop and flat timing across both levels
were not run.
