..
   ===========================================================================
   specification.rst : Udine-LUT design specification
   ===========================================================================

===============================
Udine-LUT design specification
===============================

1 Design
========

Udine-LUT is a four-lane 3D color lookup engine. It maps a stream of RGB
pixels, 16 bits per channel, through a lattice of NODES nodes per axis placed
at nonuniform breakpoints, with tetrahedral interpolation. Four identical lane
partitions each map one pixel per cycle of ``clk``. At the specification's
1.0625 GHz (941.176 ps) the block maps 4.25 Gpixel/s, enough for 8K video at
120 frames per second. The same layout is also signed off at a speed grade
of 1.2 GHz (section 6.2). The process is ASAP7.

The top level ``udine_lut`` holds the pixel split and merge on a vertical
spine, the download engine that writes every lane alike, a 32-bit register
port on its own 200 MHz clock ``reg_clk``, the frame and line counts, and the
memory BIST controller that tests all 64 SRAMs at once. The lane
``lut_lane`` is hardened once and placed four times as ``u_lane0`` to
``u_lane3``. Ports, registers, ordering and resets are specified in the
interface document. This document gives the arithmetic, the structure, the
floorplan and the clocking.

This document describes release 2.0, a new layout of both levels. Its
function is that of release 1.3 (section 12), with the frame and line counts
in the RTL of the top (section 5.6) and one fix in the MBIST controller
(section 5.4). Both levels carry spare cells (section 8.3), and the lane has
a stronger supply grid (section 9). Release 2.1 adds the flag ``lost`` to
``DOWNLOAD_STATUS`` and the ID's version 3 (section 5.7), as an ECO in the
metal layers of release 2.0's routed top (section 13).

The main figures are given in the next table.

==========================  ==================  =====================================
Item                        Value               Note
==========================  ==================  =====================================
Main clock ``clk``          1.0625 GHz          1.2 GHz speed grade (section 6.2)
Nodes per axis (NODES)      16                  13 to 16 keep 16 SRAMs per lane
Lanes                       4                   one pixel per cycle each
SRAMs                       64                  ``fakeram_256x64``, each clock-gated
Latency L                   14 cycles           input register, 12 lane stages, output
Lane cells                  21,279 planned      synthesized, section 10
Top cells                   2,087 planned       synthesized, section 10
Power at TT, workload       at most 96 mW       a lane at 1.0625 GHz (section 6.2)
==========================  ==================  =====================================

2 Data flow
===========

A beat of four pixels is registered at the bottom of the spine, in the top's
input register. Pixel p goes to lane p, which maps it in twelve register
stages. The four results meet in the top's output register at the top of the
spine. Valid, ``sof`` and ``eol`` travel beside the data in every stage, so the
latency is the same for every beat.

The register file lives in the clk domain and is reached from ``reg_clk``
through a bridge. A table write is committed into a posted write buffer of
four entries. The download engine attaches the oldest entry to a bubble (a
beat whose valid is low) at the top's input register, and the download bus
then travels with that bubble through every stage to the lane tables and
SRAMs. A write never meets a valid beat at a table or an SRAM, and beats keep
their order relative to writes.

3 Mapping
=========

3.1 Search
----------

For each channel c, with value x and breakpoints bp[0] to bp[NODES-1], the
search computes ge[n] = (x >= bp[n]) for every n in parallel. The interval
index is the largest n from 1 to NODES-2 for which ge[n] holds, or 0 if there
is none. The full-scale flag is ge[NODES-1]. Breakpoints should be
nondecreasing, but the result is defined for any contents.

3.2 Fraction
------------

The interval n has a stored reciprocal with a 16-bit mantissa m[n] and a 5-bit
shift s[n]. With the offset d = x - bp[n] as an unsigned 16-bit number, the
fraction is

   f = min(4095, (d * m[n]) >> s[n])

computed on the full 32-bit product. If x < bp[n], f is 0. If the full-scale
flag is set, f is 4096 whatever the offset. The fraction therefore lies in 0
to 4096, and 4096 occurs only at full scale, where the last node is reached
exactly.

The host computes the reciprocal of an interval of width w = bp[n+1] - bp[n]
as follows. For w > 0, s is the largest value from 0 to 31 for which
round(2^(12+s) / w) is at most 65535, and m is that rounded value. For w = 0,
m and s are 0. The reference model holds the same rule.

3.3 Tetrahedron and weights
---------------------------

The base node of the cell is (i, j, k), the interval indices of red, green and
blue, and the fractions are fr, fg and fb. The fractions are ordered to pick
one of six tetrahedra. Each has four corners, given as offsets (di, dj, dk)
from the base node, and four weights.

==================  ========================================  ==============================================
Order               Corners                                   Weights
==================  ========================================  ==============================================
fr >= fg >= fb      000, 100, 110, 111                        4096-fr, fr-fg, fg-fb, fb
fr >= fb > fg       000, 100, 101, 111                        4096-fr, fr-fb, fb-fg, fg
fb > fr >= fg       000, 001, 101, 111                        4096-fb, fb-fr, fr-fg, fg
fg > fr >= fb       000, 010, 110, 111                        4096-fg, fg-fr, fr-fb, fb
fg >= fb > fr       000, 010, 011, 111                        4096-fg, fg-fb, fb-fr, fr
fb > fg > fr        000, 001, 011, 111                        4096-fb, fb-fg, fg-fr, fr
==================  ========================================  ==============================================

The weights are never negative and sum to 4096. Where fractions are equal, the
corner between them has weight zero, so the choice of tetrahedron does not
change the result.

3.4 Interpolation
-----------------

Each output channel is

   out = (w0 * N0 + w1 * N1 + w2 * N2 + w3 * N3 + 2048) >> 12

where Nq is that channel's value at corner q. The sum fits in 29 bits and out
in 16 bits. Because the weights are not negative and sum to 4096, out lies
between the smallest and the largest of the four node values, for any table
contents. A pixel that lies exactly on a node (x equal to a breakpoint in
every channel, with nondecreasing breakpoints) returns that node's value.

4 Lane
======

4.1 Pipeline
------------

The lane counts its registers from the input register (stage 1) to the
output register (stage 12).

=====  =================================================================
Stage  Registered at the end of the stage
=====  =================================================================
1      pixel, valid, flags and download bus at the pins
2      ge[n] for each channel, and x
3      interval index, full flag, bp[n], m[n], s[n] and x
4      offset d; SRAM addresses of the eight banks
5      partial products of d * m; SRAM input registers
6      fraction f (0 to 4096); the SRAM reads its word at this edge
7      read data capture of all 16 SRAMs; fractions, base parity, half select
8      four weights and the four corner nodes
9      interpolation partial products
10     products summed
11     rounded result
12     output register at the pins
=====  =================================================================

The table holds at both speed grades (section 6.2). The layout of release
1.2 is built at 833.333 ps with these boundaries, and its longest stage is
the interpolation's products (stage 9), with 25.6 ps of setup slack at SS at
1.2 GHz and 133.5 ps at 1.0625 GHz. Release 2.0 keeps the same boundaries.

The download bus is registered at stage 1. A breakpoint or reciprocal write
loads its table register at the end of stage 1. A lattice write goes on with
its bubble to the SRAM input registers at stage 5.

4.2 Lattice banks
-----------------

The lattice is split into eight banks by node-index parity, so that the eight
corners of any cell lie in different banks. Node (i, j, k) lies in bank
b = 4 i[0] + 2 j[0] + k[0], at address a = {i[3:1], j[3:1], k[3:1]} of 9 bits.
Address bit 8 (i[3]) selects one of the bank's two SRAMs (the half h), and bits
[7:0] are the SRAM word address. A word holds red in bits [15:0], green in
[31:16] and blue in [47:32]; bits [63:48] are written zero and only MBIST
reads them.

For a cell with base (i, j, k), bank b = (pi, pj, pk) holds the corner whose
offset in each axis is that axis's parity bit XOR the base's, and its address
along axis i is (i >> 1) + (i[0] AND NOT pi), likewise for j and k. Every bank
reads one word on every valid beat. Only the half that the address selects is
enabled and clocked, so 8 of the lane's 16 SRAMs are clocked on a valid beat,
one on a bubble that carries a lattice write, and none on any other bubble
(section 4.6).

4.3 SRAM interface
------------------

Every SRAM input (address, chip enable, write enable, write data) is driven by
a register beside the macro through exactly one 2:1 mux. The mux's other input
is the lane's BIST register, and its select is the static ``bist_sel``. The
choice between a pixel read and a lattice write is made ahead of the register.
Read data goes from ``rd_out`` straight into capture registers, which are
clock-gated by the SRAM's chip enable, delayed one cycle, so no logic sits on
their D pins. All 64 bits are captured. The half select of each bank is then
applied in stage 8.

The macro's clock pin is driven by a clock gate of its own, placed beside the
macro inside the wrapper ``sram_256x64`` (``u_sram.u_clock_gate.u_icg`` beside
``u_sram.u_macro``). Its enable is the net on the macro's ``ce_in`` pin, the
output of the chip-enable mux, so the gate opens for exactly the cycles in
which the macro reads or writes. Its test enable is ``test_mode``. The gate's
enable pin is not an SRAM input, and no second mux stands in front of
``ce_in``, so the rule above is unchanged.

The gate is a strong cell, synthesized as ICGx5_ASAP7_75t_R and sized again by
the layout from ICGx4 and ICGx5 SLVT and ICGx5, ICGx6p67DC and ICGx8DC RVT.
The ICGx1 of the capture gates would drive the macro's 25 fF clock pin with
364 ps of slew at SS, beyond the 227 ps that the SRAM's Liberty view covers.
The capture registers keep their ICGx1 gates.

4.4 Tables
----------

The breakpoints (3 x NODES x 16 bits) and the reciprocals (3 x (NODES-1) x 21
bits) are registers, one clock gate for each entry, reset to zero. With zero
tables every channel is at full scale, so the output is the last node's value,
which is defined.

4.5 BIST in the lane
--------------------

The BIST pins are registered at the pins and again in the BIST register beside
the macros, which drives the SRAM muxes. While ``bist_sel`` is high the
bank's ``bist_ce`` enables both SRAMs and opens both of their clock gates, so
all 16 SRAMs of the lane are clocked on every BIST operation. The expected
background and the compare strobe are delayed to meet the capture of the read
data. Each SRAM's captured word is compared on all 64 bits with the
background, and a mismatch sets that SRAM's sticky fail flag. ``bist_clear``
clears all 16 flags.

4.6 SRAM clock gates
--------------------

The gate's latch is transparent while its clock input is low and holds while
it is high, and its output is the clock ANDed with the latched value. The
enable and the test enable are latched together. An SRAM therefore receives a
rising edge at exactly those edges of ``clk`` at which its chip enable or
``test_mode``, as latched at the end of the low phase before the edge, is
high. The macro does nothing at an edge at which ``ce_in`` is low, so the
gate removes only idle edges. Every access, the function and the latency are
those of release 1.0.

The state of the gate in each mode is given in the next table.

=======  =========  ==============  ==================================================
Mode     test_mode  Enable from     Gate open for
=======  =========  ==============  ==================================================
func     0          ``ce_s5``       a pixel read of its half, or a lattice write to it
mbist    0          ``bist_ce``     every March C- operation, all 16 SRAMs together
shift    1          either          every edge
capture  1          either          every edge
=======  =========  ==============  ==================================================

In func mode the gate is closed on every bubble that carries no lattice write
to its SRAM, and on every beat that reads the other half. In mbist mode it is
closed in the cycle in which ``bist_sel`` first selects ``bist_ce``, because
``bist_sel`` rises one cycle ahead of the first operation, and closed again
from the end of the last operation until ``mbist_mode`` falls.

The enable is the output of a mux whose select ``bist_sel`` and whose inputs
``ce_s5`` and ``bist_ce`` are all registers on ``clk`` beside the macro. It
therefore changes only after a rising edge, and it may glitch when the select
and an input change at the same edge. The gate's clock input is hung a gate
delay ahead of the SRAM clock pin, which itself leads the registers, so such
a change arrives while the gate's clock is high and its latch is closed.
While the clock is low the latch is open but the gated clock is held low, so
a glitch never reaches the macro, which sees only whole clock pulses. The
gate passes the next edge according to the enable as it has settled at the
end of the low phase, and the gate's setup and hold checks time exactly
that. The first edge after a change of ``bist_sel`` therefore follows the
newly selected source. When ``mbist_mode`` falls in the middle of a test,
``bist_ce`` falls at the same edge as ``bist_sel`` (section 5.4), and
``ce_s5`` governs the gate from then on.

On a reset of the clk domain, ``ce_s5`` is cleared by the lane's registered
reset, at the second edge of ``clk`` after the top's synchronized reset
asserts. ``bist_sel`` and ``bist_ce`` of the bank have no reset of their own.
They take the reset value 0 of the MBIST controller's outputs through the
lane's pin register and the bank's BIST register, at the third edge. An
access already in flight can therefore still clock its SRAM at the first two
edges of the reset in func mode, and at the first three in mbist mode. From
the fourth edge every gate is closed, and it stays closed after the reset
until the first valid beat or lattice write reaches the SRAM input registers,
or MBIST starts. Before the first reset after power-up the enable is unknown,
and in simulation the gated clock may be unknown until the fourth edge of the
reset. A reset of the reg_clk domain alone does not reach the gates. In shift
and capture ``test_mode`` keeps every gate open, during a reset as well.

The chip-enable register loads at the end of stage 5 and the SRAM samples at
the end of stage 6, so the enable has stage 6 to reach the gate, less the
gate's setup and the gate's own lead over the SRAM clock pin. Hold at the
gate gains both that lead and the SRAM's own, since the gate is clocked
before the registers that drive its enable. Both are setup and hold checks
of the gate's Liberty view, timed with the SRAM's inputs.

5 Top
=====

5.1 Spine
---------

The input register takes all four pixels, valid, the flags and the download
bus. The output register takes lane 0's valid and flags and all four lanes'
data. The lanes' own valid and flags are equal to lane 0's.

5.2 Register bridge
-------------------

The bridge carries an access from ``reg_clk`` to ``clk`` with a level request
and a level acknowledge, each through a two-flop synchronizer. The address,
write data and read data are held steady in registers while the level that
qualifies them is high, so they cross without synchronizers.

On the reg_clk side a request is issued when ``reg_req`` is high, the
access's done flag is clear, the clk domain is out of reset, and the
synchronized acknowledge is low. The side latches the address and data,
raises the request level, and waits for the synchronized acknowledge. It then
takes the read data, sets the done flag, raises ``reg_ack``, and lowers the
request level. The done flag and ``reg_ack`` clear once ``reg_req`` is low.
The done flag is reset only by the reg_clk domain's own reset, so an
acknowledged access is never repeated.

On the reg_clk side the clk domain's synchronized reset passes a plain
two-flop synchronizer, which asserts and releases at edges of ``reg_clk``. It
therefore reaches the issue and take terms, the request and ``reg_ack`` flops
and the enables of the read-data and capture clock gates only at an edge of
``reg_clk``. An acknowledge taken before the synchronizer passes the reset on
belongs to an access that the clk domain served before its reset, and carries
the data that it served. A request level that is still high when the
synchronizer passes the reset on is abandoned, and issued again once the clk
domain is out of reset (interface document, section 6.3). Release 2.0 takes
the clk domain's reset through a reset synchronizer that asserts at once, so
the reset reaches issue and take between edges of ``reg_clk``.

On the clk side a rising edge of the synchronized request starts the access.
The edge detector's previous value resets to one, so a request level that was
already high when the clk domain left reset is ignored until it has fallen
and risen again. The access is done in one cycle, or waits while a commit
finds the posted write buffer full. The read data is held, and the
acknowledge level rises. It falls when the synchronized request falls.

5.3 Download engine
-------------------

Commits enter a four-entry first-in first-out buffer. When the beat at the
input register has valid low and the buffer is not empty, the oldest entry is
attached to that beat as the download bus and leaves the buffer.

5.4 MBIST controller
--------------------

The controller starts when the synchronized ``mbist_mode`` rises. It first
pulses ``bist_clear``, then issues the six March C- elements on ``bist_ce``,
``bist_we``, ``bist_addr`` and ``bist_data`` to all lanes at once, and waits
for the last comparison before it raises ``mbist_done``. ``bist_sel`` is the
synchronized ``mbist_mode``. ``mbist_fail`` takes the OR of the 64 flags in
the cycle that ``mbist_done`` rises, and both hold while the synchronized
``mbist_mode`` stays high.

A test ends early when the synchronized ``mbist_mode`` falls before
``mbist_done`` rises.
``bist_ce``, ``bist_we`` and ``bist_cmp`` are gated with the synchronized
``mbist_mode``, so each strobe falls at the same edge as ``bist_sel``. The
gate is needed because the sequencer stops one edge after the synchronized
``mbist_mode`` falls. Without it the pin registers would issue one more
operation at that edge, and its compare would judge read data of pixel mode
and set false fail flags (design review, row P6). The flags of a stopped test
therefore hold only the mismatches found before the stop, and
``mbist_done`` and ``mbist_fail`` stay low. The next rise of ``mbist_mode``
pulses ``bist_clear`` and starts a test with clear flags.

5.5 Resets and test clock
-------------------------

Each reset has a synchronizer in its own domain, whose flops are the only ones
with an asynchronous reset. All other flops take the synchronized reset
synchronously. The lanes get the synchronized ``rst_n`` and register it once
more, so the lanes leave reset one cycle after the top, in step with the
first beat. With ``test_mode`` high a clock mux behind a wrapper clocks the
reg_clk domain from ``clk``, so scan chains may mix both domains. The test
enables of all clock gates, the SRAM clock gates included, are driven by
``test_mode``.

Each reset must stay asserted for at least three ``reg_clk`` periods (15 ns),
which is 16 ``clk`` cycles at 1.0625 GHz and 18 at 1.2 GHz. The locked
testbench holds each reset for 16 cycles. That is 15.06 ns at 941.176 ps but
only 13.3 ns at 833.333 ps, below the minimum, and such a pulse may span only
two ``reg_clk`` edges. The project's own reset runs (``make check-resets``,
part of ``make signoff``) therefore hold each reset for 16 cycles at
941.176 ps and 19 cycles at 833.333 ps (15.8 ns). They take one cycle more
than the minimum at the fast grade because the bench's clock rounds to whole
picoseconds (833 ps), at which 18 cycles fall just short of 15 ns.

From release 2.0 the runs judge the RTL at both grades. The next table gives
what they cover.

==================================  ============================================
Run                                 Cover
==================================  ============================================
Locked copies                       The locked bench's three reset runs
                                    (``rst_n`` alone, ``reg_rst_n`` alone, both
                                    on one edge) at the grade's length, each at
                                    every offset of a table commit, with pixel
                                    data judged against the reference model,
                                    seeds 1 and 2
alone                               Each reset alone, at every offset of a read
                                    and of a write between the clocks, seeds 1
                                    to 3
together                            Both resets asserted and released on one
                                    edge, at every offset of a read and of a
                                    write, seeds 1 to 3
apart                               Both resets asserted and released on
                                    different edges, 16 pairs of offsets up to
                                    24 cycles apart, seeds 1 to 3
mbist_clk, mbist_reg, mbist_both    ``rst_n`` alone, ``reg_rst_n`` alone and
                                    both on one edge during a memory test that
                                    carries a stuck bit. The reset comes in the
                                    synchronizer, in the second element,
                                    half-way, in the drain and after the end,
                                    with ``mbist_mode`` held and dropped. A new
                                    test must start with clear flags and pass,
                                    seeds 1 and 2
commit_clk_first, commit_reg_first  Both resets apart, ``rst_n`` first or
                                    ``reg_rst_n`` first by 1, 6, 14, 24 and 40
                                    cycles, at every offset of a commit to a
                                    lattice node, a breakpoint or a reciprocal.
                                    The tables are judged after the resets and
                                    again with new entries, seeds 1 and 2
==================================  ============================================

Every run starts from a random state of every flop and SRAM word, drawn
from its seed, and issues an access in the first cycle after each reset
ends. The own runs judge the pixel data after each reset, and read the ID,
``FRAME_COUNT`` and ``LINE_LENGTH`` against the rules of the interface
document, section 4.6. Every field reads 0 after ``rst_n`` until a frame or
line has begun and ended, and keeps its value over ``reg_rst_n`` alone.

The memory test runs check that ``mbist_done`` and ``mbist_fail`` are low in
reset and once ``mbist_mode`` has been low for four cycles. ``mbist_done``
must rise between 2,560 and 2,600 cycles after the test starts, or after the
clk domain leaves reset with ``mbist_mode`` high. The fail flags must clear
on ``rst_n`` and survive ``reg_rst_n`` alone.

The commit runs check that the axis tables read zero after ``rst_n``. A cut
lattice node must hold its old or its new value. A commit that the bridge
serves again after ``rst_n`` goes to entry 0 of the lattice.

A reset monitor rejects any reset shorter than 15 ns. The runs are seen to
fail on the bridge fault of review row R1 and at 18 cycles at 833.333 ps
(``make check-resets-negative``).

5.6 Frame and line counts
-------------------------

``FRAME_COUNT`` at 0x0A and ``LINE_LENGTH`` at 0x0B, with the ID's version
2, were added in release 1.3 (interface document, sections 4.2 and 4.6).
From release 2.0 they are ordinary RTL of the top. The counters sit in the
module ``frame_stats``, in the clk domain, and the read multiplexer of the
register file holds their read terms. Both are synthesized and placed with
the rest of the top, clocked by its tree and stitched into its four scan
chains by the flow. The counters take valid, ``sof`` and ``eol`` from the
top's input register (section 5.1), never from the ports, because
``pix_in_valid`` into the download count was the top's least-slack path at
1.2 GHz when the counts were added. They are reset with the synchronized
``rst_n`` like every other register of the clk domain (section 5.5), and
``reg_rst_n`` does not reach them.

The registers of ``frame_stats`` are given in the next table.

==============  ====  =======================================================
Register        Bits  Content
==============  ====  =======================================================
frames          16    ``sof`` beats since reset, wrapping
frame_lines     16    ``eol`` beats of the frame in progress, saturating
lines           16    frame_lines of the last complete frame
line_beats      12    beats of the line in progress, saturating
beats           12    line_beats of the last complete line
frame_open      1     a ``sof`` beat has been taken since reset
line_open       1     a ``sof`` or ``eol`` beat has been taken since reset
==============  ====  =======================================================

A beat is a cycle with valid high at the input register, and a cycle with
valid low changes nothing. At a beat the registers change as follows.

- frames adds one if the beat is a ``sof`` beat. At a ``sof`` beat, lines
  takes frame_lines if frame_open is set, and frame_lines restarts at the
  beat's ``eol`` (0 or 1). At any other beat frame_lines adds its ``eol``,
  holding at 65,535.
- The beat's line count is one more than line_beats, or one at a ``sof``
  beat, held at 4,095. At an ``eol`` beat, beats takes that count if
  line_open is set or the beat is a ``sof`` beat, and line_beats restarts
  at zero. At any other beat line_beats takes the count.
- frame_open is set at a ``sof`` beat, and line_open at a ``sof`` or ``eol``
  beat.

The flags therefore gate each capture until a frame or a line has begun
and ended since reset. The read multiplexer gives ``{lines, frames}`` at
0x0A and ``{20'd0, beats}`` at 0x0B, and the held read word of the bridge
takes it at the serving edge like every other register.

5.7 Lost flag
-------------

From release 2.1 the register file holds the flag ``lost`` at bit 9 of
``DOWNLOAD_STATUS``, and the ID's version reads 3 (interface document,
sections 4.2 and 4.4). The flag is one register in the clk domain, beside a
two-flop synchronizer of the reg_clk domain's reset and a copy of the
bridge's acknowledge level delayed by one cycle. Its terms are given in the
next table.

=====  ===================================================================
Term   Condition
=====  ===================================================================
set    the synchronized ``rst_n`` is asserted, the MBIST controller's
       ``running`` is high, a commit is dropped, or a served commit is cut
drop   the request is live, the held write bit is high, the held address
       is 0x04 (``TABLE_DATA_HIGH``) and the range check of the table
       pointer fails (interface document, section 4.3)
cut    the acknowledge level or its delayed copy is high, the synchronized
       reset of the reg_clk domain is asserted, the held write bit is high
       and the held address is 0x04
clear  the access is a write to 0x05 (``DOWNLOAD_STATUS``) with write
       data bit 9 high
=====  ===================================================================

The cut term marks a commit that the clk domain served and whose acknowledge
the reg_clk domain's reset cut, which the host repeats (interface document,
section 6.2). The delayed copy keeps the term high for one cycle more, so that
the synchronized reset still finds it after the acknowledge has fallen. The
held write bit and address stay steady until the next request, which is issued
only after the acknowledge has fallen.

The set term wins over the clear. The reset reaches the flag only through
the set term, like the synchronous reset of every other register of the clk
domain (section 5.5), so the flag reads 1 once the domain leaves reset. The
read multiplexer gives the flag at bit 9 of 0x05, and the held read word of
the bridge takes it at the serving edge.

The drop term is taken ahead of the bridge's ready gate (section 5.2), from
the live request, the held write and address bits and the range check. A
dropped commit never waits, because the gate holds back only a valid commit
while the buffer is full. The term therefore equals the RTL's, which is
written from the write decode behind the gate. Taken there, it would extend
a path that already takes about 740 ps at SS, from the pointer registers
through the range check, ``access_ready``, the access and the write decode
(design review, row D2).

6 Clocks and modes
==================

6.1 Modes
---------

The clocks and the modes are given in the next table. ``T`` is the period of
the speed grade (section 6.2). Shift and capture run at 100 MHz at either
grade.

=====  ==========  ==========================  =========  =======  ==========
Mode   clk         reg_clk                     test_mode  scan_en  mbist_mode
=====  ==========  ==========================  =========  =======  ==========
func   T           5 ns, asynchronous to clk   0          0        0
mbist  T           5 ns, asynchronous to clk   0          0        1
shift  10 ns       from clk through the mux    1          1        0
cap.   10 ns       from clk through the mux    1          0        0
=====  ==========  ==========================  =========  =======  ==========

Capture (cap.) applies one functional clock edge between two shifts. It is
timed as a mode of its own because only there are the bridge's request flop
and the first flop of its synchronizer clocked from one clock, over different
trees, so that the path between them needs a hold check.

6.2 Speed grades
----------------

One layout of both levels is signed off at two speed grades, the
specification's 1.0625 GHz and a fast grade of 1.2 GHz. The layout is built
at the fast grade's period, and each grade has sign-off configurations of its
own that judge the same routed databases. A part that meets the fast grade
can therefore be sold at either clock, as a speed bin of the same die. The
grades are given in the next table, with the throughput at four pixels a
cycle and the power goals at TT over the workload run.

==========  ==========  =============  =============  ========  ====================================
Grade       Period T    Throughput     Power, a lane  In all    Sign-off configurations
==========  ==========  =============  =============  ========  ====================================
1.0625 GHz  941.176 ps  4.25 Gpixel/s  96 mW          388 mW    ``lut_lane``, ``udine_lut``
1.2 GHz     833.333 ps  4.8 Gpixel/s   101 mW         409 mW    ``lut_lane_1200``, ``udine_lut_1200``
==========  ==========  =============  =============  ========  ====================================

The goals of the 1.0625 GHz grade are those of release 1.1. At 1.2 GHz only
the clocked part of each goal is scaled with the frequency, by 1.2 / 1.0625.
The 3.5 mW that sign-off adds for each SRAM (56 mW a lane, 224 mW in all)
does not depend on the clock. The remaining 40 mW a lane and 164 mW in all
grow to 45.2 mW and 185.2 mW, which gives goals of 101 mW and 409 mW. Of the
90.8 mW that a lane of release 1.1 took at 1.0625 GHz, about 35 mW scales
with the clock.

Only the period of ``clk`` differs between the grades. The function, the
ports, the register map, the latency of 14 cycles and the outlines of both
levels are the same, and every other requirement of this specification
holds at both grades as stated. Budgets given in picoseconds stay in
picoseconds. The pixel port delays in particular do not shrink at the fast
grade, because the neighbours do not become faster. Budgets given as a share
of the period follow ``T`` (budgets document, section 3). The bounds of the
asynchronous inputs and of the paths between ``clk`` and ``reg_clk`` are
derived from the synchronizers and the handshake, and stay at 941.176 ps at
both grades (budgets document, section 2.2).

7 Test
======

7.1 Memory BIST
---------------

March C- runs on all 64 SRAMs at once at the grade's clock, 2,560
operations in about 2,600 cycles, against the limit of 12,000. The kit's
SRAM model writes the OR of the old and the new word, which would fail
March C- at its first r0 after a w1.
Every simulation of the project uses a behavioural ``fakeram_256x64`` of its
own, with the kit model's pins, read timing and unknown-value behaviour, in
which a write replaces the word. Sign-off is given the same model.

7.2 Scan
--------

Flops become ASAP7 scan flops after the floorplan, and the chains are stitched
by location after global placement: six chains in each lane and four at the
top, each balanced within 10% at its level. Reset synchronizer flops are left
off the chains. ``test_mode`` and ``scan_en`` reach the lanes unregistered.
In shift and capture ``test_mode`` holds every SRAM clock gate open, so every
SRAM is clocked at each edge, as in release 1.0.

8 Floorplan
===========

8.1 Lane
--------

The lane is drawn as the left-hand lane, with the spine on its east edge,
where every pin lies. Its 16 SRAMs (16.72 x 42.0 um each) stand in four
columns of four, so a column is 168.0 um tall. The columns and bank channels
are given in the next table, from the west edge inwards. Lattice SRAM s = 2b +
h lies in column s / 4, row s mod 4 from the bottom, so each channel serves
four whole banks.

======  =======  ===========  ================  =====================
Column  Banks    Orientation  Pins face         x of the left edge
======  =======  ===========  ================  =====================
1       0, 1     MY           east              1.08 um
2       2, 3     R0           west              29.80 um
3       4, 5     MY           east              46.52 um
4       6, 7     R0           west              75.24 um
======  =======  ===========  ================  =====================

The bank channels lie at x = 17.80 to 29.80 um and 63.24 to 75.24 um, 12 um
wide each. They hold the SRAM input registers, the BIST muxes and registers,
the capture registers and their clock gates, in placement regions found by
their connection to the macros. Each SRAM's own clock gate stands 1 um from
its macro's clock pin, in the channel. Four columns and two channels take
90.88 um, which leaves a logic region 81.92 um wide up to the east edge.

The SRAMs take 11,236 um2 and the placed cells about 4,000 um2. At the 52%
utilization of the plan that needs 29,300 um2, a side of about 171 um, and
the side must also clear a 168 um column with its halo. The core is
therefore 172.8 um square (640 rows of 0.27 um and 3,200 sites of 0.054 um),
and the die adds 1.08 um on each side, 174.96 um square. The placed lane fills
51.4% of its core.

The pins lie on the east edge on M4, in the order given in the next table,
from the bottom. The right-hand lanes are the same block mirrored (MY), which
keeps every pin's height, so facing pins line up across the spine.

===================================================  ==================
Pins                                                 Height
===================================================  ==================
``pix_in_*``                                         5.2 to 43.8 um
``dl_*``                                             45.5 to 80.5 um
``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``   82.2 to 86.6 um
``clk``                                              87.5 um
``scan_out``                                         88.3 to 92.8 um
``bist_*``                                           94.5 to 110.2 um
``pix_out_*``                                        112.0 to 169.7 um
===================================================  ==================

8.2 Top
-------

The die is 392.04 x 372.60 um, derived from the lane's size. Lanes 0 and 1
stack on the left of a spine 39.96 um wide, lanes 2 and 3 on the right,
mirrored. A strip 10.80 um high along the bottom carries the clock trunk from
the corner to the spine, and a channel 10.80 um high between the lanes of
each side carries the register port and the test signals from the left edge to
the spine. Lanes are placed on the row grid and on the M4 track grid, so their
pins meet the top's tracks. The top's pins are given in the next table.

========================================================  ============================
Pins                                                      Edge
========================================================  ============================
``clk``                                                   bottom, at the left corner
``rst_n``                                                 left, near the bottom
``pix_in_*``                                              bottom, centred on the spine
``pix_out_*``                                             top, centred on the spine
``reg_*``, ``test_mode``, ``scan_*``, ``mbist_*``         left
========================================================  ============================

The right edge carries no pins. Lanes route on M1 to M6 and the top on M1 to
M7, and M8 and M9 carry power.

8.3 Spare cells
---------------

From release 2.0 both levels carry groups of spare cells, so that a later
fix can be made in the metal layers alone. A group is placed after global
placement, by a script that finds its place from the placed netlist, and is
legalized with the other cells. Each group holds the cells in the next
table, all RVT, which is the flavour that the layout's repair uses most.

=============  ========================  =====  ====================================
Function       Cell                      Count  Connection
=============  ========================  =====  ====================================
Scan flop      ``SDFHx1_ASAP7_75t_R``    2      CLK on ``clk``, D, SI and SE tied
Inverter       ``INVx1_ASAP7_75t_R``     2      inputs tied, output open
Buffer         ``BUFx2_ASAP7_75t_R``     1      inputs tied, output open
NAND2          ``NAND2x1_ASAP7_75t_R``   2      inputs tied, output open
NOR2           ``NOR2x1_ASAP7_75t_R``    2      inputs tied, output open
AND-OR         ``AO21x1_ASAP7_75t_R``    1      inputs tied, output open
OR-AND         ``OA21x2_ASAP7_75t_R``    1      inputs tied, output open
XOR2           ``XOR2x1_ASAP7_75t_R``    1      inputs tied, output open
Tie low        ``TIELOx1_ASAP7_75t_R``   1      drives every tied input of its group
=============  ========================  =====  ====================================

Cells are named ``spare_GROUP_ROLE`` (``spare_search_0_nand2_1``), and the
tie net ``spare_GROUP_zero``. The gates, the tie cell and its net are
``dont_touch``, so that repair neither sizes nor removes them. The flops are
not, because a ``dont_touch`` flop stops the tree builder. They are sinks of
the level's clock tree like any register, so a fix that uses one needs no
change to the tree, and they stay out of the scan chains, whose lengths are
unchanged. Repair may size a spare flop.

Groups are placed where the data flow makes a fix likely. The places are
given in the next table.

=======  ======  =========================================================
Level    Groups  Places
=======  ======  =========================================================
Lane     16      one in each half of each bank channel (4), two beside
                 each of search, fraction, corner and interpolator (8),
                 two by the pixel input register and two by the output
                 register (4)
Top      8       beside the register file and bridge, the download
                 engine, the MBIST controller, the input register and
                 frame counts, and the output register (5), and at a
                 quarter, half and three quarters of the spine (3)
=======  ======  =========================================================

A group beside a unit is placed at the mean point of that unit's registers,
and a unit with two groups is split at the median of its wider spread. The
bank channels hold the SRAM input registers and clock gates of their eight
banks, and the spine holds the pipeline between the input and output
registers. Spares and their tie cells stay within 3% of each level's cells,
and sit in rows already counted in each outline, so both die areas are
unchanged.

A metal-only fix keeps the base layers: every cell in its place, fill
included. It may change the layers in the next table. V1 is included
because a spare output is an M1 pin with no cut until a fix uses it.

=======  ============================  =================================
Level    May change                    Stay
=======  ============================  =================================
Lane     M1 to M6, V1 to V5            cell layers, V0
Top      M1 to M7, V1 to V6            cell layers, V0, M8, M9
=======  ============================  =================================

The flow writes a spare list for each final layout (instance, group,
region, function, master, place, ``dont_touch`` and the layers a fix may
use), which the hand-off carries. ``make check-spares`` holds each list to
these rules on the final DEF: the groups and their regions, the recipe,
every input on its own group's tie net, every output open, each flop's
clock from the tree and off the chains, ``dont_touch`` on every gate, and
the share of the level's cells.

9 Clock and power
=================

The clock enters at the bottom-left corner and runs along the bottom strip to
the foot of the spine, then up the spine, with matched taps to the four lane
clock pins. Insertion is at most 595 ps from the corner pin to any register or
SRAM clock pin, and skew at most 100 ps over both levels. The budgets
document gives the split between the levels.

Each SRAM clock pin must arrive about 35 ps at SS ahead of the mean of its
input registers, and it is driven through its own clock gate. Before the
clock tree is built, the flow takes each gate's clock input off the clock
net, with the macro's pin left on the gate's output, so that the tree
builder does not balance the gate with the registers. Once the tree is
built, the flow hangs each gate's clock input on the tree net that gives the
SRAM clock pin its lead of 35 ps at SS, with the gate's own delay inside the
lead, and sizes the gate from the list of section 4.3. A gate far from any
suitable tree net takes its clock through a clock buffer placed at the net's
driver, so that no clock pin on the way comes within 10 ps of the 80 ps
clock-path limit. A gate in a far corner of the lane, which no tree net
reaches early enough, takes its clock from the lane's clock pin or an early
tree net through a chain of clock buffers, one every 35 to 60 um. The tree
builder may spend at most 15 ps of skew on data paths. Right after the tree
is built, the flow measures the register spread, the SRAM pins ahead of the
registers and every SRAM lead at SS and FF on estimated wires, and stops
where one misses its share of the budgets document (section 4) less a
margin for extraction. After each hold repair, a gate enable that a hold buffer
has split from its macro's ``ce_in`` is moved onto the ``ce_in`` net. A flow
check fails unless each macro clock pin is driven by a clock gate of its
own, enabled by that macro's ``ce_in`` net.

Each lane has M1 and M2 rails and M5 and M6 straps that cross the SRAMs' M4
supply stripes, with its supply pins on M6. From release 2.0 the M5 straps
are 0.216 um wide, one pair every 5.4 um, and each bank channel has one more
M5 pair just inside each end of its rows, where the SRAM clock buffers and
input drivers gather. The top has an M8 and M9 mesh over the
whole die, joined to the lanes' M6 pins through M7 straps 0.544 um wide, one
of each rail every 2 um. The top is fed at bump sites 50 um apart on each rail,
each as several points on the M9 straps under a 16 um pad. The static drop is
shared as 0.7% in a lane and 2.3% at the top. Each SRAM counts with its
Liberty power at the workload and 3.5 mW more.

Power at TT on the workload run must stay within the goals of each grade
(section 6.2). Release 1.0 took 116.6 mW a lane, of which 47.9 mW was the
SRAMs' own Liberty power. Almost all of that is the macro's clock pin, which
the Liberty view charges 1.345 pJ at every rising and every falling edge
whatever ``ce_in`` is, 2.86 mW for each SRAM at 1.0625 GHz. With each SRAM
clock gated, a valid beat clocks 8 of a lane's 16 SRAMs and a bubble none,
which saves about 22.9 mW a lane on a stream of valid beats. The workload run
also holds about 2,600 MBIST cycles, in which every SRAM is clocked, and a
table load, so the power that sign-off measures on it is judged against the
targets, not the saving on valid beats alone.

The power and drop of the release 1.2 layout at each grade are given in the
next table, from the sign-off runs of ``make signoff``. The workload run is
the same bench run at the grade's period, so it spans 13,427 cycles at
941.176 ps and 14,421 at 833.333 ps, because the register port and the
resets keep their times in nanoseconds. Leakage at SS (``make
report-leakage``) is 2.35 mW a lane and 9.46 mW in all at either grade.

==========  ===============  ==============  ==============  ==================
Grade       Lane power (TT)  All power (TT)  Lane drop       Top drop VDD / VSS
==========  ===============  ==============  ==============  ==================
1.0625 GHz  91.4 mW          368.0 mW        0.62%           1.09% / 1.44%
1.2 GHz     95.0 mW          382.9 mW        0.70% (0.696%)  1.14% / 1.50%
==========  ===============  ==============  ==============  ==================

Release 1.3 changes only the top (section 12). Its sign-off runs measured
368.1 mW in all at 1.0625 GHz and 383.1 mW at 1.2 GHz, against the goals of
388 and 409 mW, and a top drop of 1.09% / 1.44% and 1.14% / 1.50%, equal to
release 1.2's to the second decimal.

The lane's drop at 1.2 GHz met its 0.7% share of release 1.2 with almost no
margin (0.696%). Its worst node lay at the west end of a row of the east
bank channel, under ``clkbuf_1_0_0_clk`` and three SRAM clock buffers, 1.9 um
along an 18 nm rail from the nearest M5 strap. Drop grows with lane power
by about 0.0066% a milliwatt, so mending that node alone would leave about
0.63% at 95 mW. Release 2.0 therefore lowers the resistance of the whole
grid from the M6 pins to the rails as well as adding the channel straps.
``make check-grid`` measures it under a uniform load of 15 mW in the
standard cells, and must read at least 6% below release 1.3's grid. Its
figures are given in the next table.

===================  ============  ============  ==========
Figure               Release 1.3   Release 2.0   Limit
===================  ============  ============  ==========
VDD, worst node      0.0698 ohm    0.0560 ohm    0.0656 ohm
VSS, worst node      0.0731 ohm    0.0528 ohm    0.0656 ohm
VDD, mean            0.0136 ohm    0.0084 ohm    0.0128 ohm
VSS, mean            0.0136 ohm    0.0078 ohm    0.0128 ohm
===================  ============  ============  ==========

The lane's drop must stay at most 0.63%, a tenth below its share, at both
grades. The power and drop of release 2.0 at each grade are given in the
next table, from the sign-off runs of ``make signoff`` in a clean clone of
the release commit. Leakage at SS is 2.37 mW a lane and 9.52 mW in all.

==========  ===============  ==============  ==========  ==================
Grade       Lane power (TT)  All power (TT)  Lane drop   Top drop VDD / VSS
==========  ===============  ==============  ==========  ==================
1.0625 GHz  91.6 mW          369.0 mW        0.50%       1.10% / 1.44%
1.2 GHz     95.3 mW          384.1 mW        0.56%       1.14% / 1.50%
==========  ===============  ==============  ==========  ==================

10 Size
=======

The requirements estimated about 124,000 cells, 28,000 in each lane placed
four times and 12,000 at the top, before the RTL was written. The planned
size is now the size of release 1.0, measured at NODES = 16, the largest
node count that keeps 16 SRAMs a lane and so 64 in all. A larger lattice
would need more SRAMs, and no logic is added to reach a size.

The counts are given in the next table. The synthesized counts are the cell
counts that synthesis reports for ``make lane-synth`` and ``make top-synth``
at NODES = 16 with registers kept, the 16 SRAMs of each lane included. The
routed counts are the components of the final DEF of each level less taps,
fill, decap cells, SRAMs and lanes. The whole block counts each lane four
times.

======================================  ===========  ===============  ============
Count                                   lut_lane     udine_lut (own)  Whole block
======================================  ===========  ===============  ============
Original estimate                       28,000       12,000           124,000
Planned, synthesized (release 1.0)      21,279       2,087            87,203
Planned, routed (release 1.0)           25,092       4,615            104,983
Synthesized, release 1.1                21,048       2,090            86,282
Routed, release 1.1                     25,027       4,452            104,560
Synthesized, release 1.2                22,022       2,088            90,176
Routed, release 1.2                     26,117       4,425            108,893
Synthesized, release 1.3                22,022       2,427            90,515
Routed, release 1.3 (ECO)               26,117       4,864            109,332
Synthesized, release 2.0                22,022       2,417            90,505
Routed, release 2.0, spares included    25,882       5,158            108,686
Routed, release 2.0, spares left out    25,674       5,054            107,750
======================================  ===========  ===============  ============

Release 1.1 adds exactly one clock gate per SRAM, 16 a lane and 64 in all.
Its lane keeps the 5,650 registers of release 1.0, and synthesis maps the
datapath into 247 fewer gates, so the lane is 231 cells smaller in all. The
top's own RTL is unchanged, and synthesis of the top on the new lane's view
gives 3 cells more. The routed block of release 1.1 is 0.4% under the
planned size, since the lane needs fewer repair buffers.

Release 1.2 keeps the RTL of release 1.1 and builds it at the 1.2 GHz grade
(section 6.2). Synthesis and repair at 833.333 ps make the lane 974 cells
larger after synthesis and 1,090 larger after routing, with every register
of the RTL kept. The routed block of release 1.2 is 3.7% over the planned
size.

Release 1.3 synthesizes the patched top to 2,427 cells, with 74 registers
more, and its ECO adds 439 cells to release 1.2's routed top: the 74
registers, 238 gates of their cones, 87 cells of the read terms and 40
buffers of the repair (section 12). The routed block of release 1.3 is 4.1%
over the planned size.

Release 2.0 synthesizes the top with the counts in its RTL to 2,417 cells,
979 of them registers, and lays out both levels again with their spare
groups (section 8.3), 208 cells a lane and 104 at the top. Spares left out,
the routed lane has 443 cells fewer than release 1.2's, with 933 hold
buffers against 948, and the routed top 629 more, of which the counts and
their read terms take most. Spares are 0.80% of the lane's routed cells and 2.02% of the top's.
They sit in rows counted in each outline, so utilization rises by their
area, to 52.5% in the lane. The routed block of release 2.0 is 2.6% over
the planned size without spares and 3.5% with them.

NODES was first synthesized at 15 (20,734 cells a lane and 2,100 at the top,
85,036 in all). Of the sizes from 13 to 16 that keep 16 SRAMs a lane, 16
comes nearest the estimate, so it was chosen. The lane's datapath takes
about 13,600 cells, of which the interpolator takes 6,150. The top holds
only the spine registers, the register port, the download buffer and the
MBIST controller, which is why it lies far below its estimate.

11 RTL freeze
=============

The RTL is frozen at NODES = 16, at the commit that adds this section. The
frozen lane fills 52.1% of its 172.8 um core, the lane die is 174.96 um
square and the top die 392.04 x 372.60 um, with the cell counts of section
10. A later RTL change needs a reason from a report, a review or a failing
test.

Release 1.1 changes the RTL, and its reason is the power report of release
1.0. There the SRAMs' own power was 47.9 mW of a lane's 116.6 mW, almost all
of it taken at their clock pins whether or not they were enabled (section
9). Release 1.1 gives each SRAM a clock gate of its own (sections 4.3 and
4.6). The function, the ports, the latency of 14 cycles and the floorplan
are unchanged.

Release 1.2 adds the 1.2 GHz grade without an RTL change. The reports of
the release 1.1 layouts timed at 833 ps showed the fraction's multiply and
the interpolation's products and sum all within 6 ps of one another, where
the flow had stopped repairing at 941 ps. Built at 833.333 ps, the same RTL
met the fast grade, so no stage boundary was moved.

Release 1.3 changes the top's RTL for the camera's firmware, which must see
that each instance receives frames and in which format. The change was made
as a patch on a copy of release 1.2's files, with release 1.2 frozen as the
start of the ECO (section 12).

Release 2.0 takes that change into the RTL of the top (section 5.6) and
changes the RTL once more, in the MBIST controller, for a failing test. The
reset run ``mbist_reg`` at 833.333 ps, seeds 1 and 2, read false fail flags
after a test was stopped during a reset of ``reg_rst_n`` alone (section 5.4).
The lane's RTL is that of release 1.1. The function, the ports, the register
map, the latency of 14 cycles and the floorplan are unchanged.

Release 2.1 changes the top's RTL so that the host can see that table
entries were lost, which no register of release 2.0 shows. It adds the flag
``lost`` to the register file (section 5.7) and sets the ID's version to 3.
The change is a patch on a copy of release 2.0's files, with release 2.0
frozen as the start of an ECO in the metal layers (section 13). The lanes,
the ports, the latency of 14 cycles and the floorplan are unchanged.

12 Release 1.3 ECO
==================

Release 1.3 added the frame and line counts of section 5.6 and the ID's
version 2 as an ECO on the routed top of release 1.2. The RTL and bench
changes were patches applied to copies of release 1.2's files. The ECO stage
started from release 1.2's final top, added the cells of the change in free
sites, clocked them from the existing tree, stitched them into the four top
chains and repaired and routed only the nets of the change, with every start
cell held in size and place. The configurations ``udine_lut_eco1`` and
``udine_lut_eco1_1200`` judged the result at each grade, against the top's
limits and against release 1.2's final top in a frozen comparison. The
lanes, the ports, the pixel path with its latency of 14 cycles, the table
download, MBIST, both outlines and every target of both grades were
unchanged. The ECO's stages, goals and measured figures are given in the
release 1.3 ECO record and the release 1.3 record.

Release 2.0 holds the change in the RTL of the top and builds both levels
again. The ECO stage, its patches and both ECO configurations are removed,
because the stage would apply its patch to RTL that already holds it.

Release 1.3 is rebuilt from a clean clone at commit 14cd300 with ``make
signoff``, which builds the lane and release 1.2's top and then applies the
ECO. The earlier releases are rebuilt in the same way at their own commits,
release 1.2 at e88fb6c, release 1.1 at 156fd77 and release 1.0 at d0817d4.

13 Release 2.1 ECO
==================

Release 2.1 adds the flag ``lost`` and the ID's version 3 (section 5.7),
and changes the register bridge at two resets. A commit that the clk domain
served and that ``reg_rst_n`` cut sets the flag (section 5.7), and the
reg_clk side takes the clk domain's reset through a plain two-flop
synchronizer (section 5.2). The changes are made as an ECO in the metal
layers of release 2.0's routed top. The lanes, the ports, the pixel path
with its latency of 14 cycles, MBIST, both outlines and every target of both
grades are unchanged.

13.1 Frozen design and patches
------------------------------

The frozen design is release 2.0 (commit 74c6307). Its RTL, testbench,
reset bench and scripts stay as they are. The changes of the RTL and the
testbench are patches that ``make eco-src`` applies to copies of release
2.0's files under ``build/udine_lut_eco2/src``, and a patch of the ECO
covers the reset bench as well (design review, row D4). The ECO starts
from release 2.0's final top as rebuilt from the frozen design, and stops
unless the rebuilt final DEF has the SHA-256 digest of release 2.0's, which
is held in the repository (design review, row D3).

13.2 Layers
-----------

The base layers of release 2.0 stay. Every cell keeps its place and size,
fill included, and no cell is added or removed. Only the top's metal and via
masks change, and the lanes keep every mask of release 2.0. The layers of
the top are given in the next table.

====================  ======================================================
Layers                Release 2.1
====================  ======================================================
Cell layers, V0       those of release 2.0
M1 to M4, V1 to V3    the nets of the change routed again, every other wire
                      held
M5 to M9, V4 to V8    those of release 2.0
====================  ======================================================

The router works on M1 to M4 with V1 to V3 alone, and holds every other
wire as a special net. These layers lie within the top's metal-only set of
section 8.3. A net that loses pins but is wired on M5 is not routed again.
Only the vias and lower stubs that reached the lost pins are taken off, and
its M4 run stays under the unchanged M5 as a dead end. A script lists the
masks that changed, from the GDS files of both releases.

13.3 Cells of the change
------------------------

The flag and its logic are built from spare cells of the top (section 8.3).
The flag is a spare scan flop, already a sink of the top's clock tree, so
the tree is unchanged. The set and clear terms, the flag's read term at bit
9 and ID bit 8, which turns the version from 2 to 3, are made from spare
gates and join the held read word of the bridge at its D pins. The
commit-cut term takes three more spare scan flops, the two stages of the
reg_clk reset's synchronizer and the held acknowledge, and four spare gates.
The reg_clk side's synchronizer of the clk domain's reset is
``u_bridge_host.u_core_ready`` itself. Its two flops keep their cells, their
asynchronous resets are tied off to the tie cells beside them, and the first
stage's D input moves from its tie to a copy of the clk domain's
synchronized reset. The four new flops join the top's scan chains in metal,
each ahead of a flop on its own clock leaf. Every new path is timed at both
grades on the release 2.0 database before it is wired (design review, row
D2).

13.4 Sign-off
-------------

The configurations ``udine_lut_eco2`` (941.176 ps) and
``udine_lut_eco2_1200`` (833.333 ps) judge the ECO's top at each grade
against the top's limits. Their design files take the RTL and the bench from
the patched copies, and their frozen comparison holds release 2.0's
placement and the layers M5 to M9 and V4 to V8.
