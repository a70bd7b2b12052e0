..
   ===========================================================================
   top_signoff.rst : sign-off runs of the routed top
   ===========================================================================

=======================
Top sign-off record
=======================

1 Verdict
=========

The whole sign-off run of the top (``signoff run signoff/udine_lut.toml
--record``, about 28 minutes with the faults) on the layout of ``make
top-final`` at commit 741b43b, with the M7 straps every 2 um and both hold
ECO rounds, gave SIGNOFF PASS:

::

   PASS  ir           2 of 2 items passed, 388 s
   PASS  drc          3 of 3 items passed, 775 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       9 of 9 items passed, 335 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS udine_lut: 30 passed; not applicable: frozen, antenna, rebuilt, record

The main figures of that run are given in the next table.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Setup slack, SS                        +17.3 ps (func, ``scan_in[25]`` under its
                                       maximum delay)
Hold slack, worst mode and corner      +5.5 ps (shift and capture, FF)
Power at TT (workload)                 468.6 mW, each lane at 116.6 mW
Static drop, VDD and VSS               1.39%, 1.84% (static drop record)
Die area                               146,074 um2 (goal at most 146,075)
Cells, synthesized                     2,083 (buffers and ties aside)
Signal wire length                     128,365 um
DRC                                    0 markers in judged rules
=====================================  ==========================================

The DRC deck runs on a fifth of the die's 10 um windows. Two more draws of
the DRC group alone (``--only drc --seed 2`` and ``--seed 3``, each in a
folder of its own) also passed on the same layout, with no marker in a judged
rule on 304 windows each. The draws may overlap, so part of the die is still
unchecked. The
LVS check traces the top's metal to the lanes' pins and does not look inside
a lane, which the lane's own run covers.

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

The third whole run, on the layout before the grid change, gave SIGNOFF OPEN
with 29 checks passed and the static drop open, at 2.43% on VDD and 3.23% on
VSS. That run's verdict lines were:

::

   PASS  lvs          7 of 7 items passed, 292 s
   OPEN  ir           0 of 2 items passed, 302 s
   PASS  drc          3 of 3 items passed, 663 s
   SIGNOFF OPEN udine_lut (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The cause and the grid change are in the static drop record. Since then
every chain of the top ends on a ``clk`` flop, so the crossing entry of
scheme ``other`` is gone, and the hold ECO has a second round for the
register port and the scan inputs (top ECO record, section 4).

3 Static drop
=============

The analysis feeds each lane's current into the midpoint of every one of its
M6 supply pins. With the top's M7 straps every 2 um, no point of a pin is
more than 0.73 um from a via, and the run read 1.39% on VDD (9.76 mV at
``u_lane1``) and 1.84% on VSS (12.9 mV at ``u_lane1``) against 2.3%. ``make
check-ir`` reads the same case within 2.3% of the analysis, and 1.23% on VDD
and 1.10% on VSS with each SRAM's power over its own footprint and the lane's
own 0.63% included. The static drop record gives the cause, the attempts and
the calibration.

4 Flat timing
=============

``make check-flat`` times both levels flat on the netlists and per-corner
parasitics of the two sign-off runs, the lane's for each of its four
instances. On the layout of section 1 it meets setup and hold in all four
modes at SS and FF, as the next table gives (worst slack and total negative
slack in ps, from its summary).

=========  ======  ==========  ==========  ==========  ==========
Mode       Corner  Setup WNS   Setup TNS   Hold WNS    Hold TNS
=========  ======  ==========  ==========  ==========  ==========
func       SS      +24.3       0.0         +25.4       0.0
func       FF      +263.1      0.0         +11.1       0.0
mbist      SS      +24.3       0.0         +25.4       0.0
mbist      FF      +263.1      0.0         +11.1       0.0
shift      SS      +409.4      0.0         +21.6       0.0
shift      FF      +677.8      0.0         +11.1       0.0
capture    SS      +409.4      0.0         +21.6       0.0
capture    FF      +677.8      0.0         +11.1       0.0
=========  ======  ==========  ==========  ==========  ==========

The worst flat setup path lies inside the lanes. The top's own worst path at
sign-off (+17.3 ps, from ``scan_in[25]``) was not traced in the flat run,
whose worst func setup slack is +24.3 ps, so the two runs disagree on that
path by at least 7 ps. Every driver with a load has parasitics, and the 145
CON outputs of full adders that drive nothing are left out.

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
