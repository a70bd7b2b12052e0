..
   ===========================================================================
   top_clock.rst : clock trunk and leaf trees of the top level
   ===========================================================================

=====================
Top clock tree record
=====================

1 Design
========

The clk trunk is built by ``flow/udine_lut/clock_trunk.tcl``. Five
BUFx12f LVT buffers, at most 95 um apart, carry the clock from the corner pin
along the clock strip and up the spine to a hub in the lane channel at
(196.02, 191.16) um, midway between the two pairs of lane clock pins. One tap
buffer for each pair stands 92.9 um above or below the hub and drives its two
lane pins, 20 um on either side. The trunk routes on M6 and M7 with double
spacing and is kept from later repairs.

The top's registers hang on leaf trees under a root buffer beside the hub.
``flow/udine_lut/post_cts.tcl`` then inserts a delay line between hub and root
until the mean arrival of the top's registers at the slow corner meets the
lanes' registers. That target is the lane pin's arrival plus the latest clock
tree path of the lane's slow Liberty view, less half the 25 ps register spread
of the budgets (section 4). The test clock mux takes its own tap on the delay
line, chosen so that the reg_clk domain under test clock lies nearest the mean
of the other registers at both corners.

2 Results
=========

The figures of the routed top are given in the next table. They come from
``make top-timing`` (mode func, extracted wires, one corner a session) on the
final layout of commit f88bb39, with lane views whose slow clock tree path is
133.4 to 201.4 ps. Insertion counts from the corner pin, and over both levels
it takes the lanes' registers as pin arrival plus their Liberty clock tree
path.

======================================  =================  =================
Item                                    SS                 FF
======================================  =================  =================
Lane clock pins                         204.1 to 204.6 ps  131.7 to 132.2 ps
Lane pins matched within                0.5 ps             0.5 ps
Lane clock tree path (Liberty)          133.4 to 201.4 ps  89.8 to 141.2 ps
Top registers (826)                     390.9 to 403.2 ps  234.5 to 249.7 ps
Mean of the top registers               396.1 ps           241.4 ps
Pixel port registers from that mean     within 5.2 ps      within 5.4 ps
Insertion over both levels              337.5 to 406.0 ps  221.5 to 273.4 ps
Skew over both levels                   68.5 ps            51.9 ps
======================================  =================  =================

The budget allows 300 ps to the lane pins, 595 ps of insertion and 100 ps of
skew. The delay line has four stages, and the test clock mux hangs on its
second. The sign-off timing group of the same layout gives these lines.

::

   clock_latency_ns 0.39943   clock_skew_ns 0.030561   port_skew_ns 0.022722
   clock_slew_ps 23.548
   PASS  clocks       26 of 26 items passed, 81 s

3 Causes and fixes
==================

**Gated branches.** The tree builder, given the root net and the nets behind
the six clock gates and the test clock mux in one call, balanced none of them
against the others. On the placed lane views the gated registers were clocked
80 to 130 ps after the others. The gated trees are now built first, the
deepest level first, and the root tree last, which then counts the delay
behind each gate.

==========================  =====================  =====================
Run on the placed views     Root tree registers    Gated registers (all 826
                                                   registers in one range)
==========================  =====================  =====================
One call                    363.7 to 369.4 ps      444.4 to 500.5 ps
Deepest level first         339.6 to 353.0 ps      339.6 to 353.0 ps
==========================  =====================  =====================

**Arrivals mixed with test_mode.** With test_mode free, its input delay
reaches the register clock pins through the test clock mux, and the layout
tool's arrival report mixes that data arrival into the clock's. The mean
then came out 37 ps late (382.2 against 344.8 ps). The tree is therefore
measured, and the port delays referred to it, with test_mode held low. The
same inferred gating check at the mux asked hold repair for a chain of about
twenty buffers on test_mode, so the flow disables that check.

**Target.** The earliest clock tree path of the lane is an SRAM's, which leads
the registers by design, so the middle of the Liberty envelope lay 15 ps before
the lane's registers. The target moved to the latest path less half the
register spread.

4 Open points
=============

The register spread of a lane is taken from the budgets, not measured. The
lane's routed netlist, timed alone at SS with its port driver, gave register
arrivals of 167.3 to 221.3 ps (mean 204.8 ps), a spread of 54 ps against the
25 ps share. The skew over both levels still stays under 100 ps. The figures
of section 2 depend on the lane views they were built with and must be read
again when those views change.
