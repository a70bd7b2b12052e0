..
   ===========================================================================
   lane_signoff.rst : sign-off of the routed lane partition
   ===========================================================================

===========================
Lane sign-off runs
===========================

1 Verdict
=========

The routed lane of ``make lane-final`` was signed off with every check
(``signoff run signoff/lut_lane.toml --record``, 22 minutes on 4 cores).
All that failed is on the pending list, so the verdict is open:

::

   OPEN  gatesim      22 of 24 items passed, 1142 s
   PASS  drc          3 of 3 items passed, 1271 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lut_lane (not signed off): 26 passed; open: gatesim; not applicable:
   frozen, antenna, rebuilt, levels, goals, faults, record

The main figures of that run are given in the next table.

=====================================  ===========================
Figure                                 Value
=====================================  ===========================
Setup slack, func and mbist, SS        +24.6 ps
Setup slack, func and mbist, FF        +149.7 ps
Hold slack, every mode, FF             +8.3 ps (``bist_sel`` pin)
Hold slack, every mode, SS             +32.2 ps
Mean clock arrival, SS and FF          193.5 ps, 125.5 ps
Clock skew, port register skew (SS)    39.3 ps, 16.9 ps
Clock slew at register pins (TT)       25.6 ps
Static drop, VDD and VSS               0.628%, 0.616% (limit 0.7%)
Power at TT (workload)                 116.6 mW, 103.9 mW of it SRAMs
Router violations, DRC markers         0, 0
Placed cells, utilization              25,092, 52.1%
Signal wire length                     246,574 um
=====================================  ===========================

2 Open item
===========

Both gate-level runs of the MBIST fault test fail, on the synthesized and
on the final netlist alike:

::

   fail synth/test=mbist_fault,sram_stuck=u_lane0.g_bank_7_.u_bank.g_half_1_.u_sram.u_macro,...:
   fails from seed1, seed2, seed3, ones: BENCH FAIL at 2546.346 ns, edge 2706: mbist_done 1
   and mbist_fail 0 0 cycles after done, with SRAM 15 faulty

The same test passes on the RTL (``bench`` group). The SRAM model injects
its stuck cell only where ``+sram_stuck`` is the end of its own instance
path. In the flattened gate netlist of the gate simulation the macro is
named ``u_g_bank[7].u_bank.g_half[1].u_sram.u_macro``, so the path reads
``...u_lane0.u_g_bank[7]...`` and the fault is never injected. The cause lies
in the test's way of naming the macro, not in the layout, and the item
stands in ``signoff/pending``.

3 Earlier group runs
====================

Before the whole run, the groups were run on their own. The timing group
found one fault of the flow:

::

   FAIL  electrical   24 of 25 items passed, 260 s
     fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[1],
     scan_out[2], scan_out[3], scan_out[4]

The ports are buffered in global placement, before the scan chains are
stitched, and the stitch then drives the scan outputs straight from the
chain's last flop. ``flow/common/port_buffers.tcl`` now puts a buffer on
each output port that a register drives, before the placement repair, and
the item passes. The layout and logic groups passed at the first run.

The first whole run, with a hold margin of 10 ps, gave the figures in the
first column of the next table, and no row in ``runs/signoff.csv`` yet. The
hold margin was then raised to 15 ps (``runs/lane_clock_tree.rst``,
section 6).

==========================  ==================  ==================
Figure                      Hold margin 10 ps   Hold margin 15 ps
==========================  ==================  ==================
Setup slack, SS             +26.6 ps            +24.6 ps
Hold slack, FF              +5.4 ps             +8.3 ps
Mean clock arrival, SS      193.3 ps            193.5 ps
Clock skew                  39.4 ps             39.3 ps
Placed cells                24,784              25,092
Verdict                     FAIL (gatesim,      OPEN (gatesim)
                            record)
==========================  ==================  ==================

4 Not checked
=============

The SRAM has a typical view only, so every path through it is an estimate,
with the 10% derate of the constraints. Its power and drop are estimates
from ``power.macro_mw``. ASAP7 has no antenna rules. The fakeram has no
layout, so DRC and LVS take it as a black box at its LEF pins.
