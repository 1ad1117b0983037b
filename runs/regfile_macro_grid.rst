.. ==========================================================================
.. regfile_macro_grid.rst  Partition drop: the bank macros' own straps
.. ==========================================================================

==========================================
Run record: the bank macros' M5 straps
==========================================

1. Cause
========

Release 1.0 left the partition's static drop at 1.09% on VDD and 1.14% on
VSS (7.66 and 7.95 mV) against its 1% share, worst at the bank macros.
Each macro draws about 4 mW through the crossings of its own M5 straps,
which were 0.12 um wide at 10.8 um, with the M6 straps. Widening those
straps to 0.312 um at the same pitch dropped 0.836% (VDD) and 0.826%
(VSS), but the detailed route then left 1,131 faults, which the route ECO
stage took four rounds to clear (61, 47, 38 and 6 nets).

The router's report of that route was read against the floorplan. The
faults sit in two columns, the west pin channel with the pin edge of
``u_bank1`` (x 40 to 60 um) and the east pin channel (x 110 to 120 um),
most of them at the mouths where the channels open onto the band between
the macro rows. Of the 1,074 entries of the report, 740 are between nets
of the macros' pins, and 510 lie over ``u_bank1`` within 7 um of its pin
edge, among them 222 of the 285 on M6 and V5. The router named ``u_bank1.u_ram_low`` as the
block under most of its last faults and asked for fewer supply straps
over it. The count of faults over 10 um squares is below (x across,
y up, in um).

::

          0  10  20  30  40  50  60  70  80  90 100 110 120 130 140 150
    130   .   .   .   .   5   5   .   .   .   .   .   .   .   .   .   .
    120   .   .   .   .   9  13   .   .   .   .   .   .   .   .   .   .
    110   .   .   .   .  17  16   .   .   .   .   .   .   .   .   .   .
    100   .   .   .   .   1   7   .   .   .   .   .   .   .   .   .   .
     90   .   .   .   1  51  17   .   .   .   .   .  36   .   .   .   .
     80   .   .   .   .  44  10   .   .   .   .   .  22   .   .   .   .
     70   .   .   .   .   6  53  10   .   .   .   .   7   .   .   .   .
     60   .   .   .   .   3  68   1   7   .   4   .   8   .   .   .   .
     50   .   .   .   .  47  52   3   .   .  23   8   8   .   .   .   .
     40   .   .   .   . 179 122   .   .   .   .   . 108   .   .   .   .
     30   .   .   .   .  17  18   .   .   .   .   .   6   .   .   .   .
     20   .   .   .   .   6  33   .   .   .   .   .   .   .   .   .   .
     10   .   .   .   .   3  18   .   .   .   .   .   .   .   .   .   .
      0   .   .   .   .   .   2   .   .   .   .   .   .   .   .   .   .

The macro grid took every macro alike and set the first strap pair
2.7 um from the macro's left edge. The macros face their pins to the
channel, so on the mirrored macros (``u_bank0``, ``u_bank2``) the pair
nearest the pins stood 8.4 um from them, and on the others (``u_bank1``,
``u_bank3``) 2.7 um inside the pin edge, where every pin's escape turns
onto M5 and M6. At 0.12 um that pair took few tracks, at 0.312 um more
than the escapes could spare.

2. Fix
======

``flow/regfile/pdn.tcl`` now builds one macro grid for each pin side
(orientations ``MY`` and ``R180`` with the pins east, ``R0`` and ``MX``
with the pins west). The west-pin grid starts 5.856 um later, a whole
number of M5 tracks, so that on every macro the pair nearest the pins
stands 8.4 um from the pin edge and the farthest 2.6 um from the back
edge. Width, pitch and number of straps are unchanged.

The top's DRC on the first layouts of this grid found 2,966 breaks of
``M4.W.3`` (M4 widths in even multiples of the minimum) at every crossing of
a 0.312 um strap with a macro's M4 bars. A via of three or more cuts there
covers the whole crossing with M4, 0.312 by 0.096 um, and the partition's
own DRC does not see it, because the macro is a black box there and its
bars are not drawn. The macro grids' M4 to M5 vias are therefore held to
two cuts (``-max_columns 2``), whose M4 is 0.104 by 0.024 um, as in
release 1.0. No via option of the grid gave a wider via with a legal M4
pad: three, four or five cuts, the kit's wide-cut rule (at a 0.216 um
strap) and the minimum-width option all drew the 96 nm pad.

3. Results
==========

Each layout below was routed in full on four threads from the same
netlist, and its drop read by the sign-off's IR check (``signoff run
signoff/hwd_regfile.toml --only ir``, and the release run's whole
sign-off for the last row).

===========================  ===============  ===============  ==============  ==========
Macro straps                 VDD drop         VSS drop         Router faults   ECO rounds
===========================  ===============  ===============  ==============  ==========
0.12 um, one grid (1.0)      7.66 mV, 1.09%   7.95 mV, 1.14%   46              1
0.312 um, one grid           5.85 mV, 0.836%  5.78 mV, 0.826%  1,131           4
0.312 um, grid by pin side   6.07 mV, 0.868%  6.38 mV, 0.911%  0               0
same, vias of two cuts       6.26 mV, 0.894%  6.33 mV, 0.904%  85              1
===========================  ===============  ===============  ==============  ==========

The kept layout is the last row, that of release 1.1. Its worst nodes are
a cell at the west edge (``_25150_`` at (0.189, 44.01) um, VDD) and a clock
buffer beside ``u_bank0``'s top edge (``clkbuf_0__07919_`` at (26.244,
89.64) um, VSS), no longer the macros; two cuts in place of five at each
macro crossing cost 0.03 points on VDD. The detailed route of that layout
ended with 85 faults, which one round of the route ECO stage (60 nets)
cleared. The first row is release 1.0's record, and the second and third
were routed from this record's commits before the vias were held to two
cuts; their worst nodes were the outer-edge port buffers at mid-height
(``input5713`` at (0.243, 63.45) um) and the same west-edge cell.

::

    drop/VDD  pass  0.89371 % (at most 1), 6.26 mV at _25150_ (0.189, 44.01)
    drop/VSS  pass  0.904 % (at most 1), 6.33 mV at clkbuf_0__07919_ (26.244, 89.64)

The pending row of the partition's drop was removed, since nothing fails
under it. The pins, the outline and the rest of the grid are unchanged.
The rest of the partition's sign-off on this layout is in the release
record (``runs/release.rst``).
