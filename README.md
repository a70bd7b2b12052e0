# Udine-LUT

Udine-LUT is a four-lane 3D color lookup engine in ASAP7. Each lane maps one
RGB pixel (16 bits per channel) per clock cycle through a lattice of 16 nodes
per axis at nonuniform breakpoints, with tetrahedral interpolation. At the
specification's 1.0625 GHz the block maps 4.25 Gpixel/s, and the same layout
is signed off at a 1.2 GHz speed grade, 4.8 Gpixel/s. The lane `lut_lane`
holds 16 SRAMs and is hardened once and placed four times; the top
`udine_lut` holds the pixel spine, the register port on its own 200 MHz
clock, the table download engine, the memory BIST controller for all 64
SRAMs and frame and line counts that the host reads to see which frames
arrive and in which format. Scan chains are stitched at both levels, and
both levels carry groups of spare cells for fixes in the metal layers
alone.

![Routed top level: four lanes around the spine](doc/images/udine_lut.png)

The picture is drawn by `make top-picture` from the routed top of release
2.0, and the lane's own picture is `doc/images/lut_lane.png` (`make
lane-picture`). `make spare-pictures` marks the spare groups of each level
in `doc/images/lut_lane_spares.png` and `doc/images/udine_lut_spares.png`.

## Status

Release 2.1 is built and all six configurations pass in the project's
folder, but it is **not yet signed off**: the clean-clone `make signoff` at
one commit and the `--release` runs of the six configurations have not been
run. Release 2.1 is the block's first fix in the metal layers alone. The top
gains the sticky flag `lost` at bit 9 of `DOWNLOAD_STATUS`, set while
`rst_n` is asserted, while MBIST runs, by a commit that the range check
drops and by a served commit that `reg_rst_n` cuts, and cleared only by a
write of one, and the ID reads 0x554C0310 (interface, sections 4.2 to 4.5).
The register bridge is mended at both resets: the host's repeat of a commit
that `reg_rst_n` cut after it was served now shows in `lost`, and the clk
domain's reset reaches the reg_clk side of the handshake through a plain
two-flop synchronizer, so no flop or clock-gate latch there samples it
between edges (interface, sections 6.1 to 6.3). Release 2.0 parts keep both
bridge hazards, and the interface says what their firmware must do.

The change is a patch in `eco/` that make applies to copies of release
2.0's RTL and benches, and the ECO stage (`flow/udine_lut_eco2`) joins 18
spare gates and four spare flops of release 2.0's routed top, ties off the
two resets of the bridge's synchronizer flops and trims the net that fed
them, through M1 to M4 and V1 to V3 alone. Release 2.0's base layers, its
masks from V4 up and its lanes are reused unchanged (runs/eco_2_1.rst). The
stage starts only once the rebuilt top's final DEF has release 2.0's
SHA-256. In the project's folder `udine_lut_eco2` and `udine_lut_eco2_1200`
gave SIGNOFF PASS (31 passed each) with 0 cells added, removed, moved or
resized and 48 nets rewired, every own check passed on the ECO's top at
both grades, and `signoff run --release` then passed on both in the
project's folder (32 passed each). The ECO's picture below marks the used spares and the rerouted
nets between the register-file group (left) and the download and `spine_1`
groups (right); `make eco-picture` draws it from the ECO's final layout.

![Release 2.1 ECO: used spares and rerouted nets](doc/images/udine_lut_eco2.png)

The next table compares the sign-off runs of release 2.0's top with those
of the ECO's top in the project's folder (runs/eco_2_1.rst, section 7).

| Grade | Setup at SS, 2.0 / 2.1 | Hold, 2.0 / 2.1 | Power at TT, 2.0 / 2.1 | Drop, 2.0 / 2.1 |
|---|---|---|---|---|
| 1.0625 GHz | +6.5 / +4.9 ps | +9.4 / +9.4 ps | 369.0 / 369.0 mW | 1.44% / 1.44% |
| 1.2 GHz | +38.9 / +37.3 ps | +9.4 / +9.4 ps | 384.1 / 384.1 mW | 1.50% / 1.50% |

Release 2.0 (commit 74c6307) is **signed off** at both grades. From a
clean clone of that commit, `make signoff` built both levels from the RTL
and gave SIGNOFF PASS on `lut_lane` (29 passed), `lut_lane_1200` (28),
`udine_lut` (30) and `udine_lut_1200` (29), with every own check passing at
both grades, and `signoff run --release` then gave SIGNOFF PASS on each of
the four (runs/release_2_0.rst). The lane was laid out again with its clock
tree held to its shares, after the first layouts of the respin had spread
the lane's registers over 49.1 ps against a share of 30 ps (runs/respin_2_0.rst,
section 8). The lane's registers now spread 17.1 ps and the least SRAM clock
lead is 17.5 ps at FF against at least 13.5 ps (budgets document, section
4), and the lane's flow checks those shares right after its tree is built.

Release 2.0 is the block's next base layout, a respin of both levels for a
new set of masks, on the floorplan, outlines, grades, locked limits and
targets of release 1.3. Its function is release 1.3's: the frame and line
counts (`FRAME_COUNT` at 0x0A, `LINE_LENGTH` at 0x0B, interface, section
4.6) are ordinary RTL of the top, synthesized, placed, clocked by the tree
and stitched into the four top chains, and the ID stays 0x554C0210. The ECO
stage of release 1.3 and its configurations are removed. One RTL fix came
from a new reset run: the MBIST strobes now fall with `bist_sel` when
`mbist_mode` falls mid-test (design review, row P6). Both levels carry
spare groups for fixes in the metal layers alone, 16 in a lane and 8 at the
top (specification, section 8.3), and the lane's supply grid has wider M5
straps and straps at both ends of the bank channel rows (specification,
section 9), which keeps the lane's drop under its goal of 0.63% at both
grades. The lane's tree spends at most 15 ps of skew on data paths, and
the SRAMs in the lane's far corners take their clock through chains of
clock buffers from its clock pin (design review, row P7). The runs that decided the respin are in `runs/respin_2_0.rst`. The
grades are given in the next table, with the figures of release 2.0's
sign-off runs in the clean clone, which equal those of the project's folder.

| Grade | Period | Throughput | Configurations | Power goal, lane / all | Power at TT, lane / all | Setup at SS, lane / top | Hold, lane / top |
|---|---|---|---|---|---|---|---|
| 1.0625 GHz | 941.176 ps | 4.25 Gpixel/s | `lut_lane`, `udine_lut` | 96 / 388 mW | 91.6 / 369.0 mW | +86.2 / +6.5 ps | +11.5 / +9.4 ps |
| 1.2 GHz | 833.333 ps | 4.8 Gpixel/s | `lut_lane_1200`, `udine_lut_1200` | 101 / 409 mW | 95.3 / 384.1 mW | +22.6 / +38.9 ps | +11.5 / +9.4 ps |

| Release | Commit | Change |
|---|---|---|
| 1.0 | d0817d4 | first signed-off release |
| 1.1 | 156fd77 | a clock gate for each SRAM, enabled by its chip enable; 80 ps clock-path transition limit in both constraint sets; flat timing of the top's ports as sign-off times them; clock shares derived again |
| 1.2 | e88fb6c | 1.2 GHz speed grade on the same layout, built at 833.333 ps; the clk period taken from each mode's grade; asynchronous and crossing bounds derived from the synchronizers; reset run at the fast grade; own checks at both grades; skew shares derived again |
| 1.3 | 14cd300 | `FRAME_COUNT` and `LINE_LENGTH`, ID version 2, as an ECO on release 1.2's routed top; reset runs at both grades from random start states |
| 2.0 | 74c6307 | respin of both levels: the counts in the RTL, MBIST strobe fix, spare cells at both levels, stronger lane grid, lane tree held to its skew shares with a stage check, hold rounds on the lane's inputs, reset runs during MBIST and across table commits |
| 2.1 | not released | metal-only ECO on release 2.0's top: `lost` flag at `DOWNLOAD_STATUS[9]` (also set by a served commit that `reg_rst_n` cuts), ID version 3, and the clk reset into the register bridge through a plain two-flop synchronizer, from 18 spare gates and four spare flops on M1 to M4; the lanes and every base layer as in release 2.0 |

A part tells its release by the ID: 0x554C0110 on releases 1.0 to 1.2,
0x554C0210 on releases 1.3 and 2.0, whose parts are told apart by the
chip's own revision, and 0x554C0310 on release 2.1. Each release is rebuilt from a clean clone checked out
at its commit, then `make signoff`; releases 1.1 (156fd77) and 1.0
(d0817d4) sign off 1.0625 GHz alone.

The mutation draws of release 2.0 leave survivors that the locked
testbench cannot reach, and an extra bench does not count in a release run.
The top's draw keeps the SRAM clock gate's test input stuck low, since the
locked testbench never raises `test_mode`, and the extra bench
`tests/benches/sram_clock_gate_tb.sv` catches it. The lane's draw keeps six
at 1.0625 GHz and seven at 1.2 GHz (a table gate's test input, one bit of
the fraction's saturation limit, two BIST write enables and one BIST chip
enable stuck high, an SRAM half enabled on reads of the other half, and at
1.2 GHz one breakpoint bit), none of which the locked testbench's runs
reach. After the release commit the lane configurations took the extra
bench `tests/benches/lane_directed_tb.sv`, which checks every SRAM pin
against the access that the specification allows, the breakpoint edges,
the saturation limit and the table gates in test mode, and catches all
seven (runs/release_2_0.rst, section 4). The `mutants` check passes at every
configuration with or without them. Other limits of the checks stand as in
earlier releases: the sign-off DRC samples a fifth of the windows, SRAM
timing and power rest on the macro's typical-only view, the three corner
SPEFs of each run are equal, and a spare group's region is judged from the
group's mean place with a 10 um rule of the project's own. The top's setup
at 941.176 ps is thin (+6.5 ps on `scan_in[26]` under its crossing bound,
against +31.7 ps in release 1.3) and its hold at FF is +9.4 ps, under
release 1.2's 10.9 ps; the respin did not give either back. On release
2.1's top the same path has +4.9 ps, because the flag's register moves the
mean clock arrival that the port budgets count from, and another register
becomes their reference (doc/integration.rst, section 2). The flag follows
MBIST's running bit, so commits lost while `mbist_mode` stays high after a
test has ended are not recorded (interface, section 4.4). The sign-off DRC
of `udine_lut_eco2` sampled 304 of 1,520 windows, which hold 96% of the
ECO's changed shapes by area (runs/eco_2_1.rst, section 6).

The hand-off views are those of release 2.0, rebuilt by `make signoff` and
then `make handoff HANDOFF_TOP=base` in a clean clone at its commit. In the
project's folder `make handoff` now hands off release 2.1's ECO top, with
its chain and mask lists, for trial use until release 2.1 is signed off. `make handoff` writes a
level's views with a stand-alone SDC for each mode at each grade and its
spare list (doc/integration.rst, section 1).

## RTL freeze

The RTL was frozen at NODES = 16 for release 1.0. The lane fills 52% of
its 172.8 um core (die 174.96 um square), and the top die is 392.04 x
372.60 um, both goals of the locked limits. An RTL change needs a reason
from a report, a review or a failing test, and coverage and mutants run in
CI. Release 1.1 changed the lane's RTL for the reason that release 1.0's
power report gave, and release 1.3 the top's for the camera's firmware,
which must see that each instance receives frames and in which format.
Release 2.0 takes release 1.3's change into the RTL unchanged, and gates
the MBIST controller's strobes with the synchronized `mbist_mode`, for the
reset run that failed (design review, row P6). Built at 833.333 ps,
synthesis gives 22,022 cells a lane and 2,417 at the top; the routed lane
has 25,882 cells and the routed top 5,158, spare cells included and taps,
fill and decap cells aside (specification, section 10).

## Targets and results

Figures come from release 2.0 (commit 74c6307): the layouts that `make
signoff` built in a clean clone, the sign-off runs of that target on the
four configurations and the own checks (`make check-own`) that it ran at
each grade. The routed layouts and the sign-off figures equal those of the
project's folder. Where a figure depends on the grade it is given as
1.0625 GHz / 1.2 GHz. SRAM timing and power rest on the macro's typical-only view, so
every figure that involves an SRAM is an estimate.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV | 941.176 ps / 833.333 ps | lane +86.2 / +22.6 ps, top +6.5 / +38.9 ps at sign-off (top at 941.176 ps on `scan_in[26]` under its crossing bound); flat +6.4 / +22.4 ps | sign-off runs (`slack`), `make check-flat` | closed, thin at the top |
| Hold at SS and FF | 0 ps | lane +11.5 ps, top +9.4 / +9.4 ps at sign-off; flat +31.7 ps at SS, +9.4 ps at FF | sign-off runs (`slack`), `make check-flat` | closed; top under release 1.2's 10.9 ps |
| Modes func, mbist, shift and capture | all closed | setup and hold met in all four at SS, TT and FF | sign-off runs, `make check-flat` | closed |
| Port-to-port latency | at most 17 cycles | 14 cycles | top runs, bench `workload` | closed |
| Throughput | 4.25 / 4.8 Gpixel/s | 4.000 pixels a cycle, 4.25 / 4.8 Gpixel/s | top runs, bench `workload` | closed |
| Power at the workload, TT | 96 / 388 mW and 101 / 409 mW | 91.6 / 369.0 mW at 1.0625 GHz, 95.3 / 384.1 mW at 1.2 GHz; leakage at SS 2.37 mW a lane, 9.52 mW in all | sign-off runs (`power`, `goals`), `make report-leakage` | closed |
| Resets of 15 ns | 16 cycles at 1.0625 GHz, 18 at 1.2 GHz | 50 of 50 runs pass at both grades, MBIST and cut commits included; the bridge fault and 18 cycles fail | `make check-resets`, `make check-resets-negative` | closed |
| SRAM clock gates | each macro clock pin behind a gate of its own, enabled by its `ce_in` | 16 of 16 in the routed lane; a bypassed gate fails the check | `make check-sram-gates` | closed |
| Hold into the SRAM inputs at FF | 0 ps on all 1,184 | +19.6 ps; gate enables +289.2 ps setup (SS), +105.7 ps hold (FF) | `make check-sram-timing` | closed |
| Clock insertion from the corner pin | at most 595 ps | 419.0 ps (SS), 274.2 ps (FF) | `make check-clock` | closed |
| Skew over both levels | at most 100 ps | 53.0 ps (SS), 42.3 ps (FF) | `make check-clock` | closed |
| Lane clock shares | budgets document, section 4 | SRAM pins ahead 31.0 ps (at most 36); register spread 17.1 ps (at most 30); SRAM lead 18.8 ps at SS and 17.5 ps at FF (at least 13.5); the lane's flow checks them on estimated wires once its tree is built | `make check-clock`, the lane's tree stage | closed |
| Clock-path transition | at most 80 ps | 64.5 ps in the lane, 60.1 ps at the top (SS) | `make check-clock` | closed |
| Lane drop goal | 0.63% at both grades | 0.50% / 0.56% | lane runs (`ir`, `goals`) | closed |
| Lane grid resistance | 6% under release 1.3's | worst 0.0560 / 0.0528 ohm (VDD / VSS) against 0.0698 / 0.0731, mean 0.0084 / 0.0078 ohm against 0.0136 | `make check-grid` | closed |
| Static IR drop, top | 2.3% | 1.10% / 1.44% (VDD / VSS) at 1.0625 GHz; own model 0.94% VDD, 0.88% VSS with the lane included | top runs (`ir`), `make check-ir` | closed |
| Spare cells | 16 groups a lane, at least 8 at the top, within 3% of the cells | 16 and 8 groups, 208 of 25,882 (0.80%) and 104 of 5,158 cells (2.02%), every input tied, outputs open, flops on the tree and off the chains | `make check-spares`, `make ci-spares` | closed |
| Lane utilization | 52% | 52.5% with the spares | lane runs (`placement`) | closed |
| Outlines | 30,612 and 146,075 um2 | 30,611 and 146,074 um2 | lane and top runs (`goals`) | closed |
| SLVT share | at most 35% | 12.3% (routed lane), 11.8% (routed block) | `make check-slvt` | closed |
| One 2:1 mux before each SRAM input | at most one | one on all 1,184 inputs | `make check-sram-rule` | closed |
| March C- on the top netlist | under 12,000 cycles | 2,569 cycles, 64 macros pass, a stuck bit raises exactly its flag | `make check-mbist` | closed |
| Scan chains | 6 a lane, 4 at the top, within 10% | 942/941 and 244/243/243/243 flops, spares off the chains | `make check-scan`, `make check-spares` | closed |
| Review hazards planted as faults | each caught | 4 of 4 (lane), 13 of 13 (top, the four of the counts among them) | lane and top runs (`faults`) | closed |
| Cells | planned 87,203 synthesized and 104,983 routed, measured at NODES = 16 (first estimate about 124,000) | 90,505 synthesized, 107,750 routed without spares, 108,686 with them | synthesis, layout (specification, section 10) | 2.6% over the planned size without spares |

## Use

The tools the project needs are the sign-off command `signoff`,
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, KLayout,
Verilator and Python 3. The synthesis, layout, simulation and equivalence
tools, their versions and which step each runs are listed in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command, its steps side by side on eight processors: `lock` and `design` of both levels, benches with coverage and mutants at 1.2 GHz, `lock`, `design`, bench, coverage and mutants of both ECO configurations on the patched copy, one reset run of each kind at 1.2 GHz on release 2.0's RTL and on the patched copy and the bad cases of both, the lane flow through global placement at 833.333 ps with its equivalence proof, the early sign-off runs at both grades on the placed lane and on the top's synthesis against views of the placed lane, the floorplan, spare-cell (with two injected faults), SLVT and SRAM rule checks; 25 steps in about 17 minutes on a clean clone (runs/index.rst, section 2) |
| `make lane` | lane from RTL to routed GDS with its spare groups, the hold round of its input paths (`lane-eco`) and its views, built at `GRADE_PERIOD_PS` (833.333 ps) |
| `make top-final` | top from RTL to routed GDS on the lane's views, with its spare groups and the hold rounds of its port paths |
| `make top-abstract` | the top's LEF and Liberty for each corner |
| `make check-own` | the project's own netlist simulations and checks (scan, MBIST, X, SRAM rule, SRAM clock gates and their timing, clock tree, flat timing, SLVT share, spare cells), and the drop model `make check-ir`, at 1.0625 GHz; with `GRADE_SUFFIX=_1200 CHECK_PERIOD_NS=0.833333 CLK_PERIOD_PS=833.333` at 1.2 GHz |
| `make check-spares` | each level's spare list against its final layout (specification, section 8.3); `make ci-spares` runs it on the placed lane and sees it fail on an open input and a missing group |
| `make check-grid` | the lane grid's resistance from its M6 pins to the rails under a uniform load, against limits 6% below release 1.3's grid (specification, section 9) |
| `make check-resets` | the reset runs on the RTL at both grades (specification, section 5.5); `make check-resets-negative` must see them fail on a bridge fault and on 18 cycles at 833.333 ps |
| `make report-leakage` | leakage of the final lane and block netlists at SS |
| `make check-mix` | the workload run's cycles by part and the SRAM clock edges in each (runs/release_1_1.rst, section 3); `GRADE_SUFFIX=_1200` runs it at 833.333 ps |
| `make spare-pictures` | both levels' final layouts with the spare cells highlighted |
| `make eco-final` | release 2.1's ECO on release 2.0's routed top: `eco-src` (patched copies of the RTL and benches), `eco-start` (stops unless the rebuilt top's DEF has release 2.0's SHA-256), `eco-patch`, `eco-route` and the final views under `build/udine_lut_eco2`; `make eco-timing`, `eco-masks` and `eco-picture` give its path table, changed masks and picture (runs/eco_2_1.rst) |
| `make check-resets-eco2` | the reset runs on the patched copy at both grades, with the runs of the lost flag; `make check-resets-eco2-negative` must see them fail |
| `make signoff` | every level from a clean checkout to GDS and the ECO on the top, then the sign-off command on `lut_lane`, `lut_lane_1200`, `udine_lut`, `udine_lut_1200`, `udine_lut_eco2` and `udine_lut_eco2_1200`, one at a time, the project's own checks on both tops at each grade, both sets of reset runs and the leakage reports |
| `make handoff` | after `make signoff`: GDS, LEF, netlist, spare list, Liberty and SPEF for each corner, and a stand-alone SDC for each mode at each grade, of the lane and the top, in `build/handoff` (doc/integration.rst); the top is release 2.1's ECO top with its chain and mask lists, or release 2.0's with `HANDOFF_TOP=base` |

The test command is `make ci`.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its arithmetic, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers, ordering and resets.
- [doc/budgets.rst](doc/budgets.rst): per-lane budgets.
- [doc/integration.rst](doc/integration.rst): hand-off views, timing around the block, BIST and scan stitching.
- [doc/design_review.rst](doc/design_review.rst): review findings and their cover.
- [runs/](runs/): the run table and records.
