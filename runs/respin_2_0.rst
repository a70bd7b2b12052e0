..
   ===========================================================================
   respin_2_0.rst : record of the release 2.0 respin of both levels
   ===========================================================================

===============================
Release 2.0 respin of the block
===============================

1 Fold-in of the counts
=======================

Release 2.0 starts from the RTL of release 1.2 with the release 1.3 patch
applied unchanged, and the locked testbench of release 1.3. The ECO stage,
its patches and its two configurations were removed in the same commit
(fa13c0f), since the stage would patch RTL that already holds the change.
On that commit both levels passed ``lock`` and ``design``, and the top's
bench, coverage and mutants passed at 833.333 ps
(``signoff run signoff/udine_lut_1200.toml --only lock,design,bench,coverage,mutants``).
The 30 reset runs of release 1.3 passed on the folded RTL.

2 Lane supply grid
==================

The lane of release 1.3 dropped 0.696% at 1.2 GHz against its share of
0.7%. Its worst node lay on the VDD rail at x = 65.0 um, y = 80.2 um, at the
west end of a row of the east bank channel, under ``clkbuf_1_0_0_clk`` and
three SRAM clock buffers beside it::

   _25323_,VDD,M1,64.9620,80.1900,0.695125
   clkbuf_1_0_0_clk,VDD,M1,64.9620,80.1900,0.695125
   clkbuf_sram_5,VDD,M1,65.5560,80.1900,0.696017
   clkbuf_sram_8,VDD,M1,65.7720,80.1900,0.696311

The channel's rows run from x = 64.26 um to 74.20 um, and the nearest M5
strap stood at 66.37 um. The rails are 18 nm wide on M1 and M2, about
28 ohm/um in parallel, and the SRAM pins of both columns face the channel,
so the clock buffers and input drivers of the SRAMs gather at both ends of
its rows, far from a strap. Across the whole lane, the current from the M6
pins to a rail passes a V5 pair and up to 2.7 um of an M5 strap 0.12 um
wide before the via stack to M2, and those two make over half of the path's
resistance.

The grid script now draws the M5 straps 0.216 um wide, the width table's
next step, and adds an M5 strap pair just inside each end of the bank
channel rows (three pairs, since a regular pair already stands at the east
end of the west channel). The M6 straps, and so the lane's supply pins, are
unchanged. ``make check-grid`` measures the grid alone: every standard cell
draws current in proportion to its area, 15 mW in all, the SRAMs none, and
the drop is solved from the M6 pins. Its figures are given in the next table.

===================  ==============  ==============  =========
Figure               Release 1.3     Release 2.0     Change
===================  ==============  ==============  =========
VDD, worst node      0.0698 ohm      0.0507 ohm      -27%
VSS, worst node      0.0731 ohm      0.0526 ohm      -28%
VDD, mean            0.0136 ohm      0.0084 ohm      -38%
VSS, mean            0.0136 ohm      0.0078 ohm      -43%
===================  ==============  ==============  =========

The check's limits are 6% below release 1.3's better rail (0.0656 ohm worst,
0.0128 ohm mean). Run on release 1.3's routed lane, it fails on all four
figures, as it must.

The sign-off drop of the lane at 1.2 GHz fell from 0.696% (4.875 mV) to
0.465% (3.255 mV) at 95.2 mW, in a run of ``power`` and ``ir`` alone on the
first layout with the new grid, and reads 0.558% (3.904 mV) at 95.0 mW on
the final layout (``signoff run signoff/lut_lane_1200.toml --only
size,placement,routing,slack,power,ir,goals``). Its worst node is now on
VSS at the same end of the east channel, under ``clkbuf_2_0__f_clk``,
beside the new strap pair. The maps below give the worse of both rails in
each square micron for release 1.3 and the final layout, on one scale, red
at 4.875 mV. They are drawn by ``runs/drop_map.py`` from the analyses'
voltage files.

.. image:: images/lut_lane_drop_1_3.png
   :width: 45%
.. image:: images/lut_lane_drop_2_0.png
   :width: 45%

The whole sign-off run of ``udine_lut_1200`` on that layout failed one rule
of ``drc``, in every lane::

   fail rule/M4.W.3: 7101 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (357.07, 34.22) in udine_lut, (357.29, 34.22) in udine_lut, (356.78, 36.91) in udine_lut and 7098 more; stock blocks have none

Each marker was an M4 plate 0.216 um wide and 0.096 um high, where an M5
strap crosses an SRAM's M4 supply stripe. Under the wider strap the grid
took a via of two cut rows (``via4_5_216_96_2_1_250_58``), whose plate is
four M4 widths high. Inside the lane's own run the plate lies on the
macro's M4 pin, which that run draws from the LEF, so it passed there. In
the top's GDS the SRAM is a black box with nothing under the plate. A via of
one cut row was tried first, but the generator stretched its plate over the
whole stripe again (``via4_5_216_96_1_1_250_58``, 7,101 markers in the same
places). The grid now joins M5 to the SRAM stripes with the kit's own VIA45
in one row of three cuts (``VIA45_1_3_58_58``), whose plate is one M4 width
high, as release 1.3's 0.12 um straps did. Each grid change placed and
clocked the lane differently, since the grid's shapes steer the
routability-driven placement, so the figures from section 4 on are those
of the third layout.

3 Spare cells
=============

The groups go in after the stitch at global placement and are legalized by
the detailed placer with the other cells (specification, section 8.3). The
pictures below mark them on the final layouts, drawn by ``make
spare-pictures``.

.. image:: ../doc/images/lut_lane_spares.png
   :width: 45%
.. image:: ../doc/images/udine_lut_spares.png
   :width: 45%

Three layouts failed on the way:

- The first named each tie net like its tie cell (``spare_GROUP_tie``). The
  sign-off command's netlist reader stopped on the net and cell of one name
  in the power and drop checks, so the net is now ``spare_GROUP_zero``.
- Spare flops were first taken in LVT, the level's flop flavour. The repair
  after placement resized all 32 of the lane's to RVT, since no path times
  them, and ``make check-spares`` failed its recipe. Every spare cell is now
  RVT from the start.
- The top's ``input`` group was first placed at the mean point of the input
  register and the frame counts. The input register spreads 189 um up the
  spine and the counts sit by the register file, so the point fell 35.8 um
  from both and the region rule failed. Each top group beside a unit now
  stands at the unit register nearest that unit's mean point.

On the final layouts every group lies within 5 um of its unit, and
``make check-spares`` passed on both levels: 208 spares of 26,453 cells in
a lane (0.79%) and 104 of 4,895 at the top (2.12%), each flop on the clock
tree and off the chains, whose lengths stay within 0.3% of their mean.
``make ci-spares`` fails the check on an open input and on a missing group.

4 Lane port hold
================

On the second layout the lane's sign-off ``slack`` read hold +4.0 ps at FF
(setup +31.7 ps at SS, 833.333 ps), under release 1.3's +8.2 ps. The
worst path ran from the input ``bist_addr[5]`` into its pin register::

   Startpoint: bist_addr[5] (input port clocked by clk)
   Endpoint: bist_addr_s1[5]$_DFF_P_
                                4.2   slack (MET)

The repair after routing keeps a hold margin of 15 ps, but on estimated
wires, and the top's own wires and drivers take a few picoseconds more
from such a path in flat timing. The lane now gets a hold round on its
routed database, as the top has had since release 1.0: in func at FF, on
the paths from every input port, with extracted wires before and after.
On that layout a margin of 12 ps added 8 buffers and left 4.0 ps, since
the round repairs on estimated wires, and 25 ps added 137 buffers and left
every port path at 16.4 ps or more. On the final layout the round at 25 ps
added 124 buffers, routed the 248 changed nets again with no violation, and
the lane's sign-off hold at FF rose to +9.6 ps, set by an inner path::

   ECO 5_4 before: 260 port paths in func, worst hold 11.7 ps, 125 below 25 ps
   ECO 5_4: 124 cells added, 248 nets changed
   ECO 5_4 after: 260 port paths in func, worst hold 22.3 ps, 3 below 25 ps

5 Top hold and the scan inputs
==============================

The first respun top read hold 9.3 ps at FF in the flow's own report, on
the shift path between two words of the download buffer
(``u_download.g_entry[3].word[40]`` to ``g_entry[1].word[40]``), under the
10.9 ps of release 1.2. A hold margin of 15 ps in the top's repairs after
the tree and after global routing raised that report to 15.7 ps, but the
sign-off run of the next layout still read +9.5 ps at FF, and the sign-off
run of ``udine_lut`` failed setup in func at SS::

   fail setup/func/SS: -0.004761 ns (at least 0), scan_in[25] to u_bridge_host.request_wdata[9]$_DFF_P_/SI

A scan input that starts a chain on the reg_clk side is timed in func under
the 941.176 ps crossing bound from an input delay of 282.4 ps, and in shift
and capture for hold against that domain's registers behind the test clock
mux. The repairs had padded ``scan_in[25]`` with six hold buffers, about
200 ps at SS, on estimated wires. Without the 15 ps margin it still missed
by 7.8 ps, and with the test-mode repair after the tree no longer padding
the scan inputs it kept 2.2 ps. The scan inputs are now left to their own
round on the routed top, 15 ps at FF in capture on extracted wires, by a
false path for hold from them in the tree's repair. The top then read
setup +5.7 ps at 941.176 ps and +32.3 ps at 833.333 ps, hold +9.7 ps at FF,
in ``slack`` runs of both top configurations.

6 MBIST strobes
===============

The new reset run ``mbist_reg`` failed at 833.333 ps with seeds 1 and 2::

   BENCH FAIL at 23949.167 ns, edge 28751: register 08 reads aaaaaaaa, expected 00000000
   BENCH FAIL at 23979.167 ns, edge 28787: register 09 reads aaaaaaaa, expected 00000800

After ``mbist_mode`` fell during a reset of ``reg_rst_n`` alone, every SRAM
of h = 1 was flagged. The controller raised ``bist_cmp`` on the edge that
``bist_sel`` fell, because its sequencer stops one edge later, and that
compare judged pixel-mode read data. The strobes are now gated with the
synchronized ``mbist_mode`` (design review, row P6), and all 50 reset runs
pass at both grades.

7 Lane clock shares
===================

On the final layouts every sign-off run passes, and every own check at
both grades passes but the clock check, which holds the lane's tree to its
shares of the skew budget (budgets document, section 4)::

   slow   func     share Skew: Register spread in a lane          49.1 ps, at most 30 ps, margin -19.1 ps   FAIL
   slow   func     share Lead: SRAM clock lead over its input registers -11.0 ps, at least 13.5 ps, margin -24.5 ps   FAIL
   slow   func     SRAM clock lead, earliest register             -18.2 ps at u_lane3/g_bank[1].u_bank.g_half[1].u_sram.u_macro from u_lane3/g_bank[1].u_bank.g_half[1].ce_s5$_SDFF_PP0_/CLK

The lane's own sign-off run reads a clock skew of 47.0 ps, against 20.9 ps
on release 1.3's lane and 28.1 ps on the first layout of release 2.0. The
SRAM of bank 1, half 1 lies in the top-left corner of the lane, farthest
from the clock pin on the east edge. The tree of the final layout reaches
its input registers at about 246 ps at SS, 57 ps after the lane's mean,
and the flow that hangs each SRAM clock gate on the tree found no net near
that gate early enough::

   [INFO FLW-0066] SRAM g_bank\[1\].u_bank.g_half\[1\].u_sram.u_macro clocked at 231.5 ps, -14.8 ps before its input registers, through ICGx5_ASAP7_75t_SL (slew 59.7 ps at the gate).

In the lane alone at SS the registers span 183.2 ps (``u_tables`` entries)
to 234.2 ps, and the latest 32 are the capture registers of bank 1, half 1,
behind their capture clock gate. That gate hangs two leaf buffers deep
(``clkbuf_leaf_2_clk``, then ``clkbuf_leaf_10_clk``) and adds its own leaf
buffer, so its branch is the tree's longest. The spare flops lie between
184.4 and 221.5 ps and set neither end. Hanging the capture gates on an
earlier tree net after the tree is built, as the flow already does for the
SRAM clock gates, is the fix to try first.

The timing that the shares protect still holds on this layout: SRAM input
hold is +15.3 ps at FF, the sign-off ``clocks`` checks pass and the skew
over both levels is 77.5 ps against 100 ps. The three grid layouts of
release 2.0 differ only in the grid's shapes, which steer the
routability-driven placement, and the tree of the bank channels came out
differently each time. The layouts of this section were not signed off,
and section 8 gives the cause in the tree and the fix.

8 Lane clock tree
=================

8.1 Cause
---------

The lane's tree was compared branch by branch on the tree-stage databases
of release 1.3 (14cd300) and of the last layout of section 7, with the
same constraints and estimated wires at SS (``make lane-tree-paths`` and
``make check-lane-shares``, derates off, as the clock check measures).
The path to the capture registers of bank 1, half 1 reads as follows in
the two trees, arrival at each input pin first::

   release 1.3
     17.4 ps  clkbuf_0_clk/A        (172.8, 87.2)
     57.2 ps  clkbuf_1_0_0_clk/A    (64.5, 79.9)
    103.3 ps  clkbuf_2_1__f_clk/A   (27.7, 113.4)
    150.0 ps  clkbuf_leaf_6_clk/A   (19.6, 149.3)
    171.3 ps  u_capture_gate/CLK    (19.7, 149.6)
    236.4 ps  capture[31]/CLK       (21.6, 140.9), two buffers below the gate

   release 2.0, section 7
     17.4 ps  clkbuf_0_clk/A        (172.8, 87.2)
     45.5 ps  clkbuf_1_0_0_clk/A    (112.3, 85.9)
     76.8 ps  clkbuf_2_0__f_clk/A   (64.4, 86.1)
    123.4 ps  clkbuf_leaf_2_clk/A   (64.4, 129.3)
    167.2 ps  clkbuf_leaf_10_clk/A  (22.2, 154.2)
    192.4 ps  u_capture_gate/CLK    (19.0, 153.9)
    235.6 ps  capture[31]/CLK       (23.1, 150.4), one buffer below the gate

The branch itself did not move: its registers are clocked at 236.4 ps and
235.6 ps. In release 2.0 the gate hangs on a leaf buffer that is itself
fed by a leaf net of 8 buffers spread over 82.6 by 48.3 um
(``clknet_leaf_2_clk``), where release 1.3 fed it from a leaf net of one
sink. The leaf cluster of ``capture[31]`` below the gate spans 1.9 by
3.5 um in release 1.3 and 3.5 by 10.3 um in release 2.0. What moved is the
rest of the lane. The first split of the 2.0
tree stands in the middle of the lane instead of beside the bank columns,
and the leaves over the logic came 21 ps ahead of those in the bank
columns, against 9 ps in release 1.3. The next table gives the register
arrivals at the tree stage.

==============================================  ==================  ==================
Figure at the tree stage, SS                    Release 1.3         Release 2.0, sec. 7
==============================================  ==================  ==================
Builder's own latency and skew                  194.6 to 208.9 ps   166.7 to 196.8 ps
                                                (14.4 ps)           (30.2 ps)
Leaf outputs, mean: bank columns / logic        227.9 / 219.1 ps    215.2 / 194.1 ps
Registers on the tree alone                     218.6 to 241.1 ps   192.4 to 231.9 ps
Capture registers (16 gates)                    225.0 to 239.4 ps   208.0 to 235.6 ps
Table registers (93 gates)                      218.0 to 232.9 ps   188.1 to 218.3 ps
Register spread                                 23.1 ps             47.5 ps
Least SRAM lead                                 21.5 ps             -13.4 ps
==============================================  ==================  ==================

Two changes account for the spread, each found by building the tree again
on the placed database of section 7 with one setting changed
(``clock_tree_synthesis`` alone, SRAM gates hung on the nearest leaf):

- The builder's skew limit. The builder spends skew on data paths up to
  that limit (30 ps), and its log says so (tools/log_excerpts.rst,
  section 5). On release 1.3's placement it spent 14.4 ps, on release
  2.0's 30.2 ps. With the limit at 10, 15 or 20 ps the same placement gave
  one tree, 12.3 ps of skew at 177.3 to 189.6 ps, with the registers at
  193.6 to 205.8 ps and every gated branch inside that span. Building
  without regard to timing gave 17.5 ps, but about 50 ps later, over the
  lane's insertion share.

- The SRAM clock gates. Round 2 of the gate placement hung seven of them
  on ``clknet_2_0__f_clk``, five through a BUFx12f repeater, which drives
  the whole bank side of the tree. With the 30 ps limit and the gates on
  the nearest leaf the registers spanned 31.5 ps; with the flow's own
  placement of the gates and its repair, 47.5 ps. The extra loads put the
  bank side 16 ps later, and with it the input registers of the SRAMs in
  the top row, so the gates of those SRAMs aimed at a moving target.

The M5 strap pairs at the ends of the channel rows do not enter the tree
directly: the tree stage places its buffers by the cells' rows, and the
strap pairs change only the placement that the routability-driven placer
finds. The spare flops lie inside the span in both trees (184.4 to 221.5
ps in section 7). Neither was changed.

8.2 Fix
-------

The tree scripts were changed at both causes, and a stage check was
added:

- The builder's skew limit is 15 ps (``LANE_TREE_SKEW`` in
  ``flow/lut_lane/cts.mk``), which leaves the register spread share room
  for the SRAM gates and extraction. The limit's flag stands with the
  tool's other command lines (tools/README.rst).
- An SRAM whose gate no tree net reaches early enough now takes its clock
  through a chain of repeaters from the clock port or an early tree net,
  one repeater every 35, 45 or 60 um, sized together with the gate for the
  target (``sram_clock_attach.tcl``). With the balanced tree, the SRAMs of
  bank 1, half 1 and bank 3, half 1 (top row) and bank 0, half 0 (bottom
  left) were 30 to 39 ps off their target without chains, with leads of
  4.0 to 10.8 ps at SS. Chains from the nearest early tree nets brought
  one of them in; chains from the clock port brought all three within
  2.5 ps of the target. Three chains that each began at the clock port
  put four BUFx12f on the root buffer's spot, and the lane's sign-off
  drop rose to 0.637% at 1.0625 GHz, over the goal of 0.63%, and 0.720%
  at 1.2 GHz, over the limit of 0.7%, both at ``clkbuf_0_clk``. Later
  chains now branch from earlier ones, and every repeater stands half a
  step off each end of its way, so that one chain begins at the port. Two
  chains of BUFx12f held to 5 ps of their targets then ran side by side
  up bank channel 1, and one of their repeaters beside a capture gate put
  0.846% on that row at 1.2 GHz. Within 10 ps of the target the fewest and
  weakest repeaters now win, and a gate may hang on an earlier chain's
  net. The lane's drop at 1.2 GHz then read 0.563%, at the root of the
  tree, in a run of ``power`` and ``ir`` alone.
- The lead target is 35 ps instead of 40 ps, because with the balanced
  tree a 40 ps lead put the earliest SRAM pin 40.0 ps ahead of the
  earliest register, over the 36 ps share.
- Right after the tree stage, ``flow/lut_lane/clock_shares.tcl`` measures
  the register spread, the SRAM pins ahead of the registers and every SRAM
  lead at SS and FF on estimated wires, and stops the stage where one
  misses its share less the margin for extraction (2 ps on the spread,
  10 ps on the lead at SS and 4 ps at FF, the largest losses seen from
  the tree stage to the extracted lane on releases 1.3 and 2.0, rounded
  up). The SRAM pins ahead of the registers gained 2 to 5 ps on every
  routed lane and are held to their share with no margin. On the tree of
  section 7, with the margin of 7 ps that the first two layouts gave, it
  fails five shares at SS::

     Register spread                       47.5 ps  at most  28.0 ps  FAIL
     SRAM lead bank 1 half 1              -13.4 ps  at least  20.5 ps  FAIL
     SRAM lead bank 0 half 0               16.6 ps  at least  20.5 ps  FAIL
     SRAM lead bank 3 half 1               17.2 ps  at least  20.5 ps  FAIL
     SRAM lead bank 7 half 1               19.6 ps  at least  20.5 ps  FAIL

  and the stage stops with an error. On release 1.3's tree it passes
  (spread 23.1 ps, least lead 21.5 ps at SS and 17.8 ps at FF).

8.3 Result
----------

The lane was laid out again from its placement with the changed tree
scripts, and the top on it. The next table compares the lane's clock
figures of release 1.3, of the layout of section 7 and of the new layout,
each at SS and FF, from ``flow/lut_lane/clock_shares.tcl`` on the tree
stage (estimated wires) and on the final database with its extracted
parasitics (lane alone, derates off).

=========================================  ==============  ==============  ==============
Figure, SS / FF                            Release 1.3     Section 7       Release 2.0
=========================================  ==============  ==============  ==============
Register spread, tree stage                23.1 / 16.5 ps  47.5 / 33.4 ps  16.0 / 17.4 ps
Register spread, routed                    23.7 / 17.1 ps  48.6 / 33.9 ps  17.3 / 17.1 ps
SRAM pins ahead of the registers, routed   31.8 / 31.7 ps  26.4 / 23.8 ps  30.2 / 24.8 ps
Least SRAM lead, tree stage                21.5 / 17.8 ps  -13.4 / -7.3 ps 30.7 / 22.9 ps
Least SRAM lead, routed                    21.0 / 18.1 ps  -9.2 / -4.0 ps  21.7 / 20.3 ps
Registers, routed, SS                      200.6-224.3 ps  174.5-223.0 ps  198.0-215.2 ps
=========================================  ==============  ==============  ==============

The least routed lead is that of bank 1, half 1, whose gate takes its
clock through three BUFx12f from the second repeater of the chain that
serves bank 0, half 0 from the clock port. The chained SRAMs lose the most
lead from the tree stage to extraction (9.7 ps at SS), which set the stage
check's margin at SS.
