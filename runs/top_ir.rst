..
   ===========================================================================
   top_ir.rst : static drop of the top, cause and grid change
   ===========================================================================

=================================
Top static drop: cause and grid
=================================

1 Where the lane current enters the grid
========================================

The top's whole sign-off run before this change read 3.23% on VSS (22.6 mV
at ``u_lane3``) and 2.43% on VDD (17.0 mV at ``u_lane1``) against 2.3%, each
at a lane's instance node. Its current file (``ir/VSS.current.csv`` of that
run, one row a resistor) shows how the lane's 166.5 mA reaches the top grid.
For every one of the lane's 32 VSS pins, an M6 stripe 0.288 um wide across
the lane, the current enters at one node at the pin's midpoint, which is the
lane's centre in x (303.48 for ``u_lane3``). These are the rows of one such
pin of ``u_lane3`` (y = 235.953) between the two nearest top vias, in amperes:

.. code-block:: text

   Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current
   M6,299.0800,235.9530,M6,303.4800,235.9530,2.489e-03
   M6,299.0800,235.9530,M7,299.0800,235.8600,2.217e-03
   M6,303.4800,235.9530,M6,307.0800,235.9530,4.029e-03
   M6,307.0800,235.9530,M6,315.0800,235.9530,2.869e-04
   M6,307.0800,235.9530,M7,307.0800,235.8600,3.742e-03

The M6 segments that touch the midpoints of the 32 pins carry 166.512 mA in
all, the lane's whole current, with 4.3 to 6.5 mA a pin. The same holds for
VDD (64 segments, 166.511 mA) and for every lane. So neither description
given before is exact. The load does not enter at one node (the instance
node is only where the analysis reports it), and it does not enter over all
the connections between the top's vias and the pins either. It enters at one
point of each pin, and from there runs along the lane's own M6 pin, at
1.32 ohm/um, to the top's nearest M6-M7 vias 3.6 and 4.4 um away. That short
run alone carries 4.0 mA over 4.75 ohm on the pin above, 19 mV of the 22.6 mV.
The top's M7, M8 and M9 and the vias add the rest.

A lane's real current enters its M6 pins along their whole length, from the
lane's own M5 straps every 5.4 um, and the lane's own sign-off counts that
part of its grid (0.63%). Over 8 um of pin between two top vias such a
uniform load drops about 0.4 mV. The figure of the analysis is therefore set
by the distance from each pin's midpoint to the nearest top strap, which is
why the strap pitch of the top is the lever, and why any change of it moves
the analysis figure more than the physical drop.

2 Grid attempts
===============

Each attempt changed only the top's M7 straps, which cross the lanes' M6
pins and carried 1.5% of the top's routing demand. The M8 and M9 mesh and the
bumps stayed as they were. Each was placed and routed through the hold ECO
and judged with ``signoff run --only`` in its own folder, the layout group
for each and the decks for the last two. The physical case is the
project's model (``make check-ir``, section 3) with each SRAM's power over
its footprint and the rest spread over the pins, the lane's own 0.63%
included. The figures are given in the next table.

=======================================  ========  ========  =========  =========  ==========================
Top M7 straps on each rail               VDD sign  VSS sign  VDD model  VSS model  Routing and DRC
=======================================  ========  ========  =========  =========  ==========================
0.544 um every 8 um (before)             2.43%     3.23%     1.34%      1.25%      pass
1.0 um every 4 um (A)                    1.67%     2.13%     1.24%      1.10%      routing pass, DRC not run
1.6 um every 4 um (B)                    1.47%     1.96%     1.15%      1.04%      routing pass, DRC fail
0.544 um every 2 um (C, kept)            1.39%     1.84%     1.23%      1.10%      pass
=======================================  ========  ========  =========  =========  ==========================

Attempt B failed the deck on ``M7.W.2`` (maximum M7 width 0.64 um, 194
markers in the windows judged), and A's 1.0 um straps break the same rule.
The deck also bars an M7 width that is an even multiple of its 64 nm
minimum, so C keeps the 0.544 um of the first grid and puts a strap of each
rail every 2 um. No point of a lane's pin is then more than 0.73 um from a
via, against 4.4 um before. A design keeps this for the distributed load as
well: the model's top-grid share falls from 0.71% to 0.61% on VDD and from
0.62% to 0.48% on VSS, because each lane has four times the M6-M7 and M7-M8
vias and four times the M7 cross-section. The top's signals keep 0.456 um
between straps on M7, whose share of the global-route demand fell from 1.5%
to 0.3%, with no overflow left after global routing.

The first routing of C left two spacing markers on M6, where a top M6 strap
ended at the last M7 via before a lane edge and passed 39 nm below the lane's
M6 blockage. The lanes' macro grid now has a halo of 0.2 um, which stops the
core grid's M6 straps short of the lanes, and the route is clean.

Attempt B's first routing missed hold by 5.2 ps at FF on ``scan_in[26]``,
whose chain now starts on a register of the ``reg_clk`` side, clocked in
shift through the test clock mux. The test-mode hold repair after the tree
now covers the scan inputs as well as the register port.

3 Own model against the analysis
================================

``make check-ir`` solves the top's M6 to M9 grid from the routed DEF, the
lane's M6 pins from its abstract and the bump feed points. It now solves two
load cases on the same grid. The common case loads each lane as the analysis
does, at one node joined to the midpoints of its 32 pins of each net. The
physical case puts each SRAM's power over its own footprint and spreads the
rest of the lane's power over the pins' via nodes, and the lane's own 0.63% is
added to it for the verdict. The model first read 1 to 12% above the analysis
in the common case, with every via between M7 and M9 as one point. The
analysis spreads such a via over its cuts, and so does the model now, as up to
4 x 4 groups of cuts. The lane-node drops of the common case then agree with
the analysis on every lane and net, as given in the next table (the analysed
layout before the grid change, ``--reference`` on that run's files).

=======  ====  =========  ===========  =====
Lane     Net   Common     Sign-off     Ratio
=======  ====  =========  ===========  =====
u_lane0  VDD   16.40 mV   16.75 mV     1.022
u_lane1  VDD   16.46 mV   17.00 mV     1.033
u_lane2  VDD   11.31 mV   11.33 mV     1.002
u_lane3  VDD   10.84 mV   10.73 mV     0.990
u_lane0  VSS   21.51 mV   22.01 mV     1.023
u_lane1  VSS   21.54 mV   22.04 mV     1.023
u_lane2  VSS   21.79 mV   22.51 mV     1.033
u_lane3  VSS   22.09 mV   22.62 mV     1.024
=======  ====  =========  ===========  =====

The per-pin currents of the common case agree with the current file within
3 to 4% RMS on VSS and 5 to 10% on VDD, with one VDD pin 29% off. On the two
attempts, whose via arrays the analysis splits into many nodes, the worst
lane agrees within 0.95 to 1.0 (A) and 0.90 to 0.98 (B). The model takes the
kit's extraction values for M8 and M9 (0.336 and 0.356 ohm a square), which
read about 4% low against a higher value, and feeds the grid at points, not
pads, which reads 3 to 6% high. It leaves out M1 to M5 of the top, through
which less than 11 mA of the 666 mA reach the M6-M7 vias outside the lanes.

With the calibration in hand, the physical case is a figure that can be used:
on the kept grid the top's own share is 0.53% on VDD and 0.41% on VSS, 1.15%
and 1.04% with the lane's 0.63%, against 2.3%.

4 Not checked
=============

The analysis itself was not run with a spread load, so the physical case
rests on the calibrated model. The model's agreement was measured on three
layouts of one design only.
