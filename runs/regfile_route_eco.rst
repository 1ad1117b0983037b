.. ==========================================================================
.. regfile_route_eco.rst  Partition: timing kept through the route ECO stage
.. ==========================================================================

===============================================
Run record: the partition's route ECO stage
===============================================

1. The net
==========

In release 1.1 the partition's worst setup path at SS ran from
``u_launch.beat_warp[0]`` to ``u_bank1.u_ram_low`` ``wd_in[165]``, met by
18.0 ps at sign-off. Its last net, ``_10303_``, runs from the ``NAND2x2``
``_28381_`` at (131.9, 52.9) um to the bank's pin at (48.76, 19.34) um on
the macro's west edge, 117 um apart. The routed net of the release's
databases, read from the DEF of each stage (length by layer along the
wire's path, and vias):

==============================  ======  ======  ======  ======  ======  ======  =====
Stage                           M2      M3      M4      M5      M6      Total   Vias
==============================  ======  ======  ======  ======  ======  ======  =====
detailed route (``9_route``)    15.2    8.6     11.9    31.5    56.6    123.7   90
after the route ECO stage       31.9    34.0    30.5    118.1   71.7    286.1   284
==============================  ======  ======  ======  ======  ======  ======  =====

Lengths are in um. Up to x = 72 um, over ``u_bank1.u_ram_low``, the two
routes are the same; from there the new one climbs north over the macro to
y = 37.7 um and comes back down to the pin edge in steps between the
macro's M5 straps, with three times the vias. At sign-off the net then
carried 70 fF and had 0.58 ns of slew at the pin.

The net had no fault of its own: neither the detailed route's report nor
the report that the stage's fault round worked on names it. That round took
the 60 nets at 55 faults, 36 of them in the west pin channel (x 40 to
50 um), 32 of those on M4 to M6 and their vias, among them an M6 short between ``_10930_`` and
``_11056_`` at (51.35, 12.03) um, 7.3 um from ``wd_in[165]``. The router
rips up and reroutes sound nets in the region of a fault, and the
incremental global route of those 60 nets left an overflow of 25 and
rerouted them together with the nets around the congestion, so a sound
net near the pin edge could come out longer.

The detailed route had already left long nets there. The write data of the
west pair's banks are driven from logic 100 to 112 um away on average
(half-perimeter, 200 to 245 of each macro's 256 nets over 80 um), against
51 um for the east pair; the placements of release 1.0 and 1.1 are alike in
this. In the detailed route of release 1.1, ``wd_in[63]`` of the same bank
(``_09997_``) was 272 um long, and the flow's extraction put the worst
setup at +14.9 ps at SS before the stage began (+44.4 ps at sign-off on that
path). The release 1.1 stage then repaired only the one slew violator
before its fault round, and nothing after it.

The faults themselves sit where each of the 265 input pins of a west bank
is reached from M5 and M6 over the macro's edge, next to the 8 um channel
between the pair. Avoiding them at that
cause would take a wider channel or fewer pins on an edge; the outline is
held to the 56% target and the RTL and macros are frozen, so the stage
mends the faults and now repairs what that costs.

2. The stage
============

``flow/regfile/route_eco.tcl`` now:

- prints the worst setup (slow corner) and hold (fast corner) slack and the
  slew and capacitance violators on extracted wires before its first round
  and after its last;
- repairs slew and capacitance on the extracted wires and routes the
  changes in increments, as before;
- takes the nets that the router's report names and routes them again,
  round after round; above 100 faulty nets the router mends the faults in
  place instead, since removing that many wires has the incremental global
  route reroute their neighbours too;
- once a round leaves no fault, and setup is under its target (+70 ps on
  the flow's extraction, which reads the worst path about 25 ps later than
  sign-off), or a slew, capacitance or hold check fails, calls the router's
  repair on extracted wires (``tools/route_repair.tcl``): slew,
  capacitance, setup with the clock tree left as built, failing hold, legal
  placement, incremental routes, and only rounds that gain kept;
- lists each net that a round made longer by half and by 20 um;
- allows 12 rounds, 3 of them repairs, checks the placement, reads the
  router's report of the whole layout again, and stops the flow when
  router faults or electrical violators are left.

3. Trials on the routed partition of release 1.1
================================================

Each trial ran the stage on a copy of release 1.1's routed database
(``9_route``), on four threads, beside the others. The figures are the
flow's, on its own extraction; the sign-off figures are marked.

===========  =================================================  ===========================================
Trial        Form                                               Result
===========  =================================================  ===========================================
A            the flow's own ``repair_timing -setup`` on          9 cells resized, then the repair stopped
             extracted wires, ahead of the fault rounds          as its gains no longer paid for their area;
                                                                 stopped by hand in its second fault round
                                                                 (47 nets)
B            the router's repair ahead of the fault rounds       repair: +14.9 to +71.6 ps (one buffer, 12
                                                                 cells resized, one pin swap); fault rounds
                                                                 of 39, 36 and 68 nets, then none; +82.1 ps,
                                                                 hold +6.6 ps, no violator; its whole
                                                                 sign-off: setup +107.3 ps (SS), hold +6.3
                                                                 ps (FF), every check passed but ``record``
                                                                 (setup against release 1.1's +18.0 ps)
C            the stage as committed, but every fault round      fault rounds of 60, 443 and 42 nets, then
             removing wires (no in-place rounds)                 none: +20.5 ps; repair: +83.2 ps (five
                                                                 threshold swaps), no fault after its routes;
                                                                 hold +6.6 ps, no violator
===========  =================================================  ===========================================

The round of 60 nets after the slew repair, after the same global route
(overflow 25), read 2,649 violations at its first iteration in release 1.1,
in trial C and in the release 1.2 run, then 1,266 in release 1.1 and 1,226
in the other two, and ended with none in release 1.1 and with 665 (nets of
443) in the other two. The stage of release 1.2 reads its figures before
the slew repair; whether that or the router itself made the difference was
not found. A round can thus end with more faults than it began with, and
the stage allows 12 rounds and mends large fault counts in place. On the
same routed database a plain detailed route, in place, took the 85 faults
of the detailed route down to about 30, where it stayed until it was
stopped by hand. In trials B and C ``_10303_`` kept its detailed route (124 and 126
um); ``_09997_`` kept its 272 to 275 um, and the repair made up for it on
the path.

4. The release 1.2 run
======================

The release run (``runs/release.rst``, section 1) ran the stage on its own
detailed route, whose report and figures equalled release 1.1's (85
violations, setup +14.9 ps, hold +6.6 ps, one slew violator). The stage's
log, in order:

==========================================  ===============================================
Round                                       Result
==========================================  ===============================================
before the first round                      setup +14.9 ps (slow), hold +6.6 ps (fast), 1
                                            slew and 0 capacitance violators
1: design repair of slew                    one buffer; 60 nets at faults after its route
2: 60 nets routed again                     443 nets at faults (665 violations)
3: 443 nets mended in place                 42 nets at faults
4: 42 nets routed again                     no fault: setup +5.7 ps, hold +6.6 ps, 1 slew
                                            violator
5: the router's repair                      one buffer, placed where its net went round, and
                                            five threshold swaps: setup +74.7 ps; no fault
                                            after its routes
after the last round                        setup +74.7 ps, hold +6.6 ps, no violator, no
                                            router violation in the whole layout's report
==========================================  ===============================================

Six nets grew by over half in a round, none in the repair's round; the
longest were ``_09862_`` (125.4 to 202.7 um, round 2) and ``_06175_``
(132.4 to 202.2 um, round 4). The rounds before the repair cost 9.2 ps of
setup, which the repair won back with room to spare. ``_10303_`` kept 124 um and the net of
``rebuffer254`` (section 5) 33.0 um.

The partition's whole sign-off of the run then read setup +101.3 ps at SS
(``u_launch.beat_warp[0]`` to ``u_bank1.u_ram_low`` ``wd_in[46]``, whose
last net carries 55 fF) and hold +6.5 ps at FF, against +18.0 and +6.6 ps in
release 1.1, with DRC, LVS and routing clean and the static drop unchanged
(0.894% on VDD, 0.904% on VSS). The top's whole sign-off reads no miss of
the partition view's minimum period.

5. The top's own setup
======================

The top's worst setup path of release 1.1, +46.8 ps at SS, ran from the
spine's launch registers through the port ``sm0_wb_data[35]`` into
``u_regfile0``'s ``wb_data[35]``: a path of the port budget, whose time
inside the partition is the setup arc that the partition's timing view
gives the pin. That arc was 198.9 ps (its first table entry) in release
1.1's view and is 107.8 ps in release 1.2's. Inside the partition the pin
runs through ``input5829``, ``rebuffer254`` (``INVx1``) and ``rebuffer255``
to ``u_wb_queue.incoming_data[35]``; release 1.1's route ECO round had
rerouted the net of ``rebuffer254`` from 30.9 to 72.6 um (18.2 fF in place
of 9.8), which cost 87 ps on the path. The partition's own timing of the
path stayed at +106.5 ps, above any repair target, because its SDC counts
the pin's input delay from the partition's own mean clock arrival, while
the top counts it from the spine's mean and clocks the copy ahead of it.

The second part is the clock lead. In release 1.0 the routed copies were
11 to 36 ps behind the spine's mean at SS (``u_regfile0`` +35.5 ps), and
release 1.1 put them 15.1 ps ahead to 5.4 ps behind, as the specification's
lead of 19 ps asks (section 11): the partitions' input paths lose that time
and their output paths gain it. That part is the plan, not a fault of the
layout.

In release 1.2 the net of ``rebuffer254`` is 33.0 um, and the top's worst
setup is +100.4 ps at SS (``sm2_wb_data[399]`` into ``u_regfile2``, an arc
of 147.5 ps). The repair does not guard this case: a round that lengthens a
net on a partition input path can take tens of ps from the top while the
partition's own slack on that path stays above the repair's target (+106.5
ps in release 1.1's case), and only the top's run or flat timing shows it.
This weakness of the stage is open.

6. The stage run twice
======================

Release 1.1's fault round of 60 nets ended with no fault, release 1.2's
with 443 faulty nets, on detailed routes that were alike. To tell the
router's own spread from a difference of the stage, the stage was run on
one database, release 1.2's routed partition (``9_route.odb`` of its
release build), in three clones side by side, each with ``NUM_CORES`` and
``ROUTE_CORES`` at 4 (the release runs' count), by the stage's command as
make gives it:

===========  ==========================  ==============================================  =========================
Run          Stage                       Rounds                                          Result
===========  ==========================  ==============================================  =========================
A            commit ``b7237b5``          repair; 60 routed again; 443 mended in place;   setup +74.7 ps (flow),
             (release 1.2's, with        42 routed again; router's repair                hold +6.6 ps, 0 faults
             the checks of ``2e20976``)
B            the same                    the same, line for line                         the same
C            release 1.1's (``0b921f7``)  slew repair; 60 nets routed again; 0 faults     0 faults, no repair
===========  ==========================  ==============================================  =========================

A and B wrote the same log, apart from run times, and byte-identical
databases and DEF (``9_eco.def`` md5 ``794a5d6f7792d50579bf76f77d28c025``),
and their rounds equal those of the release 1.2 run (section 4). The stage
and the router repeat at a fixed thread count. C, release 1.1's stage on
the same database, ended its 60-net round with no fault, as release 1.1
did: the difference between the releases is the stage, not the router's
spread. The two stages' first rounds differ in three steps: release 1.1's
extracts the wires and reads the slew violators again between the slew
repair's route and the 60-net round; release 1.2's reads setup at the slow
corner and hold at the fast one before the slew repair; and release 1.2's
reads every net's routed length around each round.

A fourth run, D, took the stage of A and added release 1.1's extraction
between the design repair round's route and the first fault round, and
nothing else:

===========  ==============================================================  ==============================
Run          Rounds                                                          Result
===========  ==============================================================  ==============================
D            repair; extraction; 60 nets routed again: no fault, setup       setup +77.6 ps (flow), hold
             -11.3 ps; router's repair                                       +6.6 ps, 0 faults, 3 rounds
===========  ==============================================================  ==============================

The extraction is the step: with it, the same 60-net round ends with no
fault, as in release 1.1, and without it with 443 faulty nets. Extraction
changes no wire; which of the router's inputs it changes (the database's
parasitic records of the nets, or the state of the incremental routes) was
not traced. The stage now extracts after its design repair round, as
release 1.1's did; on this database that gives three rounds in place of
five and +77.6 ps in place of +74.7 ps.

The figures above come from a rebuild at 4 threads; a build at another
thread count routes differently, and the release 1.3 run, at 8 threads
(``runs/release.rst``), has its own rounds.
