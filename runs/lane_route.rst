..
   ===========================================================================
   lane_route.rst : lane routing, SRAM pin access and column spacing
   ===========================================================================

===========================
Lane routing runs
===========================

1 Result
========

The lane is routed on M2 to M6 with its supply pins on M6, filled in every
row with the taps kept, and streamed to GDS (``make lane-final``). The
figures of the last run are given in the next table.

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Global route overflow                  0 (33 gcell edges over the
                                       adjusted capacity, all with
                                       free tracks)
Router violations                      0
Signal wire length (sign-off)          246,574 um
Vias (sign-off)                        257,403
Placed cells (sign-off, no fill)       25,092
Cell area, macro area                  4,177.9 um2, 11,236 um2
Utilization of the core                52.1%
Setup WNS at SS after global route     +22.1 ps (flow estimate)
Hold WNS after global route            +15.0 ps (flow estimate)
Run time, floorplan to GDS             about 4 min (clock tree stage
                                       about 2 min)
=====================================  ==============================

2 SRAM pins off the M4 tracks
=============================

The first global route stopped before it began: none of the 2,224 SRAM
pins had an access point, because none lay on an M4 track.

The macros were placed with ``place_macro -exact`` at the core's lower
edge, which put every pin centre half an M4 pitch off the tracks. Without
``-exact`` the SRAMs are lifted by 24 nm onto the tracks, and every pin
has access.

3 Abutted SRAMs
===============

With the pins on tracks the router ended with 21 markers (spacing, end of
line and shorts on M4), all at the boundary between two SRAMs of a column,
at y = 43.1, 85.1 and 127.1 um, in the channels beside the macro edges.

The lowest pin of each macro (``rd_out[0]``, 48 nm above its edge) lies
48 nm from the M4 obstruction of the macro below it, which covers the whole
macro. The technology LEF asks 72 nm next to metal that wide, so no wire to
that pin can be legal. The macros of a column now stand two M4 pitches
(96 nm) apart, and the router ends with no violation. A column is then
168.29 um tall, against 168.0 um in the specification (section 8.1).

=====================================  ==========  ==========
Run                                    Markers     Overflow
=====================================  ==========  ==========
SRAMs placed exactly, abutted          no route    .
SRAMs on tracks, abutted               21          0
SRAMs on tracks, 96 nm apart           0           0
=====================================  ==========  ==========

4 Not checked here
==================

ASAP7 has no antenna rules, so antenna repair is not run. The flow's own
drop analysis at the final stage read 1.96% on VDD and 2.03% on VSS with
its own power figure of 120 mW. Sign-off, fed at the 32 M6 pin shapes of
each net at the typical corner with 116.6 mW, read 0.63% against the lane's
0.7% share, at the SRAM clock buffer at the top of the west channel. The
grid has 0.07 points in hand.
