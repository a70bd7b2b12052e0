..
   ===========================================================================
   lane_placement.rst : first placements of the lane partition
   ===========================================================================

==============================
Lane placement, NODES = 15
==============================

1 Runs
======

The lane was taken through synthesis, floorplan, scan swap, global placement,
stitching, repair and detailed placement by ``make lane-place``, at the slow
corner with ideal clocks and placement parasitics. SRAM timing rests on the
macro's typical view with a 10% derate, so every figure here is an estimate.

2 Scan enable on the critical path
==================================

In the first placement the worst path was the ``scan_en`` tree to every scan
flop's SE pin, at -147 ps. The implementation mode of the lane constraints
leaves ``test_mode`` and ``scan_en`` free and times them at the functional
period with a 60% input delay, so repair spent its effort on a net that is
static in every functional mode. The flow now holds both inputs at 0 during
global placement and setup repair (``flow/common/test_inputs_low.tcl``), as
the func and mbist modes of sign-off do. Shift paths are timed at 10 ns in
sign-off's shift mode.

3 BIST fail flag before repair
==============================

Before repair the worst functional path ran from a capture register to the
sticky fail flag, at -97 ps: ``expected_capture`` fans out to 128 XOR gates
and the 64-bit OR tree was mapped to weak AND5 and AO221 cells. Setup repair
after placement sized and buffered it:

::

      Iter   | Removed | Resized | Inserted |    WNS   |    TNS     |  Viol
           0 |       0 |       0 |        0 |  -50.043 |     -306.0 |     24
          4b |     759 |    9172 |      288 |   51.997 |       -0.0 |      0

4 Result
========

The figures before and after the two fixes are given in the next table.

==========================  ===============  ===============
Figure                      First placement  After the fixes
==========================  ===============  ===============
WNS func, SS                -147 ps          +55.2 ps
WNS mbist, SS               -147 ps          +55.2 ps
TNS                         not recorded     0
Hold, ideal clock           not recorded     +2.4 ps
Cells (no taps)             not recorded     23,393
Utilization                 51.4%            51.4%
==========================  ===============  ===============

The worst paths left are the interpolator's product and sum stages (+55 ps,
25 cells deep) and the fraction multiplier (+67 ps). Two identical rebuilds
with the RTL files listed in another order gave +29.1 and +55.2 ps, so a
difference of 25 ps between runs is within the placer's noise. Not run at this
stage: clock tree, hold at FF, routing.
