..
   ===========================================================================
   top_layout.rst : top level from placement to the merged GDS
   ===========================================================================

=====================
Top layout record
=====================

1 Run
=====

The top was built by ``make top-final`` from synthesis to the merged GDS on
the routed lane views, at commit f88bb39 and four threads. Each stage
leaves its database and a DEF in ``build/udine_lut``. The whole run took about
one minute, of which the clock tree stage took 9 s, global routing 5 s,
detailed routing 3 s and the GDS merge 8 s. The top holds 4,451 placed cells
besides 3,825 taps, 4 lanes and the fill. Of these, 778 are hold buffers.

2 Stages
========

The slack of each stage is given in the next table, as the flow's own repair
saw it in the implementation mode at both corners, except where the table
names a mode.

===========================  ==========  ==========  =============================
Stage                        Setup WNS   Hold WNS    Note
===========================  ==========  ==========  =============================
Placement (ideal clocks)     +135.2 ps   .           test inputs held low
Clock tree, after repair     +11.1 ps    +2.7 ps     358 hold buffers
Register port, capture mode  .           +20.1 ps    from -4.0 ps, 28 hold buffers
Global route, after repair   +37.5 ps    met         overflow 0, 392 hold buffers
===========================  ==========  ==========  =============================

Global routing started with 351 tracks of overflow on 223 edges and ended with
none. Its tightest area is the spine beside the register file, at 72% of what
detailed routing can fill. Detailed routing ended with no violation, on
127,800 um of wire and 37,785 vias (M2 11,675 um, M3 31,555 um, M4 20,684 um,
M5 36,178 um, M6 12,423 um and M7 15,285 um).

3 Final timing
==============

``make top-timing`` times the final layout with extracted wires, each mode at
each corner in a session of its own. Its results for the layout of the run
above are given in the next table. The top was later placed and routed again
and given a hold ECO of its pixel inputs, after which it holds 4,349 placed
cells, 705 of them hold buffers, and ``make top-timing`` gives setup +40.9 ps
and hold +32.0 ps at SS and hold +9.2 ps at FF in func (``runs/top_eco.rst``).

========  ======  =========  ==========  ========
Mode      Corner  Setup WNS  Hold WNS    Failing
========  ======  =========  ==========  ========
func      SS      +50.8 ps   +22.7 ps    0
func      FF      +286.7 ps  +7.9 ps     0
mbist     SS      +50.8 ps   +22.7 ps    0
mbist     FF      +286.7 ps  +7.9 ps     0
shift     SS      +400.3 ps  +22.7 ps    0
shift     FF      +669.4 ps  +7.9 ps     0
capture   SS      +400.3 ps  +22.7 ps    0
capture   FF      +669.4 ps  +7.9 ps     0
========  ======  =========  ==========  ========

4 Causes and fixes
==================

**Register port in test mode.** The implementation mode times the register
port on reg_clk alone, so no repair saw its hold in shift and capture, where
the port is timed on clk against the deeper tree behind the test clock mux.
The first routed layout missed by 4.7 ps at FF (reg_wdata to
request_wdata). ``flow/udine_lut/test_hold.tcl`` now reads the capture
constraints in a session of its own and pads only the register port's paths,
with 20 ps of margin for the routed wires. A margin of 10 ps still left
-0.3 ps after routing, and padding every path of the mode cost 23 ps of
functional setup slack.

**Exceptions of the implementation mode.** Left free, test_mode and scan_en
reach the reg_clk domain's scan flops under its crossing bound, which they
missed by 28 ps on the placed views, and test_mode got an inferred clock
gating check at the mux. The flow drops both after reading the constraints; no sign-off
mode has either path.

**Port buffers.** Setup repair took out the buffers at reg_rst_n, test_mode
and reg_wdata[16], whose loads stand beside the pin, and the electrical check
failed on reg_rst_n. They are put back after the repair and kept.

**Names.** A net named as the buffer that drives it, and a buffer name with
bus brackets, left 14 and then 2 nets without parasitics in the sign-off
extraction. Trunk nets now end in ``_net`` and new names carry no brackets.

5 Open points
=============

The hold repair pads ends that meet hold narrowly, as well as those that miss:
392 buffers at global routing for two ends that missed by 1.2 ps. A margin
just under zero would stop that, at the risk of missing by as much. The
lanes' views changed during this work; the figures hold for the views named
in the clock record, and the flow must be run again on any later ones. The
fakeram has no layout in the kit, so the SRAMs stay empty cells in the GDS.
