..
   ===========================================================================
   grade_1200.rst : closing the 1.2 GHz grade, release 1.2
   ===========================================================================

==========================
1.2 GHz grade closure runs
==========================

1 Result
========

Release 1.2 builds one layout of both levels at the 1.2 GHz grade
(833.333 ps) and signs it off at both grades (specification, section 6.2).
The RTL of release 1.1 met 833.333 ps once synthesis and every repair of the
flow aimed at that period. No stage boundary was moved, and the function,
the netlist's registers and the stage table are those of release 1.1. The
first layout built at 833.333 ps is the layout of release 1.2.

The runs are given in the next table. Slack is sign-off's, from ``--only
timing`` runs (the whole runs are in the release record), at SS for setup and
at FF for hold.

=====================================  ==============  ==============  ==============  ==============
Layout                                 Lane at 833 ps  Lane at 941 ps  Top at 833 ps   Top at 941 ps
=====================================  ==============  ==============  ==============  ==============
Release 1.1 (built at 941.176 ps)      -84.7 / +12.6   +23.2 / +12.6   +27.9 / +10.8   +32.4 / +10.8
Release 1.2 (built at 833.333 ps)      +25.6 / +8.2    +79.4 / +8.2    +23.6 / +10.9   +34.2 / +10.9
=====================================  ==============  ==============  ==============  ==============

Each cell gives setup / hold in ps. The top of release 1.1 at 833 ps also
failed ``min_period`` on each lane's clock pin by 107.8 ps, because its lane
Liberty view was written at 941.176 ps and carries that period as the
block's minimum (section 2.3).

2 Release 1.1 layouts timed at 833 ps
=====================================

2.1 Lane
--------

The routed lane of release 1.1 (commit 156fd77) was timed at 833.333 ps with
``signoff run signoff/lut_lane_1200.toml --only timing`` (folder
``build/so1200_r11_lane``). Setup failed at SS in func and mbist:

.. code-block:: text

   fail setup/func/SS: -0.084662 ns (at least 0), g_channel[1].u_fraction.mantissa_s4[10]$_DFF_P_/QN
        to g_channel[1].u_fraction.product_high_s5[23]$_DFF_P_/D; 294 of 12609 endpoints miss,
        by 10.28 ns in all

Every endpoint with less than 108 ps of slack at 941.176 ps is listed in the
next table by stage of the specification's stage table (section 4.1), with
its worst slack at each grade. It was written by
``flow/common/stage_paths.tcl`` on the sign-off run's database and slow
extraction, and tabled by ``runs/stage_paths.py``.

=============  ========================================  =======================================  =========  ===============  ===============
Kind           From                                      To                                       Endpoints  Worst at 941 ps  Worst at 833 ps
=============  ========================================  =======================================  =========  ===============  ===============
stage 4 to 5   g_channel[n].u_fraction.mantissa_s4       g_channel[n].u_fraction.product_high_s5  17         +23.2            -84.7
stage 8 to 9   u_corner.node_s8                          u_interp.product_s9                      120        +23.3            -84.6
stage 9 to 10  u_interp.product_s9                       u_interp.sum_s10                         11         +25.3            -82.5
stage 5 to 6   g_channel[n].u_fraction.product_low_s5    g_channel[n].u_fraction.fraction_s6      36         +26.8            -81.1
stage 4 to 5   g_channel[n].u_fraction.offset_s4         g_channel[n].u_fraction.product_low_s5   4          +27.5            -80.4
stage 4 to 5   g_channel[n].u_fraction.mantissa_s4       g_channel[n].u_fraction.product_low_s5   15         +27.8            -80.1
stage 4 to 5   g_channel[n].u_fraction.offset_s4         g_channel[n].u_fraction.product_high_s5  8          +28.6            -79.3
stage 8 to 9   u_corner.weight_s8                        u_interp.product_s9                      12         +28.9            -79.0
stage 7 to 8   fraction_s7                               u_corner.node_s8                         66         +81.2            -26.6
stage 7 to 8   fraction_s7                               u_corner.weight_s8                       6          +87.2            -20.6
output pin     bist_fail                                 bist_fail                                8          +67.9            +35.5
output pin     g_bank.u_bank.g_half.ce_s5                scan_out                                 1          +82.8            +50.4
output pin     u_tables.g_channel[n].g_breakpoint.entry  scan_out                                 3          +86.8            +54.5
output pin     valid_stage                               pix_out_valid                            1          +89.2            +56.8
=============  ========================================  =======================================  =========  ===============  ===============

The fraction's multiply (stages 4 to 6) and the interpolation's products
and sum (stages 8 to 10) all ended within 6 ps of one another at 941 ps.
The flow of release 1.1 stopped repairing once the period was met, so these
figures show where repair stopped, not how long each stage must be. Their
neighbours (stage 3 to 4, 6 to 7 and 10 to 11) had more than 108 ps. The
SRAM read and input paths and the gate enables were not in the list.

2.2 Top
-------

The routed top of release 1.1 was timed the same way (folder
``build/so1200_r11_top``), with the asynchronous and crossing bounds at
941.176 ps, as derived in the budgets document (section 2.2). Every path
below 108 ps at either grade is given in the next table.

============  ========================  ===========================  =========  ===============  ===============
Kind          From                      To                           Endpoints  Worst at 941 ps  Worst at 833 ps
============  ========================  ===========================  =========  ===============  ===============
pixel port    pix_in_valid              u_download.count             3          +135.7           +27.9
scan          scan_in                   u_laneN/scan_in              16         +128.7           +53.2
scan          scan_in                   u_bridge_host.request_wdata  2          +32.4            +64.8
pixel port    pix_in_valid              u_download.read_pointer      2          +180.8           +73.0
scan          u_laneN/scan_out          scan_out                     6          +161.3           +85.8
top internal  u_reg_file.pointer_entry  u_reg_file.pointer_entry     3          +197.8           +90.0
top internal  u_reg_file.pointer_table  u_reg_file.pointer_entry     4          +200.6           +92.7
top internal  u_mbist.element           u_mbist.element              3          +202.3           +94.4
top internal  u_mbist.element           u_mbist.address              1          +202.9           +95.0
spine         u_laneN/pix_out_valid     pix_out_valid                1          +205.1           +97.3
============  ========================  ===========================  =========  ===============  ===============

Only the scan inputs into the register port's flops lie below 108 ps at
941 ps. They gain 32 ps at 833 ps because the tester's input delay is 0.3 T
while their bound stays at 941.176 ps. With the bound scaled as well they
would have read about -43 ps. The pixel input into the download engine's
count loses the whole 108 ps, because its 376 ps input delay is fixed.

2.3 Lane Liberty view
---------------------

The view that the flow writes of the routed lane gives ``clk`` a
``minimum_period`` equal to the period of the constraints it was written
with (941.172 ps in release 1.1). The top's ``min_period`` check then fails
at 833.333 ps. The views are now written at the flow's grade, 833.333 ps, and
hold at both grades.

3 One layout at 833 ps
======================

The Makefile now exports the grade's period to synthesis and the flow
(``GRADE_PERIOD_PS``, 833.333), and synthesis is redone when it changes. The
RTL was not changed. The lane's figures at each stage of the flow are given
in the next table, beside release 1.1's at 941.176 ps. Flow figures are the
flow's own on estimated or extracted wires.

=========================================  =======================  =======================
Stage                                      Release 1.1 at 941 ps    Release 1.2 at 833 ps
=========================================  =======================  =======================
Synthesis, estimate of the layout          met by 4 ps              missed by 13 ps
Cells after synthesis                      21,048                   22,022
Detailed placement, setup                  +42.6 ps                 +34.0 ps
Clock tree and repair, setup / hold        +26.3 / +13.3 ps         +21.7 / +1.3 ps
Global route and repair, setup / hold      +17.5 / +15.0 ps         +23.9 / +15.0 ps
Global route wire length                   305.0 mm                 331.2 mm
Routed, setup SS / hold FF                 +20.1 / +12.3 ps         +19.6 / +7.5 ps
Sign-off at the build grade                +23.2 / +12.6 ps         +25.6 / +8.2 ps
Routed cells (standard cells)              25,027                   26,117
SLVT share, routed lane                    12.5%                    10.5%
=========================================  =======================  =======================

Synthesis aimed at 833 ps and the repairs after placement, the tree and
global routing kept the shorter period, so each of the stages listed in
section 2.1 was built for it. The lane took 1,090 cells more (4.4%) and
8.6% more wire, but no more SLVT. Global routing ended with an overflow of 6 tracks, the same as
release 1.1's 7, and detailed routing finished without violations.

The stages of the new lane at both grades are given in the next table, down
to 250 ps of slack at 941 ps.

=============  ========================================  ========================================  =========  ===============  ===============
Kind           From                                      To                                        Endpoints  Worst at 941 ps  Worst at 833 ps
=============  ========================================  ========================================  =========  ===============  ===============
stage 8 to 9   u_corner.weight_s8                        u_interp.product_s9                       108        +133.5           +25.6
stage 8 to 9   u_corner.node_s8                          u_interp.product_s9                       110        +141.2           +33.3
stage 4 to 5   g_channel[n].u_fraction.mantissa_s4       g_channel[n].u_fraction.product_high_s5   22         +149.2           +41.4
stage 5 to 6   g_channel[n].u_fraction.product_low_s5    g_channel[n].u_fraction.fraction_s6       12         +153.3           +45.5
stage 9 to 10  u_interp.product_s9                       u_interp.sum_s10                          23         +154.8           +46.9
stage 7 to 8   fraction_s7                               u_corner.node_s8                          96         +164.4           +56.6
stage 3 to 4   g_channel[n].u_search.x_s3                g_channel[n].u_fraction.offset_s4         15         +191.8           +83.9
stage 1 to 2   pixel_s1                                  g_channel[n].u_search.ge_s2               6          +223.2           +115.3
output pin     u_tables.g_channel[n].g_reciprocal.entry  scan_out                                  1          +79.4            +47.1
output pin     pix_out_data                              pix_out_data                              17         +87.7            +55.4
output pin     bist_fail                                 bist_fail                                 11         +91.8            +59.4
=============  ========================================  ========================================  =========  ===============  ===============

The interpolation's products (stage 8 to 9) are now the longest stage, with
25.6 ps left at 833 ps. Moving a boundary would gain little: every stage of
the multiply and sum holds 40 to 60 ps, and only stage 3 to 4 and the early
stages keep more. The output pins, which keep 0.3 T inside the lane, set
the lane's worst slack at 941 ps (+79.4 ps).

4 The top at 833 ps
===================

The top was built at 833.333 ps on the new lane's views. Its hold rounds on
the routed top ran at the new period.

.. code-block:: text

   ECO 5_4 before: 209 port paths in func, worst hold 13.6 ps, 35 below 45 ps
   ECO 5_4: 28 cells added, 56 nets changed
   ECO 5_4 after: 209 port paths in func, worst hold 35.2 ps, 8 below 45 ps
   ECO 5_5 before: 49 port paths in capture, worst hold 23.9 ps, 7 below 30 ps
   ECO 5_5: 3 cells added, 6 nets changed
   ECO 5_6 before: 36 port paths in capture, worst hold 32.7 ps, 0 below 15 ps
   ECO 5_6: 0 cells added, 0 nets changed

The pixel round's margin was set against the flat run, which counts the
pixel budgets from the top's own registers as sign-off does. The flat run at
833 ps (``make check-flat`` at the fast grade) read the pixel inputs' worst
hold as 12.0 ps at FF, where the round had left 35.2 ps at SS, so the fast
corner takes about 23 ps off the round's figure. A margin of 45 ps keeps
every path that reaches it above 20 ps at FF, and was kept.

The scan inputs needed no new padding (round 5_6 added nothing), and their
paths into the register port's flops keep +66.5 ps at 833 ps and +34.2 ps
at 941 ps under the bound of 941.176 ps. The hold buffers that the flow's
repair put on them are still needed in shift (hold +34.3 ps at FF), so they
were left. The top's worst setup path at 833 ps runs from ``pix_in_valid``
into the download engine's count (+23.6 ps), whose 376 ps input delay is
fixed at both grades.

The flat run of both levels at 833 ps met every mode at SS and FF (setup
+23.5 ps, hold +11.0 ps). The SRAM inputs held +17.8 ps at FF and the gate
enables +154.4 ps of setup at SS.

5 What was not run
==================

No RTL change was tried, so stage boundaries, SLVT limits and placement
against the SRAM columns were not needed and not explored. The lane keeps
+25.6 ps at 833 ps, about what release 1.1 kept at 941 ps (+23.2 ps), so a
later change of the lane's logic has little room at the fast grade. Where
the cells were added was not analysed.
