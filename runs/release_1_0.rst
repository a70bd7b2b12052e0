..
   ===========================================================================
   release_1_0.rst : release 1.0 of both levels
   ===========================================================================

=====================
Release 1.0 record
=====================

1 Release
=========

Release 1.0 is commit d0817d4. It was cloned into a new folder and built with
an empty ``HOME`` by ``make signoff``, which made both levels from the RTL to
GDS, ran the sign-off command at both levels and then every own check
(``make check-own``), at four threads. The sign-off command was then run at
each level with ``--release``, each in a folder of its own
(``build/release/lut_lane`` and ``build/release/udine_lut``). The verdicts are
given in the next table.

=========================================  =======================  =======================
Run                                        lut_lane                 udine_lut
=========================================  =======================  =======================
``make signoff``, sign-off command         SIGNOFF PASS, 29 passed  SIGNOFF PASS, 30 passed
``signoff run --release``                  SIGNOFF PASS, 29 passed  SIGNOFF PASS, 30 passed
=========================================  =======================  =======================

The last lines of the two release runs read:

::

   PASS  faults       4 of 4 items passed, 52 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lut_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

   PASS  drc          3 of 3 items passed, 784 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       9 of 9 items passed, 193 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS udine_lut: 30 passed; not applicable: lock, frozen, antenna, rebuilt

``make signoff`` took 47 minutes of wall time, the lane's release run about
10 minutes and the top's about 20.

The clone has no locked limits beside it, so the ``lock`` check had nothing
to compare there and reads not applicable. In the project's own folder the
same configurations pass ``lock``.

2 Figures
=========

The main figures of the two sign-off runs of ``make signoff`` are given in
the next table. They equal those of the runs recorded before the release
within the 2% of the ``record`` check, which passed at both levels.

=================================  ====================  ======================
Figure                             lut_lane              udine_lut
=================================  ====================  ======================
Setup slack, SS                    +24.6 ps              +17.3 ps
Hold slack, worst mode and corner  +8.3 ps               +5.5 ps (shift, FF)
Power at TT (workload)             116.6 mW              468.6 mW
Static drop, worst net             0.63% (VDD)           1.84% (VSS), 1.39% VDD
Die area                           30,611 um2            146,074 um2
Cells, synthesized                 21,263                2,083
Signal wire length                 246,574 um            128,365 um
Faults planted and caught          4 of 4                9 of 9
=================================  ====================  ======================

The flat timing of both levels (``make check-flat``), on the netlists and
per-corner parasitics of the two sign-off runs, is given in the next table in
ps. No path fails, no register is unclocked and every loaded net has
parasitics.

=========  ======  =========  =========  ==========  ==========
Mode       Corner  Setup WNS  Setup TNS  Worst hold  Hold TNS
=========  ======  =========  =========  ==========  ==========
func       SS      +24.3      0.0        +25.4       0.0
func       FF      +263.1     0.0        +11.1       0.0
mbist      SS      +24.3      0.0        +25.4       0.0
mbist      FF      +263.1     0.0        +11.1       0.0
shift      SS      +409.4     0.0        +21.6       0.0
shift      FF      +677.8     0.0        +11.1       0.0
capture    SS      +409.4     0.0        +21.6       0.0
capture    FF      +677.8     0.0        +11.1       0.0
=========  ======  =========  =========  ==========  ==========

The own checks that ``make signoff`` ran after the sign-off runs all passed,
with the results given in the next table.

=====================  =========================================================
Check                  Result
=====================  =========================================================
``check-scan``         28 chains, 23,499 flops, each held 0 and 1 in its place
``check-mbist``        2,569 cycles, 64 macros pass; a stuck bit raises flag 43 alone
``check-xprop``        every control output and chain end known after reset
``check-sram-rule``    2,208 of 2,208 SRAM input and read bits keep the rule
``check-clock``        insertion 424.7 ps and skew 66.6 ps at SS, every share met
``check-flat``         the table above
``check-ir``           1.23% VDD, 1.10% VSS; analysis's case within 2.3%
=====================  =========================================================

``make handoff``, run in the same clone after the sign-off runs, built the
hand-off files of both levels and checked each SDC alone. The SPEF files of
the three corners are equal, since the sign-off extraction uses the kit's one
set of rules for every corner.

3 Not run and not checked
=========================

- The DRC deck judges a fifth of each die's 10 um windows. At the top two
  more draws (``--only drc --seed 2`` and ``--seed 3``) passed on the same
  layout in the project's folder; at the lane the same two draws passed on
  the same lane layout before this release. The draws may overlap, so part
  of each die is still unchecked.
- The SRAM has a typical view only, and no layout in the kit. Every figure
  through it is an estimate, and DRC and LVS take it as a black box.
- Neither level's constraints limit the clock-path slew. Inner nets of the
  lane's tree reach 89.1 ps at SS, under no limit (budgets document,
  section 4.4).
- The SRAM clock lead at FF is 14.2 ps against its 13.5 ps share.
- Design review R7 (one feed point a bump) is not planted as a fault: the
  drop model reads 1.94% with one point a pad, which does not fail, and the
  model cannot run in the copy that the faults check makes. R8, R9 and S4
  have no fault either.
- The analysis of the top's drop loads each lane at its pins' midpoints. The
  physical figure with the load spread rests on the project's model, which
  agrees with the analysis within 3% on the common case.
- The top's worst setup path at sign-off (+17.3 ps, from ``scan_in[25]``)
  was not traced in the flat run.
