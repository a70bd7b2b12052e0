..
   ===========================================================================
   lane_clock_tree.rst : lane clock tree, channel fences and SRAM clock lead
   ===========================================================================

===========================
Lane clock tree runs
===========================

1 Result
========

The lane's tree is built from the east clock pin with SLVT buffers, leaf
clusters of at most 20 um and a skew bound of 30 ps (``flow/lut_lane/cts.mk``).
The SRAM clock pins are taken off the net before the tree and each is hung
on it afterwards through a buffer of its own (``sram_clock_detach.tcl``,
``sram_clock_attach.tcl``). The figures of the routed lane are given in the
next table. Arrivals are the mean of early and late arrival. The sign-off
rows come from the whole sign-off run of the final layout
(``runs/lane_signoff.rst``), the others from the flow's own extraction of
the same layout.

==========================================  ===============  ===============
Figure                                      SS               FF
==========================================  ===============  ===============
Mean register arrival (sign-off)            193.5 ps         125.5 ps
Register arrival, min to max                176 to 216 ps    .
Skew (sign-off ``clock_skew``)              39.3 ps          .
Port registers from the mean (sign-off)     16.9 ps          11.7 ps
SRAM clock lead over its input registers    27.1 to 40.8 ps  15.1 to 28.6 ps
Clock slew at register pins (sign-off, TT)  25.6 ps          .
Tree and SRAM clock buffers                 270 and 16       .
==========================================  ===============  ===============

The insertion meets the lane's 220 ps share. The spread of about 40 ps is
15 ps over the 25 ps share of the budgets document (section 4). No sign-off
check of the lane binds it, but it takes the 25 ps margin of the 100 ps skew
budget, so the skew over both levels must be measured on the routed top.
Section 6 gives its cause.

2 First tree: 247 to 375 ps
===========================

The first tree, with LVT buffers and the stock leaf clusters, ran 8 to 9
levels deep, with late latencies of 247 to 375 ps, a skew of 128 ps and a
clock slew of 118 ps at a register. The capture registers behind the 16
SRAM clock gates came last, and the gates were reached 205 ps before the
last register.

Two placement faults were behind it. The channel groups held no SRAM input
register at all, because synthesis maps each BIST mux as an inverter and an
AND-OR gate on the inverted flop outputs, and the group script only looked
one gate back. The capture registers of one SRAM were spread over 87 um of
channel, with their clock gate at the top, because the enable register
(behind an inverter) was not in the group either. ``channels.tcl`` now walks
up to three gates back, takes the enable register behind its inverter, and
gives each macro row its own piece of channel.

3 Fences
========

With the registers in place the channel registers still arrived up to 85 ps
after the rest (190 to 285 ps against a mean of 205 ps). Their leaf buffers
stood in the free rows at the top of the die, 65 um from their sinks, with
39 ps of wire delay and a slew of 120 ps at the far end.

The legalizer keeps every cell that is not in a group out of a region, so
no clock, repair or hold buffer could enter a channel. The groups are now
removed after global placement (``release_channels.tcl``), when the
registers already stand beside their macros. The same tree settings then
gave the results in the next table, before the repair of setup and hold
(late arrivals, which are about 5% above the mean of early and late).

==============================================  =========  =========  ========
Settings (all with SLVT buffers)                Max skew   Latency    Spread
==============================================  =========  =========  ========
leaf clusters of 20 um, fences kept             20 ps      215 ps     108 ps
leaf clusters of 20 um, fences released         20 ps      267 ps     10 ps
stock leaf clusters, fences released            20 ps      228 ps     7 ps
leaf clusters of 20 um, fences released         30 ps      218 ps     14 ps
==============================================  =========  =========  ========

The last row was kept. The builder reserves part of the bound for routing,
and with 20 ps it balanced to a deeper tree.

4 SRAM clock lead
=================

Each SRAM clock buffer tries the nearest tree nets that arrive 10 to 90 ps
before its target, at five sizes, in three rounds. Nets that drive only
buffers and clock gates are tried first. With only those, the east column
could not get below 48 ps of lead. Nets that also clock registers are now
tried when no inner net comes within 5 ps. The lead over the mean of each
SRAM's input registers, from the flow's estimate at the end of the stage and
from extraction on the routed lane, is given in the next table.

==========================================  ================  ================
Stage                                       SS                FF
==========================================  ================  ================
Clock tree, estimated wires                 28.5 to 43.5 ps   .
Routed, extracted                           27.1 to 40.8 ps   15.1 to 28.6 ps
==========================================  ================  ================

At FF the lead is close to the 22 ps of the budgets document, with one SRAM
at 15 ps. Hold into the SRAM pins is closed by the repair at both corners,
and the routed lane's worst hold slack at FF is 8.3 ps in sign-off, on an
input pin, not an SRAM.

5 Repair after the tree
=======================

The constraints are read again once the tree is built, so the port budgets
count from the mean register arrival. The stock repair of this stage times
the scan enable at the functional period in the implementation mode. It
started from -874 ps on the SE pins of 5,538 registers, resized 19,311
cells and ended at -145 ps on functional paths that had met before.

Setup is now repaired with ``test_mode`` and ``scan_en`` held low, as in
func and mbist, and hold with them free, so the shift paths still get their
hold buffers (``flow/common/cts_repair.tcl``). The same split is used after
global routing (``grt_repair.tcl``). In the last run the setup repair
started from +26 ps and ended at +28 ps, with 358 hold buffers after it
(the lines are in the tool log excerpts, section 5).

6 Spread after routing
======================

The tree as built spreads the registers over 14 ps (late arrivals, before
the SRAM clocks and the repair). On the routed lane the registers of the
bank channels arrive later than those of the logic region, as the next
table gives (flow extraction, mean of early and late, SS).

================================  ==========  ==========  ==========
Registers                         Min         Max         Mean
================================  ==========  ==========  ==========
Logic region                      175.6 ps    207.2 ps    188.2 ps
Tables                            178.5 ps    190.9 ps    185.6 ps
SRAM input registers (channels)   178.7 ps    211.4 ps    201.1 ps
Capture registers (channels)      184.7 ps    215.5 ps    204.1 ps
================================  ==========  ==========  ==========

The SRAM clock buffers are not the cause. A run in which each SRAM buffer
was fed only from nets that clock no register, through a second buffer
where it needed the delay, gave the same channel means (201.6 and 204.6 ps)
and was not kept. Nor is the stock leaf clustering better: with it the
routed spread was 36 ps and the channel registers again came 12 ps late.
What remains is the clock wiring of the narrow channels, which the builder
estimates low. It is open.

A hold margin of 10 ps left 5.4 ps of hold slack at FF in sign-off, on the
input pin ``bist_addr[2]``. With 15 ps the routed lane keeps 8.3 ps, on
``bist_sel``, for the flat timing of the top, which reads hold inside a
block a few picoseconds worse than the block alone.
