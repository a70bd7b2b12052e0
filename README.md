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
1.0. The lane's own
picture is `doc/images/lut_lane.png` (`make lane-picture`).

## Status

Release 1.0 is commit d0817d4, and the design is **signed off** at both
levels. From a clean clone of that commit with an empty `HOME`, `make
signoff` rebuilt the lane and the top from the RTL to GDS in 47 minutes at
four threads, and the sign-off command gave SIGNOFF PASS for `lut_lane` and
for `udine_lut`. Every own check of `make check-own` passed after it. Then
`signoff run --release` at each level, each in a folder of its own, gave
SIGNOFF PASS at both levels, with nothing open. The clone has no locked limits beside it, so its `lock`
check reads not applicable; in the project's folder both configurations pass
`lock`. The release record (`runs/release_1_0.rst`) gives the runs, their
figures and what was not run, and `signoff/pending` is gone, since nothing
is open.

The top's static drop, open before this release, was traced in the sign-off
analysis's current file to the way it loads a hardened block: each lane's
current enters at the midpoint of each of its thin M6 supply pins, and
flowed up to 4.4 um along the pin to the top's next via. The top's M7 straps
now stand every 2 um on each rail, and the analysis reads 1.39% on VDD and
1.84% on VSS against 2.3% (`runs/top_ir.rst`). `make check-ir`, calibrated
on that analysis to within 3%, reads 1.23% and 1.10% with each SRAM's power
over its footprint.

The hand-off views of both levels are built by `make handoff` after `make
signoff` (doc/integration.rst, section 1).

## RTL freeze

The RTL is frozen at NODES = 16 from the commit that adds this section. The
frozen lane fills 52.1% of its 172.8 um core (die 174.96 um square), and the
top die is 392.04 x 372.60 um, both now goals of the locked limits.
Synthesis gives 21,279 cells a lane and 2,087 at the top; the routed lane has
25,092 cells and the routed top 4,615, taps, fill and decap cells aside
(specification, section 10). From here on an RTL change needs a reason from
a report, a review or a failing test, and coverage and mutants run in CI.

## Targets and results

Figures come from release 1.0 (commit d0817d4): the layouts that `make
signoff` built in the clean clone, the sign-off runs of that target at both
levels (lane run, top run), and the own checks that it ran after them. The
last but one column names the run. SRAM timing and power rest on the macro's
typical-only view, so every figure that involves an SRAM is an estimate.

| Target | Limit | Measured | Run of release 1.0 | State |
|---|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV | 941.176 ps | setup +24.3 ps flat (func, mbist); lane +24.6 ps, top +17.3 ps at sign-off | `make check-flat`, lane and top runs (`slack`) | closed |
| Hold at SS and FF | 0 ps | flat +21.6 ps at SS, +11.1 ps at FF; lane +8.3 ps, top +5.5 ps at sign-off | `make check-flat`, lane and top runs (`slack`) | closed |
| Register clock, asynchronous | 5 ns | met | top run (`slack`) | closed |
| Modes func, mbist, shift and capture | all closed | setup and hold met in all four at SS, TT and FF | `make check-flat`, lane and top runs | closed |
| Pixel input delay | 376 ps | met, budgets from the mean arrival | top run (`slack`, `clocks`) | closed |
| Pixel output delay | 470 ps | met | top run (`slack`) | closed |
| Port-to-port latency | at most 17 cycles | 14 cycles | top run, bench `workload` | closed |
| Throughput | 4.25 Gpixel/s | 4.000 pixels a cycle, 4.25 Gpixel/s | top run, bench `workload` | closed |
| Clock insertion from the corner pin | at most 595 ps | 424.7 ps (SS), 283.6 ps (FF) | `make check-clock` | closed |
| Skew over both levels | at most 100 ps | 66.6 ps (SS), 49.5 ps (FF) | `make check-clock` | closed |
| Lane clock shares | budgets document, section 4 | register spread 42.1 ps (at most 48), SRAM lead 14.2 ps at FF (at least 13.5) | `make check-clock` | closed |
| Lane utilization | 52% | 52.1% | lane run (`placement`) | closed |
| Outlines | 30,612 and 146,075 um2 | 30,611 and 146,074 um2 | lane and top runs (`goals`) | closed |
| Plain channels | at most 12 um | 12.00 um | `make ci-floorplan` | closed |
| SLVT share | at most 35% | 11.3% (routed lane), 10.9% (routed block) | `checks/slvt_share.py` on the release's final DEF and netlists | closed |
| Static IR drop, lane | 0.7% | 0.63% | lane run (`ir`) | closed |
| Static IR drop, top | 2.3% | 1.39% VDD, 1.84% VSS; own model 1.23% VDD, 1.10% VSS with the lane included | top run (`ir`), `make check-ir` | closed |
| Power at the workload, TT | none | 116.6 mW a lane, 468.6 mW in all | lane and top runs (`power`) | recorded |
| One 2:1 mux before each SRAM input | at most one | one on all 1,184 inputs; 1,024 read bits captured directly | `make check-sram-rule` | closed |
| March C- on the top netlist | under 12,000 cycles | 2,569 cycles, 64 macros pass, a stuck bit raises exactly its flag | `make check-mbist` | closed |
| Scan chains | 6 a lane, 4 at the top, within 10% | 942/941 and 225/224 flops, 0.1% | `make check-scan` | closed |
| Review hazards planted as faults | each caught | 4 of 4 (lane), 9 of 9 (top) | lane and top runs (`faults`) | closed |
| Cells | about 124,000 | 87,203 synthesized, 104,983 routed | synthesis, layout | below plan |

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
| `make check-own` | the project's own netlist simulations and checks, and the drop model `make check-ir` |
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
