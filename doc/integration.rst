..
   ===========================================================================
   integration.rst : hand-off views, test stitching and chip integration
   ===========================================================================

============================
Udine-LUT integration notes
============================

1 Hand-off views
================

The block is delivered as the routed top ``udine_lut`` with the routed lane
``lut_lane`` inside it four times. Each view is rebuilt by make from the
committed sources, and none is committed. The views are given in the next
table.

===============  =================================================  ==================
View             Path                                               Target
===============  =================================================  ==================
GDS              build/udine_lut/final/udine_lut.gds                ``make top-final``
                 build/lut_lane/final/lut_lane.gds                  ``make lane-final``
Netlist          build/udine_lut/final/udine_lut.v                  ``make top-final``
                 build/lut_lane/final/lut_lane.v                    ``make lane-final``
SPEF             build/udine_lut/final/udine_lut.spef               ``make top-final``
                 build/lut_lane/final/lut_lane.spef                 ``make lane-final``
SDC              constraints/udine_lut.sdc                          committed
                 build/udine_lut/final/udine_lut.sdc (copy)         ``make top-abstract``
                 constraints/lut_lane.sdc                           committed
LEF              build/udine_lut/abstract/udine_lut.lef             ``make top-abstract``
                 build/lut_lane/abstract/lut_lane.lef               ``make lane-abstract``
Liberty          build/udine_lut/abstract/udine_lut_{ss,tt,ff}.lib  ``make top-abstract``
                 build/lut_lane/abstract/lut_lane_{ss,tt,ff}.lib    ``make lane-abstract``
===============  =================================================  ==================

Each Liberty view is written in a session with its own corner alone, from
the constraints without their ``set_driving_cell`` lines, on the extracted
parasitics of the routed level. The top's views model the pixel, register
and test ports of the whole block, and the timing model leaves out path
exceptions given with ``-through`` or ``-to``, so it may be tighter than the
constraints on those paths.

The SRAM ``fakeram_256x64`` has no layout in the kit, so it is an empty cell
in the GDS, and its Liberty has a typical view only. Timing and power figures
that involve it are estimates.

2 Clock, reset and supply
=========================

``clk`` enters on the bottom edge at the left corner, and the chip's clock
generator must give the abutting blocks the same insertion as the pixel port
registers see, because the port budgets count from the mean clock arrival at
the registers (budgets document, section 2). The mean clock arrival at the
top's port registers, measured from the ``clk`` pin on the routed top by the
top's whole sign-off run, is given in the next table.

======  ===============  ==============================
Corner  Mean arrival     Farthest port register from it
======  ===============  ==============================
SS      402.4 ps         9.3 ps
TT      302.5 ps         8.4 ps
FF      247.3 ps         7.7 ps
======  ===============  ==============================

Both resets are asynchronous inputs with a minimum length of three
``reg_clk`` periods. Supply is taken from bumps on the M9 straps of the top's
mesh, at most 50 um apart on each rail. The sign-off configuration lists the
feed points.

3 Memory BIST
=============

One controller at the top drives all four lanes over the spine with
``bist_sel``, ``bist_ce``, ``bist_we``, ``bist_addr``, ``bist_data``,
``bist_cmp`` and ``bist_clear``, registered at the top and again at each lane
pin. Inside a lane every bank has its own BIST register beside its two
macros, and the static ``bist_sel`` switches the single 2:1 mux in front of
each SRAM input. Each lane compares the captured read data on all 64 bits and
returns 16 sticky flags, which the top gathers into ``MBIST_FAIL_LOW`` and
``MBIST_FAIL_HIGH`` and ORs into ``mbist_fail``. The tester raises
``mbist_mode`` and waits for ``mbist_done``, which rises 2,569 cycles later.

4 Scan
======

Every flop except the six reset synchronizer flops is an ASAP7 scan flop
(SDFH, of the same threshold flavour and drive as the flop it replaced). The
flops are swapped after the floorplan and the chains are stitched by
placement after global placement, by ``flow/scan/swap.tcl`` and
``flow/scan/stitch.tcl`` at both levels. The chains are given in the next
table.

=============  ======================  ======================  =============
Level          Chains                  Pins of the top         Length
=============  ======================  ======================  =============
lut_lane (l)   6                       scan_in/out[6l+5:6l]    922 or 923
udine_lut      4                       scan_in/out[27:24]      224 or 225
=============  ======================  ======================  =============

The lane chains pass through the top on plain wires, so chain 6l + c of the
top is chain c of lane l. ``test_mode`` and ``scan_en`` reach the lanes
unregistered and drive the clock gates' test enables and the scan enables
directly, so no clock gate closes during shift. With ``test_mode`` high, the
register port's domain is clocked from ``clk`` through the test clock mux,
and chains may mix both domains.

The SDFH cell has only an inverted output, so every hop inverts. Each build
writes a chain file (``scan_chains.txt`` in the level's results) that lists
every position with its inversion parity, and a pattern loaded at
``scan_in`` reaches position k inverted k times. No chain ends on the first
flop of a synchronizer, and every chain ends on a flop with a synchronous
reset, so ``scan_out`` is known after reset in functional mode.

Shift runs at 100 MHz with ``test_mode`` and ``scan_en`` high, and capture at
the same period with ``scan_en`` low. Both modes are timed at sign-off, and
``make check-scan`` shifts a pattern that sets and clears every bit through
all 28 chains of the top netlist with the lane netlists.
