..
   ===========================================================================
   top_eco.rst : hold ECO of port paths on the routed top
   ===========================================================================

==========================
Top hold ECO record
==========================

1 Cause
=======

Flat timing of both levels (``make check-flat``) missed hold at SS on the
registers behind ``pix_in_data``, by 9.4 ps in func and mbist (8 endpoints)
and by 10.2 ps in shift and capture (10 endpoints). The top's own timing
met the same paths by 22.7 ps. The constraints count the pixel budgets from
the mean clock arrival at the registers, and in the flat run that mean is
taken over both levels. The lanes' registers are clocked before the top's,
so the reference moves 20.7 ps earlier (373.0 ps alone, 352.3 ps flat, SS),
while the input registers at the foot of the spine are clocked about 4 ps
later than in the top's own run:

::

   Startpoint: pix_in_data[147] (input port clocked by clk)
   Endpoint: in_data[147]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                         352.3  352.3   clock network delay (propagated)
                           0.0  352.3 v input external delay
        1   4.7   34.4    57.7  423.9 v input67/Y (BUFx2_ASAP7_75t_R)
                         426.6  426.6   clock network delay (propagated)
                                 -9.4   slack (VIOLATED)

2 Fix
=====

``flow/udine_lut/eco_hold.tcl`` runs as the stage ``make top-eco`` on
``5_route.odb``. It times the top alone at SS with routed parasitics,
declares every hold path other than the pixel inputs' false for this
session only, and repairs those to a margin of 45 ps (``ECO_HOLD_MARGIN``),
which leaves about 10 ps in the flat run. Unchanged cells are locked during
legalization, the wires of every changed net are removed, and the router
rebuilds them. The stage writes ``5_4_eco.odb`` and the final stage's
``6_1_fill.odb``. The stage's own lines in the log of the run at commit
58db991 read as follows, and the router ended with no violation
(``tools/log_excerpts.rst``):

::

   ECO before: 209 pixel input paths, worst hold 6.9 ps, 63 below 45 ps
   ECO: 59 cells added, 118 nets changed
   ECO after: 209 pixel input paths, worst hold 32.2 ps, 10 below 45 ps

Ten paths stay below the margin, because the repair estimates the new wires
from placement and the router made them longer. Their flat slack is still
positive.

3 Result
========

The flat run of ``make check-flat`` on the final views before and after the
ECO is compared in the next table (hold in ps, worst endpoint).

=========  ==========  ==========  ==========  ==========
Mode       SS before   SS after    FF before   FF after
=========  ==========  ==========  ==========  ==========
func       -9.4        +15.7       +11.5       +11.5
mbist      -9.4        +15.7       +11.5       +11.5
shift      -10.2       +14.8       +11.5       +11.5
capture    -10.2       +14.8       +11.5       +11.5
=========  ==========  ==========  ==========  ==========

Flat setup is unchanged at +18.4 ps (func and mbist, SS), on a path inside
the lanes. The top's own report (``make top-timing``) gives setup +40.9 ps
and hold +32.0 ps at SS, and hold +9.2 ps at FF, in func. Its worst setup
path runs from ``scan_in[26]`` through the test-mode hold buffers to a scan
input of the register bridge.

The top was placed and routed again in this session before the ECO, from
the same netlist, so the "before" figures of the ECO log belong to that
route and not to the route of the first flat run.

4 Test round
============

With the M7 straps every 2 um (static drop record, section 2), the top's
sign-off groups missed hold by 0.2 ps at FF in shift and capture, from
``reg_addr[1]`` to ``u_bridge_host.request_address[1]``. That register is
clocked through the test clock mux 44.7 ps after the reference register of
the port budget, and the repair after the tree had seen the path with
estimated wires only:

::

   fail hold/shift/FF: -0.000245 ns (at least 0), reg_addr[1] to u_bridge_host.request_address[1]$_DFF_P_/D; 1 of 2348 endpoints miss

The ECO stage now runs a second round on the result of the first, in
capture at FF, on the paths from the register port and the scan inputs. The
same stage read that path 13.5 ps better than sign-off, because sign-off
extracts the fast corner with minimum RC, so the round pads to a margin of
30 ps (``ECO_TEST_HOLD_MARGIN``). Its lines in the log read as follows, and
the router ended with no violation:

::

   ECO 5_5 before: 77 port paths in capture, worst hold 13.5 ps, 8 below 30 ps
   ECO 5_5: 2 cells added, 4 nets changed
   ECO 5_5 after: 77 port paths in capture, worst hold 22.5 ps, 2 below 30 ps

The top's timing group then met hold by 5.5 ps at FF in shift and capture
(``reg_wdata[4]``) and setup by 17.3 ps at SS in func, where the worst path
now runs from ``scan_in[25]`` under its maximum delay to a register of the
``reg_clk`` side. The figures of the whole run are in the top sign-off
record.

