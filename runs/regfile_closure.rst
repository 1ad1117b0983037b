.. ==========================================================================
.. regfile_closure.rst  Partition outline at 56% and its cell growth
.. ==========================================================================

====================================================
Run record: the partition at the specification's 56%
====================================================

1. Run
======

The partition was laid out again from the frozen RTL's synthesis, first at
the old 45% outline and then at outlines derived for the specification's
56%. Each attempt was judged on the global routes after the clock tree
(``8_groute``), with the congestion report and the layout picture, and
only a layout with no overflowed gcell edge went on to the detailed route.
Layout stages ran on four threads. Setup is at SS and hold at FF, in ps.

2. Cell growth
==============

The 23,942 synthesized cells became 34,232 placed ones at the 45% outline.
``make cells-regfile`` splits the standard cells by origin, and the table
below gives the routed partition at the 45% outline.

==================================  ==============  ==============
Origin                              Cells           Area (um2)
==================================  ==============  ==============
logic from synthesis                17,880          2,085
registers and clock gates           5,880           1,735
scan (flop growth, chain buffers)   --              429
clock tree                          349             69
port buffers                        1,871           133
hold repair                         4,622           305
setup and design repair             3,630           300
taps                                3,044           89
total                               37,276          5,145
==================================  ==============  ==============

Hold repair put 2,002 cells in at the clock tree and 2,620 more on the
global routes. Traced from each hold cell to the first pin that is not
another hold cell, 2,920 fed a scan input, 1,439 a functional D pin, 90 an
output port and 169 other logic. Before repair at the clock tree only 33
scan inputs were within 25 ps of failing, but on the global routes 388
ends failed, the worst ``u_wb_queue.incoming_data[32]`` at its scan input
by 22.9 ps. The chains had been stitched by location before the tree, and
4,438 of their 5,839 shift paths crossed from one leaf net of the tree to
another, each with the skew between two leaves.

Two causes were cut, and one was kept.

- Each chain keeps its flops and its length, but once the tree stands it
  is ordered leaf net by leaf net (``flow/regfile/scan_order.tcl``). At the
  first 56% outline the leaf crossings fell from 4,438 to 635 and the hold
  cells of the clock-tree stage from 2,220 to 749.
- Hold is repaired to 6 ps beyond the 10 ps uncertainty, in place of
  15 ps, because the routed partition ended 12.5 ps over at sign-off.
- The ``wb_data`` inputs (512 bits, about 2,000 hold cells at the tree)
  carry the outer edge's 20 ps of extra hold for the top's narrower window
  and keep it, since the top's flat hold at those pins was 14.4 to 22.5 ps
  with it (``runs/flat_timing.rst``).

The router's own hold repair also pads ends that meet the margin narrowly,
against coupling that sign-off does not analyse: 1,860 ends and 2,279
cells on the global routes. A layout without that padding had about 2.5%
less cell area, but the two such layouts that were routed in detail did not
close, and one of them did not close with the padding back either (section
3). The cause is therefore not settled, and the kept layout has the
padding.

The standard cells of the routed partition by origin are listed below
(``make cells-regfile``), as count and area in um2, at the 45% outline and
at the outline kept.

==================================  ====================  ====================
Origin                              45% outline           kept outline
==================================  ====================  ====================
logic from synthesis                17,880 / 2,085        17,732 / 2,127
registers and clock gates           5,880 / 1,735         5,880 / 1,736
scan (flop growth, chain buffers)   -- / 429              -- / 429
clock tree                          349 / 69              414 / 78
port buffers                        1,871 / 133           1,876 / 129
hold repair                         4,622 / 305           1,772 / 131
setup and design repair             3,630 / 300           3,461 / 307
taps                                3,044 / 89            2,908 / 85
total                               37,276 / 5,145        34,043 / 5,020
==================================  ====================  ====================

The placed standard cells besides taps went from 34,232 to 31,135, against
23,942 at synthesis. Hold repair takes 1,772 cells in place of 4,622, and
the logic grew by 42 um2 where the design rules keep 20% of the slew limit
in hand (section 4).

3. Attempts at 56%
==================

The attempts are listed below in order, each judged on the global routes
after the clock tree. Each row changes the row above it unless it says
otherwise, and overflow counts gcell edges.

===========================================================  =================  ========  ================
Layout                                                       Outline (um)       Overflow  Detailed route
===========================================================  =================  ========  ================
45% outline (reference)                                      157.518 x 144.180  0         0
56%, hold margin 6 ps                                        157.518 x 137.700  7         --
strip 16 um, band-side halo 0.54 um                          165.510 x 131.220  70        --
strip 7.5 um, scan chains by leaf                            156.978 x 137.700  7         --
band-side halo 0.54 um                                       156.978 x 137.700  7         --
M5 straps over the macros at 10.8 um, 100 route rounds       156.978 x 137.700  3         --
outer pins in the middle 100 um of the edge                  156.978 x 137.700  36        --
no cell padding                                              156.978 x 137.700  15        --
channels 9 um, strip 6.5 um                                  156.978 x 137.700  12        --
south row mirrored, pins next to the band (kept)             156.978 x 137.700  0         52, then 0
===========================================================  =================  ========  ================

Every overflow before the south row was mirrored lay along the pin edge of
``u_bank1.u_ram_low``, in M4 gcell edges with 9 tracks of capacity and 10
or 11 routes, one pin on every track. The macros' signal pins fill the
lower 25 um of their edge, so the south row, placed like the north row, put
its pins at the die's edge, and every escape wire ran the macro's height
along its channel to the band. Moving the west pair's macros by up to
0.27 um left 2 to 9 edges, so the gcell grid was not the cause. Mirrored
about the x axis, the south row brings its pins next to the band, and the
overflow was gone.

With the south row mirrored, the outlines below were tried for a smaller
cell area, without the router's hold padding and with hold repaired to
8 ps. Each was judged on the global routes, and the two without overflow
were routed in detail.

===========================================================  =================  ========  ==================
Layout (south row mirrored, no hold padding)                 Outline (um)       Overflow  Detailed route
===========================================================  =================  ========  ==================
56% at the same width                                        156.978 x 135.540  43        --
strip 5.5 um, back-edge halo 0.54 um                         154.980 x 137.700  7         --
channels 7.2 um                                              155.466 x 137.430  5 to 10   --
west channel 8 um, east 7.2 um, 56%                          156.222 x 136.620  3         --
same, pin-edge keep-out 4.32 um into the band                156.222 x 136.620  1         --
same at 54.5%                                                156.222 x 138.240  0         1,416 after 29 rounds
same, channels 8 um                                          156.978 x 137.430  0         about 1,000, stopped
54.5%, channels 8 and 7.2 um, padding back, hold 6 ps        156.222 x 138.240  0         27,072, stopped
===========================================================  =================  ========  ==================

The detailed routes of these two layouts fell slowly and rose again at
every new start, and the router reported that the count no longer fell.
The kept layout's route fell steadily, to 52 faults after 20 rounds, all
within the west pair's pin channel and its mouths (x 40 to 54 um). The
route ECO stage (``flow/regfile/route_eco.tcl``) took the 51 signal nets
that the report names, removed their wires, routed them again globally and
in detail, and left no fault after one round.

4. Results
==========

The first routed layout of the kept outline failed three sign-off checks.
``equiv`` and ``rtl`` found 3 of 1,076 outputs (``wb_ready``,
``ex_opb[234]``, ``ex_opb[297]``) and 6 of 5,847 registers whose next state
differed, and ``gatesim`` failed 12 of 24 runs (``sm1_wb_ready is 0 outside
reset``). Where a chain's old last flop drove its scan output through a
buffer that also fed functional loads, the reorder had moved that buffer's
input to the new last flop. The new last flop now takes only the buffers
that serve the scan output alone, and the shared ones keep their driver.
The same run read a slew of 0.388 ns against the 0.32 ns limit at SS, on a
70 um wire from an inverter to the ``ex_opa[340]`` port buffer, 21% above
the estimate on the global routes, so the design rules there now keep 20%
of each limit in hand. Chains are also swept by angle about their centre,
so that they end near their ports.

The figures of each stage of the kept layout are listed below. Slack
before the detailed route is on estimated wires, and after it on extracted
ones.

==============  ========  =====  =======  ========  =====  ===================
Stage           WNS       TNS    Hold     Overflow  DRC    Cells (no taps)
==============  ========  =====  =======  ========  =====  ===================
clock tree      +20.1     0      +7.9     --        --     30,316
global route    +46.2     0      +10.2    0         --     31,135
routed          +65.2     0      +7.5     --        0      31,135
==============  ========  =====  =======  ========  =====  ===================

The detailed route closed with no fault after 33 rounds, so the route ECO
stage found nothing to do. The core is 156.978 x 137.700 um (21,616 um2),
within the specification's 21,630 um2, and the standard cells and taps fill
54.8% of it less the macros (``make check-area-regfile``), 1.2 points under
56%. The miss stands in the pending list.

.. image:: pictures/regfile_routed.png
   :width: 600

5. Third attempt at 56%
=======================

A third outline was derived from the routed cells of the kept layout:
4,935.5 um2 of standard cells besides taps, 17.17% above the synthesized
and scan-swapped 4,212.2 um2 (``growth_allowance`` 0.1717), with the north
macro row on the nearest macro step rather than the next one up. Its
change came from the global routes of the kept layout, counted gcell by
gcell from its route guides on M2 to M6 (mean routes per 0.57 um gcell):

==========  =====================  =====================
Layer       west channel, south    east channel, south
==========  =====================  =====================
M2          5.4                    3.3
M3          13.5                   11.2
M4          8.3                    6.0
M5          9.7                    7.7
M6          6.2                    4.8
==========  =====================  =====================

The north halves of both channels carried the same (M3 9.6 and 9.8). The
south half of the west channel carries the outer edge's lanes 0 to 7,
which cross ``u_bank0.u_ram_low`` on M6 and turn up the channel to the
band. The west channel was therefore widened from 8 to 9 um, the east one
kept at 8 um, and the outline became 158.004 x 135.540 um (21,416 um2),
56.0% for the kept layout's cells. It carried the partition's new power
grid (section 6).

==============================================  =================  ========  ================
Layout (padding kept, hold margin 6 ps)         Outline (um)       Overflow  Detailed route
==============================================  =================  ========  ================
west channel 9 um, M6 pairs every 18.7 um       158.004 x 135.540  17        --
west channel 9 um, grid of section 6            158.004 x 135.540  55        --
==============================================  =================  ========  ================

Both global routes after the clock tree ended with overflow, so neither was
routed in detail. With the grid of section 6 the overflow lay on M3 (46
edges), M4 (5) and M5 (4), along the band's north edge under
``u_bank0.u_ram_high`` (y 87.8 to 88.9 um, x 10 to 41 um) and at the west
channel's mouths; the router counted 3,984 nets across the edge of the
region west of x = 57.6 um against 4,332 tracks. The band is 2.16 um
shorter on this outline, one macro step, and the routes that turn into it
from the outer strip and the west channel no longer fit. After three
attempts the 21,616 um2 outline stays, and the utilization row stays in
the pending list.

6. Power grid on the 137.7 um outline
=====================================

With the M6 pattern kept from the taller outline (pairs every 21.6 um from
10.8 um), the highest pair stood at 118.8 um, and the static drop was
13.1 mV (1.87%) on VDD and 13.4 mV (1.92%) on VSS, at cell ``_25486_`` at
(0.19, 136.35) um, the north-west corner of the outer strip, fed over the
M5 straps from below. The straps are now derived from the outline
(``strap_plan`` and ``m6_pair_middles`` in ``flow/regfile/settings.tcl``).
Each M6 pattern below was routed in full, on four threads; the drop is from
``make signoff-regfile``.

=====================================================================  ============  =============================
M6 pattern                                                             Router        Drop (VDD / VSS)
=====================================================================  ============  =============================
every 21.6 um from 10.8 um (before)                                    0 faults      1.87% / 1.92%, outer strip
7 pairs every 21.6 um, centred (pairs on both band edges)              1,408 faults  --
8 pairs every 19 um, 2.4 um from each edge                             1,284 faults  --
every 21.6 um from 10.8 um, and a pair 2.4 um inside each edge (kept)  46, then 0    1.09% / 1.14%, bank macros
=====================================================================  ============  =============================

The first two new patterns put M6 pairs on or 6 um inside the macro rows'
band edges, and their detailed routes stalled with the faults in the west
pin channel's mouths (x 40 to 60 um, y 40 to 60 and 80 to 100 um), where
the macros' escapes turn onto M6. The grid now refuses a pair within 4 um
of a band edge. The kept pattern leaves the routed pairs in place and adds
one near each edge, and its route closed after the route ECO stage. Its
worst nodes are the eight bank macros
(7.4 to 7.7 mV on VDD, 7.5 to 7.9 mV on VSS): each macro's 4 mW comes in
through nine crossings of its own M5 straps, at twice the core pitch, with
the M6 pairs. The outer strip's corner no longer binds. With the macros'
M5 straps at the core pitch the detailed route kept 30 faults and the route
ECO stage did not clear them (38 after two rounds), so that pitch was not
kept, and the partition's drop stays 0.09 and 0.14 points over its 1%
share, in the pending list. The release run's figures are in
``runs/release.rst``.
