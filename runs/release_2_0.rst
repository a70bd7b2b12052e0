..
   ===========================================================================
   release_2_0.rst : release 2.0, both levels laid out again
   ===========================================================================

=====================
Release 2.0 record
=====================

1 Release
=========

Release 2.0 is commit 74c6307. It lays out both levels again on the
floorplan, outlines, grades and limits of release 1.3, with the frame and
line counts in the top's RTL, the MBIST strobe fix, spare groups at both
levels, the stronger lane grid and the lane tree held to its shares
(respin record). The commit was cloned into a new folder and built with an
empty ``HOME`` by ``make signoff``, which made both levels from the RTL to
GDS at eight threads, ran the sign-off command on the four configurations
one at a time, then every own check at each grade, the whole set of reset
runs and the leakage report. The sign-off command was then run on each
configuration with ``--release``, each in a folder of its own
(``build/release/CONFIGURATION``). The verdicts are given in the next table.

================================  ========================  ========================  ========================  ========================
Run                               lut_lane                  lut_lane_1200             udine_lut                 udine_lut_1200
================================  ========================  ========================  ========================  ========================
``make signoff``, sign-off        SIGNOFF PASS, 29 passed   SIGNOFF PASS, 28 passed   SIGNOFF PASS, 30 passed   SIGNOFF PASS, 29 passed
``signoff run --release``         SIGNOFF PASS, 29 passed   SIGNOFF PASS, 28 passed   SIGNOFF PASS, 30 passed   SIGNOFF PASS, 29 passed
Release run, minutes              13                        12                        24                        15
================================  ========================  ========================  ========================  ========================

The last lines of the two top release runs read:

::

   PASS  faults       13 of 13 items passed, 470 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS udine_lut: 30 passed; not applicable: lock, frozen, antenna, rebuilt

   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS udine_lut_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make signoff`` took 95 minutes of wall time. Every own check passed at
both grades, with the 50 reset runs and the leakage report. The routed DEFs
and netlists of both levels and the lane's Liberty views of the clone equal,
byte for byte, those built in the project's folder, whose whole sign-off
runs recorded the figures of ``runs/signoff.csv``, and the sign-off figures
of the clone's runs equal those of the project's folder but for simulation
times. ``make handoff`` then rebuilt the hand-off views of both levels in
the clone, with the SDC of each mode at each grade, in 34 s. ``make ci``
passed on a clean checkout of the release commit in 767 s.

The clone has no locked limits beside it, so the ``lock`` check had nothing
to compare there and reads not applicable. In the project's folder all four
configurations pass ``lock``.

2 Figures against release 1.3
=============================

The main figures of the sign-off runs of ``make signoff`` and of its own
checks are given in the next table beside those of release 1.3, whose lane
is release 1.2's. Where a figure depends on the grade, both are given as
1.0625 GHz / 1.2 GHz. Clock figures are those of ``make check-clock`` at SS
unless marked.

==========================================  ==============================  ==============================
Figure                                      Release 1.3                     Release 2.0
==========================================  ==============================  ==============================
Setup at SS, lane                           +79.4 / +25.6 ps                +86.2 / +22.6 ps
Setup at SS, top                            +31.7 / +26.8 ps                +6.5 / +38.9 ps
Hold, lane / top, every mode                +8.2 / +9.3 ps                  +11.5 / +9.4 ps
Flat setup at SS                            +30.6 / +25.6 ps                +6.4 / +22.4 ps
Flat hold at FF                             +9.5 ps                         +9.4 ps
SRAM input hold at FF, worst of 1,184       +17.8 ps                        +19.6 ps
Lane tree, builder's skew at the tree stage 14.4 ps                         12.3 ps
Register spread in a lane, SS               22.6 ps                         17.1 ps
SRAM clock pins ahead of registers, SS      32.8 ps                         31.0 ps
SRAM clock lead, least, SS / FF             20.1 / 17.6 ps                  18.8 / 17.5 ps
Skew over both levels, SS / FF              60.3 / 49.3 ps                  53.0 / 42.3 ps
Insertion from the corner pin, SS / FF      427.2 / 280.6 ps                419.0 / 274.2 ps
Clock-path slew, lane / top (SS)            62.2 / 68.4 ps                  64.5 / 60.1 ps
Power at TT (workload), lane                91.4 / 95.0 mW                  91.6 / 95.3 mW
Power at TT (workload), all                 368.1 / 383.1 mW                369.0 / 384.1 mW
Leakage at SS, lane / all                   2.35 / 9.46 mW                  2.37 / 9.52 mW
Static drop, lane                           0.62% / 0.70% (0.696%)          0.50% / 0.56%
Static drop, top VDD / VSS                  1.09% / 1.44%, 1.14% / 1.50%    1.10% / 1.44%, 1.14% / 1.50%
Cells, synthesized, lane / top              22,022 / 2,427                  22,022 / 2,417
Cells, routed, lane / top                   26,117 / 4,864                  25,882 / 5,158
Spare cells, lane / top                     none                            208 / 104
Cell area, lane / top own (sign-off)        4,324.7 / 717.8 um2             4,292.5 / 729.8 um2
Lane utilization                            52.1%                           52.5%
SLVT share, routed lane / block             10.5% / 10.2%                   12.3% / 11.8%
Scan chains, lane / top (flops)             942/941, 244/244/244/241        942/941, 244/243/243/243
MBIST cycles on the top netlist             2,569                           2,569
==========================================  ==============================  ==============================

The lane's registers spread 5.5 ps less than in release 1.3 and every SRAM
keeps a lead above its 13.5 ps share at both corners. The top's setup at
1.0625 GHz is thin: its worst path is ``scan_in[26]`` under its crossing
bound, at +6.5 ps against +31.7 ps in release 1.3, and the top's hold at FF
is +9.4 ps, under release 1.2's +10.9 ps. The respin gave neither back.

3 Reset runs
============

``make check-resets`` ran the locked testbench's three reset runs at each
grade's length with seeds 1 and 2, and the own runs ``alone``,
``together``, ``apart``, ``mbist_reg``, ``mbist_clk`` and the table-commit
cuts, each from a random start state (specification, section 5.5).
All 50 runs passed, 25 at each grade, with every reset held for 16 cycles
at 941.176 ps and 19 at 833.333 ps (15.056 and 15.827 ns). The negative
case (``make check-resets-negative``), which must see the runs fail on the
bridge fault and on 18 cycles at 833.333 ps, ran in ``make ci`` at the
release commit and passed. The runs do not cover ``test_mode`` during a
reset.

4 Mutation draws
================

The ``mutants`` check passed in every run of the release, with survivors
that the locked testbench does not reach, and an extra bench does not count
in a release run. The top's draw keeps the SRAM clock gate's test input
stuck low, as in releases 1.2 and 1.3, which the extra bench
``sram_clock_gate_tb`` catches. The lane's draw keeps six mutants at
1.0625 GHz and seven at 1.2 GHz, which release 1.3's lane runs kept too and
which no record of the project had listed. They are given in the next
table.

==========  ===================================================  ==========================================
Mutant      Change                                               Why the locked testbench misses it
==========  ===================================================  ==========================================
7           test input of a table clock gate stuck low           ``test_mode`` never rises
28          bit 2 of the fraction's saturation limit inverted    no product reaches 16,384 to 20,479
91, 106     BIST write enable stuck high (banks 3 and 2)         a March read writes back what it expects
100         BIST chip enable stuck high (bank 4)                 extra SRAM cycles change only power
105         half 1 of bank 6 enabled on reads of half 0          the half select still picks the right word
1 (1.2 GHz) bit 2 of a green breakpoint lost in its compare      only a random run reaches it, at 941 ps
==========  ===================================================  ==========================================

After the release commit the lane configurations took the extra bench
``tests/benches/lane_directed_tb.sv``. It drives ``lut_lane`` alone,
checks every SRAM's chip enable, write enable, address and data against
the access that the specification allows, issues BIST operations that
March C- never issues, and runs pixels on and around every breakpoint,
every shift of the saturation limit and the table gates with ``test_mode``
high. Each of the seven mutants, written by hand into a copy of the RTL and
taken from the mutation run's own netlist, failed at least one of its
runs, and the RTL passed all four at both periods. With it the lane's
``bench``, ``coverage`` and ``mutants`` checks caught 30 of 30 mutants and
20 of 20 in control logic at both grades (``--only bench,coverage,mutants``
runs), against 28 and 16 at 1.0625 GHz and 27 and 16 at 1.2 GHz before.
The ``gatesim`` check runs the main bench alone, so the extra bench has not
run on a netlist. A draw with another
seed left one survivor, the capture gate of bank 3, half 1 enabled in every
cycle, which changes only power and shows at no port and no SRAM pin.

5 What was not run
==================

The release runs judge the locked testbench alone, so the lane's survivors
of section 4 and the top's survivor stand in them. The reset runs do not
cover ``test_mode`` during a reset. DRC samples a fifth of the windows
(65 of the lane's 324 and 304 of the top's 1,520), SRAM timing and power
rest on the macro's typical-only view, the three corner SPEFs are equal,
and a spare group's region is judged from the group's mean place with a
10 um rule of the project's own, as in earlier releases. The top's setup
at 941.176 ps (+6.5 ps) and its hold at FF (+9.4 ps) stay under release
1.3's and release 1.2's figures. ``runs/signoff.csv`` still holds the rows
of release 1.3's ECO configurations, which release 2.0 removed.
