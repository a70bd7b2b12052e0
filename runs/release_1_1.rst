..
   ===========================================================================
   release_1_1.rst : release 1.1 of both levels, SRAM clock gating
   ===========================================================================

=====================
Release 1.1 record
=====================

1 Release
=========

Release 1.1 is commit 156fd77. It gates each SRAM's clock with its chip
enable (specification, sections 4.6 and 11) and changes nothing else of the
function, the ports, the latency or the floorplan. The locked testbench of
release 1.0 judged it unchanged. The commit was cloned into a new folder and
built with an empty ``HOME`` by ``make signoff``, which made both levels from
the RTL to GDS, ran the sign-off command at both levels and then every own
check (``make check-own``), at four threads. The sign-off command was then
run at each level with ``--release``, each in a folder of its own
(``build/release/lut_lane`` and ``build/release/udine_lut``). The verdicts
are given in the next table.

=========================================  =======================  =======================
Run                                        lut_lane                 udine_lut
=========================================  =======================  =======================
``make signoff``, sign-off command         SIGNOFF PASS, 29 passed  SIGNOFF PASS, 30 passed
``signoff run --release``                  SIGNOFF PASS, 29 passed  SIGNOFF PASS, 30 passed
=========================================  =======================  =======================

The last lines of the two release runs read:

::

   PASS  faults       4 of 4 items passed, 46 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lut_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

   PASS  drc          3 of 3 items passed, 788 s
   PASS  faults       9 of 9 items passed, 168 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS udine_lut: 30 passed; not applicable: lock, frozen, antenna, rebuilt

``make signoff`` took 39 minutes of wall time, the lane's release run 9
minutes and the top's 15. Every own check of ``make check-own`` passed. The
routed DEFs and netlists of the clone equal, byte for byte, those built in
the project's folder before the release, whose sign-off runs recorded the
figures of ``runs/signoff.csv``. ``make handoff`` then rebuilt the hand-off
views of both levels in the clone. ``make ci`` passed on a second clean clone
of the same commit in 14 minutes, run beside the release build.

The clone has no locked limits beside it, so the ``lock`` check had nothing
to compare there and reads not applicable. In the project's folder both
configurations pass ``lock``, and ``signoff lock`` passes with the locked
testbench of release 1.0.

2 Figures against release 1.0
=============================

The main figures of the sign-off runs of ``make signoff`` and of its own
checks are given in the next table beside those of release 1.0. Slews and
arrivals are those of ``make check-clock`` at SS unless marked.

======================================  ======================  ======================
Figure                                  Release 1.0             Release 1.1
======================================  ======================  ======================
Power at TT (workload), lane            116.6 mW                90.8 mW
Power at TT (workload), all             468.6 mW                365.3 mW
Setup slack at SS, lane / top           +24.6 / +17.3 ps        +23.2 / +32.4 ps
Hold slack, worst, lane / top           +8.3 / +5.5 ps          +12.6 / +10.8 ps
Flat setup at SS, inside the lanes      +24.3 ps                +22.5 ps
Flat hold at FF                         +11.1 ps                +10.2 ps
SRAM input hold at FF, worst of 1,184   +19.3 ps                +18.8 ps
SRAM clock lead, least, SS / FF         26.4 / 14.2 ps          29.5 / 18.8 ps
SRAM clock pins ahead of registers      20.0 ps                 28.1 ps
Register spread in a lane               42.1 ps                 36.8 ps
Skew over both levels, SS / FF          66.6 / 49.5 ps          65.9 / 54.6 ps
Insertion from the corner pin, SS / FF  424.7 / 283.6 ps        430.5 / 285.3 ps
Clock-path slew, lane tree pins         89.1 ps (no limit)      63.7 ps (limit 80)
Clock-path slew, lane clock pins        39.9 ps                 67.9 ps (a gate input)
Clock-path slew, top tree / clock pins  64.8 / 44.9 ps          68.6 / 57.0 ps
Static drop, lane                       0.63%                   0.60%
Static drop, top VDD / VSS              1.39% / 1.84%           1.09% / 1.43%
Cells, synthesized, lane / top          21,279 / 2,087          21,048 / 2,090
Cells, routed, lane / top               25,092 / 4,615          25,027 / 4,452
SLVT share, routed block                10.9%                   12.1%
======================================  ======================  ======================

The SRAM input hold of release 1.0 is read from its lane sign-off run by the
same check. The SRAM clock pins now lie further ahead of the lane's earliest
register, since each gate's own delay counts inside its lead; the budgets
document derives its shares again from these figures (section 4). The top's
setup rose because its scan inputs no longer carry a hold ECO's extra
buffers (lane_sram_gates, section 5).

The power goals of release 1.1 are met at both levels: at most 96 mW a lane
and 388 mW in all, taken at TT over the whole workload run as in release 1.0.
The lane saves 25.8 mW and the whole block 103.3 mW. The
gates themselves take 0.13 mW a lane.

3 The workload run's mix
========================

The power figure is the mean over the workload run of the locked testbench,
13,427 rising edges of clk in 12,634.3 ns. ``make check-mix`` runs that test
on the RTL in the simulator's Verilator mode, which schedules the bench as
sign-off does, with a monitor bound into the bench
(``tb/monitors/workload_mix_monitor.sv``). Each cycle is placed in exactly
one part, read from the design's registers during that cycle: MBIST while
the controller runs or any ``bist_sel`` is set, download while the download
engine holds or writes an entry, streaming while a pixel is in the lane's
pipeline, and idle otherwise. The SRAM clock edges of a cycle are those at
the rising edge that ends it. The parts and the SRAM clock edges in each are
given in the next table.

========================  ======  ======  ============  =======  =========  =======
Part                      Cycles  Share   Lane 0 edges  a cycle  Top edges  a cycle
========================  ======  ======  ============  =======  =========  =======
Streaming                 9,676   72.1%   50,688        5.24     202,752    20.95
Streaming, pipeline full  3,063   22.8%   24,504        8.00     98,016     32.00
MBIST                     2,573   19.2%   40,960        15.92    163,840    63.68
Download                  1,035   7.7%    4,368         4.22     17,472     16.88
Idle                      143     1.1%    0             0.00     0          0.00
Whole run                 13,427  100.0%  96,016        7.15     384,064    28.60
========================  ======  ======  ============  =======  =========  =======

Streaming with a full pipeline clocks exactly 8 of a lane's 16 SRAMs each
cycle, one of each bank's pair, and March C- clocks every macro on 2,560 of
its 2,573 cycles. Release 1.0 clocked all 16 on every cycle, 214,832 edges
a lane over the run. The SRAM's Liberty view charges 1.345 pJ at each rising
and each falling edge of its clock pin, so for sustained streaming a lane's
SRAM clock pins take 8 x 2 x 1.345 pJ x 1.0625 GHz = 22.87 mW at TT, against
45.73 mW in release 1.0, and 91.46 mW in all against 182.9 mW. The limits
add 3.5 mW a macro whatever it does, 56 mW a lane. Over the whole run the
gates take a lane's SRAM clock pins from 45.74 to 20.44 mW, which is most of
the measured saving.

The monitor's edges equal those of the lane's sign-off activity on all 16
macro clock pins of lane 0 (for example 7,641 rising edges on
``g_bank[0].g_half[0]`` and 2,893 on ``g_bank[4].g_half[1]``), with 6,874
beats and 13,426.5 clk edges against the monitor's 13,427, the run stopping
on a rising edge. The simulator's standard mode counts the clock's start at
time zero as a falling edge and shifts the random traffic by one beat (6,800
beats), so the mix is taken from its Verilator mode.

4 Checks of the change
======================

The checks that judge the change itself, from the runs of ``make signoff``,
are given in the next table.

=========================  ===============================================================
Check                      Result
=========================  ===============================================================
``check-sram-gates``       16 of 16 macro clock pins each driven by a gate of its own,
                           enabled by the macro's ``ce_in`` net, its test input from
                           ``test_mode`` and its clock from ``clk`` through buffers; with
                           one gate bypassed in memory the check fails, as it must
``check-sram-timing``      1,184 of 1,184 SRAM inputs and 16 of 16 gate enables timed in
                           all four modes at SS and FF; SRAM input hold +18.8 ps at FF,
                           setup +186.0 ps at SS; gate enable setup +204.6 ps at SS,
                           hold +118.2 ps at FF
``check-clock``            every share of the budgets document met at SS, TT and FF;
                           no clock-path pin of either tree over 80 ps
Sign-off ``equiv``         the routed netlists equal the RTL, gates included
Sign-off ``goals``         power at most 96 mW a lane and 388 mW in all
Locked testbench           16 of 16 runs pass on the RTL and on both netlists (``bench``,
                           ``gatesim``)
Extra bench                ``tests/benches/sram_clock_gate_tb.sv``: no SRAM edge while
                           idle, one at each edge in test mode, edges only when enabled
                           in a pixel run and in March C-
=========================  ===============================================================

The mutation check draws one mutant of the new gate logic that the locked
testbench cannot reach: the gate's test input stuck low, which shows only
when ``test_mode`` is high, and the locked testbench never raises it. The
extra bench catches it, but an extra bench does not count in a release run,
so it stays a survivor there, listed in ``tb/pending``. The mutation bars
pass with it (29 of 30 in the general draw).

5 Not run and not checked
=========================

- The DRC deck judges a fifth of each die's 10 um windows. One more draw at
  each level (``--only drc --seed 2``) ran on the same layouts in the
  project's folder and passed. The draws may overlap, so part of each die is
  still unchecked.
- The SRAM has a typical view only, and no layout in the kit. Every figure
  through it is an estimate, and DRC and LVS take it as a black box. The
  Liberty view charges the clock pin whatever ``ce_in`` is, which is what
  makes the gate save power in these figures; the saving in silicon rests
  on the real macro's clock power.
- The tree builder has no transition option. Both trees met the 80 ps
  clock-path limit as built, the lane's gate step holds its own pins 10 ps
  inside it on estimated wires, and ``make check-clock`` fails where a pin
  is over it.
- The three corner SPEF files of each sign-off run are equal, since the kit
  has one set of extraction rules for every corner.
- The power figure is the mean over the whole workload run. The figure for
  sustained streaming (section 3) is worked out from the run's edges and the
  Liberty charge per edge, not measured by a run of its own.
- The extra bench runs in the coverage and mutation checks only; the sign-off
  ``bench`` check and the netlist simulations run the locked testbench alone.
- Design review R7 is not planted as a fault, and R8, R9 and S4 have no
  fault, as in release 1.0.
- The flat run and sign-off time different paths: sign-off sees each lane
  through its Liberty view, and the flat run follows paths into the lanes'
  registers on the lanes' own extraction. Their output slacks differ by 0 to
  38 ps because the two timers treat an output delay with a reference
  register differently; input paths agree within 0.6 ps.
