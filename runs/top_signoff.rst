..
   ===========================================================================
   top_signoff.rst : sign-off groups of the routed top
   ===========================================================================

=======================
Top sign-off record
=======================

1 Runs
======

Three groups of the sign-off command were run on the final layout of
``make top-final`` at commit f88bb39, each with its own output folder and four
threads: ``--only timing`` (build/so/top_timing), ``--only layout``
(build/so/top_layout) and ``--only logic`` (build/so/top_logic). Their
verdicts are given in the next table.

=======  ========  ======================================================
Group    Time      Result
=======  ========  ======================================================
timing   83 s      8 of 8 checks passed
layout   289 s     6 passed, antenna not applicable
logic    23 s      4 passed, crossings failed on 2 items, frozen N/A
=======  ========  ======================================================

2 Timing
========

::

   PASS  slack        90 of 90 items passed, 42 s
   PASS  clocks       26 of 26 items passed, 81 s
   figures: period_ns=0.94118 setup_slack_ns=0.053816 hold_slack_ns=0.005984
   SIGNOFF PARTIAL udine_lut (not signed off): 8 passed

The first run failed parasitics on 14 trunk nets named as their buffers, and
electrical on reg_rst_n, which had no port buffer. The second failed
parasitics on the two nets of a buffer named with bus brackets. The layout
record gives the fixes.

3 Layout
========

::

   PASS  routing      6 of 6 items passed, 188 s
   PASS  power        4 of 4 items passed, 199 s
   PASS  ir           2 of 2 items passed, 287 s
   figures: die_area_um2=1.4607e+05 core_area_um2=1.4443e+05 cell_area_um2=635.99
            wire_length_um=1.278e+05 power_mw=2.3399

The drop was 0.25% on VDD (1.74 mV) and 0.23% on VSS. That run counted the
lanes with no power of their own, because no whole run of the lane existed
yet (macro_power_mw 0.0). With a scratch copy of the configuration that gives
each lane the 116.5 mW of its layout group's run, the top drew 468.3 mW and
the drop failed.

==============================  ===========  ===========
Grid                            VDD drop     VSS drop
==============================  ===========  ===========
M8 and M9 1.6 um at 8 um        2.43%        3.23%
M8 and M9 2.0 um at 6 um        below 2.3%   2.69%
==============================  ===========  ===========

The limit is 2.3%. The lane's SRAMs drew 103.9 mW a lane there, against the
56 mW of the budgets, and each lane is loaded at one terminal at its centre,
where the worst drop lies. The denser grid was tried only for the drop, and
was left out, since it does not reach the limit and its rules were not
checked.

4 Logic
=======

::

   FAIL  crossings    8 of 10 items passed, 21 s
           fail unlisted/func: 2 crossings with no [[crossing]] entry:
           u_rst_sync.sync_rst_n (clk) to u_bridge_host.u_core_ready.sync_rst_n (reg_clk)
           fail unlisted/mbist: the same 2 crossings
   PASS  equiv        6 of 6 items passed, 19 s
   PASS  rtl          6 of 6 items passed, 21 s

The clk domain's synchronized reset enters the reg_clk side's own reset
synchronizer, as specification section 5.2 describes. It needs a
``[[crossing]]`` entry of scheme reset, and stands in signoff/pending until
it has one.
