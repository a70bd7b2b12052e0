..
   ===========================================================================
   lane_sram_gates.rst : SRAM clock gates on the lane's tree, release 1.1
   ===========================================================================

=============================
SRAM clock gate runs
=============================

1 Result
========

Each SRAM of release 1.1 is clocked through a clock gate of its own
(specification, section 4.6). The lane's flow takes each gate's clock input
off the net before the tree is built and hangs it on the tree afterwards
(``flow/lut_lane/sram_clock_detach.tcl``, ``sram_clock_attach.tcl``), so
that the macro pin arrives 40 ps at SS ahead of the mean of its input
registers with the gate's own delay inside that lead. A gate far from a
suitable tree net takes its clock through a buffer placed at the net's
driver. After each hold repair, a gate enable that a hold buffer has split
from its macro's ``ce_in`` is moved onto the ``ce_in`` net
(``sram_enable.tcl``).

The runs that decided the flow are given in the next table. Leads are those
that the flow reports at SS on estimated wires after the tree; timing is the
flow's own on the extracted routed lane.

=====  ==============================================  ==================  =============  ==============
Run    Change                                          SRAM lead at SS     Setup (SS)     Hold (FF)
=====  ==============================================  ==================  =============  ==============
A      gate hung directly, four nearest nets           -3.9 to 55.2 ps     +20.3 ps       +12.2 ps
B      buffer at the tap, eight nearest, three rounds  32.1 to 40.6 ps     not routed     not routed
C      buffer tried on the four nearest, two rounds    12.4 to 41.8 ps     not routed     not routed
D      buffer tried on the eight nearest               32.3 to 41.0 ps     +21.1 ps       +12.2 ps
E      D with the gate enables joined after repair     32.3 to 41.0 ps     +20.1 ps       +12.3 ps
=====  ==============================================  ==================  =============  ==============

Run E is the lane of release 1.1. It gives the same DEF and netlist at four
and at eight threads.

2 Run A: the gate's input slew
==============================

With each gate hung directly on the nearest tree nets, the leads spread from
-3.9 to 55.2 ps. A session on run A's tree listed every choice for
``g_bank[7].g_half[1]``, whose target was 197.1 ps. The gate on
``clknet_2_2__f_clk`` (120.1 ps) as ICGx5 SLVT reached the macro at
200.3 ps, 3.2 ps from the target, but with 90.7 ps of slew at the gate's
clock input, over the flow's 70 ps cap. The net's driver stands far from the
bank channel, and the wire to the gate loads it. Within the cap only nets of
the third level and the leaves remained, which arrive about 147 ps and put
the macro at 234 to 237 ps, 37 ps late.

3 Runs B to D: a buffer at the tap
==================================

A clock buffer placed at the tree net's driver sees only the driver's own
slew and drives the long wire itself. Run B tried it on every gate with the
eight nearest nets in three rounds and reached 32.1 to 40.6 ps, but the
step took 21.5 minutes. Run C tried the buffer only where no direct choice
came within 5 ps, on the four nearest nets in two rounds, and three SRAMs
took a buffer from a net that arrives too late (leads 12.4 to 17.3 ps).
Run D tries the buffer on the eight nearest nets, and each SRAM lands within
32.3 to 41.0 ps. Five of the 16 gates take a buffer. The CTS stage, repair
included, takes about five minutes at four threads.

4 Run D: a hold buffer between the gate and the macro
=====================================================

Run D's routed lane passed every sign-off check but the record (power
90.72 mW against the 116.56 mW of release 1.0), with setup +29.3 ps and hold
+12.3 ps. The gate check of ``make check-sram-gates`` failed on it:

::

   g_bank[2].u_bank.g_half[1].u_sram  enable  ce_in behind hold7284 from the ENA net _07980_  FAIL

Hold repair had buffered the macro's chip enable after the branch to the
gate's enable, so the gate was no longer enabled by ``ce_in`` as the macro
receives it. The function is the same, but the netlist differs from the rule
that the flow check holds. Run E moves such an enable onto the macro's
``ce_in`` net after each hold repair, which costs the gate's setup only the
buffer's delay (the gate enables have 170 ps of setup at SS). It joined none
after the tree and one after global routing, and the check passes on all
64 items and fails, as it must, with one gate bypassed in memory.

5 Top on the new lane
=====================

The top's clock stage aims its registers at the mean of the lane's registers
(``flow/lut_lane/clock_figures.tcl`` writes the routed lane's earliest,
latest and mean register arrival at SS, 188.5, 222.4 and 204.5 ps). It
reported:

::

   Lane pins at 240.2 ps, lane insertion 141.5 to 209.6 ps, top registers at 384.5 ps against 431.9 ps.
   Delay line of 2 stages; top registers at 432.0 ps against 431.9 ps.

The first top on lane D failed sign-off setup by 6.5 ps at SS, on
``scan_in[26]`` into ``u_bridge_host.request_wdata[20]`` through eight hold
buffers. The path is bounded in func by one period into the reg_clk domain,
and its hold at FF in capture read 37.9 ps. The hold ECO's test round at FF
in capture, with its 30 ps margin, had padded it without seeing that bound.
The scan inputs now have a round of their own at 15 ps, which added two
buffers where the shared round had added more, and sign-off's timing of the
new top reads setup +32.5 ps (``scan_in[25]``) and hold +12.0 ps at FF
(``pix_in_data[133]``).

6 Clock check on the routed layouts
===================================

``make check-clock`` on the sign-off runs of lane E and the new top failed
twice:

::

   slow   func     clock-path slew limit, lane tree               4 of 25512 pins over 80 ps    FAIL
   slow   func     over the limit    85.0 ps at u_lane1/g_bank[6].u_bank.g_half[0].u_sram.u_clock_gate.u_icg/GCLK (limit 80)
   slow   func     share Skew: SRAM clock pins ahead of the lane's registers 27.3 ps, at most 25 ps, margin -2.3 ps   FAIL

The first was the output of an RVT ICGx5 driving the macro's clock pin,
which the gate step did not hold to its 70 ps cap, since it judged only the
gate's clock input and the macro pin. With the gate's output (and a
repeater's) in the judged pins, that gate became an ICGx8DC, and the lane's
worst clock-path pin is 67.9 ps at SS. The flow's own timing of the routed
lane moved from +20.1 to +14.7 ps of setup at SS, and sign-off read +23.2 ps.

The second is a share of the budgets document: with each gate's delay
inside its lead, the SRAM clock pins lie further ahead of the lane's
earliest register than the 25 ps that release 1.0's tree gave. The shares
were derived again from the routed layouts (budgets document, section 4),
and the check passes on them at SS, TT and FF.

The figures before and after are given in the next table, at SS.

==========================================  ===============  ===============
Figure                                      Lane E           Final lane
==========================================  ===============  ===============
Worst clock-path slew, lane tree pins       85.0 ps          63.7 ps
Worst clock-path slew, lane clock pins      63.9 ps          67.9 ps
SRAM clock pins ahead of the registers      27.3 ps          28.1 ps
SRAM clock lead, least (SS / FF)            29.7 / 18.8 ps   29.5 / 18.8 ps
Lane setup at sign-off                      +29.3 ps (D)     +23.2 ps
Lane hold at sign-off                       +12.3 ps (D)     +12.6 ps
==========================================  ===============  ===============
