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

Release 2.0 is delivered as the routed top ``udine_lut`` with the routed lane
``lut_lane`` inside it four times. Both levels are built again from the RTL
of release 2.0. The lane's views are taken from its final layout
(``build/lut_lane/final``) and its sign-off run ``lut_lane``, and the top's
from ``build/udine_lut/final`` and the sign-off run ``udine_lut``. Release 2.0 changes no port, so the LEF of each level keeps
the pins of release 1.3.

``make handoff`` gathers the views of both levels in ``build/handoff/LEVEL``,
where LEVEL is ``lut_lane`` or ``udine_lut``, and lists every file there in
``MANIFEST.txt`` with its size and SHA-256. Each view is rebuilt by make from
the committed sources, and none is committed. The files of a level are given
in the next table with the make target that builds each one's source and the
step that produces it. MODE is ``func``, ``mbist``, ``shift`` or
``capture``.

==========================  ===================  ===============================================
File                        Made by              Source
==========================  ===================  ===============================================
``lut_lane.gds``            ``lane-final``       final stage of the router, streamed by KLayout
``udine_lut.gds``           ``top-final``        final stage of the router, merged with the
                                                 lane's layout
``LEVEL.v``                 ``lane-final``,      final netlist of the router
                            ``top-final``
``LEVEL.lef``               ``lane-abstract``,   abstract of the final database
                            ``top-abstract``
``LEVEL_{ss,tt,ff}.lib``    ``lane-abstract``,   timing model, written in one session a corner
                            ``top-abstract``
``LEVEL_{ss,tt,ff}.spef``   ``signoff``          extraction of the sign-off run ``lut_lane``
                                                 or ``udine_lut``
``LEVEL_MODE.sdc``          ``handoff``          SDC writer on the final database, 941.176 ps
``LEVEL_1200_MODE.sdc``     ``handoff``          SDC writer on the final database, 833.333 ps
``LEVEL_spares.txt``        ``lane-final``,      spare list, written by
                            ``top-final``        ``flow/common/spare_list.tcl`` from the final
                                                 database
``MANIFEST.txt``            ``handoff``          layout, sign-off run, size and SHA-256 of every
                                                 file above
==========================  ===================  ===============================================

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
==============  ==============================================================

1.2 Liberty, SPEF and SDC
-------------------------

Each Liberty view is written in a session with its own corner alone, in the
``func`` mode at the 1.2 GHz grade (833.333 ps), from the constraints without
their ``set_driving_cell`` lines, on the flow's own extraction of the routed
level. The arcs do not depend on the period. One view serves both grades as
long as the minimum period of ``clk`` in the top's slow view lies below
833.333 ps. It was 668.4 ps in the view of release 1.2, 768.2 ps in that
of release 1.3 and 742.0 ps in that of release 2.0. Section 3 gives the arcs that the top's views carry and the
exceptions that they leave to the chip.

The SPEF files are copies of the extraction that the level's last whole
sign-off run (``make signoff``, report in ``build/signoff/lut_lane`` and
``build/signoff/udine_lut``) made for each corner and judged its timing
on. ``make handoff`` never starts a sign-off run. It stops and asks for
``make signoff`` when the report is missing, when it is a run of another
configuration, when its verdict is not SIGNOFF PASS, or when its list of
inputs does not hold the hash of the level's final DEF, and it then copies
nothing of that level. The manifest names the final DEF with its SHA-256, the
run with its verdict, and the SHA-256 of the run's report. The run extracts
the slow corner with maximum and the fast corner with minimum RC, but the kit
has one set of extraction rules, so the three files hold the same values. The
flow's own SPEF, on which the Liberty views were written, is not handed off.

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
delays count from in the SDCs that ``make handoff`` wrote for each release
are given in the next table. The ECO's 74 registers moved the mean arrival of
``clk``, so an SDC of one release must not be used with the netlist of the
other. Release 2.0 builds both levels again, so its SDCs hold only with its
own netlists, and each names its own reference pins.

===========  ==================================  ==================================  ==================================
Clock        Release 1.2                         Release 1.3                         Release 2.0
===========  ==================================  ==================================  ==================================
``clk``      ``pix_out_data[149]``               ``u_mbist.bist_addr[5]``            ``pix_out_data[148]``
``reg_clk``  ``u_bridge_host.reg_rdata[14]``     ``u_bridge_host.reg_rdata[14]``     ``u_bridge_host.reg_rdata[21]``
===========  ==================================  ==================================  ==================================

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

Release 2.0 is the signed-off release (commit 74c6307), and its hand-off
replaces that of release 1.3. Each release is rebuilt from a clean clone at
its own commit, as the next table gives, and ``make handoff`` is run after
``make signoff`` in each.

=======  ===========================================  ================================================
Release  Top handed off                               Rebuilt by
=======  ===========================================  ================================================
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

At commit 14cd300 the targets ``top-final`` and ``top-abstract`` build the
top of release 1.2 unchanged, and the ECO's targets build the top of release
1.3 under ``build/udine_lut_eco1`` from copies of the RTL and bench with the
ECO's patches applied. ``make handoff`` there hands off the ECO's top, and
``make handoff HANDOFF_TOP=base`` hands off release 1.2's top. Release 2.0
has no ECO stage and no flow variant other than ``base``. Its netlist holds
the 74 flops of ``u_frame_stats`` as ordinary flops of the top, placed,
clocked and stitched by the flow, and the spare cells of both levels.

A part is told apart by its ID register (interface document, section 4.2),
as the next table gives. Releases 1.3 and 2.0 read the same ID, so a part of
either is told apart only by the chip's own revision.

============  ============  ==============================================
Release       ID            ``FRAME_COUNT`` (0x0A), ``LINE_LENGTH`` (0x0B)
============  ============  ==============================================
1.0 to 1.2    0x554C0110    not listed, read as zero
1.3           0x554C0210    frame and line counts (interface document,
                            section 4.6)
2.0           0x554C0210    as release 1.3
============  ============  ==============================================

2 Clock, reset and supply
=========================

``clk`` enters on the bottom edge at the left corner, and the chip's clock
generator must give the abutting blocks the same insertion as the pixel port
registers see, because the port budgets count from the mean clock arrival at
the registers (budgets document, section 2). The mean clock arrival at the
top's ``clk`` port registers and the port register farthest from it,
measured from the ``clk`` pin on the routed top by the sign-off command's
``clocks`` check, are given in the next table. Release 2.0's figures come
from the whole sign-off run of ``udine_lut`` in the clean clone of its
commit (403 registers), and release 1.3's from a run of ``udine_lut_eco1``
limited to that check (402 registers). Release 2.0 builds the top again,
and its mean arrival lies 10.3 ps earlier at SS than release 1.3's.

======  ==================  ==================  ==================  ==================
Corner  Mean arrival, 2.0   Farthest, 2.0       Mean arrival, 1.3   Farthest, 1.3
======  ==================  ==================  ==================  ==================
SS      398.8 ps            11.6 ps             409.1 ps            13.1 ps
TT      297.8 ps            13.0 ps             307.2 ps            15.3 ps
FF      241.6 ps            14.0 ps             250.1 ps            16.8 ps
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
timing groups), are given in the next table. The view of release 1.3 has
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
same edge. Both hold until ``mbist_mode`` falls. The tester raises
``mbist_mode`` and waits for ``mbist_done``. In ``make check-mbist``, on the
top netlist of release 2.0 with the lane netlists, ``mbist_done`` rose 2,569
cycles after the request with all 64 SRAMs passing, and a stuck bit in SRAM
11 of lane 2 raised flag 43 alone.

If ``mbist_mode`` falls before ``mbist_done`` rises, the test stops. From
release 2.0 the controller gates ``bist_ce``, ``bist_we`` and ``bist_cmp``
with the synchronized ``mbist_mode``, so every strobe at the lane pins falls
at the same edge as ``bist_sel``. A compare strobe that outlasts ``bist_sel``
would judge read data of pixel mode and set false flags, so a lane placed in
another top must be driven in the same way. The flags of a stopped test hold
only the mismatches found before the stop, and the next rise of
``mbist_mode`` clears them and starts a new test (specification, section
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
``u_bridge_host.u_core_ready``, and the lane has none.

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
next table, with the lengths from the chain files of release 2.0's routed
layouts.

=============  ======  ==========================  ==========================  ================
Level          Chains  Pins of the top             Flops a chain               scan_out parity
=============  ======  ==========================  ==========================  ================
lut_lane (l)   6       ``scan_in/out[6l+5:6l]``    942 (chains 0 to 3)         even
                                                   941 (chains 4 and 5)        odd
udine_lut      4       ``scan_in/out[27:24]``      244 (bit 24)                even
                                                   243 (bits 25 to 27)         odd
=============  ======  ==========================  ==========================  ================

The chain files hold 5,650 flops a lane and 973 at the top, 23,573 in all.
Release 1.3's top held 973 too, in chains of 244 and 241 flops, and release
1.2's top 899 (chains of 225 and 224 flops), 23,499 in all. The
lane chains pass through the top with no flop between, so chain 6l + c of the
top is chain c of lane l. Each build writes the chain file of a level
(``scan_chains.txt`` in the lane's results and
``build/udine_lut/scan_chains.txt`` at the top), which lists every position
of every chain with its inversion parity.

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
on flops of its only clock. In the chain file of release 2.0 the top's
chains end on ``u_frame_stats.frame_lines[0]``, ``u_reg_file.data_low[21]``,
``u_reg_file.data_low[22]`` and ``pix_out_sof``. The chain ends depend on
the placement, so each release's chain file gives its own.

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
passed the same run with 23,573 and 23,499 flops.

6 Metal-only ECOs
=================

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
until then, which is why V1 is among the layers that a fix may change. A spare flop is already a sink of the
level's clock tree, so only its D input is cut from the tie net and joined,
and its clock needs no change. Its scan input and scan enable stay tied, so
a flop taken into use stays off the scan chains.
