# Udine-LUT

Udine-LUT is a four-lane 3D color lookup engine in ASAP7. Each lane maps one
RGB pixel (16 bits per channel) per cycle of a 1.0625 GHz clock through a
lattice of 16 nodes per axis at nonuniform breakpoints, with tetrahedral
interpolation, so the block maps 4.25 Gpixel/s. The lane `lut_lane` holds 16
SRAMs and is hardened once and placed four times; the top `udine_lut` holds
the pixel spine, the register port on its own 200 MHz clock, the table
download engine and the memory BIST controller for all 64 SRAMs. Scan chains
are stitched at both levels.

![Routed top level: four lanes around the spine](doc/images/udine_lut.png)

The picture is drawn by `make top-picture` from the routed top of release
1.1. The lane's own picture is `doc/images/lut_lane.png` (`make
lane-picture`).

## Status

Release 1.1 is commit 156fd77, and the design is **signed off** at both
levels. From a clean clone of that commit with an empty `HOME`, `make
signoff` rebuilt the lane and the top from the RTL to GDS in 39 minutes at
four threads, and the sign-off command gave SIGNOFF PASS for `lut_lane` and
for `udine_lut`, with every own check of `make check-own` passing. Then
`signoff run --release` at each level, each in a folder of its own, gave
SIGNOFF PASS at both levels. The clone has no locked limits beside it, so
its `lock` check reads not applicable; in the project's folder both
configurations pass `lock`. The release record (`runs/release_1_1.rst`) gives
the runs, their figures beside release 1.0's, the workload run's mix and
what was not run.

Release 1.1 gates each SRAM's clock with its chip enable, so a bubble clocks
no SRAM and a valid beat clocks one of each bank's pair. Power at TT over the
workload run fell from 116.6 to 90.8 mW a lane and from 468.6 to 365.3 mW in
all, under the release's goals of 96 and 388 mW. The function, the ports,
the latency of 14 cycles and the floorplan are unchanged, and the locked
testbench of release 1.0 judged the change.

| Release | Commit | Change |
|---|---|---|
| 1.0 | d0817d4 | first signed-off release |
| 1.1 | 156fd77 | a clock gate for each SRAM, enabled by its chip enable; 80 ps clock-path transition limit in both constraint sets; flat timing of the top's ports as sign-off times them; clock shares derived again |

Release 1.0 is rebuilt from a clean clone checked out at its commit
(`git checkout d0817d4`), then `make signoff`.

One row stands in `tb/pending`: a mutant of the new gate logic (the gate's
test input stuck low) that the locked testbench cannot reach, since it never
raises `test_mode`. The extra bench `tests/benches/sram_clock_gate_tb.sv`
catches it, but an extra bench does not count in a release run.

The hand-off views of both levels are built by `make handoff` after `make
signoff` (doc/integration.rst, section 1).

## RTL freeze

The RTL was frozen at NODES = 16 for release 1.0. The lane fills 52.1% of
its 172.8 um core (die 174.96 um square), and the top die is 392.04 x
372.60 um, both goals of the locked limits. Release 1.1 changes the RTL for
the reason that release 1.0's power report gave: the SRAMs' clock pins took
most of their power whether or not they were enabled (specification,
sections 4.6 and 11). Synthesis gives 21,048 cells a lane and 2,090 at the
top; the routed lane has 25,027 cells and the routed top 4,452, taps, fill
and decap cells aside (specification, section 10). An RTL change needs a
reason from a report, a review or a failing test, and coverage and mutants
run in CI.

## Targets and results

Figures come from release 1.1 (commit 156fd77): the layouts that `make
signoff` built in the clean clone, the sign-off runs of that target at both
levels (lane run, top run), and the own checks that it ran after them. The
last but one column names the run. SRAM timing and power rest on the macro's
typical-only view, so every figure that involves an SRAM is an estimate.

| Target | Limit | Measured | Run of release 1.1 | State |
|---|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV | 941.176 ps | lane +23.2 ps, top +32.4 ps at sign-off; flat +22.5 ps inside the lanes, +31.8 ps from the top's ports (func, mbist) | lane and top runs (`slack`), `make check-flat` | closed |
| Hold at SS and FF | 0 ps | lane +12.6 ps, top +10.8 ps at sign-off; flat +26.1 ps at SS, +10.2 ps at FF | lane and top runs (`slack`), `make check-flat` | closed |
| Register clock, asynchronous | 5 ns | met | top run (`slack`) | closed |
| Modes func, mbist, shift and capture | all closed | setup and hold met in all four at SS, TT and FF | lane and top runs, `make check-flat` | closed |
| Pixel input delay | 376 ps | met, budgets from the mean arrival | top run (`slack`, `clocks`) | closed |
| Pixel output delay | 470 ps | met | top run (`slack`) | closed |
| Port-to-port latency | at most 17 cycles | 14 cycles | top run, bench `workload` | closed |
| Throughput | 4.25 Gpixel/s | 4.000 pixels a cycle, 4.25 Gpixel/s | top run, bench `workload` | closed |
| Power at the workload, TT | at most 96 mW a lane, 388 mW in all | 90.8 mW a lane, 365.3 mW in all | lane and top runs (`power`, `goals`) | closed |
| SRAM clock gates | each macro clock pin behind a gate of its own, enabled by its `ce_in` | 16 of 16 in the routed lane; a bypassed gate fails the check | `make check-sram-gates`, `make ci-floorplan` | closed |
| Hold into the SRAM inputs at FF | 0 ps on all 1,184 | +18.8 ps; gate enables +204.6 ps setup (SS), +118.2 ps hold (FF) | `make check-sram-timing` | closed |
| Clock insertion from the corner pin | at most 595 ps | 430.5 ps (SS), 285.3 ps (FF) | `make check-clock` | closed |
| Skew over both levels | at most 100 ps | 65.9 ps (SS), 54.6 ps (FF) | `make check-clock` | closed |
| Lane clock shares | budgets document, section 4 | SRAM pins ahead 28.1 ps (at most 32), register spread 36.8 ps (at most 40), SRAM lead 18.8 ps at FF (at least 13.5) | `make check-clock` | closed |
| Clock-path transition | at most 80 ps | 67.9 ps in the lane, 68.6 ps at the top (SS) | `make check-clock` | closed |
| Lane utilization | 52% | 52.1% | lane run (`placement`) | closed |
| Outlines | 30,612 and 146,075 um2 | 30,611 and 146,074 um2 | lane and top runs (`goals`) | closed |
| Plain channels | at most 12 um | 12.00 um | `make ci-floorplan` | closed |
| SLVT share | at most 35% | 12.5% (routed lane), 12.1% (routed block) | `checks/slvt_share.py` on the final netlists | closed |
| Static IR drop, lane | 0.7% | 0.60% | lane run (`ir`) | closed |
| Static IR drop, top | 2.3% | 1.09% VDD, 1.43% VSS; own model 1.04% VDD, 0.97% VSS with the lane included | top run (`ir`), `make check-ir` | closed |
| One 2:1 mux before each SRAM input | at most one | one on all 1,184 inputs; 1,024 read bits captured directly | `make check-sram-rule` | closed |
| March C- on the top netlist | under 12,000 cycles | 2,569 cycles, 64 macros pass, a stuck bit raises exactly its flag | `make check-mbist` | closed |
| Scan chains | 6 a lane, 4 at the top, within 10% | 942/941 and 225/224 flops, 0.1% | `make check-scan` | closed |
| Review hazards planted as faults | each caught | 4 of 4 (lane), 9 of 9 (top) | lane and top runs (`faults`) | closed |
| Cells | planned 87,203 synthesized and 104,983 routed, measured at NODES = 16 (first estimate about 124,000) | 86,282 synthesized, 104,560 routed | synthesis, layout (specification, section 10) | 0.4% under the planned size |

## Use

The tools the project needs are the sign-off command `signoff`,
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, KLayout,
Verilator and Python 3. The synthesis, layout, simulation and equivalence
tools, their versions and which step each runs are listed in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: benches with coverage and mutants at both levels, the lane flow through global placement with its equivalence proof, the early sign-off runs, floorplan, SLVT and SRAM rule checks |
| `make lane` | lane from RTL to routed GDS and its views |
| `make top-final` | top from RTL to routed GDS on the lane's views, with the hold ECO |
| `make top-abstract` | the top's LEF and Liberty for each corner |
| `make check-own` | the project's own netlist simulations and checks (scan, MBIST, X, SRAM rule, SRAM clock gates and their timing, clock tree, flat timing), and the drop model `make check-ir` |
| `make check-mix` | the workload run's cycles by part and the SRAM clock edges in each (runs/release_1_1.rst, section 3) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command at both levels and the project's own checks |
| `make handoff` | after `make signoff`: GDS, LEF, netlist, Liberty and SPEF for each corner, and a stand-alone SDC for each mode, of both levels, in `build/handoff` (doc/integration.rst) |

The test command is `make ci`.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its arithmetic, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers, ordering and resets.
- [doc/budgets.rst](doc/budgets.rst): per-lane budgets.
- [doc/integration.rst](doc/integration.rst): hand-off views, timing around the block, BIST and scan stitching.
- [doc/design_review.rst](doc/design_review.rst): review findings and their cover.
- [runs/](runs/): the run table and records.
