..
   ===========================================================================
   index.rst : table of the implementation runs
   ===========================================================================

======================
Udine-LUT run table
======================

1 Runs
======

Each run that decided something is listed in the next table, with its
record. Timing is at SS for setup and at the worse of SS and FF for hold.
Placement figures use ideal clocks and estimated wires; routed figures use
extracted parasitics. SRAM timing rests on the macro's typical-only view.

.. list-table::
   :header-rows: 1
   :widths: 22 12 9 7 9 9 7 13 12

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - Lane, NODES 15, scan enable timed at speed
     - placement
     - -147
     - n/r
     - n/r
     - .
     - .
     - n/r
     - lane_placement
   * - Lane, NODES 15, test inputs held low in repair
     - placement
     - +55.2
     - 0
     - +2.4
     - .
     - .
     - 3,968.5
     - lane_placement
   * - Lane, first tree with fences kept
     - clock tree
     - n/r
     - n/r
     - n/r
     - .
     - .
     - .
     - lane_clock_tree
   * - Lane, SRAMs placed exactly and abutted
     - global route
     - .
     - .
     - .
     - no access
     - .
     - .
     - lane_route
   * - Lane, SRAMs on tracks, abutted
     - detailed route
     - .
     - .
     - .
     - 0
     - 21
     - .
     - lane_route
   * - Lane, hold margin 10 ps
     - sign-off
     - +26.6
     - 0
     - +5.4
     - 0
     - 0
     - n/r
     - lane_signoff
   * - Lane, hold margin 15 ps
     - sign-off PASS
     - +24.6
     - 0
     - +8.3
     - 0
     - 0
     - 4,177.9
     - lane_signoff
   * - Top, on the placed lane's views
     - placement
     - +173.0
     - 0
     - +29.4
     - .
     - .
     - 652.8
     - top_layout
   * - Top, on the first routed lane's views
     - sign-off groups
     - +53.8
     - 0
     - +6.0
     - 0
     - 0
     - 636.0
     - top_signoff
   * - Top, placed and routed again, pixel input hold ECO
     - sign-off OPEN
     - +37.2
     - 0
     - +10.3
     - 0
     - 0
     - 628.7
     - top_eco, top_signoff
   * - Top, M7 straps 1.0 um every 4 um, chains end on clk
     - sign-off layout group
     - n/r
     - n/r
     - n/r
     - 0
     - n/r
     - 659.6
     - top_ir
   * - Top, M7 straps 1.6 um every 4 um
     - sign-off groups
     - +40.0
     - 0
     - +7.8
     - 0
     - 194 (M7.W.2)
     - 649.1
     - top_ir
   * - Top, M7 straps 0.544 um every 2 um, lane halo 0.2 um
     - sign-off groups
     - +39.2
     - 0
     - -0.2
     - 0
     - 0
     - 657.8
     - top_ir
   * - Top, same grid, hold ECO with its test round
     - sign-off PASS
     - +17.3
     - 0
     - +5.5
     - 0
     - 0
     - 658.0
     - top_eco, top_signoff
   * - Release 1.0, both levels from a clean clone
     - release PASS
     - +17.3
     - 0
     - +5.5
     - 0
     - 0
     - 658.0
     - release_1_0
   * - Lane 1.1, SRAM clock gates hung directly (run A)
     - routed, flow timing
     - +20.3
     - 0
     - +12.2
     - .
     - n/r
     - n/r
     - lane_sram_gates
   * - Lane 1.1, buffer at the tap over the eight nearest nets (run D)
     - sign-off groups
     - +29.3
     - 0
     - +12.3
     - 0
     - 0
     - n/r
     - lane_sram_gates
   * - Top 1.1 on lane D, one test ECO round for the register port and scan inputs
     - sign-off groups
     - -6.5
     - -11.6
     - +11.4
     - 0
     - 0
     - 676.7
     - lane_sram_gates
   * - Lane 1.1, gate enables joined, gate output held to the slew cap
     - sign-off PASS
     - +23.2
     - 0
     - +12.6
     - 0
     - 0
     - 4,167.6
     - lane_sram_gates
   * - Top 1.1, scan inputs in an ECO round of their own
     - sign-off groups
     - +32.4
     - 0
     - +10.8
     - 0
     - 0
     - n/r
     - lane_sram_gates
   * - Release 1.1, both levels from a clean clone
     - release PASS
     - +32.4
     - 0
     - +10.8
     - 0
     - 0
     - 640.1
     - release_1_1
   * - Lane 1.1 timed at 833.333 ps
     - sign-off timing
     - -84.7
     - -10,280
     - +12.6
     - .
     - .
     - n/r
     - grade_1200
   * - Top 1.1 timed at 833.333 ps, lane view of 941.176 ps
     - sign-off timing
     - +27.9
     - n/r
     - +10.8
     - .
     - .
     - n/r
     - grade_1200
   * - Lane 1.2, the same RTL built at 833.333 ps (at 833.333 / 941.176 ps)
     - sign-off PASS at both grades
     - +25.6 / +79.4
     - 0
     - +8.2
     - 0
     - 0
     - 4,324.7
     - grade_1200
   * - Top 1.2 built at 833.333 ps on that lane (at 833.333 / 941.176 ps)
     - sign-off timing at both grades
     - +23.6 / +34.2
     - 0
     - +10.9
     - 0
     - 0
     - n/r
     - grade_1200
   * - Release 1.2, both levels from a clean clone, both grades (941.176 / 833.333 ps)
     - release PASS
     - +34.2 / +23.6
     - 0
     - +10.9
     - 0
     - 0
     - 657.4
     - release_1_2
   * - ECO 1.3, first layout: six to nine registers a leaf, leaves anywhere (at 833.333 ps)
     - sign-off timing
     - -36.4
     - -53.7
     - -3.7
     - 0
     - 0
     - 719.8
     - eco_1_3
   * - ECO 1.3, routed repair rounds, room per unit of drive (at 833.333 ps)
     - sign-off timing
     - +25.7
     - 0
     - +4.8
     - 0
     - 0
     - 719.5
     - eco_1_3
   * - ECO 1.3, registers drawn to their leaves, pixel hold round (at 833.333 ps)
     - sign-off timing, frozen and equivalence PASS
     - +26.8
     - 0
     - +9.3
     - 0
     - 0
     - 717.8
     - eco_1_3
   * - Release 1.3, six configurations from a clean clone (941.176 / 833.333 ps)
     - release PASS
     - +31.7 / +26.8
     - 0
     - +9.3
     - 0
     - 0
     - 717.8
     - release_1_3
   * - Lane 2.0, first layout: M5 straps 0.216 um, channel-end straps, 16 spare groups (at 833.333 ps)
     - sign-off PASS, drop 0.465%
     - +21.3
     - 0
     - +12.0
     - 0
     - 0
     - 4,310.2
     - respin_2_0
   * - Top 2.0 on the first lane, hold margin 15 ps in the repairs (at 833.333 ps)
     - sign-off drc FAIL (M4.W.3 in the lanes)
     - +18.1
     - 0
     - +10.8
     - 0
     - 7,101
     - 715.8
     - respin_2_0
   * - Top 2.0 on the second lane (at 941.176 ps)
     - sign-off slack FAIL (scan_in[25])
     - -4.8
     - -8.8
     - n/r
     - 0
     - 7,101
     - n/r
     - respin_2_0
   * - Lane 2.0, second layout: SRAM vias of one row (at 833.333 ps)
     - sign-off slack
     - +31.7
     - 0
     - +4.0
     - 0
     - n/r
     - n/r
     - respin_2_0
   * - Lane 2.0, final layout: kit VIA45 on the SRAM stripes, hold round on the input paths (at 833.333 ps)
     - sign-off slack
     - +33.2
     - 0
     - +9.6
     - 0
     - n/r
     - n/r
     - respin_2_0
   * - Top 2.0 on the lane of section 7: scan inputs left to their routed round (941.176 / 833.333 ps)
     - sign-off slack
     - +5.7 / +32.3
     - 0
     - +9.7
     - 0
     - n/r
     - 706.8
     - respin_2_0
   * - Lane 2.0, tree skew limit 15 ps, three SRAM gate chains from the clock port (941.176 ps)
     - sign-off goals FAIL (drop 0.637%; 0.720% at 1.2 GHz, four BUFx12f at the root)
     - +72.0
     - 0
     - +13.0
     - 0
     - n/r
     - n/r
     - respin_2_0
   * - Lane 2.0, chains branching from one chain, repeaters held to 5 ps (at 833.333 ps)
     - sign-off ir FAIL (0.846% at 1.2 GHz, bank channel 1)
     - n/r
     - n/r
     - n/r
     - 0
     - n/r
     - n/r
     - respin_2_0
   * - Lane 2.0, final: fewest and weakest chain repeaters within 10 ps (941.176 / 833.333 ps)
     - sign-off
     - +86.2 / +22.6
     - 0
     - +11.5
     - 0
     - 0
     - 4,292.5
     - respin_2_0
   * - Top 2.0, final, on that lane (941.176 / 833.333 ps)
     - sign-off
     - +6.5 / +38.9
     - 0
     - +9.4
     - 0
     - 0
     - 729.8
     - respin_2_0
   * - Release 2.0, four configurations from a clean clone (941.176 / 833.333 ps)
     - release PASS
     - +6.5 / +38.9
     - 0
     - +9.4
     - 0
     - 0
     - 729.8
     - release_2_0
   * - Top 2.1, metal-only ECO on release 2.0's top: 15 spares, 30 nets on M2 to M4 (941.176 / 833.333 ps)
     - sign-off PASS, project's folder
     - +4.9 / +37.3
     - 0
     - +9.5
     - 0
     - 0
     - 729.8
     - eco_2_1
   * - Top 2.1 with the bridge mends: 22 spares, two reset pins tied off, 47 nets on M2 to M4 and one trimmed (941.176 / 833.333 ps)
     - sign-off PASS, project's folder
     - +4.9 / +37.3
     - 0
     - +9.4
     - 0
     - 0
     - 729.8
     - eco_2_1

"n/r" marks a figure that the run did not record, and "." one that the stage
does not give.

2 Continuous integration
========================

``make ci`` runs its steps side by side on a pool of eight processors, each
step pinned to processors of its own, and times the top against views of
the globally placed lane instead of routing the lane. Release 2.1 adds the
patched copy (``eco_src``), the benches with coverage and mutants of both
ECO configurations and the patched reset runs with their negative case. A
step that fits the free processors starts at once, so the four bench runs
lead the table and the short checks follow them. The next table gives the
step times of one run of ``.ci/run`` on a clean clone of commit ea47798
with an empty HOME, on processors 0 to 7 with nothing else running. All 25
steps passed in about 1,013 s of wall time.

=================  ==========  ======  ==========================================
Step               Processors  Time    Waits for
=================  ==========  ======  ==========================================
lane_flow          4           57 s
top_synth          3           11 s    lane_flow
eco_src            1           0 s
top_bench          3           521 s
eco_bench          3           527 s   eco_src
eco_bench_941      3           442 s   eco_src
lane_bench         3           399 s
lane_lock          1           8 s
top_lock           1           8 s
model              1           1 s
grades             1           1 s
grades_top         1           0 s
grades_bad         1           0 s
resets             1           75 s
lane_early         1           628 s   lane_flow
lane_early_941     1           620 s   lane_flow
resets_bad         1           73 s
resets_eco         1           88 s
resets_eco_bad     1           92 s
floorplan          1           2 s     top_synth
spares             1           5 s     lane_flow
slvt               1           0 s     lane_flow
sram_rule          1           6 s     lane_flow
top_early          2           81 s   top_synth
top_early_941      2           76 s   top_synth
=================  ==========  ======  ==========================================

The benches and the early runs of the lane set the time, about 7,850
processor-seconds in all, so the run was within about 3% of what eight
processors allow and any new step adds almost its own time. CI keeps one
reset run of each kind at 1.2 GHz on release 2.0's RTL and on the patched
copy, with the negative cases, among them the cut commit left unflagged or
flagged without its hold and the clk reset reaching the bridge at once; the
whole sets at both grades run in ``make signoff``. A
changed line of ``eco/rtl.patch`` stopped ``eco_src`` and both ECO bench
steps, and the fault of ID version 2 applied to it failed ``eco_bench`` on
the register run.
