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
(``signoff run signoff/lut_lane.toml``, 27 minutes on 4 cores), after its
figures had been recorded in ``runs/signoff.csv`` by the run before:

::

   PASS  gatesim      24 of 24 items passed, 1472 s
   PASS  drc          3 of 3 items passed, 1566 s
   PASS  mutants      2 of 2 items passed, 1635 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lut_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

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

2 MBIST fault test at gate level
================================

In the run that recorded the figures, both gate-level runs of the MBIST
fault test failed, on the synthesized and on the final netlist alike:

::

   fail synth/test=mbist_fault,sram_stuck=u_lane0.g_bank_7_.u_bank.g_half_1_.u_sram.u_macro,...:
   fails from seed1, seed2, seed3, ones: BENCH FAIL at 2546.346 ns, edge 2706: mbist_done 1
   and mbist_fail 0 0 cycles after done, with SRAM 15 faulty

The same test passed on the RTL. The SRAM model injected its stuck cell only
where ``+sram_stuck`` ended its own instance path, and in the flattened
gate netlist the macro is named ``u_g_bank[7].u_bank.g_half[1].u_sram.u_macro``,
so the fault was never injected. The item stood in ``signoff/pending`` until
the model matched the names of the path in order; the gate runs then passed
(24 of 24 on their own, and in the whole run above), and the row was
removed.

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
Verdict                     FAIL (gatesim,      OPEN (gatesim),
                            record)             then PASS
==========================  ==================  ==================

4 Run after the assertion change
================================

The lane's assertion ``download_in_bubble`` was changed to start only once
the lane has seen its reset, because it fired at time 0 in every gate-level
run of the top. Synthesis leaves the change out, and the lane's netlist
came out byte for byte the same, so the layout was not built again. A whole
run of the lane on the same layout at commit e4bf1a0 (about 8 minutes) gave
the same figures as section 1:

::

   PASS  lvs          7 of 7 items passed, 150 s
   SIGNOFF PASS lut_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

5 Not checked
=============

The DRC deck runs on 65 of the lane's 324 windows of 10 um. Two more draws
of the DRC group alone (``--only drc --seed 2`` and ``--seed 3``) passed as
well, and the draws may overlap, so part of the lane is still unchecked.

The SRAM has a typical view only, so every path through it is an estimate,
with the 10% derate of the constraints. Its power and drop are estimates
from ``power.macro_mw``. ASAP7 has no antenna rules. The fakeram has no
layout, so DRC and LVS take it as a black box at its LEF pins.
