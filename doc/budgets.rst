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
functional ones. The clocks of each mode are given in the next table.

=======  ==========  ===================================  =========  =======
Mode     ``clk``     Register port domain                 test_mode  scan_en
=======  ==========  ===================================  =========  =======
func     941.176 ps  ``reg_clk``, 5 ns, asynchronous      0          0
mbist    941.176 ps  ``reg_clk``, 5 ns, asynchronous      0          0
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
every mode.

The test and status pins get 30% of the period outside the die, so that a
chain end in a lane meets the lane's pin budget of section 3. An input that
arrives at 0.3 T leaves the top 0.3 T (282 ps) to reach a lane pin by
0.6 T. An output that leaves a lane by 0.3 T leaves the top 0.4 T, less the
uncertainty, before the outside 0.3 T starts. The chain paths exist in every
mode, so these pins are timed at the functional period too, which covers
shift.

The asynchronous inputs ``rst_n``, ``reg_rst_n`` and ``mbist_mode`` reach
only the first flops of their synchronizers. They carry no input delay, a
maximum delay of one ``clk`` period (941.176 ps) without clock latency, and
no hold check. Paths between ``clk`` and ``reg_clk`` are bounded in the same
way in func and mbist. The request and acknowledge levels and the ``clk``
domain's reset enter two-flop synchronizers, and the held address, write
data and read data are stable while their level is high, so one ``clk``
period keeps every word's skew against its level below one synchronizer
stage.

2.3 What the clock tree and the chip must give
----------------------------------------------

A budget counted from the mean holds for a port only if the port's register
is clocked near the mean. Sign-off checks at every corner that the registers
on port paths lie within 5% of the period (47 ps) or 30 ps of the mean. The
clock trees of both levels are built to keep every port register within
30 ps of the mean, which meets either reading. At the top these are the
input register at the foot of the spine and the output register at its head,
so the trunk must reach both ends of the spine with the same delay as the
mean of the top's registers. In the lane they are the pin registers along the
spine edge.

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
in the cycle and an output must leave early, as the next table gives. The
delays count from the mean clock arrival at the lane's registers.

==============  ========================  =========  ===========
Pins            Rule                      func       shift
==============  ========================  =========  ===========
all inputs      input delay 0.6 T         564.7 ps   6000 ps
all outputs     output delay 0.7 T        658.8 ps   7000 ps
==============  ========================  =========  ===========

The lane has 0.4 T, less setup and uncertainty, from an input pin to its pin
register, and 0.3 T from its pin register to an output pin. What remains for
the top's spine wires and repeaters between its registers and the lane pins
is derived in the next table. A top register may lie 35 ps from a lane's
mean (25 ps of lane register spread and 10 ps between lane clock pins,
section 4). The register figures are from the kit's slow Liberty, for a
DFFHQNx1 LVT flop timed alone in OpenSTA with a 5 fF load, its
clock-to-output derated by 5%.

==============================  ================  ================
Item                            Top to lane       Lane to top
==============================  ================  ================
Lane share of the period        0.4 T             0.3 T
Top share of the period         564.7 ps          658.8 ps
Register clock offset           35.0 ps           35.0 ps
Clock-to-output or setup        47.9 ps           14.5 ps
Uncertainty                     .                 28.0 ps
Left for the spine wire         481.8 ps          581.3 ps
==============================  ================  ================

The shift period of 10 ns leaves several nanoseconds on every pin.

4 Clock insertion and skew
==========================

The main clock enters at the bottom-left corner and is carried to the foot of
the spine, up the spine, and out to the four lane clock pins. The insertion
from the corner pin to any register or SRAM clock pin is at most 595 ps. It is
shared as given in the next table.

====================================  ==========
Share                                 Insertion
====================================  ==========
Top trunk, corner pin to lane pin     300 ps
Lane, clock pin to register or SRAM   220 ps
Margin                                75 ps
Total                                 595 ps
====================================  ==========

The skew over all registers and SRAMs of both levels is at most 100 ps. The
SRAM clock pins hang on the lane's tree ahead of their input registers, so
that the lead covers most of the SRAM's hold time without a hold buffer on
each of the 1,200 SRAM inputs of a lane. The skew is shared as given in the
next table.

=================================================  ======
Share                                              Skew
=================================================  ======
SRAM clock lead in a lane (SS)                     40 ps
Register spread in a lane                          25 ps
Lane clock pins matched                            10 ps
Top registers, inside the lanes' envelope          0 ps
Margin                                             25 ps
Total                                              100 ps
=================================================  ======

The lead shrinks with the corner, to about 22 ps at FF, and the SRAM's hold
time of 50 ps (kit Liberty, typical view) does not. The input register's
clock-to-output and the SRAM mux must make up the rest, with the 8 ps hold
uncertainty on top (58 ps less the lead). The next table compares the need
with the stage alone, taken from the kit's Liberty as a DFFHQNx1 LVT flop
driving an AO22x1 LVT mux into 5 fF, with the early derate of 5% and no
wire.

======  =========  ==================  ============  ======
Corner  SRAM lead  Needed (58 - lead)  Flop and mux  Margin
======  =========  ==================  ============  ======
SS      40 ps      18 ps               86.3 ps       68 ps
FF      22 ps      36 ps               44.5 ps       8 ps
======  =========  ==================  ============  ======

The margin at FF is small, so hold into every SRAM pin must be closed at FF
in sign-off. A larger lead would help hold but would take from the skew
budget, which has no room beyond its 25 ps margin. The lead also gives the SRAM's read data
40 ps more to reach the capture registers, and takes 40 ps from the path into
the SRAM, which has the whole period less the SRAM's 50 ps setup.

5 Static IR drop
================

The static drop limit of 3% of the supply is shared between the levels,
because a lane's drop adds to the top's drop at its supply pins. Each SRAM
counts with 3.5 mW. The shares are given in the next table, in millivolts of
the 0.7 V typical supply, at which sign-off takes power.

=====  =====  =========  ==========================
Level  Share  At 0.7 V   SRAM power
=====  =====  =========  ==========================
Lane   0.7%   4.9 mV     16 x 3.5 mW = 56 mW
Top    2.3%   16.1 mV    64 x 3.5 mW = 224 mW
Total  3.0%   21.0 mV
=====  =====  =========  ==========================

The lane's drop is measured from its supply pins on M6, and the top's from
its bumps to those pins.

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
first cell, not measured ones. The constraints set no transition or fanout
limit of their own, so the kit's Liberty limits apply, and the clock slew is
left to the sign-off clock check.
