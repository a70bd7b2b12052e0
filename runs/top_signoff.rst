..
   ===========================================================================
   top_signoff.rst : sign-off runs of the routed top
   ===========================================================================

=======================
Top sign-off record
=======================

1 Verdict
=========

The whole sign-off run of the top (``signoff run signoff/udine_lut.toml``,
about 20 minutes) on the layout of ``make top-final`` at commit f02dece, after
the lane's own whole run had given SIGNOFF PASS on the same RTL and GDS,
ended as follows:

::

   PASS  lvs          7 of 7 items passed, 292 s
   OPEN  ir           0 of 2 items passed, 302 s
   PASS  drc          3 of 3 items passed, 663 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN udine_lut (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The main figures of that run are given in the next table.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Setup slack, SS                        +37.2 ps
Hold slack, worst mode and corner      +10.3 ps
Power at TT (workload)                 468.6 mW, each lane at 116.6 mW
Static drop, VDD and VSS               2.43%, 3.23% (open, section 3)
Cells, synthesized                     2,083 (buffers and ties aside)
Signal wire length                     127,764 um
DRC                                    0 markers in judged rules, 304 of 1,520 windows
=====================================  ==========================================

The DRC deck runs on a sample of the die's windows, so 1,216 windows were not
checked by this run. Two more draws of the DRC group alone (``--only drc
--seed 2`` and ``--seed 3``, each in a folder of its own) also passed, with
no marker in a judged rule on 304 windows each. The draws may overlap, so
part of the die is still unchecked. The LVS check traces the top's metal to the lanes'
pins and does not look inside a lane, which the lane's own run covers.

2 Earlier whole runs
====================

The first whole run, on the layout before the hold ECO, failed four checks:

::

   gatesim  fail  Assertion failed in udine_lut_tb.dut.u_u_lane0.download_in_bubble
   drc      fail  gds/cells: lut_lane is not drawn as in its library
   lvs      fail  gds/cells: lut_lane is not drawn as in its library
   record   error runs/signoff.csv has no row for udine_lut

The lane's assertion fired at time 0 of every gate-level run, before any
reset, since those runs start the registers at random or at one. It now
starts once the lane has seen its reset. The GDS merge drew every standard
cell and shared via of the lane a second time, over the kit's cells and the
top's own vias. The merge now reads a copy of the lane's layout with those
cells left empty (``flow/udine_lut/lane_gds_shell.py``), and the lane cell of
the merged GDS equals the lane's own GDS.

The second run, with ``--record``, failed only ``crossings``, since after the
top was placed and routed again one of its chains ended on
``u_bridge_host.reg_rdata[7]``, a register of the ``reg_clk`` side that drives
``scan_out[25]``. The crossing is listed in the configuration for func and
mbist, with scheme ``other`` and its reason, so the sign-off command takes it
on the reason alone and does not verify it. ``scan_out`` is read only in
shift, where both domains run on ``clk``.

3 Static drop
=============

The drop analysis gives each lane instance the 116.6 mW of the lane's own
run and places that load on one node at the lane's centre. The four lane
nodes read 10.7 to 17.0 mV on VDD and 22.0 to 22.6 mV on VSS, while the
worst other node of the die reads 3.7 mV on VDD and 6.1 mV on VSS
(``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``). The lane draws its current
through its M6 supply pins over its whole area, so the single node does not
describe the design. The item stays open in ``signoff/pending`` with a reason
that starts with 'tool:'.

``make check-ir`` stands in for it. It solves each supply's grid of the
routed top from the M6 lane pins to the M9 straps, between the 630 feed
points of each rail, with each SRAM's power (its Liberty figure and the
3.5 mW that the lane's configuration adds) over the pin vias above its own
footprint, the rest of the lane's power spread over the lane's pins, and the
top's own 2.3 mW spread outside the lanes. The lane's own drop of 0.63% is
added. Its results are given in the next table.

=================================  ==========  ==========
Load of the lanes                  VDD         VSS
=================================  ==========  ==========
SRAMs over their footprints        1.45%       1.32%
Spread evenly over the pins        1.03%       0.99%
Whole lane on one pin node         40.6%       35.8%
=================================  ==========  ==========

The last row shows how much the result depends on where the load is placed.
It does not reproduce the sign-off figure, because the model feeds that node
through one M6 pin and its via, where the sign-off analysis joins its node to
the grid in a way that its reports do not show. The model leaves out M1 to
M5 and the top's own M6, which can only raise its drop, takes the feed points
as ideal, takes the lane's drop as a fixed figure, and was not compared with
the sign-off analysis on a common case. With the lane's power set to 1000 mW
it reports FAIL (4.08% on VDD), and a feed point off every strap stops it
with an error.

4 Flat timing
=============

After the hold ECO (``runs/top_eco.rst``), ``make check-flat`` meets setup
and hold in all four modes at SS and FF, as the next table gives (worst
slack and total negative slack in ps, from its summary).

=========  ======  ==========  ==========  ==========  ==========
Mode       Corner  Setup WNS   Setup TNS   Hold WNS    Hold TNS
=========  ======  ==========  ==========  ==========  ==========
func       SS      +18.4       0.0         +15.7       0.0
func       FF      +286.9      0.0         +11.5       0.0
mbist      SS      +18.4       0.0         +15.7       0.0
mbist      FF      +286.9      0.0         +11.5       0.0
shift      SS      +391.8      0.0         +14.8       0.0
shift      FF      +662.0      0.0         +11.5       0.0
capture    SS      +391.8      0.0         +14.8       0.0
capture    FF      +662.0      0.0         +11.5       0.0
=========  ======  ==========  ==========  ==========  ==========

The worst setup path lies inside the lanes, from ``u_corner.weight_s8`` to
``u_interp.product_s9``. The run reports 145 drivers without
parasitics. Each is the CON output of a full adder (36 in each lane, one
at the top) whose net reaches no other pin, so no path runs through them.

5 Group runs
============

Before the whole runs, three groups of the sign-off command were run on the final layout of
``make top-final`` at commit f88bb39, each with its own output folder and four
threads: ``--only timing`` (build/so/top_timing), ``--only layout``
(build/so/top_layout) and ``--only logic`` (build/so/top_logic). Their
verdicts are given in the next table.

=======  ========  ======================================================
Group    Time      Result
=======  ========  ======================================================
timing   83 s      8 of 8 checks passed
layout   289 s     6 passed, antenna not applicable
logic    23 s      4 passed, crossings failed on 2 items, frozen N/A
=======  ========  ======================================================

6 Timing group
==============

::

   PASS  slack        90 of 90 items passed, 42 s
   PASS  clocks       26 of 26 items passed, 81 s
   figures: period_ns=0.94118 setup_slack_ns=0.053816 hold_slack_ns=0.005984
   SIGNOFF PARTIAL udine_lut (not signed off): 8 passed

The first run failed parasitics on 14 trunk nets named as their buffers, and
electrical on reg_rst_n, which had no port buffer. The second failed
parasitics on the two nets of a buffer named with bus brackets. The layout
record gives the fixes.

7 Layout group
==============

::

   PASS  routing      6 of 6 items passed, 188 s
   PASS  power        4 of 4 items passed, 199 s
   PASS  ir           2 of 2 items passed, 287 s
   figures: die_area_um2=1.4607e+05 core_area_um2=1.4443e+05 cell_area_um2=635.99
            wire_length_um=1.278e+05 power_mw=2.3399

The drop was 0.25% on VDD (1.74 mV) and 0.23% on VSS. That run counted the
lanes with no power of their own, because no whole run of the lane existed
yet (macro_power_mw 0.0). With a scratch copy of the configuration that gives
each lane the 116.5 mW of its layout group's run, the top drew 468.3 mW and
the drop failed.

==============================  ===========  ===========
Grid                            VDD drop     VSS drop
==============================  ===========  ===========
M8 and M9 1.6 um at 8 um        2.43%        3.23%
M8 and M9 2.0 um at 6 um        below 2.3%   2.69%
==============================  ===========  ===========

The limit is 2.3%. The lane's SRAMs drew 103.9 mW a lane there, against the
56 mW of the budgets, and each lane is loaded at one terminal at its centre,
where the worst drop lies. The denser grid was tried only for the drop, and
was left out, since it does not reach the limit and its rules were not
checked.

8 Logic group
=============

::

   FAIL  crossings    8 of 10 items passed, 21 s
           fail unlisted/func: 2 crossings with no [[crossing]] entry:
           u_rst_sync.sync_rst_n (clk) to u_bridge_host.u_core_ready.sync_rst_n (reg_clk)
           fail unlisted/mbist: the same 2 crossings
   PASS  equiv        6 of 6 items passed, 19 s
   PASS  rtl          6 of 6 items passed, 21 s

The clk domain's synchronized reset enters the reg_clk side's own reset
synchronizer, as specification section 5.2 describes. It needs a
``[[crossing]]`` entry of scheme reset, and stands in signoff/pending until
it has one.
