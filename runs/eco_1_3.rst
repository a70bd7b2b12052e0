..
   ===========================================================================
   eco_1_3.rst : the functional ECO of release 1.3 on the routed top
   ===========================================================================

==================
Release 1.3 ECO
==================

1 Change
========

Release 1.3 adds ``FRAME_COUNT`` (0x0A), ``LINE_LENGTH`` (0x0B) and the ID's
version 2 to the top (interface, sections 4.2 and 4.6; specification,
section 5.6) as an ECO on the routed top of release 1.2 (specification,
section 12). The RTL change is ``eco/rtl.patch``: the new module
``frame_stats``, two inputs and two read terms in ``reg_file``, and the ID.
Synthesis of the patched copy with the same script gave 2,427 cells with 979
registers, against 2,088 and 905 for release 1.2. The flow variant ``eco1``
starts from release 1.2's ``6_final.odb``, and ``make eco-final`` rebuilds
the whole ECO in about one minute at eight threads.

2 Patch
=======

The cone step found 74 new registers and 238 gates in their fan-in cones,
which end at four start registers: ``in_valid``, ``in_sof`` and ``in_eol``
of the input register and the clk domain's reset synchronizer. No start
register is missing from the patched netlist, and no start cell is left
dead, so none was removed. The read terms took 87 cells: the address decode
from the six address registers' outputs, one term per bit for
``FRAME_COUNT``, one per bit below 12 for ``LINE_LENGTH``, and a gate per bit
at the held read word's D pin. ID bit 8 is masked and bit 9 forced at address
0x00.

Release 1.2's global route put the top's tightest area at (180.1, 197.2) um,
79% of what the detailed router can fill, just above the register file,
whose rows hold 42% standard cells between y = 180 and 190 um. The rows
below it, from y = 150 to 170 um, held under 1%. The new cells were
therefore placed in a window from (172, 158) to (208, 178) um, each first at
the mean of the cells it shares a net with, and then legalized with every
start cell locked. The picture below marks them (green) beside the register
file and the held read word (yellow); it is drawn by ``make eco-picture``
from the final layout of the ECO.

.. image:: ../doc/images/udine_lut_eco1.png
   :width: 600

The 74 registers went to seven leaf buffers of the clk tree within 40 um,
each taking 6 to 15 of them in proportion to its free drive, and were drawn
toward their leaf before legalizing. They were stitched into the four top
chains after the chain flop where the detour is least, which gives chains of
244, 244, 244 and 241 flops (0.9% from their mean).

3 Repair and routing
====================

The repair rounds held every start cell in size and place and, but for the
pixel round, every net that no new cell touches. The cells that each round
added are given in the next table.

=====================  ==========  ========  ===========  =====
Round                  Parasitics  Mode      Corner       Cells
=====================  ==========  ========  ===========  =====
Patch                  .           .         .            399
Setup and design       estimate    func      SS           15
Hold                   estimate    func      FF           7
Hold                   estimate    shift     FF           0
Hold                   estimate    capture   FF           0
Setup                  extraction  func      SS           0
Hold                   extraction  func      FF           13
Hold                   extraction  shift     FF           3
Hold                   extraction  capture   FF           1
Pixel inputs' hold     extraction  func      FF           1
Total                  .           .         .            439
=====================  ==========  ========  ===========  =====

Only the nets of the change were routed again, 494 in the last route, with
no violation left by the detailed router. The global route's tightest area
afterwards was (193.8, 173.3) um, 52% of what the detailed router can fill.

4 Results
=========

Whole sign-off runs of both ECO configurations on the final layout, in the
project's folder with ``--record`` (``build/signoff/udine_lut_eco1`` and
``build/signoff/udine_lut_eco1_1200``), gave SIGNOFF PASS with 31 checks
passed each, ``frozen``, ``equiv`` and the four faults of the new function
included. The ECO's figures from those runs are given in the next table.

==========================  =======  =====
Figure                      Goal     ECO
==========================  =======  =====
Cells added                 1,300    439
Cells removed               40       0
Cells resized (start)       .        0
Cells moved                 0        0
Nets rerouted               .        508
==========================  =======  =====

Timing, power and clock against release 1.2's sign-off runs are given in the
next table, each as 1.0625 GHz / 1.2 GHz where the grade matters. The flat
figures and the clock figures come from ``make check-own`` on those runs
(own checks of the ECO top in ``build/owncheck_eco1`` and
``build/owncheck_eco1_1200``).

=============================================  ==================  ==================
Figure                                         Release 1.2         Release 1.3
=============================================  ==================  ==================
Setup at SS, top (ps)                          +34.2 / +23.6       +31.7 / +26.8
Hold, top (ps)                                 +10.9               +9.3
Flat setup at SS (ps)                          +34.2 / +23.5       +30.6 / +25.6
Flat hold at FF (ps)                           +11.0               +9.5
Power at TT, whole block (mW)                  368.0 / 382.9       368.1 / 383.1
Clock insertion at SS (ps)                     426.4               427.2
Skew over both levels at SS (ps)               59.5                60.3
Top registers outside the lanes' envelope      3.7 ps              4.4 ps
Top clock-pin slew at SS (ps)                  68.4                68.4
=============================================  ==================  ==================

The worst setup path at 1.0625 GHz runs from ``scan_in[26]`` into the
register port's domain under the asynchronous bound. Its 2.5 ps loss comes
from the mean clock arrival at the port registers, which the tester delay
counts from and which the added clock loads moved. At 1.2 GHz the worst path
is still ``pix_in_valid`` into the download count.

5 Runs that decided something
=============================

The first layout (one fixed load limit of six, then nine, registers a leaf,
leaves anywhere on the die) failed in four ways.

- The netlist reader of the sign-off command stopped on a net and a cell of
  the same name (``eco1_read_a0``), so ``equiv``, ``frozen``, ``structure``
  and ``crossings`` could not run. Every new net is now named
  ``eco1_net_*``.
- Setup at SS missed by 36.4 ps from ``in_sof`` to ``lines[15]``: the input
  register of ``sof`` and ``eol`` sits beside the pixel pins, 150 um below
  the window, and the repair before routing had timed that new wire by
  estimate. A second set of rounds on the routed, extracted patch closed it.
- Hold at SS missed by 3.7 ps from ``pix_out_data[97]`` to
  ``pix_out_data[143]`` (scan input): a leaf buffer at y = 293 um had taken
  six new registers 130 um away, which delayed its own registers' clock.
  Leaves now lie within 40 um.
- With nine registers a leaf, a BUFx4 leaf with 30 sinks reached a clock-pin
  slew of 79.1 ps at SS against the limit of 80 ps, and the new registers
  arrived 8.9 ps outside the lanes' envelope (share 10 ps). Room per unit of
  drive gave those leaves none.

Room per unit of drive alone then gave one BUFx5 leaf 15 registers, whose
later clock left the hold of ``pix_in_data[147]`` into ``in_data[147]`` at
4.8 ps at FF. The timing repair leaves a start register alone, so the last
routed round now puts a buffer before the D pin of each pixel input register
whose hold at FF lies under release 1.2's 11 ps. With the registers drawn
toward their leaves that round found one such path, and hold at FF came
back to 9.3 ps.

6 Not run or open
=================

Hold at FF stays 1.6 ps under release 1.2's figure. The 29 pixel input paths
that release 1.2 left under its own 45 ps margin at SS are still under it.
