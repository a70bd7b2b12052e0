..
   ===========================================================================
   release_1_2.rst : release 1.2 of both levels, 1.2 GHz speed grade
   ===========================================================================

=====================
Release 1.2 record
=====================

1 Release
=========

Release 1.2 is commit e88fb6c. It builds both levels at the 1.2 GHz grade
(833.333 ps) and signs the one layout off at both grades (specification,
section 6.2). The RTL is that of release 1.1, and the locked testbench of
release 1.0 judged both grades. The commit was cloned into a new folder and
built with an empty ``HOME`` by ``make signoff``, which made both levels from
the RTL to GDS at eight threads, ran the sign-off command on the four
configurations one at a time, then every own check at each grade, the reset
runs and the leakage report. The sign-off command was then run on each
configuration with ``--release``, each in a folder of its own
(``build/release/CONFIGURATION``). The verdicts are given in the next table.

================================  ========================  ========================  ========================  ========================
Run                               lut_lane                  lut_lane_1200             udine_lut                 udine_lut_1200
================================  ========================  ========================  ========================  ========================
``make signoff``, sign-off        SIGNOFF PASS, 29 passed   SIGNOFF PASS, 28 passed   SIGNOFF PASS, 30 passed   SIGNOFF PASS, 29 passed
``signoff run --release``         SIGNOFF PASS, 29 passed   SIGNOFF PASS, 28 passed   SIGNOFF PASS, 30 passed   SIGNOFF PASS, 29 passed
Release run, minutes              11                        9                         16                        13
================================  ========================  ========================  ========================  ========================

The last lines of the two top release runs read:

::

   PASS  faults       9 of 9 items passed, 197 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS udine_lut: 30 passed; not applicable: lock, frozen, antenna, rebuilt

   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS udine_lut_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make signoff`` took 65 minutes of wall time and every own check passed at
both grades, with the reset runs and the leakage report. The routed DEFs and
netlists of the clone equal, byte for byte, those built in the project's
folder before the release, whose whole sign-off runs recorded the figures of
``runs/signoff.csv``. ``make handoff`` then rebuilt the hand-off views of
both levels in the clone, with the SDC of each mode at each grade. ``make
ci`` passed on another clean clone of the same line of work in 850 seconds.

The clone has no locked limits beside it, so the ``lock`` check had nothing
to compare there and reads not applicable. In the project's folder all four
configurations pass ``lock``, and ``signoff lock`` passes with the locked
testbench of release 1.0.

The top's mutation draw keeps one survivor at both grades, the SRAM clock
gate's test input stuck low (mutant 16), which the locked testbench cannot
reach because it never raises ``test_mode``. The ``mutants`` check passes
with 29 of 30 caught, so the row that ``tb/pending`` held for it, under
which nothing failed, was removed after the release commit.

2 Figures against release 1.1
=============================

The main figures of the sign-off runs of ``make signoff`` and of its own
checks are given in the next table beside those of release 1.1, which was
built and signed off at 1.0625 GHz alone. Where a figure depends on the
grade, both are given as 1.0625 GHz / 1.2 GHz. Slews and arrivals are those
of ``make check-clock`` at SS unless marked.

==========================================  ======================  ==============================
Figure                                      Release 1.1             Release 1.2
==========================================  ======================  ==============================
Setup at SS, lane, func and mbist           +23.2 ps                +79.4 / +25.6 ps
Setup at SS, top, func and mbist            +32.4 ps                +34.2 / +23.6 ps
Setup at SS, lane / top, shift and capture  +2,785.5 / +406.7 ps    +2,797.1 / +330.4 ps
Hold at FF, lane / top, every mode          +12.6 / +10.8 ps        +8.2 / +10.9 ps
Flat setup at SS, between registers         +22.5 ps                +133.5 / +25.6 ps
Flat setup at SS, from the top's ports      +31.8 ps                +34.2 / +23.5 ps
Flat hold at FF                             +10.2 ps                +11.0 ps
SRAM input hold at FF, worst of 1,184       +18.8 ps                +17.8 ps
SRAM gate enables, setup at SS              +204.6 ps               +262.2 / +154.4 ps
SRAM clock lead, least, SS / FF             29.5 / 18.8 ps          20.1 / 17.6 ps
SRAM clock pins ahead of registers          28.1 ps                 32.8 ps
Register spread in a lane                   36.8 ps                 22.6 ps
Skew over both levels, SS / FF              65.9 / 54.6 ps          59.5 / 49.3 ps
Insertion from the corner pin, SS / FF      430.5 / 285.3 ps        426.4 / 280.5 ps
Clock-path slew, lane / top (SS)            67.9 / 68.6 ps          62.2 / 68.4 ps
Power at TT (workload), lane                90.8 mW                 91.4 / 95.0 mW
Power at TT (workload), all                 365.3 mW                368.0 / 382.9 mW
Leakage at SS, lane / all                   n/r                     2.35 / 9.46 mW
Static drop, lane                           0.60%                   0.62% / 0.70% (0.696%)
Static drop, top VDD / VSS                  1.09% / 1.43%           1.09% / 1.44%, 1.14% / 1.50%
Cells, synthesized, lane / top              21,048 / 2,090          22,022 / 2,088
Cells, routed, lane / top                   25,027 / 4,452          26,117 / 4,425
Cell area, lane / top own (sign-off)        4,167.6 / 640.1 um2     4,324.7 / 657.4 um2
SLVT share, routed lane / block             12.5% / 12.1%           10.5% / 10.2%
MBIST cycles on the top netlist             2,569                   2,569 at both periods
==========================================  ======================  ==============================

The worst path of each lane stage at both grades is given in the next table
(1.2 GHz closure record, section 3). In release 1.1 the stages from 4 to 10
all ended between +23.2 and +28.9 ps at 941 ps, and -84.7 to -79.0 ps at
833 ps.

=============  =======================  =======================
Lane stage     Release 1.2 at 941 ps    Release 1.2 at 833 ps
=============  =======================  =======================
8 to 9         +133.5 ps                +25.6 ps
4 to 5         +149.2 ps                +41.4 ps
5 to 6         +153.3 ps                +45.5 ps
9 to 10        +154.8 ps                +46.9 ps
7 to 8         +164.4 ps                +56.6 ps
3 to 4         +191.8 ps                +83.9 ps
1 to 2         +223.2 ps                +115.3 ps
=============  =======================  =======================

The workload runs of ``make check-mix`` hold the same beats at each grade.
Their mix is given in the next table. The register port and the resets keep
their times in nanoseconds, so the fast grade spends more cycles in
streaming.

===========================  =================  =================
Part of the workload run     1.0625 GHz         1.2 GHz
===========================  =================  =================
Streaming                    9,676 (72.1%)      10,665 (74.0%)
MBIST                        2,573 (19.2%)      2,573 (17.8%)
Download                     1,035 (7.7%)       1,034 (7.2%)
Idle                         143 (1.1%)         149 (1.0%)
Whole run                    13,427 cycles      14,421 cycles
===========================  =================  =================

3 Reset run
===========

``make check-resets`` holds every reset for 19 ``clk`` cycles at
833.333 ps (15.827 ns at the bench's 833 ps), on a copy of the locked
testbench with its reset length changed from 16 to 19 and on a bench of
the project's own, with a monitor at the pins that measures each reset
against three ``reg_clk`` periods.

.. code-block:: text

   Run           clk cycles   rst_n  reg_rst_n  Together   Apart  Shortest, ns  Verdict
   reset_clk          32490      42          0         0       0        15.827  PASS
   reset_reg          18945       0         40         0       0        15.827  PASS
   reset_both         13376      40         40        40       0        15.827  PASS
   release           143820     680        640       640     640        15.827  PASS

``make check-resets-negative`` passes only when the runs fail on the RTL
with the bridge fault of review row R1 and when a copy held for 18 cycles
(14.994 ns) fails the monitor. The locked testbench's own reset runs, 16
cycles, are 13.3 ns at 833.333 ps and pass in the fast configurations'
sign-off runs.

4 What was not run
==================

The configurations of the fast grade plant no faults, since the faults of
the project's hazards are planted by the configurations of the
specification's grade on the same RTL and layout. The lane's drop at
1.2 GHz is within its share by 0.004%, at one node by a clock buffer in a
bank channel, and the grid was not strengthened (specification, section 9).
No RTL change, SLVT limit or placement change was tried for the fast grade.
DRC samples a fifth of the windows, as in earlier releases. SRAM timing and
power rest on the macro's typical-only view, and the three corner SPEFs are
equal, since the kit has one set of extraction rules.
