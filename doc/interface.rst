..
   ===========================================================================
   interface.rst : ports, registers, ordering and resets of Udine-LUT
   ===========================================================================

=========================
Udine-LUT interface
=========================

1 Overview
==========

Udine-LUT maps four RGB pixels per cycle of ``clk`` through a nonuniform 3D
lattice with tetrahedral interpolation. Pixels enter and leave as a
valid-qualified stream of 192 bits. The lattice and the axis tables are loaded
through a 32-bit register port on its own clock ``reg_clk``. This document
gives everything that is seen at the ports, in enough detail to verify the
design from it. The arithmetic of the mapping is given in the specification,
section 3.

2 Ports
=======

2.1 Top level
-------------

The ports of ``udine_lut`` are listed in the next table. Every input except
the clocks and resets is sampled on the rising edge of the clock named in the
table, and every output changes only after that edge.

================  =====  =====  =========  =========================================
Port              Dir    Width  Clock      Function
================  =====  =====  =========  =========================================
clk               in     1      .          main clock, 1.0625 or 1.2 GHz
rst_n             in     1      async      clk domain reset, active low
pix_in_valid      in     1      clk        input beat valid
pix_in_sof        in     1      clk        first beat of a frame
pix_in_eol        in     1      clk        last beat of a line
pix_in_data       in     192    clk        four pixels, pixel p in [48p+47:48p]
pix_out_valid     out    1      clk        output beat valid
pix_out_sof       out    1      clk        first beat of a frame
pix_out_eol       out    1      clk        last beat of a line
pix_out_data      out    192    clk        four mapped pixels, same layout
reg_clk           in     1      .          register port clock, 200 MHz
reg_rst_n         in     1      async      reg_clk domain reset, active low
reg_req           in     1      reg_clk    access request (four-phase)
reg_we            in     1      reg_clk    1 for a write
reg_addr          in     6      reg_clk    word address
reg_wdata         in     32     reg_clk    write data
reg_ack           out    1      reg_clk    access acknowledge (four-phase)
reg_rdata         out    32     reg_clk    read data, valid while reg_ack is high
test_mode         in     1      static     test mode, clocks the reg_clk domain from clk and
                                           opens every clock gate
scan_en           in     1      clk        scan shift enable
scan_in           in     28     clk        scan chain inputs
scan_out          out    28     clk        scan chain outputs
mbist_mode        in     1      async      memory BIST request, static
mbist_done        out    1      clk        memory BIST finished
mbist_fail        out    1      clk        memory BIST found a fault
================  =====  =====  =========  =========================================

The period of ``clk`` is that of the speed grade, given in the next table
(specification, section 6.2). ``reg_clk`` runs at 200 MHz at both grades,
and in shift and capture ``clk`` runs at 100 MHz. ``reg_clk`` may stop while
no access is in progress and ``reg_rst_n`` is high, and the clk domain works
on meanwhile.

==========  ===============
Grade       ``clk`` period
==========  ===============
1.0625 GHz  941.176 ps
1.2 GHz     833.333 ps
==========  ===============

Each pixel holds red in bits [15:0], green in [31:16] and blue in [47:32].
``mbist_mode`` and ``test_mode`` are static inputs. ``mbist_mode`` passes a
two-flop synchronizer, so it may change at any time.

2.2 Lane partition
------------------

The lane ``lut_lane`` maps one pixel per cycle. Its pins all lie on the edge
that faces the spine. Every input and output is registered at the pin, except
``test_mode``, ``scan_en`` and the scan chain ends.

================  =====  =====  =================================================
Port              Dir    Width  Function
================  =====  =====  =================================================
clk               in     1      main clock
rst_n             in     1      synchronized clk domain reset, registered again
pix_in_valid      in     1      input beat valid
pix_in_sof        in     1      first beat of a frame
pix_in_eol        in     1      last beat of a line
pix_in_data       in     48     input pixel
pix_out_valid     out    1      output beat valid, 12 cycles after the input
pix_out_sof       out    1      first beat of a frame
pix_out_eol       out    1      last beat of a line
pix_out_data      out    48     mapped pixel
dl_valid          in     1      table write, only on a beat whose valid is low
dl_sel            in     2      table: 0 lattice, 1 breakpoints, 2 reciprocals
dl_addr           in     12     entry, coded as the table pointer (section 4.3)
dl_data           in     48     entry value, coded as in section 4.3
bist_sel          in     1      SRAM inputs and clock gates taken from the BIST register
bist_ce           in     1      BIST chip enable, opens every SRAM clock gate
bist_we           in     1      BIST write enable
bist_addr         in     8      BIST word address
bist_data         in     1      BIST background, written and expected on all 64 bits
bist_cmp          in     1      compare the data of this read
bist_clear        in     1      clear the fail flags
bist_fail         out    16     sticky fail flag of each SRAM
test_mode         in     1      test enable of every clock gate
scan_en           in     1      scan shift enable
scan_in           in     6      scan chain inputs
scan_out          out    6      scan chain outputs
================  =====  =====  =================================================

A lane SRAM is numbered s = 2b + h, where b is the bank (section 3.2 of the
specification) and h is address bit 8. Flag ``bist_fail[s]`` belongs to SRAM s.
An operation presented at the BIST pins reaches the SRAM two cycles later, and
its comparison reaches ``bist_fail`` at most six cycles after it was presented.

2.3 Scan chain numbering
------------------------

Chain c of lane l is on ``scan_in[6l+c]`` and ``scan_out[6l+c]`` of the top,
for c from 0 to 5. The top's own four chains are on bits 24 to 27. In the RTL
every scan output is tied low. The chains are stitched after placement.

3 Pixel stream
==============

3.1 Normal operation
--------------------

A beat is sampled on every rising edge of ``clk``. There is no back-pressure.
A beat sampled at edge n appears on the outputs in the cycle after edge n+13,
that is exactly L = 14 cycles later, with its ``sof``, ``eol`` and ``valid``
unchanged. The latency is fixed and does not depend on the data, on table
writes, on MBIST or on register traffic. ``pix_out_data`` holds no meaning in
a beat whose ``pix_out_valid`` is low. ``sof`` and ``eol`` have no effect
inside the design, and are carried for the downstream blocks.

The full rate is four pixels per cycle, which is 4.25 Gpixel/s at 1.0625 GHz
and 4.8 Gpixel/s at 1.2 GHz.

3.2 Tables and beats
--------------------

Every table write is carried to the lanes in a beat whose ``pix_in_valid`` is
low (a bubble), and travels down the pipeline with that beat. Every valid beat
that is sampled after the bubble that carries a write sees the new entry, and
every valid beat sampled before it sees the old one. A write is not split
across lanes: all four lanes take it in the same bubble. A change of tables in
the middle of a frame gives outputs that are well-formed but mixed from the
old and the new tables. Section 3.4 of the specification states that every
output lies between the smallest and the largest of the four lattice nodes that
it uses, for any table contents.

While ``mbist_mode`` is high the SRAMs are taken by the test. ``pix_out_data``
holds no meaning for the beats from the one sampled at the edge before the
first edge of ``clk`` that samples ``mbist_mode`` high, up to the last beat
sampled while ``mbist_mode`` is high. Valid, ``sof`` and ``eol`` still follow
the input with latency L. MBIST overwrites every lattice node, so the lattice
must be loaded again afterwards. From release 2.1 the flag ``lost`` of
``DOWNLOAD_STATUS`` records this (section 4.4).

4 Register port
===============

4.1 Handshake
-------------

An access is a four-phase handshake on ``reg_clk``. The host sets ``reg_we``,
``reg_addr`` and ``reg_wdata``, then raises ``reg_req`` and holds all four
until ``reg_ack`` is high. The design raises ``reg_ack`` once the access is
done, with ``reg_rdata`` valid for a read. The host then lowers ``reg_req``,
and ``reg_ack`` falls at the first rising edge of ``reg_clk`` that samples
``reg_req`` low. A new access may start once ``reg_ack`` is low.

Each access is carried into the ``clk`` domain, where the registers live. In
func and mbist mode ``reg_ack`` rises at the third rising edge of ``reg_clk``
after the edge that first samples ``reg_req`` high. It rises at the fourth if
that edge is the second after the rise of the previous access's ``reg_ack``,
that is when ``reg_req`` is sampled low at the first edge after that rise and
high again at the next. These counts hold unless a commit waits for a full
buffer, or either domain is in reset or leaving it.

Reads never wait for pixel traffic. A table write waits only when the posted
write buffer is full (section 4.4).

4.2 Register map
----------------

Addresses count 32-bit words. An address that the table does not list reads
as zero, and a write to it is acknowledged and has no effect. Reserved bits
read as zero.

========  ================  ======  ===========  =========================================  =========
Address   Name              Access  Reset        Fields                                     Since
========  ================  ======  ===========  =========================================  =========
0x00      ID                RO      0x554C0310   [31:16] 0x554C, [15:8] version, [7:0]      1.0
                                                 NODES; value from release 2.1 on
0x01      CONTROL           RW      0x00000001   [0] auto_increment                         1.0
0x02      TABLE_POINTER     RW      0x00000000   [17:16] table, [11:0] entry (section 4.3)  1.0
0x03      TABLE_DATA_LOW    RW      0x00000000   lattice node: [15:0] red, [31:16] green    1.0
0x04      TABLE_DATA_HIGH   WO      .            write commits the entry (section 4.3);     1.0
                                                 reads zero
0x05      DOWNLOAD_STATUS   RO/W1C  0x00000200   [2:0] writes pending, [8] buffer full,     1.0
                                                 [9] lost, write one to clear, from 2.1
                                                 (section 4.4)
0x06      MBIST_STATUS      RO      0x00000000   [0] running, [1] done, [2] fail            1.0
                                                 (section 5)
0x08      MBIST_FAIL_LOW    RO      0x00000000   fail flags of SRAMs 0 to 31                1.0
0x09      MBIST_FAIL_HIGH   RO      0x00000000   fail flags of SRAMs 32 to 63               1.0
0x0A      FRAME_COUNT       RO      0x00000000   [15:0] frames, [31:16] lines of the last   1.3
                                                 complete frame (section 4.6)
0x0B      LINE_LENGTH       RO      0x00000000   [11:0] beats of the last complete line     1.3
                                                 (section 4.6)
========  ================  ======  ===========  =========================================  =========

The ID's low byte gives NODES, the number of nodes per axis, which is 16 in
every release. The version field tells the parts apart by the register map:
it reads 1 in releases 1.0, 1.1 and 1.2, whose map ends at 0x09, so that
``FRAME_COUNT`` and ``LINE_LENGTH`` read zero there like any unlisted
address; it reads 2 in releases 1.3 and 2.0, whose map adds those two
registers, and 3 from release 2.1 on, which adds the flag ``lost`` at bit 9
of ``DOWNLOAD_STATUS``. The ID of a release 1.2 part is therefore
0x554C0110, that of a release 1.3 part 0x554C0210 and that of a release 2.1
part 0x554C0310. Release 1.1 gates each SRAM's clock (section 7) and release
1.2 adds a speed grade, and neither changes anything at the ports; release
1.3 changes nothing at the ports either. Fail flag bit n belongs to SRAM
n mod 16 of lane n / 16 (section 2.2).

Release 2.0 has the register map and the ID of release 1.3 and changes
nothing at the ports. Its ID also reads 0x554C0210, so a part of release 2.0
is told from a part of release 1.3 only by the chip's own revision.

Release 2.1 adds the flag ``lost`` (section 4.4) and changes nothing else in
the register map. Its register port differs from release 2.0's only around an
assertion of ``rst_n`` (section 6.3). Where the version reads 2 or less, bit 9
of ``DOWNLOAD_STATUS`` reads zero, the register resets to 0x00000000 and a
write to it has no effect, so firmware reads the version before it relies on
the flag.

4.3 Table entries
-----------------

``TABLE_POINTER`` selects the table and the entry that the next commit writes.
The entry field is coded as follows.

===========  ======  =====================================  ==========================
Table        Code    Entry field                            Range
===========  ======  =====================================  ==========================
lattice      0       [3:0] i (red), [7:4] j (green),        each index 0 to NODES-1
                     [11:8] k (blue)
breakpoints  1       [3:0] index n, [5:4] channel           n 0 to NODES-1, channel 0 to 2
reciprocals  2       [3:0] interval n, [5:4] channel        n 0 to NODES-2, channel 0 to 2
===========  ======  =====================================  ==========================

Channel 0 is red, 1 green and 2 blue. A write to ``TABLE_DATA_HIGH`` commits
one entry into the posted write buffer, with these values.

===========  ==========================================================================
Table        Entry value
===========  ==========================================================================
lattice      red and green from ``TABLE_DATA_LOW``, blue from ``TABLE_DATA_HIGH[15:0]``
breakpoints  ``TABLE_DATA_HIGH[15:0]``, the breakpoint
reciprocals  ``TABLE_DATA_HIGH[15:0]`` mantissa m, ``TABLE_DATA_HIGH[20:16]`` shift s
===========  ==========================================================================

If an index of the pointer is out of its range, or the table code is 3, the
commit is acknowledged at once and dropped, and the pointer does not move.
Otherwise, with ``auto_increment`` set, the pointer then moves to the next
entry of the same table: i first, then j, then k for the lattice, and n
first, then the channel, for the axis tables. From the last entry it returns
to entry 0. Bits of the entry field outside the coded fields are written as
zero by the move.

A lattice load of NODES cubed nodes is therefore one write of
``TABLE_POINTER`` followed by two writes for each node, in the order red
fastest, which is the order of common cube files.

At NODES = 16 every lattice index is in range, so a commit is dropped only
for table code 3, for channel 3 of the breakpoint or reciprocal table, or for
reciprocal interval 15. A dropped commit never waits for the posted write
buffer and never enters it. From release 2.1 it sets the flag ``lost``
(section 4.4).

4.4 Posted writes and status
----------------------------

The posted write buffer holds four entries. A commit is acknowledged as soon
as it is in the buffer. If the buffer is full, the acknowledge waits until a
bubble has taken the oldest entry. An entry leaves the buffer in the first
bubble, one entry for each bubble, in the order of the commits.
``DOWNLOAD_STATUS`` gives the number of entries still in the buffer, the
full flag and, from release 2.1, the flag ``lost``. Writes and reads of the
other registers never wait.

``lost`` tells the host that table entries may have been lost since it last
cleared the flag. Drops, MBIST, ``rst_n`` and a served commit that
``reg_rst_n`` cuts set it, and only the host clears it. The events are given
in the next table.

=====================================================  ============================================
Event                                                  ``lost``
=====================================================  ============================================
``rst_n`` holds the clk domain in reset (section 6.1)  set in every cycle of the reset
MBIST runs (``MBIST_STATUS`` bit 0 reads 1)            set in every cycle of the test
Commit that the range check drops (section 4.3)        set
Write of ``DOWNLOAD_STATUS`` with bit 9 set            cleared
Write of ``DOWNLOAD_STATUS`` with bit 9 clear          unchanged
Valid commit                                           unchanged
Read of any register                                   unchanged
Write of ``TABLE_POINTER`` or another register         unchanged
Served commit cut by ``reg_rst_n`` (section 6.2)       set
Commit cut by ``reg_rst_n`` before it is served        unchanged
``reg_rst_n`` with no access in progress               unchanged
=====================================================  ============================================

A set and a clear in the same cycle leave the flag set, so a clear written
while MBIST runs has no effect. A commit is served when the clk domain takes
it into the buffer or drops it. A commit whose ``reg_ack`` rose less than
about one period of ``clk`` before ``reg_rst_n`` was asserted also sets the
flag, and one whose ``reg_ack`` rose up to two periods before can set it.

The flag is set no later than one cycle of ``clk`` after the bridge takes a
dropped commit, so every read acknowledged after that commit's acknowledge
sees it. A read of ``DOWNLOAD_STATUS`` during a load therefore counts every
commit acknowledged before the read was requested. Such a commit counts in
the pending writes while its entry is still in the buffer, and it has set
``lost`` if it was dropped. A dropped commit never counts in the pending
writes.

After ``rst_n`` the flag reads 1, which gives ``DOWNLOAD_STATUS`` its reset
value of 0x00000200, and the pointer selects entry 0 of the lattice, which
is in range. A commit in the first access after the reset therefore goes to
that entry and is valid. After ``reg_rst_n`` alone the pointer keeps its
value, so a commit in the first access after that reset is dropped, and sets
the flag, if the pointer was out of range before the reset.

The host repeats a commit that ``reg_rst_n`` cut (section 6.2). If the clk
domain had served it, the repeat writes it a second time, and with
``auto_increment`` set every later commit of the load lands one entry further
on. The flag shows this, since the cut of a served commit sets it. A commit
cut before it was served has not been written, and the repeat is its only
write. Release 2.0 parts have no flag, so firmware for them must load the
tables again, or write the pointer and the entries again, after any
``reg_rst_n`` during a load.

Firmware uses the flag for a table load as follows. Because only the host
clears the flag, one read covers every commit of the load.

1. Write 0x00000200 to ``DOWNLOAD_STATUS``, which clears the flag.
2. Load the tables as several writes of ``TABLE_POINTER``, each followed by
   its commits.
3. Read ``DOWNLOAD_STATUS`` once at the end. If ``lost`` reads 1, a commit
   was dropped, ``reg_rst_n`` cut a served commit, or MBIST or ``rst_n``
   came after the clear, and the load is repeated from step 1.

The flag records only what happens after the clear. A clear that is pending
when ``rst_n`` is asserted is served after the reset (section 6.1) and
clears the flag that the reset set. The flag therefore covers a load
completely only when the load writes every table after the clear. A lattice
commit made while ``mbist_mode`` is still high after the test has finished
is lost as well (section 3.2), but the flag does not record it, since the
test no longer runs. Tables must therefore be loaded with ``mbist_mode`` low.

4.5 Where requests meet
-----------------------

The following cases can meet on one address or resource. Each has a fixed
outcome.

======================================================  ============================================
Case                                                    Outcome
======================================================  ============================================
Commit while the buffer is full                         acknowledge waits for a bubble
Two commits in a row                                    applied in commit order, one bubble each
Commit and a valid beat in the same cycle               beats sampled before the write's bubble see
                                                        the old entry, later ones the new one
``TABLE_POINTER`` written while entries are pending     entries already committed keep their address
``TABLE_DATA_LOW`` written while a commit is pending    the pending commit keeps its data
Commit during MBIST                                     a lattice commit is written to the SRAM
                                                        input register and overridden by the test:
                                                        the node is lost, and ``lost`` is set while
                                                        the test runs. A breakpoint or reciprocal
                                                        commit takes effect
Read of ``DOWNLOAD_STATUS`` during a commit             counts the commit once it is acknowledged
``mbist_mode`` raised while writes are pending          the buffer drains as usual; nodes are lost,
                                                        and ``lost`` is set once the test runs
Dropped commit while the buffer is full                 acknowledged at once, and ``lost`` is set
Read of ``DOWNLOAD_STATUS`` after a dropped commit      ``lost`` reads 1 in every read acknowledged
                                                        after the commit's acknowledge
Clear of ``lost`` while MBIST runs                      ``lost`` stays set
Clear of ``lost`` pending when ``rst_n`` is asserted    served after the reset, and clears the flag
                                                        that the reset set
Commit in the first access after ``rst_n``              goes to lattice entry 0 and is valid
Commit in the first access after ``reg_rst_n`` alone    uses the pointer as it was, and a drop sets
                                                        ``lost``
Commit cut by ``reg_rst_n``                             repeated by the host. If it was served, it
                                                        is written twice and sets ``lost``, and
                                                        otherwise the repeat is its only write
======================================================  ============================================

4.6 Frame and line counts
-------------------------

From release 1.3, ``FRAME_COUNT`` and ``LINE_LENGTH`` tell the host whether
frames arrive and in which format. They count the pixel stream of section
3 as the design's input register samples it: a beat is a rising edge of
``clk`` at which ``pix_in_valid`` is high, and its flags are the values of
``pix_in_sof`` and ``pix_in_eol`` at that edge. An edge at which
``pix_in_valid`` is low is no beat and is not counted, whatever the flags
carry.

- A frame runs from a beat with ``pix_in_sof`` high (a ``sof`` beat) up to
  the next ``sof`` beat, which ends it and begins the next frame. The lines
  of a frame are its beats with ``pix_in_eol`` high (``eol`` beats).
- A line runs from a ``sof`` beat, or from the beat after an ``eol`` beat,
  through the next ``eol`` beat. Its beats are all beats from its first to
  its ``eol`` beat, both counted.
- A ``sof`` beat that also carries ``eol`` begins a new frame whose first
  line is this one beat long: the frame has one line so far, and the line
  is complete at this beat.
- A ``sof`` beat ends the line in progress without completing it: that line
  is not reported, and the line that the ``sof`` beat begins counts from
  one.

The fields are the following.

================  =======  =====================================================
Field             Bits     Value
================  =======  =====================================================
frames            [15:0]   the number of ``sof`` beats since ``rst_n``, modulo
                           65,536
lines             [31:16]  the number of lines of the last complete frame,
                           taken at the ``sof`` beat that ends it; a count
                           above 65,535 reads 65,535
beats             [11:0]   of ``LINE_LENGTH``: the number of beats of the last
                           complete line, taken at its ``eol`` beat; a count
                           above 4,095 reads 4,095
================  =======  =====================================================

Only a frame or a line that has both begun and ended after the last
release of ``rst_n`` is reported. lines reads 0 until a ``sof`` beat has
ended a frame that an earlier ``sof`` beat began after that release, and
beats reads 0 until an ``eol`` beat has ended a line that began after it,
at a ``sof`` beat, at the beat after an ``eol`` beat, or at this very beat
if it is a ``sof`` beat. A reset in the middle of a frame or a line
therefore never reports the part seen after the reset as complete. frames
counts every ``sof`` beat from the release on, the first one included.

For example, 4K UHD reads 2,160 lines and 960 beats (3,840 pixels, four a
beat), DCI 4K 2,160 lines and 1,024 beats, and 8K UHD 4,320 lines and 1,920
beats; a line of 2,048 beats, an 8K DCI line, reads 2,048.

Every field clears when ``rst_n`` is asserted, and the counting starts
again with the first beat taken after the clk domain has left reset
(section 6.1). A ``reg_rst_n`` reset alone leaves every field as it is. Counting goes on
while ``mbist_mode`` is high, since the counts follow the input whether
or not the lanes are under test.

A read is served at one rising edge of ``clk`` in the clk domain (section
4.1), between ``reg_req`` rising and ``reg_ack`` rising. Its value counts
every beat sampled at the pins up to and including the edge two cycles
before the serving edge, and no later beat: the input register takes a
beat at one edge, the counts take it at the next, and the read takes the
counts at the edge after that. The fields of one read are taken at the same
edge, so frames and lines of one ``FRAME_COUNT`` read belong together. The
host cannot see which edge served a read, so a read taken during traffic
equals the value that the register holds after some edge between the
request and the acknowledge. Neither lines nor beats is monotonic, and
frames wraps, so a read during traffic may be smaller than an earlier one.

5 Memory BIST
=============

While ``mbist_mode`` is low the test is idle and ``mbist_done`` and
``mbist_fail`` are low. The test starts at the second rising edge of ``clk``
after the first edge that samples ``mbist_mode`` high, or at the edge at
which the clk domain leaves reset if ``mbist_mode`` is high then. It clears
the 64 fail flags and runs March C- on all 64 SRAMs at once, one operation
per cycle over the 256 words: up w0; up r0, w1; up r1, w0; down r0, w1; down
r1, w0; down r0. Every read compares all 64 bits. After the last comparison
``mbist_done`` rises, with ``mbist_fail`` high if any flag is set. The test
makes 2,560 operations, and ``mbist_done`` rises at most 2,600 cycles after
the first rising edge of ``clk`` at which ``mbist_mode`` is high. For a test
that starts when the clk domain leaves reset, the count runs from the edge at
which the domain leaves reset.

``mbist_done`` and ``mbist_fail`` fall at the second rising edge of ``clk``
after the first edge that samples ``mbist_mode`` low. The fail flags stay
readable until the next test starts or ``rst_n`` is asserted.

The bits of ``MBIST_STATUS`` are given in the next table.

===  =======  ================================================================
Bit  Name     Value
===  =======  ================================================================
0    running  1 from the edge at which the test starts up to the edge at which
              ``mbist_done`` rises or a stopped test ends, 0 from that edge
1    done     ``mbist_done``
2    fail     ``mbist_fail``
===  =======  ================================================================

If ``mbist_mode`` falls and the test has not reached its end by the second
rising edge of ``clk`` after the first edge that samples ``mbist_mode`` low,
the test stops at that edge, and ``mbist_done`` and ``mbist_fail`` stay low. A
test that reaches its end before that edge still raises ``mbist_done``, for
one or two cycles. From release 2.0 the fail flags of a stopped test hold only
the mismatches found before the stop, and they stay readable as above. The
next rise of ``mbist_mode`` clears them and starts a new test. In releases 1.0
to 1.3 a stopped test could also set false flags.

6 Resets
========

6.1 Reset of the clk domain
---------------------------

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. The clk domain leaves reset at the third rising edge of ``clk``
after ``rst_n`` rises, or the fourth if ``rst_n`` changes within the setup
time of an edge. From the first rising edge of ``clk`` after ``rst_n`` falls
until the domain leaves reset, no pixel beat is taken, ``pix_out_valid`` is
low, and no register access is served. The output register is reset at that
edge, so the beat shown on the outputs before it is one taken before the
reset. The first beat that is taken is the one sampled at the edge at which
the domain leaves reset.

An assertion of ``rst_n`` alone:

- clears the pixel pipeline, so ``pix_out_valid`` stays low until the first
  beat taken after the reset has passed the latency L;
- returns the registers to their reset values (section 4.2), and clears the
  breakpoint and reciprocal tables (to zero), the posted write buffer and
  every write in flight, acknowledged or not;
- leaves the lattice SRAMs unwritten, but the host must load the lattice and
  both axis tables again, because writes already acknowledged may be lost.
  From release 2.1 the flag ``lost`` records this, since it is set
  throughout the reset and reads 1 afterwards (section 4.4);
- points ``TABLE_POINTER`` at entry 0 of the lattice, so a commit in the
  first access after the reset is valid;
- stops MBIST and clears the fail flags;
- closes every SRAM clock gate outside test mode (section 7);
- does not disturb the register port handshake. An access already
  acknowledged stays acknowledged, with ``reg_ack`` high until ``reg_req``
  falls, and is not repeated. An access that the clk domain served before the
  reset can still be acknowledged at the first three rising edges of
  ``reg_clk`` at or after the assertion, with the read data that it served
  (section 6.3). An access requested but not acknowledged by then is dropped
  on the reg_clk side, issued again once the clk domain has left reset, and
  then served and acknowledged. It is served against the reset registers, and
  it may also have taken effect once before the reset.

6.2 Reset of the reg_clk domain
-------------------------------

``reg_rst_n`` is asserted asynchronously and released through a two-flop
synchronizer, so the reg_clk domain leaves reset at the third rising edge of
``reg_clk`` after ``reg_rst_n`` rises. The host must hold ``reg_req`` low
while ``reg_rst_n`` is low and until that edge. An assertion of
``reg_rst_n`` alone:

- lowers ``reg_ack`` at the first rising edge of ``reg_clk`` after the
  assertion. A ``reg_ack`` that rose before the assertion is still sampled
  high at that edge, and its access is acknowledged. Any other access in
  progress is abandoned and never acknowledged, and the host repeats it.
  Such an access has taken effect if the clk domain served it, and a served
  commit then sets the flag ``lost`` (section 4.4). An access that was not
  served has not taken effect;
- leaves the registers, tables, pixel stream and MBIST untouched. The table
  pointer keeps its value, and so does the flag ``lost`` unless the reset cut
  a served commit. A commit in the first access after the reset that the
  range check drops sets the flag.

6.3 Minimum lengths
-------------------

Each reset must stay asserted for at least three ``reg_clk`` periods
(15 ns), whether it is asserted alone or with the other. That is long enough
for the other domain's two-flop synchronizer to see it, so the bridge
abandons the access in flight on both sides. ``reg_ack`` never rises while
the reg_clk domain is in reset.

After ``rst_n`` is asserted, ``reg_ack`` can still rise at the first three
rising edges of ``reg_clk`` at or after the assertion, but only for an access
that the clk domain served before its reset, and then with the read data that
it served. From the fourth edge no ``reg_ack`` rises until the clk domain has
left reset. In release 2.0 the clk domain's reset reaches the reg_clk side of
the handshake between edges of ``reg_clk``. An assertion of ``rst_n`` near the
edge at which ``reg_ack`` rises can then raise ``reg_ack`` with ``reg_rdata``
holding the previous word or a mix of two words, or let ``reg_ack`` settle
late. On release 2.0 parts a read acknowledged within one period of
``reg_clk`` of an assertion of ``rst_n`` must not be trusted.

The minimum in ``clk`` cycles depends on the grade, as the next table gives.

==========  =======  =================
Grade       Minimum  ``clk`` cycles
==========  =======  =================
1.0625 GHz  15 ns    16
1.2 GHz     15 ns    18
==========  =======  =================

In test mode the reg_clk domain runs from ``clk``, and each reset must stay
asserted for at least three periods of ``clk`` (30 ns at 100 MHz).

7 SRAM clock gates
==================

From release 1.1 each of the 64 SRAMs is clocked through a clock gate of its
own, which passes an edge of ``clk`` only when that SRAM reads or writes, or
while ``test_mode`` is high. The macro does nothing at the edges that the gate
removes, so the pixel stream, the register port, MBIST and scan behave at
the ports exactly as in release 1.0. Only the power changes, and it now
follows the traffic. A valid beat clocks 8 of a lane's 16 SRAMs, a lattice
write clocks one, and a bubble without a lattice write clocks none. The
gate's structure and timing are given in the specification, section 4.6.

The SRAM clocks follow the events at the ports as given in the next table.

=============================  ===================================================
Event                          SRAM clocks
=============================  ===================================================
``rst_n`` asserted             an access in flight may still clock its SRAM at
                               the first three edges, and every gate is closed
                               from the fourth
``rst_n`` released             every gate closed until the first valid beat or
                               lattice write reaches the SRAMs, or MBIST starts
``reg_rst_n`` alone            no effect
``mbist_mode`` rises           one edge with every gate closed as the test takes
                               the SRAMs, then all 64 clocked on each of the
                               2,560 operations and none after the last
``mbist_mode`` falls           the pixel stream governs the gates from the edge
                               at which the test hands the SRAMs back
``test_mode`` high             every SRAM clocked at every edge
=============================  ===================================================

Before the first assertion of ``rst_n`` after power-up the gates' state is
unknown, and an SRAM may be clocked and written. The lattice holds no
defined contents until it is loaded, as in release 1.0.

A designer who places the lane in another top must drive its BIST pins from
registers on ``clk``, as the top's MBIST controller does. The lane registers
them twice more, so each gate's enable changes only after a rising edge,
while the gate's clock is high and its latch is closed. A change of
``bist_sel`` therefore never cuts an SRAM clock pulse, whatever the order in
which ``bist_sel`` and ``bist_ce`` change, and the first edge after it
follows the newly selected source. The gates latch ``test_mode`` together
with the enable, but ``test_mode`` must still be held static in operation,
because it also switches the clock of the reg_clk domain.
