..
   ===========================================================================
   release_1_3.rst : release 1.3, the frame and line counts as an ECO
   ===========================================================================

=====================
Release 1.3 record
=====================

1 Release
=========

Release 1.3 is commit 14cd300. It adds ``FRAME_COUNT``, ``LINE_LENGTH`` and
the ID's version 2 to the top as an ECO on the routed top of release 1.2
(specification, section 12; ECO record), with the lanes and release 1.2's
top unchanged. The commit was cloned into a new folder and built with an
empty ``HOME`` by ``make signoff``, which made the lane and release 1.2's top
from the RTL to GDS at eight threads, applied the ECO, ran the sign-off
command on the six configurations one at a time, then every own check at
each grade on the ECO's top, the reset runs and the leakage report. The
sign-off command was then run on each configuration with ``--release``, each
in a folder of its own (``build/release/CONFIGURATION``). The verdicts are
given in the next table.

======================  ================  ================  ================  ================  ================  ================
Run                     lut_lane          lut_lane_1200     udine_lut         udine_lut_1200    udine_lut_eco1    eco1_1200
======================  ================  ================  ================  ================  ================  ================
``make signoff``        PASS, 29          PASS, 28          PASS, 30          PASS, 29          PASS, 31          PASS, 31
``--release``           PASS, 29          PASS, 28          PASS, 30          PASS, 29          PASS, 31          PASS, 31
Release run, minutes    14                12                24                16                19                18
======================  ================  ================  ================  ================  ================  ================

Each entry gives the verdict and the number of checks passed; the last
column is ``udine_lut_eco1_1200``.

Lines of the ECO's two release runs read:

::

   PASS  frozen       9 of 9 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 99 s
   PASS  faults       4 of 4 items passed, 111 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS udine_lut_eco1: 31 passed; not applicable: lock, antenna, rebuilt

   PASS  frozen       9 of 9 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 71 s
   PASS  faults       4 of 4 items passed, 112 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS udine_lut_eco1_1200: 31 passed; not applicable: lock, antenna, rebuilt

``make signoff`` took 100 minutes of wall time and every own check
passed at both grades on the ECO's top, with the reset runs and the leakage
report. The routed DEFs and netlists of the clone equal, byte for byte,
those of release 1.2 for the lane and release 1.2's top, and those built in
the project's folder for the ECO's top, whose whole sign-off runs recorded
the figures of ``runs/signoff.csv``. ``make ci`` passed on a clean clone of
the line of work before the release commit, with 26 steps in 29 minutes of
wall time, with whole sign-off runs beside it.

The clone has no locked limits beside it, so the ``lock`` check reads not
applicable there. In the project's folder every configuration passes
``lock``, and ``signoff lock`` passes with the locked testbench of release
1.0.

2 Frozen figures
================

The ECO configurations compare the ECO's final layout with release 1.2's
final top. Ports, pin shapes and order, the outline, the placement, the
clock tree and the M8 and M9 wires are unchanged, but for the 74 new
registers, which are the clock tree's added sinks. No start cell was moved,
resized or removed, and none was left dead by the patch. Fill cells were
taken out and laid again around the new cells, which the comparison does
not count as start cells. The figures are given in the next table.

==========================  ======  ==========
Figure                      Goal    Measured
==========================  ======  ==========
Cells added                 1,300   439
Cells removed               40      0
Cells resized               .       0
Cells moved                 0       0
Nets rerouted               .       508
Top chains (flops)          10%     244, 244, 244, 241
==========================  ======  ==========

Equivalence proved the final netlist equal to the synthesis of the patched
RTL, with scan compared in functional mode only, and the four faults of the
new function each failed the patched bench's register run.

3 Figures against release 1.2
=============================

The main figures of the ECO's sign-off runs and own checks are given in the
next table beside those of release 1.2's top, as 1.0625 GHz / 1.2 GHz where
the grade matters. The lane is release 1.2's and its figures are unchanged.

==========================================  ======================  ======================
Figure                                      Release 1.2             Release 1.3
==========================================  ======================  ======================
Setup at SS, top, func and mbist            +34.2 / +23.6 ps        +31.7 / +26.8 ps
Hold, top, every mode                       +10.9 ps                +9.3 ps
Flat setup at SS                            +34.2 / +23.5 ps        +30.6 / +25.6 ps
Flat hold at FF                             +11.0 ps                +9.5 ps
Skew over both levels, SS / FF              59.5 / 49.3 ps          60.3 / 49.3 ps
Insertion from the corner pin, SS / FF      426.4 / 280.5 ps        427.2 / 280.6 ps
Clock-path slew, top (SS)                   68.4 ps                 68.4 ps
Power at TT (workload), all                 368.0 / 382.9 mW        368.1 / 383.1 mW
Leakage at SS, lane / all                   2.35 / 9.46 mW          2.35 / 9.46 mW
Static drop, top VDD / VSS                  1.09% / 1.44%,          1.09% / 1.44%,
                                            1.14% / 1.50%           1.14% / 1.50%
Own drop model, VDD / VSS                   1.06% / 1.00%,          1.06% / 1.00%,
                                            1.15% / 1.09%           1.15% / 1.09%
Cells, synthesized, top                     2,088                   2,427
Cells, routed, top own                      4,425                   4,864
Cell area, top own (sign-off)               657.4 um2               717.8 um2
SLVT share, routed block                    10.2%                   10.2%
Top chains                                  225/225/225/224         244/244/244/241
MBIST cycles on the top netlist             2,569                   2,569 at both periods
==========================================  ======================  ======================

4 Reset runs
============

``make check-resets`` judged the ECO's RTL at both grades: the locked
testbench's three reset runs at each grade's length with seeds 1 and 2, and
the own runs ``alone``, ``together`` and ``apart`` with seeds 1 to 3, each
from a random start state (specification, section 5.5). All 30 passed, and
``make check-resets-negative`` saw them fail on the bridge fault and on
18 cycles at 833.333 ps.

5 What was not run
==================

The mutation draw keeps the survivor of release 1.2, the SRAM clock gate's
test input stuck low, which no bench run reaches through the ports. The
patched bench adds no run that raises ``test_mode``; the extra bench that
catches the mutant does not count in a release run. The frame and line
counts run inside the register run, since the bench allows twelve runs and
release 1.2 uses all twelve. The reset runs do not cover MBIST or
``test_mode`` during a reset, nor resets asserted apart at every offset of a
table commit. The 29 pixel input paths that release 1.2 left under its own
45 ps hold margin at SS stay under it; they meet hold at sign-off. DRC
samples a fifth of the windows, SRAM timing and power rest on the macro's
typical-only view, and the three corner SPEFs are equal, as in earlier
releases.
