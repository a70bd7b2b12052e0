# Udine-LUT

Udine-LUT is a four-lane 3D color lookup engine in ASAP7. Each lane maps one
RGB pixel (16 bits per channel) per clock cycle through a lattice of 16 nodes
per axis at nonuniform breakpoints, with tetrahedral interpolation. At the
specification's 1.0625 GHz the block maps 4.25 Gpixel/s, and the same layout
is signed off at a 1.2 GHz speed grade, 4.8 Gpixel/s. The lane `lut_lane`
holds 16 SRAMs and is hardened once and placed four times; the top
`udine_lut` holds the pixel spine, the register port on its own 200 MHz
clock, the table download engine and the memory BIST controller for all 64
SRAMs. Scan chains are stitched at both levels.

![Routed top level: four lanes around the spine](doc/images/udine_lut.png)

The picture is drawn by `make top-picture` from the routed top of release
1.2. The lane's own picture is `doc/images/lut_lane.png` (`make
lane-picture`).

## Status

Release 1.2 is commit e88fb6c, and the design is **signed off** at both
levels and both grades. From a clean clone of that commit with an empty
`HOME`, `make signoff` rebuilt the lane and the top from the RTL to GDS at
eight threads, ran the sign-off command on the four configurations one at a
time and then every own check at each grade, the reset runs and the leakage
report, in 65 minutes. The sign-off command gave SIGNOFF PASS for `lut_lane`
(29 passed), `lut_lane_1200` (28), `udine_lut` (30) and `udine_lut_1200`
(29), and every own check passed. Then `signoff run --release` on each
configuration, each in a folder of its own, gave SIGNOFF PASS on all four.
The clone has no locked limits beside it, so its `lock` check reads not
applicable; in the project's folder all four configurations pass `lock`. The
release record (`runs/release_1_2.rst`) gives the runs, their figures beside
release 1.1's at both grades, the workload run's mix at each grade and what
was not run.

Release 1.2 adds a 1.2 GHz speed grade on one layout. Both levels are built
at 833.333 ps, and the same routed databases are signed off at both grades,
so a part can be sold at either clock (specification, section 6.2). The RTL
is that of release 1.1: built at the shorter period, synthesis and the
layout's repairs met it without moving a stage boundary (runs/grade_1200.rst).
The function, the ports, the register map, the latency of 14 cycles and both
outlines are unchanged, and the locked testbench of release 1.0 judges both
grades. The grades are given in the next table, with the figures of the
sign-off runs of `make signoff`.

| Grade | Period | Throughput | Configurations | Power goal, lane / all | Power at TT, lane / all | Setup at SS, lane / top | Hold, lane / top |
|---|---|---|---|---|---|---|---|
| 1.0625 GHz | 941.176 ps | 4.25 Gpixel/s | `lut_lane`, `udine_lut` | 96 / 388 mW | 91.4 / 368.0 mW | +79.4 / +34.2 ps | +8.2 / +10.9 ps |
| 1.2 GHz | 833.333 ps | 4.8 Gpixel/s | `lut_lane_1200`, `udine_lut_1200` | 101 / 409 mW | 95.0 / 382.9 mW | +25.6 / +23.6 ps | +8.2 / +10.9 ps |

| Release | Commit | Change |
|---|---|---|
| 1.0 | d0817d4 | first signed-off release |
| 1.1 | 156fd77 | a clock gate for each SRAM, enabled by its chip enable; 80 ps clock-path transition limit in both constraint sets; flat timing of the top's ports as sign-off times them; clock shares derived again |
| 1.2 | e88fb6c | 1.2 GHz speed grade on the same layout, built at 833.333 ps; the clk period taken from each mode's grade; asynchronous and crossing bounds derived from the synchronizers; reset run at the fast grade; own checks at both grades; skew shares derived again |

Release 1.1 is rebuilt from a clean clone checked out at its commit (`git
checkout 156fd77`), then `make signoff`, and release 1.0 the same way at
d0817d4. Each builds at 1.0625 GHz and signs off that grade alone.

The mutation draw of the top still has one survivor, the SRAM clock gate's
test input stuck low, which the locked testbench cannot reach since it never
raises `test_mode`. The extra bench `tests/benches/sram_clock_gate_tb.sv`
catches it, but an extra bench does not count in a release run. The
`mutants` check passes with it (29 of 30 caught), so its row in
`tb/pending`, under which nothing failed, was removed after the release
commit.

The hand-off views of both levels are built by `make handoff` after `make
signoff`, with a stand-alone SDC for each mode at each grade
(doc/integration.rst, section 1).

## RTL freeze

The RTL was frozen at NODES = 16 for release 1.0. The lane fills 52.1% of
its 172.8 um core (die 174.96 um square), and the top die is 392.04 x
372.60 um, both goals of the locked limits. Release 1.1 changed the RTL for
the reason that release 1.0's power report gave (specification, sections
4.6 and 11); release 1.2 does not change it. Built at 833.333 ps, synthesis
gives 22,022 cells a lane and 2,088 at the top; the routed lane has 26,117
cells and the routed top 4,425, taps, fill and decap cells aside
(specification, section 10). An RTL change needs a reason from a report, a
review or a failing test, and coverage and mutants run in CI.

## Targets and results

Figures come from release 1.2 (commit e88fb6c): the layouts that `make
signoff` built in the clean clone, the sign-off runs of that target at both
levels and both grades, and the own checks that it ran after them at each
grade. Where a figure depends on the grade it is given as 1.0625 GHz / 1.2
GHz. SRAM timing and power rest on the macro's typical-only view, so every
figure that involves an SRAM is an estimate.

| Target | Limit | Measured | Run of release 1.2 | State |
|---|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV | 941.176 ps / 833.333 ps | lane +79.4 / +25.6 ps, top +34.2 / +23.6 ps at sign-off; flat +34.2 / +23.5 ps | four sign-off runs (`slack`), `make check-flat` at each grade | closed |
| Hold at SS and FF | 0 ps | lane +8.2 ps, top +10.9 ps at sign-off at both grades; flat +29.9 ps at SS, +11.0 ps at FF | four sign-off runs (`slack`), `make check-flat` | closed |
| Register clock, asynchronous | 5 ns | met, bounds of 941.176 ps at both grades | top runs (`slack`, `constrained`) | closed |
| Modes func, mbist, shift and capture | all closed | setup and hold met in all four at SS, TT and FF at both grades | four sign-off runs, `make check-flat` | closed |
| Pixel input delay | 376 ps at both grades | met; worst `pix_in_valid` into the download count, +131 / +23.6 ps | top runs (`slack`) | closed |
| Pixel output delay | 470 ps at both grades | met | top runs (`slack`) | closed |
| Port-to-port latency | at most 17 cycles | 14 cycles | top runs, bench `workload` | closed |
| Throughput | 4.25 / 4.8 Gpixel/s | 4.000 pixels a cycle, 4.25 / 4.8 Gpixel/s | top runs, bench `workload` | closed |
| Power at the workload, TT | 96 / 388 mW and 101 / 409 mW | 91.4 / 368.0 mW at 1.0625 GHz, 95.0 / 382.9 mW at 1.2 GHz; leakage at SS 2.35 mW a lane, 9.46 mW in all | four sign-off runs (`power`, `goals`), `make report-leakage` | closed |
| Resets of 15 ns at 1.2 GHz | 18 cycles | 19 cycles at 833.333 ps, alone, together, apart and at every offset of an access: 4 of 4 runs pass | `make check-resets` | closed |
| SRAM clock gates | each macro clock pin behind a gate of its own, enabled by its `ce_in` | 16 of 16 in the routed lane; a bypassed gate fails the check | `make check-sram-gates`, `make ci-floorplan` | closed |
| Hold into the SRAM inputs at FF | 0 ps on all 1,184 | +17.8 ps; gate enables +262.2 / +154.4 ps setup (SS), +107.6 ps hold (FF) | `make check-sram-timing` at each grade | closed |
| Clock insertion from the corner pin | at most 595 ps | 426.4 ps (SS), 280.5 ps (FF) | `make check-clock` | closed |
| Skew over both levels | at most 100 ps | 59.5 ps (SS), 49.3 ps (FF) | `make check-clock` | closed |
| Lane clock shares | budgets document, section 4 | SRAM pins ahead 32.8 ps (at most 36), register spread 22.6 ps (at most 30), SRAM lead 17.6 ps at FF (at least 13.5) | `make check-clock` | closed |
| Clock-path transition | at most 80 ps | 62.2 ps in the lane, 68.4 ps at the top (SS) | `make check-clock` | closed |
| Lane utilization | 52% | 52.1% | lane runs (`placement`) | closed |
| Outlines | 30,612 and 146,075 um2 | 30,611 and 146,074 um2 | lane and top runs (`goals`) | closed |
| Plain channels | at most 12 um | 12.00 um | `make ci-floorplan` | closed |
| SLVT share | at most 35% | 10.5% (routed lane), 10.2% (routed block) | `make check-slvt` | closed |
| Static IR drop, lane | 0.7% | 0.62% / 0.70% (0.696%, one node by a tree buffer in a bank channel) | lane runs (`ir`) | closed, no margin at 1.2 GHz |
| Static IR drop, top | 2.3% | 1.09% VDD, 1.44% VSS / 1.14% VDD, 1.50% VSS; own model 1.06% / 1.15% (VDD) with the lane included | top runs (`ir`), `make check-ir` | closed |
| One 2:1 mux before each SRAM input | at most one | one on all 1,184 inputs; 1,024 read bits captured directly | `make check-sram-rule` | closed |
| March C- on the top netlist | under 12,000 cycles | 2,569 cycles at 941.176 and at 833.333 ps, 64 macros pass, a stuck bit raises exactly its flag | `make check-mbist` at each grade | closed |
| Scan chains | 6 a lane, 4 at the top, within 10% | 942/941 and 225/224 flops, 0.1% | `make check-scan` | closed |
| Review hazards planted as faults | each caught | 4 of 4 (lane), 9 of 9 (top), planted by the 1.0625 GHz configurations | lane and top runs (`faults`) | closed |
| Cells | planned 87,203 synthesized and 104,983 routed, measured at NODES = 16 (first estimate about 124,000) | 90,176 synthesized, 108,893 routed | synthesis, layout (specification, section 10) | 3.7% over the planned size |

## Use

The tools the project needs are the sign-off command `signoff`,
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, KLayout,
Verilator and Python 3. The synthesis, layout, simulation and equivalence
tools, their versions and which step each runs are listed in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: `lock` and `design` of all four configurations, benches with coverage and mutants at both levels at 1.2 GHz, the reset runs, the lane flow through global placement at 833.333 ps with its equivalence proof, the early sign-off runs at both grades, floorplan, SLVT and SRAM rule checks |
| `make lane` | lane from RTL to routed GDS and its views, built at `GRADE_PERIOD_PS` (833.333 ps) |
| `make top-final` | top from RTL to routed GDS on the lane's views, with the hold ECO |
| `make top-abstract` | the top's LEF and Liberty for each corner |
| `make check-own` | the project's own netlist simulations and checks (scan, MBIST, X, SRAM rule, SRAM clock gates and their timing, clock tree, flat timing, SLVT share), and the drop model `make check-ir`, at 1.0625 GHz; with `GRADE_SUFFIX=_1200 CHECK_PERIOD_NS=0.833333 CLK_PERIOD_PS=833.333` at 1.2 GHz |
| `make check-resets` | every reset held 19 cycles at 833.333 ps, on a copy of the locked bench's reset runs and on a bench of its own; `make check-resets-negative` must see them fail on a bridge fault and on 18 cycles |
| `make report-leakage` | leakage of the final lane and block netlists at SS |
| `make check-mix` | the workload run's cycles by part and the SRAM clock edges in each (runs/release_1_1.rst, section 3); `GRADE_SUFFIX=_1200` runs it at 833.333 ps |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on all four configurations, one at a time, the project's own checks at each grade, the reset runs and the leakage report |
| `make handoff` | after `make signoff`: GDS, LEF, netlist, Liberty and SPEF for each corner, and a stand-alone SDC for each mode at each grade, of both levels, in `build/handoff` (doc/integration.rst) |

The test command is `make ci`.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its arithmetic, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers, ordering and resets.
- [doc/budgets.rst](doc/budgets.rst): per-lane budgets.
- [doc/integration.rst](doc/integration.rst): hand-off views, timing around the block, BIST and scan stitching.
- [doc/design_review.rst](doc/design_review.rst): review findings and their cover.
- [runs/](runs/): the run table and records.
