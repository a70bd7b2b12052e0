..
   ===========================================================================
   integration.rst : hand-off views, test stitching and chip integration
   ===========================================================================

============================
Udine-LUT integration notes
============================

1 Hand-off views
================

1.1 Database and files
----------------------

Release 2.1 is delivered as the routed top ``udine_lut`` after its metal-only
ECO, with the routed lane ``lut_lane`` of release 2.0 inside it four times.
The top is the ECO's database (flow variant ``eco2``), which is built on
release 2.0's routed top: its final database ``6_final.odb``, its final views
in ``build/udine_lut_eco2/final`` and the extraction of its sign-off run
``udine_lut_eco2``. The lane's views are those of release 2.0, taken from its
final layout (``build/lut_lane/final``) and its sign-off run ``lut_lane``.
The ECO changes no port, so the level keeps the name ``udine_lut``, its LEF
is equal to release 2.0's and its Liberty views carry the same arcs.

``make handoff`` gathers the views of both levels in ``build/handoff/LEVEL``,
where LEVEL is ``lut_lane`` or ``udine_lut``, and lists every file there in
``MANIFEST.txt`` with its size and SHA-256. Each view is rebuilt by make from
the committed sources, and none is committed. The files of a level are given
in the next table with the make target that builds each one's source and the
step that produces it. MODE is ``func``, ``mbist``, ``shift`` or
``capture``.

=============================  ===================  ===============================================
File                           Made by              Source
=============================  ===================  ===============================================
``lut_lane.gds``               ``lane-final``       final stage of the router, streamed by KLayout
``udine_lut.gds``              ``eco-final``        final stage of the ECO, merged with the lane's
                                                    layout
``LEVEL.v``                    ``lane-final``,      final netlist of the router or of the ECO
                               ``eco-final``
``LEVEL.lef``                  ``lane-abstract``,   abstract of the final database
                               ``eco-abstract``
``LEVEL_{ss,tt,ff}.lib``       ``lane-abstract``,   timing model, written in one session a corner
                               ``eco-abstract``
``LEVEL_{ss,tt,ff}.spef``      ``signoff``          extraction of the sign-off run ``lut_lane``
                                                    or ``udine_lut_eco2``
``LEVEL_MODE.sdc``             ``handoff``          SDC writer on the final database, 941.176 ps
``LEVEL_1200_MODE.sdc``        ``handoff``          SDC writer on the final database, 833.333 ps
``LEVEL_spares.txt``           ``lane-final``,      spare list of the final database, written by
                               ``eco-final``        ``flow/common/spare_list.tcl`` for the lane and
                                                    by ``flow/udine_lut_eco2/spare_list.py`` for
                                                    the top
``udine_lut_scan_chains.txt``  ``eco-patch``        chain file of the ECO's top (section 5.2)
``udine_lut_masks.txt``        ``eco-masks``        masks that differ from release 2.0's top
                                                    (section 1.4)
``MANIFEST.txt``               ``handoff``          top, layout, sign-off run, masks, spares and
                                                    chains, and the size and SHA-256 of every file
                                                    above
=============================  ===================  ===============================================

``eco-abstract`` is a step of ``make handoff``. It writes the top's LEF and
Liberty views from the ECO's final database into
``build/udine_lut_eco2/abstract``, in the same way as ``top-abstract`` writes
those of release 2.0.

The spare list (``lut_lane_spares.txt`` or ``udine_lut_spares.txt``) holds
one line for each spare cell of the level, with the columns in the next
table. Section 6 gives their use.

==============  ==============================================================
Column          Content
==============  ==============================================================
instance        instance name, ``spare_GROUP_ROLE``
group           spare group (specification, section 8.3)
region          ``channel`` for a bank channel, ``spine`` for the top's spine,
                or the unit that the group lies beside
function        ``flop``, ``inv``, ``buf``, ``nand2``, ``nor2``, ``ao21``,
                ``oa21``, ``xor2`` or ``tie``
master          library cell
x_um, y_um      lower-left corner of the cell in um
orient          orientation of the cell
dont_touch      1 for the gates and the tie cell, 0 for the flops
layers          the layers a metal-only fix may use at the level
use             the net that the cell drives after the ECO, or ``-`` for a
                spare still unused (top of release 2.1 only)
==============  ==============================================================

Before a file of the ECO's top is copied, ``flow/handoff/check_eco.py``
checks the three lists of the ECO against the hand-off netlist. The mask
list must compare the top's own GDS with release 2.0's and change no layer
outside the top's metal-only set, M1 to M7 and V1 to V6 (specification,
section 8.3). Every scan flop of the netlist must lie on exactly one chain of
the chain file or be a spare that the spare list gives as unused, and each
chain's length and parities must match its positions. The spare list must
carry the ``use`` column and at least one used spare. The manifest repeats
the changed masks, the count of used spares, the chain lengths and the chain
ends.

1.2 Liberty, SPEF and SDC
-------------------------

Each Liberty view is written in a session with its own corner alone, in the
``func`` mode at the 1.2 GHz grade (833.333 ps), from the constraints without
their ``set_driving_cell`` lines, on the flow's own extraction of the routed
level. With several corners in one session, every view would take the slow
corner's clock-to-output, which hides hold at the chip. The arcs do not
depend on the period. One view serves both grades as long as the minimum
period of ``clk`` in the top's slow view lies below 833.333 ps. It was 668.4
ps in the view of release 1.2, 768.2 ps in that of release 1.3, 742.0 ps in
that of release 2.0 and 746.5 ps in the view that ``eco-abstract`` wrote on
release 2.1's top. Section 3 gives the arcs that the top's views carry and
the exceptions that they leave to the chip.

The SPEF files are copies of the extraction that the level's last whole
sign-off run (``make signoff``, report in ``build/signoff/lut_lane`` and
``build/signoff/udine_lut_eco2``) made for each corner and judged its timing
on. ``make handoff`` never starts a sign-off run. It stops and asks for
``make signoff`` when the report is missing, when it is a run of another
configuration, when its verdict is not SIGNOFF PASS, or when its list of
inputs does not hold the hash of the level's final DEF, and it then copies
nothing of that level. A run of the top's configuration limited with
``--only`` can be named with ``HANDOFF_SIGNOFF=FOLDER`` and
``HANDOFF_VERDICTS=PARTIAL`` for a trial hand-off, whose manifest then gives
that verdict. A change of the top or of the run named redoes the check and
every copy of the level. The manifest names the final DEF with its SHA-256,
the run with its verdict, and the SHA-256 of the run's report. The run
extracts the slow corner with maximum and the fast corner with minimum RC,
but the kit has one set of extraction rules, so the three files hold the
same values. The flow's own SPEF, on which the Liberty views were written, is
not handed off.

Each SDC is written by a session of the router that reads the final database
with the sign-off SPEF of the slow corner, marks the clock tree as built,
selects the mode and the grade's ``clk`` period (``CLK_PERIOD_PS``), reads the
level's constraints (``constraints/LEVEL.sdc``) and writes them back. Each
mode is written at both grades: ``LEVEL_MODE.sdc`` at 1.0625 GHz and
``LEVEL_1200_MODE.sdc`` at 1.2 GHz. Shift and capture run at 100 MHz at either
grade, so their two files are equal. The written file sources no helper and
reads no environment variable. Clocks are propagated, and every port delay is
a number counted from the clock pin of the register nearest the mean clock
arrival, which ``-reference_pin`` names (budgets document, section 2.1). A
reference pin is a leaf pin of the netlist, so an SDC holds only with the
netlist of the same build. The registers whose clock pins the top's port
delays count from in the ``func`` and ``mbist`` SDCs that ``make handoff``
wrote for each release are given in the next table.

=======  ==================================  ==================================
Release  ``clk``                             ``reg_clk``
=======  ==================================  ==================================
1.2      ``pix_out_data[149]``               ``u_bridge_host.reg_rdata[14]``
1.3      ``u_mbist.bist_addr[5]``            ``u_bridge_host.reg_rdata[14]``
2.0      ``pix_out_data[148]``               ``u_bridge_host.reg_rdata[21]``
2.1      ``pix_out_data[102]``               ``u_bridge_host.reg_rdata[21]``
=======  ==================================  ==================================

In the ``shift`` and ``capture`` SDCs every port delay counts from ``clk``,
at ``u_download.g_entry[0].word[39]`` in release 2.0 and at
``u_download.g_entry[2].word[36]`` in release 2.1. Release 1.3's 74
registers moved the mean arrival of ``clk``, and release 2.0 built both
levels again. Release 2.1 keeps every cell of release 2.0, but its new wires
move the mean arrival by 0.1 ps (section 2), which is enough to change the
nearest register. The delays of the two releases are equal, and an SDC of
one release must still be used only with the netlist of the same release.

The ``func`` and ``mbist`` files are equal. The lane's SDC derates the SRAM
by its library cell ``fakeram_256x64/fakeram_256x64``, so it must be read
with the SRAM's Liberty loaded.

Before it is copied, each SDC must name no path of the build machine
(``/opt``, ``/work`` or ``/var``), hold no ``source`` line and no environment
variable, and be read without a warning or an error by a fresh session that
loads only the kit's slow Liberty, the lane's slow view at the top, and the
hand-off netlist. ``make handoff-check-sdc HANDOFF_CHECK_LEVEL=LEVEL
HANDOFF_CHECK_SDC=FILE`` runs the same check on any SDC.

The SRAM ``fakeram_256x64`` has no layout in the kit, so it is an empty cell
in the GDS, and its Liberty has a typical view only. Timing and power figures
that involve it are estimates.

1.3 Releases
------------

Release 2.0 (commit 74c6307) is the signed-off base layout. Release 2.1 is a
metal-only ECO on release 2.0's routed top, and its hand-off replaces that of
release 2.0 once both of its configurations give SIGNOFF PASS. Each release
is rebuilt from a clean clone at its own commit, as the next table gives, and
``make handoff`` is run after ``make signoff`` in each.

=======  ===========================================  ================================================
Release  Top handed off                               Rebuilt by
=======  ===========================================  ================================================
2.1      ECO top (flow variant ``eco2``) on the       clean clone at its release commit, then
         routed top of release 2.0, with the lane     ``make signoff``, which builds release 2.0's
         of release 2.0                               top and applies the ECO
2.0      routed top of release 2.0 with the routed    clean clone at 74c6307, then ``make signoff``
         lane of release 2.0
1.3      ECO top (flow variant ``eco1``) on the       clean clone at 14cd300, then ``make signoff``,
         routed top of release 1.2, with the lane     which builds release 1.2's top and applies the
         of release 1.2                               ECO
1.2      routed top of release 1.2 (flow variant      clean clone at e88fb6c, then ``make signoff``
         ``base``)
1.1      routed top of release 1.1                    clean clone at 156fd77, then ``make signoff``
1.0      routed top of release 1.0                    clean clone at d0817d4, then ``make signoff``
=======  ===========================================  ================================================

In release 2.1 the targets ``top-final`` and ``top-abstract`` build release
2.0's top unchanged from release 2.0's RTL, and the ECO's targets
(``eco-*``) build the top of release 2.1 under ``build/udine_lut_eco2`` from
copies of the RTL and the benches with the ECO's patches applied. The ECO
starts only from a rebuilt top whose final DEF has release 2.0's SHA-256.
``make handoff`` hands off the ECO's top (``HANDOFF_TOP=eco2``), and ``make
handoff HANDOFF_TOP=base`` hands off release 2.0's top from its own sign-off
run (``build/signoff/udine_lut``), file for file as at commit 74c6307. The
two tops share their LEF and their lane views, and the manifest's top and
layout lines tell their files apart.

A part is told apart by its ID register (interface document, section 4.2),
as the next table gives. Releases 1.3 and 2.0 read the same ID, so a part of
either is told apart only by the chip's own revision.

============  ============  ==================================================
Release       ID            Registers beyond release 1.0's map
============  ============  ==================================================
1.0 to 1.2    0x554C0110    none, ``FRAME_COUNT`` and ``LINE_LENGTH`` read
                            zero
1.3, 2.0      0x554C0210    ``FRAME_COUNT`` (0x0A) and ``LINE_LENGTH`` (0x0B)
                            with the frame and line counts (interface
                            document, section 4.6)
2.1           0x554C0310    as release 2.0, and the flag ``lost`` at bit 9 of
                            ``DOWNLOAD_STATUS`` (0x05), which resets to
                            0x00000200 (interface document, section 4.4)
============  ============  ==================================================

1.4 Masks of release 2.1
------------------------

Release 2.1 makes new masks for the top alone. The lane is release 2.0's
layout, so all four lanes keep every mask of release 2.0. At the top the
cell layers, V0, M5 to M9 and V4 to V8 are reused from release 2.0, and
seven masks are made again. The list ``udine_lut_masks.txt`` compares the two
top GDS files layer by layer, and its shapes that differ are given in the
next table.

==================================  ============  ==============================
Layers                              Mask          Shapes that differ
==================================  ============  ==============================
M1, V1                              new           145, 145
M2, V2                              new           693, 335
M3, V3                              new           746, 180
M4                                  new           260
cell layers, V0                     release 2.0   0
V4 to V8, M5 to M9                  release 2.0   0
==================================  ============  ==============================

The pin and label layers of M1, M2 and M4 are unchanged, and so is every
port of the top.

2 Clock, reset and supply
=========================

``clk`` enters on the bottom edge at the left corner, and the chip's clock
generator must give the abutting blocks the same insertion as the pixel port
registers see, because the port budgets count from the mean clock arrival at
the registers (budgets document, section 2). The mean clock arrival at the
top's 403 ``clk`` port registers and the port register farthest from it,
measured from the ``clk`` pin on the routed top by the sign-off command's
``clocks`` check, are given in the next table. Release 2.1's figures come
from a run of ``udine_lut_eco2`` limited to the ``parasitics`` and
``clocks`` checks, and release 2.0's from the whole sign-off run of
``udine_lut`` in the clean clone of its commit. The ECO leaves the clock
tree as it was, and its new wires delay the mean by about 0.1 ps at each
corner. Release 2.0 built the top again, and its mean arrival lies 10.3 ps
earlier at SS than release 1.3's (409.1 ps).

======  ==================  ==================  ==================  ==================
Corner  Mean arrival, 2.1   Farthest, 2.1       Mean arrival, 2.0   Farthest, 2.0
======  ==================  ==================  ==================  ==================
SS      398.9 ps            11.5 ps             398.8 ps            11.6 ps
TT      297.9 ps            12.9 ps             297.8 ps            13.0 ps
FF      241.7 ps            14.0 ps             241.6 ps            14.0 ps
======  ==================  ==================  ==================  ==================

Both resets are asynchronous inputs with a minimum length of three
``reg_clk`` periods. Supply is taken from bumps on the M9 straps of the top's
mesh, at most 50 um apart on each rail. The sign-off configuration lists the
feed points.

3 Timing around the block
=========================

3.1 Arcs of the Liberty views
-----------------------------

The Liberty views model the ports of the whole block in the ``func`` mode.
They keep every arc between a port and a register and the insertion of each
clock pin, and leave out the exceptions given with ``-through`` or ``-to``, so
they may be tighter than the constraints on those paths. The arcs of the slow
view of release 2.0, written on its routed top (``udine_lut_ss.lib``, 1,053
timing groups), are given in the next table. The views that
``eco-abstract`` wrote on release 2.1's top hold the same groups on the same
pins at each corner. The view of release 1.3 has
the same groups, but for one more ``scan_in`` bit on ``reg_clk`` (26 bits on
``clk`` and 2 on ``reg_clk``), since its top chains began on other flops.
Every clock-to-output arc
is given twice, once with late and once with early times, and the early group
is the one with an ``sdf_cond``.

===================  ==========  ==============================================  ======
Arc                  Clock       Ports                                           Groups
===================  ==========  ==============================================  ======
setup and hold       clk         ``pix_in_data`` (192 bits), ``pix_in_valid``,   390
                                 ``pix_in_sof``, ``pix_in_eol``
setup and hold       reg_clk     ``reg_req``, ``reg_we``, ``reg_addr`` (6),      80
                                 ``reg_wdata`` (32)
setup and hold       clk         ``scan_in`` (27 bits)                           54
setup and hold       reg_clk     ``scan_in`` (1 bit)                             2
setup only           clk         ``rst_n``, ``mbist_mode``                       2
setup only           reg_clk     ``reg_rst_n``                                   1
clock to output      clk         ``pix_out_data`` (192 bits),                    390
                                 ``pix_out_valid``, ``pix_out_sof``,
                                 ``pix_out_eol``
clock to output      reg_clk     ``reg_ack``, ``reg_rdata`` (32)                 66
clock to output      clk         ``scan_out`` (28 bits)                          56
clock to output      clk         ``mbist_done``, ``mbist_fail``                  4
clock pin            own         insertion (minimum and maximum), minimum        8
                                 period and minimum pulse width of ``clk`` and
                                 ``reg_clk``
none                 .           ``test_mode``, ``scan_en``                      0
===================  ==========  ==============================================  ======

The ``scan_in`` and ``scan_out`` bits on ``reg_clk`` belong to the top chains
that begin or end on a flop of the register port's domain in the routed top.
Under the chain-end rule of section 5.4 every ``scan_out`` bit is launched by
``clk``. ``test_mode`` and ``scan_en`` carry no arc, because the ``func`` mode
holds them constant. The ``shift`` and ``capture`` modes are therefore timed
from the netlists with the hand-off SPEF and the SDC of the mode, and never
from the Liberty views.

3.2 Exceptions for the chip
---------------------------

The exceptions of the top's constraints that the chip must apply around the
block are given in the next table, with the modes in which they hold and the
reason written beside each in the constraints.

===  ============================================  ===========  ===============================================
No.  Exception                                     Modes        Reason
===  ============================================  ===========  ===============================================
1    ``set_case_analysis 0`` on ``test_mode``      func, mbist  the test clock mux passes ``reg_clk``
     and on ``scan_en``                                         and no chain shifts
2    ``set_case_analysis 1`` on ``test_mode``      shift        both domains run on ``clk`` through the test
     and on ``scan_en``                                         clock mux, and every scan flop takes its scan
                                                                input
3    ``set_case_analysis 1`` on ``test_mode``,     capture      functional paths at the test clock, those
     ``0`` on ``scan_en``                                       between the domains included
4    ``set_max_delay 941.176``                     every mode   ``rst_n`` and ``reg_rst_n`` reach only the
     ``-ignore_clock_latency`` from ``rst_n``,                  reset synchronizers and ``mbist_mode`` only the
     ``reg_rst_n`` and ``mbist_mode``                           first flop of its synchronizer, so each may
                                                                change at any time. The bound only keeps the
                                                                wire short, far inside the 15 ns reset, and
                                                                stays at 941.176 ps at both grades
5    ``set_false_path -hold`` from the same        every mode   they have no edge to hold against
     three inputs
6    ``set_max_delay 941.176``                     func, mbist  the bridge's request and acknowledge levels
     ``-ignore_clock_latency`` from ``reg_clk``                 and the clk domain's reset enter two-flop
     to ``clk`` and from ``clk`` to ``reg_clk``                 synchronizers, and the held address, write
                                                                data and read data are stable while their
                                                                level is high. A word is used two edges of
                                                                the receiving clock after its level reaches
                                                                the first synchronizer flop, so 941.176 ps
                                                                holds at both grades (budgets document,
                                                                section 2.2)
7    ``set_false_path -hold`` between ``reg_clk``  func, mbist  the clocks are asynchronous, so no hold
     and ``clk``, both ways                                     relation exists
===  ============================================  ===========  ===============================================

Exceptions 1 to 3 are set on the chip's nets that drive ``test_mode`` and
``scan_en``. Exceptions 4 and 5 bound the chip's own path to each of the three
asynchronous inputs by 941.176 ps at either grade with no hold check, while
the views give them a setup arc only. Exceptions 6 and 7 lie inside the block
and are absent from its views. They matter when the chip times the block flat
from its netlists, and the chip must then keep ``clk`` and ``reg_clk`` apart
with these bounds, because a clock group or a full false path between them
would remove the bounds. The implementation mode and its two false paths on
the register port serve the flow only and are not handed off.

The lane's constraints hold no path exception. Their case analysis on
``test_mode`` and ``scan_en`` follows the top's in every mode. Both levels
derate the SRAM's cell delays by 10%, against 5% for every other cell and
net, because the SRAM has a typical view only. The chip must apply that derate
whenever it times the lanes flat from their netlists.

4 Memory BIST
=============

One controller at the top (``u_mbist``, on ``clk``) tests all 64 SRAMs at once
with March C- (interface document, section 5). ``mbist_mode`` passes a
two-flop synchronizer, and the controller starts on the rising edge of the
synchronized request. It pulses ``bist_clear`` and then issues one operation a
cycle on ``bist_ce``, ``bist_we``, ``bist_addr``, ``bist_data`` and
``bist_cmp``. ``bist_sel`` is the synchronized ``mbist_mode``, so it stays
high as long as the request.

The BIST signals pass up to three registers on their way to the SRAMs, and
the flags come back through two, as the next table gives. An operation therefore
reaches the SRAMs two cycles after it reaches the lane pins.

=========================  ==============================  ==========================================
Register                   Place                           Signals
=========================  ==============================  ==========================================
controller outputs         top, on the spine               all seven ``bist_*`` inputs of the lanes
lane pin register          every lane, stage 1             all seven, ``bist_clear`` used from here
bank BIST register         beside the two SRAMs of a bank  ``bist_sel``, ``bist_ce``, ``bist_we``,
                                                           ``bist_addr``, ``bist_data``, ``bist_cmp``
fail flags                 one for each SRAM               sticky, set on a mismatch
lane output register       every lane, stage 12            ``bist_fail[15:0]``
=========================  ==============================  ==========================================

Every SRAM input (chip enable, write enable, eight address bits and 64 write
data bits) is driven by a register beside the macro through exactly one 2:1
mux. The mux's other input is the bank's BIST register, and its select is the
bank's registered ``bist_sel``. The read data goes straight into capture
registers, which are clock-gated by the SRAM's chip enable delayed one cycle,
so no logic sits on their D pins. The gate's test enable is ``test_mode``. On
the routed lane netlist ``make check-sram-rule`` found the mux on all 1,184
input bits and one capture flop on each of the 1,024 read bits.

Each bank delays ``bist_cmp`` and the background by two more cycles to meet
the captured word, compares all 64 bits, and on a mismatch sets the sticky
fail flag of that SRAM. ``bist_clear`` from the lane pin register and the
lane's reset clear the flags. Flag ``bist_fail[s]`` of lane l belongs to SRAM
s = 2b + h of that lane and is flag 16l + s of the top (interface document,
section 2.2). The top takes the 64 flags straight from the lane output
registers into the controller and into the read data of ``MBIST_FAIL_LOW``
(flags 0 to 31) and ``MBIST_FAIL_HIGH`` (flags 32 to 63).

Once the last comparison has reached the flags, the controller raises
``mbist_done`` and registers the OR of the 64 flags into ``mbist_fail`` on the
same edge. Both hold while the synchronized ``mbist_mode`` stays high. The
tester raises ``mbist_mode`` and waits for ``mbist_done``. In
``make check-mbist``, on the top netlist of release 2.0 with the lane
netlists, ``mbist_done`` rose 2,569 cycles after the request with all 64 SRAMs
passing, and a stuck bit in SRAM 11 of lane 2 raised flag 43 alone.

If the synchronized ``mbist_mode`` falls before ``mbist_done`` rises, the test
stops. From release 2.0 the controller gates ``bist_ce``, ``bist_we`` and
``bist_cmp`` with the synchronized ``mbist_mode``, so every strobe at the lane
pins falls at the same edge as ``bist_sel``. A compare strobe that outlasts
``bist_sel`` would judge read data of pixel mode and set false flags, so a
lane placed in another top must be driven in the same way. The flags of a
stopped test hold only the mismatches found before the stop, and the next rise
of ``mbist_mode`` clears them and starts a new test (specification, section
5.4).

5 Scan
======

5.1 Scan flops
--------------

Every flop of both levels except the six reset synchronizer flops is an ASAP7
scan flop. After the floorplan, ``flow/scan/swap.tcl`` replaces each DFFHQN
flop with the SDFH of the same threshold flavour and drive, connects its SE
pin to ``scan_en``, and ties its SI pin to its own output until the chains are
stitched. Later repair may resize a scan flop. The reset synchronizer flops
(DFFASRHQN) keep their asynchronous reset, which no ASAP7 scan flop has. All
six are at the top, two each in ``u_rst_sync``, ``u_reg_rst_sync`` and
``u_bridge_host.u_core_ready``, and the lane has none. In release 2.1 the two
flops of ``u_bridge_host.u_core_ready`` keep their cells, with both resets
tied high, and form a plain two-flop synchronizer of the clk domain's
synchronized reset.

5.2 Chains and their order
--------------------------

After global placement ``flow/scan/stitch.tcl`` stitches the scan flops of a
level by location. The flops are sorted by height and cut into two horizontal
bands for each chain, with the lowest pair of bands going to the chain whose
ports lie lowest. A chain runs away from its ports through its lower band and
back through its upper band, each band in columns that alternate up and down,
so both ends of the chain lie on the side of its ports. Chain lengths differ
by at most one flop, and the stitch stops if a chain is more than 10% from
the mean. From release 2.0 the 74 flops of ``u_frame_stats`` are stitched
with every other flop of the top, and the spare flops of both levels stay
off the chains (specification, section 8.3). The chains are given in the
next table, with the lengths from the chain files of release 2.1's routed
layouts.

=============  ======  ==========================  ==========================  ================
Level          Chains  Pins of the top             Flops a chain               scan_out parity
=============  ======  ==========================  ==========================  ================
lut_lane (l)   6       ``scan_in/out[6l+5:6l]``    942 (chains 0 to 3)         even
                                                   941 (chains 4 and 5)        odd
udine_lut      4       ``scan_in/out[27:24]``      244 (bit 24)                even
                                                   245 (bits 25 and 26)        odd
                                                   243 (bit 27)                odd
=============  ======  ==========================  ==========================  ================

The ECO of release 2.1 links four spare flops into the top's chains, as the
next table gives. Each takes its SI pin from the output of the flop before
it and its SE pin from the ``scan_en`` tree, and the flop after it takes its
SI pin from the spare. Chains 1 and 2 grow from 243 to 245 flops, so their
parity stays odd. Chains 0 and 3 are those of release 2.0.

==========================  =====  ========  ========================================  ======================================
Spare flop                  Chain  Position  After                                     Before
==========================  =====  ========  ========================================  ======================================
``spare_registers_flop_0``  2      12        ``u_bridge_host.request_wdata[18]``       ``u_reg_file.data_low[27]``
(flag)
``spare_download_flop_0``   2      71        ``u_download.g_entry[3].word[44]``        ``u_download.dl_data[44]``
(held acknowledge)
``spare_spine_1_flop_1``    1      176       ``u_download.g_entry[0].word[39]``        ``u_download.dl_data[39]``
(reset synchronizer, 2nd)
``spare_spine_1_flop_0``    1      178       ``u_download.dl_data[39]``                ``u_reg_file.pointer_entry[9]``
(reset synchronizer, 1st)
==========================  =====  ========  ========================================  ======================================

The chain files of release 2.1 hold 5,650 flops a lane and 977 at the top,
23,577 in all. Release 2.0's top held 973 (chains of 244 and 243 flops),
23,573 in all. Release 1.3's top held 973 too, in chains of 244 and 241
flops, and release 1.2's top 899 (chains of 225 and 224 flops), 23,499 in
all. The lane chains pass through the top with no flop between, so chain
6l + c of the top is chain c of lane l. Each build writes the chain file of
a level (``scan_chains.txt`` in the lane's results,
``build/udine_lut/scan_chains.txt`` for release 2.0's top and
``build/udine_lut_eco2/scan_chains.txt`` for release 2.1's), which lists
every position of every chain with its inversion parity. The top's chain
file of release 2.1 is handed off as ``udine_lut_scan_chains.txt``.

5.3 Inversion parity
--------------------

The SDFH cell has only an inverted output, and each flop drives the SI pin of
the next from QN, so every hop inverts. The flop at position k, counted from 0
at ``scan_in``, holds the ``scan_in`` bit inverted k times, and ``scan_out``
gives it inverted as many times as the chain has flops. A chain of odd length
therefore returns the complement of the bit shifted in.

5.4 Chain ends
--------------

The last flop of a chain drives ``scan_out``. Every chain ends on a flop
clocked by ``clk`` with a synchronous reset where one is near the end, and
never on the first flop of a synchronizer. The stitch moves the flop of that
kind nearest the end of the chain to its end, and stops with an error if a
chain has no flop of the ``clk`` domain. ``scan_out`` then follows ``clk`` in
every mode, no chain end crosses from the register port's domain, and
``scan_out`` is known after reset in functional mode. The lane's chains end
on flops of its only clock. In the chain files of releases 2.0 and 2.1 the
top's chains end on ``u_frame_stats.frame_lines[0]``,
``u_reg_file.data_low[21]``, ``u_reg_file.data_low[22]`` and
``pix_out_sof``. The chain ends depend on the placement, so each release's
chain file gives its own.

5.5 Test clocking
-----------------

``test_mode`` and ``scan_en`` reach the lanes unregistered. ``test_mode``
drives the test enable of every clock gate at both levels, so no gate closes
in shift or capture, and ``scan_en`` drives the SE pin of every scan flop.
With ``test_mode`` high, the test clock mux ``u_reg_clock_mux`` clocks the
register port's domain (``u_bridge_host`` and ``u_reg_rst_sync``) from
``clk``, and ``reg_clk`` reaches no register. The chains may therefore mix
both domains and shift on one clock. The mux is an AO22 with an inverter on
its select, both instantiated from the kit, so that a constant select cuts the
other clock in every timer.

5.6 Shift and capture
---------------------

Shift runs at 100 MHz with ``test_mode`` and ``scan_en`` high, and capture at
the same period with ``scan_en`` low. Both modes are timed at sign-off.
``make check-scan`` shifts a pattern that sets and clears every bit through
all 28 chains of the top netlist with the lane netlists, with ``rst_n`` and
``reg_rst_n`` held high. On the routed layouts of release 2.0 every one of
the 23,573 flops held 0 and 1 in its place, and the length and inversion of
each chain matched its chain file. The layouts of releases 1.3 and 1.2
passed the same run with 23,573 and 23,499 flops. The routed layouts of
release 2.1 passed it with 23,574 flops, and with release 2.0's chain file
in place of release 2.1's the run failed on top chain 2, so each release's
chain file must be used with its own netlist.

6 Metal-only ECOs
=================

6.1 Spare cells
---------------

From release 2.0 both levels carry groups of spare cells, so that a later fix
can be made in the metal layers alone. The specification, section 8.3, gives
the cells of a group, the groups of each level and their places. The spare
list of each level (section 1.1) gives every spare cell with its group,
place, orientation and the layers that a fix may use.

A fix keeps the base layers of its level. Every cell stays in its place,
fill included, and the cell layers and V0 are never changed. A fix in a lane
may change M1 to M6 and V1 to V5. A fix at the top may change M1 to M7 and
V1 to V6, and M8 and M9, which carry the supply mesh, stay as well. The lane
is one layout placed four times, so a fix in the lane changes all four
lanes.

Every input of a spare gate, and the D, SI and SE pins of each spare flop,
are tied to the group's tie net (``spare_GROUP_zero``), and every output is
open. A spare gate is used by cutting its inputs from the tie net and
joining its pins to the new nets. Its output is an M1 pin with no V1 cut
until then, which is why V1 is among the layers that a fix may change. A
spare flop is already a sink of the level's clock tree, so its clock needs
no change. Its D input is cut from the tie net and joined, and a flop that
should be tested with the rest of the level has its SI and SE pins joined
into a chain as well (section 5.2).

6.2 Release 2.1
---------------

Release 2.1 builds the flag ``lost`` and its commit-cut term (specification,
section 5.7) from 22 spare cells of the top, in the groups ``registers``,
``download`` and ``spine_1``, and leaves the lanes and the other 82 cells of
the top's spare list as they were. The used spares are given in the next
table by their function, with the nets that they drive, which the ``use``
column of ``udine_lut_spares.txt`` gives for each cell.

=================  ============================  ==================================================
Function           Spares                        Nets driven
=================  ============================  ==================================================
flag register      ``spare_registers_flop_0``,   ``eco2_lost_n`` (QN of the flop), ``eco2_lost``
                   ``spare_registers_inv_0``
clear term         ``spare_registers_inv_1``,    ``eco2_wdata9_n``, ``eco2_clear_data``,
                   ``spare_registers_nor2_0``,   ``eco2_clear_live_n``, ``eco2_hold``
                   ``spare_registers_nand2_0``,
                   ``spare_registers_oa21_0``
set term           ``spare_download_nand2_0``,   ``eco2_drop_live_n``, ``eco2_drop_write``,
                   ``spare_download_nor2_0``,    ``eco2_drop_or_hold``, ``eco2_mbist_running``,
                   ``spare_download_ao21_0``,    ``eco2_set_n``, ``eco2_lost_next`` (D of the
                   ``spare_download_inv_0``,     flop)
                   ``spare_download_nor2_1``,
                   ``spare_download_nand2_1``
commit cut         ``spare_spine_1_flop_0``,     ``eco2_host_reset_1``, ``eco2_host_ready``,
                   ``spare_spine_1_flop_1``,     ``eco2_ack_held_n``, ``eco2_write``,
                   ``spare_download_flop_0``,    ``eco2_commit_n``, ``eco2_no_cut_window``,
                   ``spare_spine_1_inv_0``,      ``eco2_set_cut_n`` (into the set term's last
                   ``spare_spine_1_nand2_0``,    gate)
                   ``spare_spine_1_ao21_0``,
                   ``spare_download_oa21_0``
read, bit 9        ``spare_registers_nor2_1``,   ``eco2_read_lost``, ``eco2_read_data9`` (D of
                   ``spare_registers_xor2_0``    ``u_bridge_core.response_data[9]``)
read, ID bit 8     ``spare_download_xor2_0``     ``eco2_read_data8`` (D of
                                                 ``u_bridge_core.response_data[8]``)
=================  ============================  ==================================================

The clear term decodes a write of ``DOWNLOAD_STATUS`` with bit 9 set, and
the hold term keeps the flag unless that write is served. The set term joins
the dropped commit, MBIST and the clk domain's reset with the hold term into
the flop's D input, so a set wins over a clear. The read terms sit in
front of two D inputs of the bridge's held read word. Bit 9 carries the flag
on a read of ``DOWNLOAD_STATUS``, and bit 8 reads 1 on a read of the ID,
which turns its version from 2 to 3 (0x554C0310). The commit-cut term
synchronizes the reg_clk domain's reset into the clk domain through two
spare flops, holds the bridge's acknowledge one cycle in a third, decodes
the held request as a write of ``TABLE_DATA_HIGH``, and enters the set term
at its last gate. The four flops lie on top chains 1 and 2 (section 5.2).

The reg_clk side's synchronizer of the clk domain's reset uses no spare:
``u_bridge_host.u_core_ready``'s two flops have their RESETN pins moved to
the tie cells beside them, and the first flop's D pin moves from its tie to
``net857``, a copy of the clk domain's synchronized reset. The old reset
net of those pins, ``net1700``, is wired on M5, so it keeps its wiring but
for the vias and M3 stubs that reached the two pins.

The ECO routes 47 touched nets again on M1 to M4 with V1 to V3, trims
``net1700``, and holds every other wire. Its masks are given in section
1.4.
