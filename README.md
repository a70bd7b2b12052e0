# Udine-LUT

Udine-LUT is a four-lane 3D color lookup engine in ASAP7. Each lane maps one
RGB pixel (16 bits per channel) per clock cycle through a lattice of 16 nodes
per axis at nonuniform breakpoints, with tetrahedral interpolation. At the
specification's 1.0625 GHz the block maps 4.25 Gpixel/s, and the same layout
is signed off at a 1.2 GHz speed grade, 4.8 Gpixel/s. The lane `lut_lane`
holds 16 SRAMs and is hardened once and placed four times; the top
`udine_lut` holds the pixel spine, the register port on its own 200 MHz
clock, the table download engine, the memory BIST controller for all 64
SRAMs and, from release 1.3, frame and line counts that the host reads to
see which frames arrive and in which format. Scan chains are stitched at
both levels.

![Routed top level: four lanes around the spine](doc/images/udine_lut.png)

The picture is drawn by `make top-picture` from the routed top of release
1.2. Release 1.3 adds 439 cells in the spine below the register file, shown
in `doc/images/udine_lut_eco1.png` (`make eco-picture`). The lane's own
picture is `doc/images/lut_lane.png` (`make lane-picture`).

## Status

Release 1.3 is commit 14cd300, and the design is **signed off** at both
levels and both grades, release 1.2's top and the ECO's top both judged.
From a clean clone of that commit with an empty `HOME`, `make signoff`
rebuilt the lane and release 1.2's top from the RTL to GDS at eight threads,
applied the ECO to that top, ran the sign-off command on the six
configurations one at a time and then every own check at each grade on the
ECO's top, the reset runs and the leakage report, in 100 minutes. The
sign-off command gave SIGNOFF PASS for `lut_lane` (29 passed),
`lut_lane_1200` (28), `udine_lut` (30), `udine_lut_1200` (29),
`udine_lut_eco1` (31) and `udine_lut_eco1_1200` (31), and every own check passed. Then `signoff run --release` on each configuration, each in a folder of its
own, gave SIGNOFF PASS on all six. The clone has no locked limits beside it, so its `lock` check
reads not applicable; in the project's folder every configuration passes
`lock`. The release record (`runs/release_1_3.rst`) gives the runs, the
frozen figures and what was not run.

Release 1.3 is the block's first functional change, made as an ECO on the
routed top of release 1.2 (specification, section 12). The top gains two
read-only registers, `FRAME_COUNT` at 0x0A (frames, and lines of the last
complete frame) and `LINE_LENGTH` at 0x0B (beats of the last complete line),
and the ID reads version 2, 0x554C0210 (interface, sections 4.2 and 4.6).
The lanes, the ports, the pixel path and its latency of 14 cycles, the
table download, MBIST, both outlines and every target of both grades are
unchanged. The RTL and bench changes are patches in `eco/` that `make`
applies to a copy of release 1.2's files, so `rtl/` and `tb/` stay release
1.2's. The ECO's stage starts from release 1.2's routed top and writes its
own database under the flow variant `eco1`: it adds 439 cells, removes,
resizes and moves no start cell, and routes 508 nets again
(runs/eco_1_3.rst). The configurations `udine_lut_eco1` and
`udine_lut_eco1_1200` judge it with the top's limits, a frozen comparison
with release 1.2's top, equivalence with the patched synthesis and four
faults of the new function. The grades are given in the next table, with
the figures of the ECO's sign-off runs.

| Grade | Period | Throughput | Configurations | Power goal, lane / all | Power at TT, lane / all | Setup at SS, lane / top | Hold, lane / top |
|---|---|---|---|---|---|---|---|
| 1.0625 GHz | 941.176 ps | 4.25 Gpixel/s | `lut_lane`, `udine_lut_eco1` | 96 / 388 mW | 91.4 / 368.1 mW | +79.4 / +31.7 ps | +8.2 / +9.3 ps |
| 1.2 GHz | 833.333 ps | 4.8 Gpixel/s | `lut_lane_1200`, `udine_lut_eco1_1200` | 101 / 409 mW | 95.0 / 383.1 mW | +25.6 / +26.8 ps | +8.2 / +9.3 ps |

| Release | Commit | Change |
|---|---|---|
| 1.0 | d0817d4 | first signed-off release |
| 1.1 | 156fd77 | a clock gate for each SRAM, enabled by its chip enable; 80 ps clock-path transition limit in both constraint sets; flat timing of the top's ports as sign-off times them; clock shares derived again |
| 1.2 | e88fb6c | 1.2 GHz speed grade on the same layout, built at 833.333 ps; the clk period taken from each mode's grade; asynchronous and crossing bounds derived from the synchronizers; reset run at the fast grade; own checks at both grades; skew shares derived again |
| 1.3 | 14cd300 | `FRAME_COUNT` and `LINE_LENGTH`, ID version 2, as an ECO on release 1.2's routed top; reset runs at both grades from random start states |

A part tells its release by the ID: 0x554C0110 on releases 1.0 to 1.2,
0x554C0210 on release 1.3. Release 1.2 is rebuilt from a clean clone checked
out at its commit (`git checkout e88fb6c`), then `make signoff`; in this tree
its databases are still built unchanged by `make lane top-final`, and
`make signoff` judges them with `udine_lut` and `udine_lut_1200`. Releases
1.1 (156fd77) and 1.0 (d0817d4) are rebuilt the same way at their commits,
and each signs off 1.0625 GHz alone.

The mutation draw of the top still has one survivor, the SRAM clock gate's
test input stuck low, which the locked testbench and its patched copy cannot
reach since they never raise `test_mode`. The extra bench
`tests/benches/sram_clock_gate_tb.sv` catches it, but an extra bench does
not count in a release run. The `mutants` check passes with it (29 of 30
caught); every mutant of the new logic is caught.

The hand-off views are those of release 1.3, the ECO's top with release
1.2's lanes, built by `make handoff` after `make signoff`, with a
stand-alone SDC for each mode at each grade (doc/integration.rst, section 1).

## RTL freeze

The RTL was frozen at NODES = 16 for release 1.0. The lane fills 52.1% of
its 172.8 um core (die 174.96 um square), and the top die is 392.04 x
372.60 um, both goals of the locked limits. Release 1.1 changed the RTL for
the reason that release 1.0's power report gave (specification, sections
4.6 and 11); release 1.2 does not change it. Built at 833.333 ps, synthesis
gives 22,022 cells a lane and 2,088 at the top; the routed lane has 26,117
cells and the routed top 4,425, taps, fill and decap cells aside
(specification, section 10). An RTL change needs a reason from a report, a
review or a failing test, and coverage and mutants run in CI. Release 1.3
changes the top's RTL by the patch `eco/rtl.patch`, for the camera's
firmware, which must see that each instance receives frames and in which
format; synthesis of the patched copy gives 2,427 cells at the top.

## Targets and results

Figures come from release 1.3 (commit 14cd300): the layouts that `make
signoff` built in the clean clone, the sign-off runs of that target on the
lane and the ECO's top at both grades, and the own checks that it ran on the
ECO's top after them at each grade. Where a figure depends on the grade it is given as 1.0625 GHz / 1.2
GHz. SRAM timing and power rest on the macro's typical-only view, so every
figure that involves an SRAM is an estimate.

| Target | Limit | Measured | Run of release 1.3 | State |
|---|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV | 941.176 ps / 833.333 ps | lane +79.4 / +25.6 ps, top +31.7 / +26.8 ps at sign-off; flat +30.6 / +25.6 ps | lane and ECO sign-off runs (`slack`), `make check-flat` at each grade | closed |
| Hold at SS and FF | 0 ps | lane +8.2 ps, top +9.3 ps at sign-off at both grades; flat +20.4 ps at SS, +9.5 ps at FF | lane and ECO sign-off runs (`slack`), `make check-flat` | closed |
| Register clock, asynchronous | 5 ns | met, bounds of 941.176 ps at both grades | top runs (`slack`, `constrained`) | closed |
| Modes func, mbist, shift and capture | all closed | setup and hold met in all four at SS, TT and FF at both grades | lane and ECO sign-off runs, `make check-flat` | closed |
| Pixel input delay | 376 ps at both grades | met; worst `pix_in_valid` into the download count, +134.7 / +26.8 ps | ECO runs (`slack`) | closed |
| Pixel output delay | 470 ps at both grades | met | ECO runs (`slack`) | closed |
| Port-to-port latency | at most 17 cycles | 14 cycles | ECO runs, bench `workload` | closed |
| Throughput | 4.25 / 4.8 Gpixel/s | 4.000 pixels a cycle, 4.25 / 4.8 Gpixel/s | ECO runs, bench `workload` | closed |
| Power at the workload, TT | 96 / 388 mW and 101 / 409 mW | 91.4 / 368.1 mW at 1.0625 GHz, 95.0 / 383.1 mW at 1.2 GHz; leakage at SS 2.35 mW a lane, 9.46 mW in all | lane and ECO runs (`power`, `goals`), `make report-leakage` | closed |
| Resets of 15 ns | 16 cycles at 1.0625 GHz, 18 at 1.2 GHz | 16 and 19 cycles, alone, together and apart, from random start states, at every offset of a read or write: 30 of 30 runs pass on the ECO's RTL | `make check-resets` | closed |
| SRAM clock gates | each macro clock pin behind a gate of its own, enabled by its `ce_in` | 16 of 16 in the routed lane; a bypassed gate fails the check | `make check-sram-gates`, `make ci-floorplan` | closed |
| Hold into the SRAM inputs at FF | 0 ps on all 1,184 | +17.8 ps; gate enables +262.2 / +154.4 ps setup (SS), +107.6 ps hold (FF) | `make check-sram-timing` at each grade | closed |
| Clock insertion from the corner pin | at most 595 ps | 427.2 ps (SS), 280.6 ps (FF) | `make check-clock` | closed |
| Skew over both levels | at most 100 ps | 60.3 ps (SS), 49.3 ps (FF) | `make check-clock` | closed |
| Lane clock shares | budgets document, section 4 | SRAM pins ahead 32.8 ps (at most 36), register spread 22.6 ps (at most 30), SRAM lead 17.6 ps at FF (at least 13.5) | `make check-clock` | closed |
| Clock-path transition | at most 80 ps | 62.2 ps in the lane, 68.4 ps at the top (SS) | `make check-clock` | closed |
| Lane utilization | 52% | 52.1% | lane runs (`placement`) | closed |
| Outlines | 30,612 and 146,075 um2 | 30,611 and 146,074 um2 | lane and top runs (`goals`) | closed |
| Plain channels | at most 12 um | 12.00 um | `make ci-floorplan` | closed |
| SLVT share | at most 35% | 10.5% (routed lane), 10.2% (routed block) | `make check-slvt` | closed |
| Static IR drop, lane | 0.7% | 0.62% / 0.70% (0.696%, one node by a tree buffer in a bank channel) | lane runs (`ir`) | closed, no margin at 1.2 GHz |
| Static IR drop, top | 2.3% | 1.44% / 1.50% (worst net); own model 1.06% VDD, 1.00% VSS at 1.0625 GHz with the lane included | ECO runs (`ir`), `make check-ir` | closed |
| One 2:1 mux before each SRAM input | at most one | one on all 1,184 inputs; 1,024 read bits captured directly | `make check-sram-rule` | closed |
| March C- on the top netlist | under 12,000 cycles | 2,569 cycles at 941.176 and at 833.333 ps, 64 macros pass, a stuck bit raises exactly its flag | `make check-mbist` at each grade | closed |
| Scan chains | 6 a lane, 4 at the top, within 10% | 942/941 and 244/244/244/241 flops, 0.9% | `make check-scan` | closed |
| Review hazards planted as faults | each caught | 4 of 4 (lane), 9 of 9 (release 1.2's top), 4 of 4 faults of the new function at each grade (ECO) | lane, top and ECO runs (`faults`) | closed |
| ECO size | at most 1,300 added, 40 removed, 0 moved | 439 added, 0 removed, 0 resized, 0 moved, 508 nets rerouted | ECO runs (`frozen`, `goals`) | closed |
| Cells | planned 87,203 synthesized and 104,983 routed, measured at NODES = 16 (first estimate about 124,000) | 90,176 synthesized and 108,893 routed in release 1.2; 109,332 routed with the ECO | synthesis, layout (specification, section 10) | 4.1% over the planned size |

## Use

The tools the project needs are the sign-off command `signoff`,
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, KLayout,
Verilator and Python 3. The synthesis, layout, simulation and equivalence
tools, their versions and which step each runs are listed in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: the ECO's patches on a clean copy, `lock` and `design` of the lane, release 1.2's top and the ECO's top, benches with coverage and mutants at 1.2 GHz (the patched bench on the ECO's RTL among them), the reset runs, the lane flow through global placement at 833.333 ps with its equivalence proof, the early sign-off runs at both grades on both tops' synthesis, floorplan, SLVT and SRAM rule checks |
| `make lane` | lane from RTL to routed GDS and its views, built at `GRADE_PERIOD_PS` (833.333 ps) |
| `make top-final` | top from RTL to routed GDS on the lane's views, with the hold ECO |
| `make top-abstract` | release 1.2's top's LEF and Liberty for each corner |
| `make eco-final` | the release 1.3 ECO on release 1.2's routed top: patched RTL and bench (`eco-src`), their synthesis, the cones, the patch, repair and incremental routing, fill and GDS, in `build/udine_lut_eco1` (runs/eco_1_3.rst) |
| `make check-own` | the project's own netlist simulations and checks (scan, MBIST, X, SRAM rule, SRAM clock gates and their timing, clock tree, flat timing, SLVT share), and the drop model `make check-ir`, at 1.0625 GHz; with `GRADE_SUFFIX=_1200 CHECK_PERIOD_NS=0.833333 CLK_PERIOD_PS=833.333` at 1.2 GHz; on release 1.2's top unless `TOP_RUN=udine_lut_eco1 TOP_FOLDER=build/udine_lut_eco1 OWN_TOP_RESULT=build/udine_lut/work/results/asap7/udine_lut/eco1` names the ECO's |
| `make check-resets` | the reset runs on the ECO's RTL at both grades (specification, section 5.5); `make check-resets-negative` must see them fail on a bridge fault and on 18 cycles at 833.333 ps |
| `make report-leakage` | leakage of the final lane and block netlists at SS |
| `make check-mix` | the workload run's cycles by part and the SRAM clock edges in each (runs/release_1_1.rst, section 3); `GRADE_SUFFIX=_1200` runs it at 833.333 ps |
| `make signoff` | every level from a clean checkout to GDS, the ECO included, then the sign-off command on all six configurations, one at a time, the project's own checks on the ECO's top at each grade, the reset runs and the leakage report |
| `make handoff` | after `make signoff`: GDS, LEF, netlist, Liberty and SPEF for each corner, and a stand-alone SDC for each mode at each grade, of the lane and the ECO's top, in `build/handoff` (doc/integration.rst); `HANDOFF_TOP=base` gives release 1.2's top |

The test command is `make ci`.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its arithmetic, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers, ordering and resets.
- [doc/budgets.rst](doc/budgets.rst): per-lane budgets.
- [doc/integration.rst](doc/integration.rst): hand-off views, timing around the block, BIST and scan stitching.
- [doc/design_review.rst](doc/design_review.rst): review findings and their cover.
- [runs/](runs/): the run table and records.
