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

The picture is drawn by `make top-picture` from the routed top. The lane's own
picture is `doc/images/lut_lane.png` (`make lane-picture`).

## Status

The design is **not signed off**. The lane `lut_lane` gives SIGNOFF PASS in
a whole run of the sign-off command, and the top `udine_lut` gives SIGNOFF
OPEN, with 29 checks passed and the static drop open (`runs/top_signoff.rst`).
The drop analysis of the sign-off command loads each lane at one node at its
centre, so that node reads 3.23% against the top's 2.3% while no other node
of the die exceeds 0.87%. That item stands in `signoff/pending` with a reason
that starts with 'tool:'. In its place the project's own model of the top
grid, `make check-ir`, spreads each lane's power over its supply pins and
reads 1.45% on VDD and 1.32% on VSS with the lane's own drop included. The
model is a simplified grid of M6 to M9 and was not compared with the
sign-off analysis on a common case. Flat timing across both levels meets
setup and hold in all four modes at SS and FF after a hold ECO on the routed
top (`runs/top_eco.rst`).

`make signoff` on a fresh clone at commit 316bd09 rebuilt both levels from
the sources to GDS in 33 minutes with the sign-off runs and the own checks
(four threads), and gave the same verdicts and figures, the drop included.

## RTL freeze

The RTL is frozen at NODES = 16 from the commit that adds this section. The
frozen lane fills 52.1% of its 172.8 um core (die 174.96 um square), and the
top die is 392.04 x 372.60 um. Synthesis gives 21,279 cells a lane and 2,087
at the top; the routed lane has 25,092 cells and the routed top 4,349,
taps and fill aside (specification, section 10). From here on an RTL change needs a reason from
a report, a review or a failing test, and coverage and mutants run in CI.

## Targets and results

Figures come from the runs named in the last column, on the RTL of this
commit and the layouts that `make lane-final` and `make top-final` build
from it. SRAM timing and power rest on the macro's typical-only view, so
every figure that involves an SRAM is an estimate.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV | 941.176 ps | setup +18.4 ps flat (func, mbist); lane +24.6 ps, top +37.2 ps at sign-off | `make check-flat`, sign-off timing | closed |
| Hold at SS and FF | 0 ps | flat +14.8 ps at SS, +11.5 ps at FF; lane +8.3 ps, top +10.3 ps at sign-off | `make check-flat`, sign-off timing | closed |
| Register clock, asynchronous | 5 ns | met in the top's timing group | sign-off timing | closed |
| Modes func, mbist, shift and capture | all closed | setup and hold met in all four | `make check-flat`, sign-off timing | closed |
| Pixel input delay | 376 ps | met at the top's sign-off (budgets from the mean arrival) | sign-off timing | closed |
| Pixel output delay | 470 ps | met at the top's sign-off | sign-off timing | closed |
| Port-to-port latency | at most 17 cycles | 14 cycles | bench `workload` | closed |
| Throughput | 4.25 Gpixel/s | 4.000 pixels a cycle, 4.25 Gpixel/s | bench `workload` | closed |
| Clock insertion from the corner pin | at most 595 ps | 417.5 ps (SS), 276.5 ps (FF) | `make check-clock` | closed |
| Skew over both levels | at most 100 ps | 70.7 ps (SS), 49.7 ps (FF) | `make check-clock` | closed |
| Lane utilization | 52% | 52.1% | lane sign-off `placement` | closed |
| Plain channels | at most 12 um | 12.00 um | `make ci-floorplan` | closed |
| SLVT share | at most 35% | 11.5% (lane), 11.1% (whole block) | `checks/slvt_share.py` | closed |
| Static IR drop, lane | 0.7% | 0.63% | lane sign-off `ir` | closed |
| Static IR drop, top | 2.3% | sign-off 2.43% VDD, 3.23% VSS with each lane at one node; own model 1.45% VDD, 1.32% VSS with the lanes' power over their pins | sign-off `ir`, `make check-ir` | open (tool) |
| One 2:1 mux before each SRAM input | at most one | one on all 1,184 inputs; 1,024 read bits captured directly | `make check-sram-rule` | closed |
| March C- on the top netlist | under 12,000 cycles | 2,569 cycles, 64 macros pass, a stuck bit raises exactly its flag | `make check-mbist` | closed |
| Scan chains | 6 a lane, 4 at the top, within 10% | 942/941 and 225/224 flops, 0.1% | `make check-scan`, `make ci-floorplan` | closed |
| Cells | about 124,000 | 87,203 synthesized, 104,717 routed | synthesis, layout | below plan |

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
| `make top-abstract` | the top's hand-off LEF, Liberty for each corner, and SDC (doc/integration.rst) |
| `make check-own` | the project's own netlist simulations and checks, and the drop model `make check-ir` |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command at both levels and the project's own checks |

The test command is `make ci`.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its arithmetic, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers, ordering and resets.
- [doc/budgets.rst](doc/budgets.rst): per-lane budgets.
- [doc/design_review.rst](doc/design_review.rst): review findings and their cover.
- [runs/](runs/): the run table and records.
