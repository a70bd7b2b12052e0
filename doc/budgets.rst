..
   ===========================================================================
   budgets.rst : per-lane timing, clock, supply and pin budgets
   ===========================================================================

==========================
Udine-LUT per-lane budgets
==========================

1 Design and modes
==================

The lane ``lut_lane`` is hardened once and placed four times, so every figure
that it is built to must hold for all four instances and for both mirror
images. This document shares the period, the clock tree, the static drop and
the edges of the die between the lane and the top ``udine_lut``. All times
are at the slow corner (SS, 0.63 V, 100 C) unless a table says otherwise.

The constraints of both levels select their mode from the environment
variable ``SDC_MODE``. Without it they give the implementation mode, which
has the functional clocks and leaves ``test_mode`` and ``scan_en`` free, so
that the layout flow repairs shift and capture paths together with the
functional ones.

The period ``T`` of ``clk`` in func and mbist is read in picoseconds from the
environment variable ``CLK_PERIOD_PS``, which is 941.176 unless it is given.
The flow builds both levels at 833.333 ps, the period of the 1.2 GHz speed
grade. Every sign-off mode sets ``CLK_PERIOD_PS`` through its own variables,
so the configurations of the 1.0625 GHz grade judge the same databases at
941.176 ps (specification, section 6.2). The clocks of each mode are given
in the next table.

=======  ==========  ===================================  =========  =======
Mode     ``clk``     Register port domain                 test_mode  scan_en
=======  ==========  ===================================  =========  =======
func     T           ``reg_clk``, 5 ns, asynchronous      0          0
mbist    T           ``reg_clk``, 5 ns, asynchronous      0          0
shift    10 ns       ``clk`` through the test clock mux   1          1
capture  10 ns       ``clk`` through the test clock mux   1          0
=======  ==========  ===================================  =========  =======

Every clock has an uncertainty of 28 ps for setup and 8 ps for hold. Cells
and nets are derated by 5% early and late. The SRAM ``fakeram_256x64`` has a
typical view only, so its cell delays are derated by 10%. Capture exists
because it is the only mode in which the bridge's request flop and the first
flop of its synchronizer are timed for hold, clocked from one clock over
different trees.

2 Port timing and the clock tree
================================

2.1 Reference of the port budgets
---------------------------------

Every port budget counts from the mean clock arrival at the registers of its
level, not from the clock pin. Before the clock tree is built the budgets
count from the ideal clock edge. Once it is built, the constraints are read
again and each budget takes the register nearest the mean as its reference
pin, at every corner. With up to 595 ps of insertion from the corner pin, a
budget counted from the pin would leave the pixel outputs no time within
470 ps.

2.2 Top-level ports
-------------------

The budgets of the top-level ports are given in the next table. ``T`` is the
period of ``clk`` in the mode. The minimum delays are zero, so every clocked
port keeps its hold check.

=======================================  ======  =======  ===============  ================
Ports                                    Edge    Clock    Input delay max  Output delay max
=======================================  ======  =======  ===============  ================
``pix_in_*``                             bottom  clk      376 ps           .
``pix_out_*``                            top     clk      .                470 ps
``reg_req``, ``reg_we``, ``reg_addr``,   left    reg_clk  2.5 ns           .
``reg_wdata``
``reg_ack``, ``reg_rdata``               left    reg_clk  .                2.5 ns
``test_mode``, ``scan_en``, ``scan_in``  left    clk      0.3 T            .
``scan_out``, ``mbist_done``,            left    clk      .                0.3 T
``mbist_fail``
=======================================  ======  =======  ===============  ================

In shift and capture the register port is timed on ``clk``, with the same
2.5 ns. The pixel budgets are those of the neighbours and stay the same in
every mode and at both grades, because the neighbours do not become faster
at the fast grade.

The test and status pins get 30% of the period outside the die, so that a
chain end in a lane meets the lane's pin budget. Section 3 gives both budgets
in picoseconds at each grade. An input that arrives at 0.3 T leaves the top
0.3 T to reach a lane pin by 0.6 T. An output that leaves a lane by 0.3 T
leaves the top 0.4 T, less the uncertainty, before the outside 0.3 T starts.
The chain paths exist in every mode, so these pins are timed at the
functional period too, which covers shift.

The asynchronous inputs ``rst_n``, ``reg_rst_n`` and ``mbist_mode`` reach
only the first flops of their synchronizers. They carry no input delay and
no hold check, and a maximum delay of 941.176 ps without clock latency.
Paths between ``clk`` and ``reg_clk`` carry the same maximum delay in func
and mbist, and no hold check. The request and acknowledge levels and the
``clk`` domain's reset enter two-flop synchronizers, and the held address,
write data, write flag and read data are stable while their level is high.

These bounds are not the period of a grade. Each path must only settle
within the time that its synchronizer or handshake leaves before the data
is used, and 941.176 ps lies inside every one of these times at both grades,
as the next table gives. The bounds therefore stay at 941.176 ps at the fast
grade.

===========================================  ================================  ==========  ==========
Path                                         Time available                    941.176 ps  833.333 ps
===========================================  ================================  ==========  ==========
Held address, write data and write flag      to the second ``clk`` edge after  1,804 ps    1,588 ps
into the ``clk`` side                        the request level reaches its
                                             first synchronizer flop, less
                                             setup and uncertainty
Read word into the ``reg_clk`` side          to the second ``reg_clk`` edge    10 ns       10 ns
                                             after the acknowledge level
                                             reaches its synchronizer
``rst_n`` and ``reg_rst_n``                  asserted asynchronously for at    15 ns       15 ns
                                             least three ``reg_clk`` periods
``mbist_mode``                               static while a test runs          .           .
===========================================  ================================  ==========  ==========

2.3 What the clock tree and the chip must give
----------------------------------------------

A budget counted from the mean holds for a port only if the port's register
is clocked near the mean. Sign-off checks at every corner that the registers
on port paths lie within 5% of the period (47.1 ps at 941.176 ps, 41.7 ps at
833.333 ps) or 30 ps of the mean. The clock trees of both levels are built to
keep every port register within 30 ps of the mean, which meets either reading
at both grades. At the top these are the input register at the foot of the
spine and the output register at its head, so the trunk must reach both ends
of the spine with the same delay as the mean of the top's registers. In the
lane they are the pin registers along the spine edge.

The neighbours' budgets of 376 ps and 470 ps assume that their own port
registers are clocked at the same time as this die's mean. The chip must
therefore drive the ``clk`` pin of this die earlier than the neighbours'
registers by the mean insertion of the top's registers, measured on the
routed top at each corner, within the chip's own skew budget. That figure
must be handed to the chip with the top's views.

3 Lane pin budgets
==================

Every lane input and output is registered at the pin, except ``test_mode``,
``scan_en`` and the scan chain ends. A lane input may therefore arrive late
in the cycle and an output must leave early. The budgets stay at 60% and
70% of the period at both grades, and the delays count from the mean clock
arrival at the lane's registers. Their values are given in the next table,
with the top's tester pins of section 2.2, which follow the same period.

=================================  ===========  ==========  ==========  ===========
Budget                             Rule         941.176 ps  833.333 ps  shift
=================================  ===========  ==========  ==========  ===========
Lane input delay, all inputs       0.6 T        564.7 ps    500.0 ps    6000 ps
Lane input pin to pin register     0.4 T        376.5 ps    333.3 ps    4000 ps
Lane output delay, all outputs     0.7 T        658.8 ps    583.3 ps    7000 ps
Lane pin register to output pin    0.3 T        282.4 ps    250.0 ps    3000 ps
Top tester pins, outside the die   0.3 T        282.4 ps    250.0 ps    3000 ps
=================================  ===========  ==========  ==========  ===========

The lane has 0.4 T, less setup and uncertainty, from an input pin to its pin
register, and 0.3 T from its pin register to an output pin. The top keeps
0.6 T from its pixel registers to a lane input pin and 0.7 T from a lane
output pin to its own registers. What remains of that for the top's spine
wires and repeaters is derived in the next table at both grades. It allows
a top register 63 ps from a lane's mean, more than the 45 ps that the
register spread in a lane, the lane clock pins and the top registers outside
the lanes' envelope add up to in section 4.2. The routed layout of release
1.2 gives 35.9 ps at most (FF, 14.2 ps at SS).
The register figures are from the kit's slow Liberty, for a DFFHQNx1 LVT
flop timed alone in OpenSTA with a 5 fF load, its clock-to-output derated
by 5%.

====================================  ================  ================
Item                                  Top to lane       Lane to top
====================================  ================  ================
Lane share of the period              0.4 T             0.3 T
Top share of the period               0.6 T             0.7 T
Top share at 941.176 ps               564.7 ps          658.8 ps
Top share at 833.333 ps               500.0 ps          583.3 ps
Register clock offset                 63.0 ps           63.0 ps
Clock-to-output or setup              47.9 ps           14.5 ps
Uncertainty                           .                 28.0 ps
Left for the spine wire, 941.176 ps   453.8 ps          553.3 ps
Left for the spine wire, 833.333 ps   389.1 ps          477.8 ps
====================================  ================  ================

The shift period of 10 ns leaves several nanoseconds on every pin.

4 Clock insertion and skew
==========================

The main clock enters at the bottom-left corner and is carried to the foot of
the spine, up the spine, and out to the four lane clock pins. The insertion
from the corner pin to any register or SRAM clock pin is at most 595 ps, and
the skew over all registers and SRAMs of both levels is at most 100 ps, at
every corner. The shares of the lane and the top are given in the tables of
this section. ``make check-clock`` reads each bound from these tables, checks
that the shares of each table add up to its total, and fails where the routed
layout misses a share, so a share is changed here and nowhere else.

Arrivals are those of the rising edge in func, taken without the on-chip
variation derates, so that they compare the trees' own delays. Every share
must hold at SS, TT and FF. The routed figures are those of the worst
corner, which is SS for every share but the SRAM clock lead. They come from
the ``make check-clock`` run that ``make signoff`` made on the netlists and
extracted parasitics of each release's sign-off runs. The shares were derived
again from the routed layouts of release 1.1, whose SRAM clock gates move
the SRAM clock pins and load the lane's tree.

4.1 Insertion
-------------

The insertion is shared as given in the next table. The top trunk is counted
to the latest of the four lane clock pins, and the lane from its clock pin to
its latest register or SRAM clock pin.

======================================  ==============  ===============  ===============  ===============  ===============
Share                                   Insertion       Release 1.0      Release 1.1      Release 1.2      Release 2.0
======================================  ==============  ===============  ===============  ===============  ===============
Top trunk, corner pin to lane pin       at most 295 ps  218.9 ps (SS)    221.3 ps (SS)    218.6 ps (SS)    225.1 ps (SS)
Lane, clock pin to register or SRAM     at most 225 ps  201.8 ps (SS)    209.2 ps (SS)    204.0 ps (SS)    189.5 ps (SS)
Margin                                  75 ps
Total                                   at most 595 ps  424.7 ps (SS)    430.5 ps (SS)    426.4 ps (SS)    419.0 ps (SS)
======================================  ==============  ===============  ===============  ===============  ===============

The lane's share grew by 5 ps because the buffers that feed some SRAM clock
gates load the upper levels of its tree. The routed layout of release 1.1
leaves 164.5 ps of the 595 ps unused, and that of release 1.2 leaves
168.6 ps. Insertion does not depend on the grade.

4.2 Skew
--------

The SRAM clock pins hang on the lane's tree ahead of their input registers,
so that the lead covers most of the SRAM's hold time without a hold buffer
on each of the 1,184 SRAM inputs of a lane. The skew over both levels is
made up of four parts, which are shared as given in the next table.

=============================================  ==============  ===============  ===============  ===============  ===============
Share                                          Skew            Release 1.0      Release 1.1      Release 1.2      Release 2.0
=============================================  ==============  ===============  ===============  ===============  ===============
SRAM clock pins ahead of the lane's registers  at most 36 ps   20.0 ps (SS)     28.1 ps (SS)     32.8 ps (SS)     31.0 ps (SS)
Register spread in a lane                      at most 30 ps   42.1 ps (SS)     36.8 ps (SS)     22.6 ps (SS)     17.1 ps (SS)
Lane clock pins matched                        at most 5 ps    0.5 ps (SS)      0.9 ps (SS)      0.4 ps (SS)      0.5 ps (SS)
Top registers outside the lanes' envelope      at most 10 ps   4.1 ps (SS)      0.0 ps (SS)      3.7 ps (SS)      4.4 ps (SS)
Margin                                         19 ps
Total                                          at most 100 ps  66.6 ps (SS)     65.9 ps (SS)     59.5 ps (SS)     53.0 ps (SS)
=============================================  ==============  ===============  ===============  ===============  ===============

The rows are measured as follows:

- SRAM clock pins ahead of the lane's registers: the earliest register of a
  lane less the earliest SRAM clock pin of the same lane.
- Register spread in a lane: the latest register of a lane less its earliest.
- Lane clock pins matched: the latest of the four lane clock pins less the
  earliest.
- Top registers outside the lanes' envelope: how far the top's registers lie
  before the earliest or after the latest clock pin of the four lanes.

Each share is the routed figure of release 1.2 rounded up, with a few
picoseconds for later repairs. The SRAM clock pins lie further ahead of the
lane's earliest register than in release 1.0, since each SRAM gate's own
delay counts inside its lead and the gates are placed for the lead at each
SRAM, not for the spread. The lane built at 833.333 ps puts its SRAM pins
4.7 ps further ahead than release 1.1 did (32.8 ps, over release 1.1's share
of 32 ps), and its registers 14.2 ps closer together (22.6 ps), so the first
share was raised to 36 ps and the second lowered to 30 ps. The top's
registers are aimed at the mean of the lane's registers, from the routed
lane's own figures, and lie within 3.7 ps of the lanes' envelope. The 19 ps
that the shares leave of the 100 ps are held as margin, and release 1.2 uses
59.5 ps, 40.5 ps under the limit. Skew does not depend on the grade.

Release 1.3 hangs its 74 new registers on seven leaf buffers of the top's
tree and leaves the lanes as they are. Its top registers lie within 4.4 ps
of the lanes' envelope, the skew over both levels is 60.3 ps and the
insertion 427.2 ps at SS, and every lane figure is release 1.2's (ECO
record, section 4).

Release 2.0 lays out both levels again. Its lane tree is built with at
most 15 ps of skew spent on data paths, and the SRAMs in the far corners
of the lane take their clock through chains of clock buffers from the
lane's clock pin, so the registers spread 17.1 ps and the least lead is
17.5 ps at FF. The lane's flow checks the spread, the SRAM pins ahead and
every lead right after the tree is built, on estimated wires, against
these shares less a margin for extraction (specification, section 9). The
release 2.0 column gives the ``make check-clock`` figures of the project
folder's sign-off runs of its final layouts.

4.3 SRAM clock lead
-------------------

The lead of an SRAM is the mean clock arrival of its input registers (about
70 registers that feed its pins through the single mux before each input)
less the arrival at its own clock pin. The lane's flow hangs each SRAM's
clock gate on its tree for a lead of 35 ps at SS, the gate's own delay
included (40 ps up to release 1.3). The lead shrinks with the corner, and the SRAM's hold time of
50 ps (kit Liberty, typical view) does not. The input register's
clock-to-output and the SRAM mux must make up the rest, with the 8 ps hold
uncertainty on top (58 ps less the lead). The next table compares the need
at the least routed lead of release 1.1 with the stage alone, taken from the
kit's Liberty as a DFFHQNx1 LVT flop driving an AO22x1 LVT mux into 5 fF,
with the early derate of 5% and no wire.

======  ==========  ==================  ============  ======
Corner  Least lead  Needed (58 - lead)  Flop and mux  Margin
======  ==========  ==================  ============  ======
SS      29.5 ps     28.5 ps             86.3 ps       57.8 ps
FF      18.8 ps     39.2 ps             44.5 ps       5.3 ps
======  ==========  ==================  ============  ======

At FF the stage alone covers a lead of 13.5 ps, which is the share given in
the next table.

========================================  ================  ===============  ===============  ===============  ===============
Share                                     Lead              Release 1.0      Release 1.1      Release 1.2      Release 2.0
========================================  ================  ===============  ===============  ===============  ===============
SRAM clock lead over its input registers  at least 13.5 ps  14.2 ps (FF)     18.8 ps (FF)     17.6 ps (FF)     17.5 ps (FF)
========================================  ================  ===============  ===============  ===============  ===============

The margin at FF is 5.3 ps, so hold into every SRAM pin must still be closed
at FF in sign-off and in the flat timing (``make check-sram-timing`` reads
it on all 1,184 inputs). The lead counts from the mean of the input
registers, and the earliest of them, a BIST register of a bank, is clocked
17.6 ps after the SRAM at SS and 9.7 ps after it at FF. A larger lead would
help hold but would take from the skew budget. The lead also gives the
SRAM's read data more time to reach the capture registers, and takes the
same from the path into the SRAM, which has the whole period less the
SRAM's 50 ps setup. The greatest routed lead is 44.6 ps, at SS.

4.4 Clock-path transition
-------------------------

The constraints of both levels limit the transition on the whole clock path
to 80 ps with ``set_max_transition -clock_path``. The limit holds at every
pin of both trees, the clock pins of registers, SRAMs and clock gates
included, in every mode and at every corner, and SS sets it.

The limit is derived from the kit's Liberty views of the cells on the clock
path, whose slew ranges are given in the next table.

===================================  ==============================  =============
Clock path pins                      Slew index of the tables        Limit of view
===================================  ==============================  =============
SRAM ``clk`` (``fakeram_256x64``)    9 and 227 ps                    227 ps
BUFx4 to BUFx16f SLVT clock buffers  5, 10, 20, 40, 80, 160, 320 ps  320 ps
ICG ``CLK``                          5, 10, 20, 40, 80, 160, 320 ps  320 ps
Flop ``CLK``                         5, 10, 20, 40, 80, 160, 320 ps  320 ps
===================================  ==============================  =============

Every cell table has a point at 80 ps, so a clock pin within the limit is
timed between points at most 40 ps apart, never across the wide step from 80
to 160 ps. The limit is also about a third of the SRAM's range and under a
tenth of the period at either grade. At SS the worst pins of release 1.1
are an SRAM clock gate's clock input in the lane (67.9 ps) and an inner net
of the top's tree (68.6 ps).

The lane's flow sizes each SRAM clock gate, and the buffer that feeds it
where there is one, so that every pin from the tree net to the macro's clock
pin stays under 70 ps at SS on estimated wires, 10 ps inside the limit for
the change to extracted wires. The gate's own output counts too: on one
routed lane an RVT ICGx5 read 85.0 ps at its output at SS, and the flow now
chose an ICGx8DC there.

The limit is judged against the worst slews at SS, which are given in the
next table, from ``make check-clock`` on the routed layouts of each release.

=================================================  =====  ===========  ===========
Pins at SS                                         Limit  Release 1.0  Release 1.1
=================================================  =====  ===========  ===========
Lane clock pins (registers, SRAMs, clock gates)    80 ps  39.9 ps      67.9 ps
Lane tree pins                                     80 ps  89.1 ps      63.7 ps
Top clock pins                                     80 ps  44.9 ps      57.0 ps
Top tree pins                                      80 ps  64.8 ps      68.6 ps
=================================================  =====  ===========  ===========

The figures of both releases are the same in all four modes, and lower at
TT and FF. Release 1.0 is over the limit only at lane tree pins on the two
inner nets that fed eleven of its SRAM lead buffers, 89.1 ps at worst at a
lead buffer's input. Release 1.1 has no lead buffers. Where an SRAM clock
gate is far from its tree net, it takes its clock through a buffer placed at
the net's driver, which drives the long wire itself. ``make check-clock``
reads the limit of each level from its constraints, and fails where a pin of
either tree is over it at any corner in any mode.

5 Static IR drop
================

The static drop limit of 3% of the supply is shared between the levels,
because a lane's drop adds to the top's drop at its supply pins. Sign-off
takes power at the 0.7 V typical supply. Each SRAM counts with its own
Liberty power at the workload plus the 3.5 mW for each ``fakeram_256x64``
that the lane's sign-off limits add, and the top counts each lane with the
power of the lane's own run. From release 1.1 each SRAM is clocked only
when its chip enable is set, so its Liberty power falls from about 3.0 mW to
about 1.4 mW over the workload run. The power of each level is given in the
next table, from the power check of the sign-off runs of each release.

=====================================  ========  ========  ========  ========
Item                                   Lane 1.0  Lane 1.1  Top 1.0   Top 1.1
=====================================  ========  ========  ========  ========
SRAMs, Liberty power at the workload   47.9 mW   22.6 mW   191.7 mW  90.4 mW
SRAMs, added in sign-off               56.0 mW   56.0 mW   224.0 mW  224.0 mW
SRAMs in all                           103.9 mW  78.6 mW   415.7 mW  314.4 mW
Other cells                            12.6 mW   12.2 mW   52.9 mW   51.0 mW
Total                                  116.6 mW  90.8 mW   468.6 mW  365.3 mW
=====================================  ========  ========  ========  ========

The top's other cells are those of the four lanes and 2.3 mW of its own.
The 16 SRAM clock gates of a lane take 0.13 mW. The shares of the drop are
given in the next table, in millivolts of the 0.7 V supply, beside the drop
that the sign-off analysis measures at each level. The top has M7 straps
0.544 um wide every 2 um on each rail.

=====  =====  ========  ====================  ====================  ========================
Level  Share  At 0.7 V  Release 1.0           Release 1.1           Run
=====  =====  ========  ====================  ====================  ========================
Lane   0.7%   4.9 mV    0.63% (4.39 mV)       0.60% (4.18 mV)       lane sign-off ``ir``
Top    2.3%   16.1 mV   1.39% VDD, 1.84% VSS  1.09% VDD, 1.43% VSS  top sign-off ``ir``
Total  3.0%   21.0 mV   2.02% VDD, 2.47% VSS  1.69% VDD, 2.03% VSS  sum of the two
=====  =====  ========  ====================  ====================  ========================

The shares were first set with 3.5 mW for each SRAM, 56 mW a lane, and held
with the 103.9 mW of SRAM power of release 1.0. The lower SRAM power of
release 1.1 leaves more room at both levels, so the split stands. The lane's
drop is measured from its supply pins on M6, and the top's from its bumps
to those pins. The sign-off analysis feeds each lane's current into the
midpoints of its M6 supply pins, which reads high. The project's model of
the top grid, which spreads each SRAM's power over its footprint and the
rest over the lane's pins, gives 1.04% on VDD and 0.97% on VSS with the
lane's own drop included (``make check-ir``).

From release 2.0 the lane's drop must stay a tenth below its share, at most
0.63%, at both grades, since a lane's drop grows with its power by about
0.0066% a milliwatt and release 1.2 read 0.696% at 1.2 GHz with no margin
left. The grid of release 2.0 (specification, section 9) gives the lane's
drop in the next table, from the whole sign-off runs of each lane
configuration.

==========  ==========  ===============  ==========  ===========  ================
Grade       Lane power  Drop             Goal        Share        Margin to share
==========  ==========  ===============  ==========  ===========  ================
1.0625 GHz  91.6 mW     0.50% (3.49 mV)  0.63%       0.7%         0.20% (1.41 mV)
1.2 GHz     95.3 mW     0.56% (3.94 mV)  0.63%       0.7%         0.14% (0.96 mV)
==========  ==========  ===============  ==========  ===========  ================

At 0.0066% a milliwatt the lane could take about 10 mW more at 1.2 GHz
before it reached its goal. On the final layout the worst node lies under
the tree's first split (``clkbuf_1_0_0_clk``, VSS, x = 100.9 um,
y = 84.2 um), beside the repeaters that feed the SRAM clock gates. Chains
of clock buffers to the SRAMs in the lane's far corners had first put
0.72% at the root and then 0.85% on a bank channel row at 1.2 GHz, before
the chains were held to the fewest and weakest buffers (respin record,
section 8).

6 Pin placement
===============

The pins of the top and the lane are placed as given in the next table.

==========================================  ===================================
Pins                                        Place
==========================================  ===================================
Top ``clk``                                 bottom-left corner
Top ``pix_in_*``                            bottom edge, centred on the spine
Top ``pix_out_*``                           top edge, centred on the spine
Top register port, resets, test and status  left edge
Top right edge                              no pins
Every lane pin                              the lane edge that faces the spine
Lane pixel inputs and download bus          lower half of the spine edge
Lane ``rst_n``, test and scan inputs        just below the clock pin
Lane ``clk``                                middle of the spine edge
Lane scan outputs                           just above the clock pin
Lane BIST pins                              above the scan outputs
Lane pixel outputs                          upper half of the spine edge
==========================================  ===================================

Lanes 2 and 3, right of the spine, are mirrored about the vertical axis, so
the pin order along the spine edge is the same on both sides and a bit of
the spine bus lines up with the same pin of the lanes on its left and right.

7 Drivers and loads
===================

Every input is driven by a BUFx4f_ASAP7_75t_R (drive 4, RVT, the flavor of
the RTL's clock gates), which stands for the last buffer of the neighbour.
Its slow view applies at the slow corner, and the same cell's view at each
other corner. Every port has a load, which is the wire outside the die up to
the neighbour's first cell, plus that cell's input pin for an output. The
wire is taken at the kit's mean signal capacitance of 0.1733 fF/um
(``set_wire_rc -signal`` in ``$FLOW_HOME/platforms/asap7/setRC.tcl``) and
the pin at 0.949 fF (pin A of BUFx4f_ASAP7_75t_R, slow RVT Liberty). The
loads, rounded up to a whole femtofarad, are given in the next table.

======================  ==============================  ============  =========  ==========
Edge                    Neighbour                       Wire outside  Input      Output
======================  ==============================  ============  =========  ==========
Top, bottom             color-matrix block (abutting),  10 um         2 fF       .
                        clock generator
Top, top                encoder and monitor, first      60 um         .          12 fF
                        repeater of the channel
Top, left               register host and tester        40 um         7 fF       8 fF
Lane, spine edge        spine repeater or register      40 um         7 fF       8 fF
======================  ==============================  ============  =========  ==========

The wire lengths are planning figures for the distance to the neighbour's
first cell, not measured ones. The constraints set no fanout limit and no
transition limit on data paths, so the kit's Liberty limits apply there. The
clock path is limited to 80 ps (section 4.4).
