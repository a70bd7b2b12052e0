..
   ===========================================================================
   design_review.rst : review findings on the plan and their cover
   ===========================================================================

=========================
Udine-LUT design review
=========================

1 Findings
==========

The plan was reviewed before design work, and once more later from the plan
and the requirements alone. The plans of the release 2.0 respin and of the
release 2.1 ECO were reviewed in turn (sections 1.7 and 1.8). Each finding
below gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it.

1.1 First review
----------------

The first review gave nine findings, listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A toggle handshake repeats, invents or loses an access when one domain is reset alone, and a short ``rst_n`` is never seen by ``reg_clk``
     - high
     - Level request and acknowledge through two-flop synchronizers; each side follows the other domain's reset; minimum length three ``reg_clk`` periods (interface, section 6)
     - Testbench runs ``reset_clk``, ``reset_reg`` and ``reset_both``: each reset alone and both together, at every cycle offset of an access, at the minimum length, with an access in the first cycle after each reset
   * - R2
     - A gap-free stream never offers a bubble, so a table write and every later access hang
     - high
     - Four-entry posted write buffer, write acknowledged on entry, reads never wait, pending count in ``DOWNLOAD_STATUS``
     - Testbench run ``burst``
   * - R3
     - x = 65535 at the last breakpoint wraps the fraction to zero, and x below the first breakpoint gives a negative fraction
     - high
     - Index clamped to NODES-2, full-scale flag as 4096, fraction 0 below the first breakpoint, saturation at 4095 (specification, sections 3.1 and 3.2)
     - Testbench run ``edges`` on vectors from the reference model; run ``midstream`` checks every output against its nodes' range
   * - R4
     - The kit's SRAM model ORs each write into the old word, so March C- fails everywhere
     - high
     - Behavioural ``fakeram_256x64`` of the project in which a write replaces the word, also given to sign-off
     - Testbench runs ``mbist`` and ``mbist_fault``; ``make check-mbist`` on the top netlist, with and without a stuck bit
   * - R5
     - Registered ``scan_en`` and ``test_mode`` shift with the pattern and close clock gates in mid-shift
     - high
     - Both reach clock gates and scan enables from the pins unregistered (interface, section 2.2)
     - ``make check-scan``: every bit set and cleared through all 28 chains of the top netlist
   * - R6
     - A spine stage on the pixel path but not on the download bus lets a write meet a valid beat
     - low
     - L fixed at 14; the write joins its bubble at the top input register and travels with it
     - Lane assertion that ``dl_valid`` never meets ``pix_in_valid``, active in every run once the lane has seen its reset; latency checked equal to 14 in every run
   * - R7
     - One feed point per bump 50 um apart drops 2.7% at 1.6 W/mm2, above the top's share
     - high
     - Bumps at most 50 um apart per rail, each fed as several points along the M9 straps under a 16 um pad; split 0.7% lane, 2.3% top
     - Sign-off ``ir``: lane 0.63%, top 1.39% VDD and 1.84% VSS with M7 straps every 2 um (finding C1); ``make check-ir``, calibrated on the analysis, 1.23% VDD and 1.10% VSS with the lanes' power over their pins
   * - R8
     - The SRAM clock lead counted twice in the skew budget leaves nothing for the register tree
     - medium
     - Lane = 40 ps lead + 25 ps register spread, lane clock pins within 10 ps, top inside the lanes' envelope
     - ``make check-clock`` on the routed design, against the shares as re-derived in C2; sign-off hold at FF into every SRAM pin
   * - R9
     - 15 um bank channels exceed the 12 um limit and leave untapped rows beside the macros
     - medium
     - 12 um bank channels with taps checked by script
     - ``make ci-floorplan`` (channel widths, keep-outs) and ``signoff run --early`` taps on the placed lane

1.2 Second review
-----------------

The second review found four cases. Each was worked against the
specification, and the outcome is in the next table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - Pixel outputs miss the 470 ps output delay once the clock tree adds up to 520 ps of insertion
     - high
     - Holds only if the budget counted from the ``clk`` pin. Port budgets count from the mean clock arrival at the port registers, and the chip gives the neighbours the same insertion (budgets document, section 2)
     - Sign-off ``clocks`` and ``slack`` on the routed top: pixel port registers within 5.2 ps of the mean, slack met
   * - S2
     - A ``reg_req`` held high through ``rst_n`` alone is never acknowledged and hangs the host, or is repeated after an acknowledge
     - high
     - Fixed in the specification: a done flag on ``reg_clk`` that only ``reg_rst_n`` clears; a pending access is served after ``rst_n``, an acknowledged one is not repeated
     - Testbench run ``reset_clk``: ``reg_req`` held across ``rst_n`` at every offset, served and acknowledged once
   * - S3
     - ``rst_n`` alone loses acknowledged table writes while software believes the nodes are loaded
     - high
     - Fixed in the specification: ``rst_n`` discards every buffered and in-flight write, and the host must load every table again
     - Testbench run ``reset_clk``: ``DOWNLOAD_STATUS`` reads zero and the tables read as reset
   * - S4
     - Capture paths between the two domains in test mode are timed in no mode
     - medium
     - Capture mode added to the constraints: both domains on the 10 ns ``clk``, setup and hold closed between them
     - Sign-off timing in mode ``capture`` at both corners; ``make check-flat`` in capture

1.3 Closure findings
--------------------

Closing both levels against the sign-off command and the budgets raised the
cases in the next table. Each was traced to its cause in the reports, and the
fix and the run that covers it are given.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - The top's drop reads 3.23% on VSS against 2.3%. The analysis feeds each lane's current into the midpoint of each of its M6 supply pins, and from there it runs up to 4.4 um along the 0.288 um pin to the next top via, 19 of the 22.6 mV
     - high
     - M7 straps 0.544 um every 2 um on each rail over the whole die, so no point of a pin is more than 0.73 um from a via; a core-grid halo of 0.2 um around the lanes keeps the M6 straps clear of their blockage. Straps of 1.6 um met the drop but break the deck's 0.64 um M7 width limit
     - Top sign-off ``ir``, ``drc`` and ``routing`` (runs, top static drop record); ``make check-ir`` reports the analysis's case beside the spread case and agrees with the analysis within 3% on VSS
   * - C2
     - The routed lane's register spread (42 ps) and least SRAM clock lead at FF (14 ps) miss the shares of 25 ps and 22 ps that the budgets gave
     - medium
     - Shares re-derived from the routed lane with their margins: spread at most 48 ps, lead at least 13.5 ps, 12 ps of the 100 ps skew held as margin (budgets document, section 4)
     - ``make check-clock`` reads every share from the budgets document and checks the routed lane at SS, TT and FF; a spread share of 40 ps fails
   * - C3
     - A top chain ends on ``u_bridge_host.reg_rdata[7]``, so ``scan_out[25]`` follows a ``reg_clk`` register in func and mbist and a crossing had to be listed
     - low
     - The stitcher ends every top chain on a ``clk`` flop with a synchronous reset, and stops with an error if it cannot; the crossing entry is gone
     - Sign-off ``crossings`` with no entry for ``scan_out``; chain file of the routed top; ``make check-scan``
   * - C4
     - With chains that may start on a register of the ``reg_clk`` side, ``scan_in`` into that register missed hold by 5.2 ps at FF in shift, where its clock comes through the test clock mux
     - medium
     - The test-mode hold repair after the tree covers the scan inputs as well as the register port
     - Sign-off ``slack`` in shift and capture at FF; ``make check-flat``
   * - C5
     - The integration notes gave 922 or 923 flops a lane chain where the chain files give 942 and 941
     - low
     - Every chain figure is taken from the chain files of the routed layouts, with the run named
     - Chain files of the release run; ``make check-scan``
   * - C6
     - Clock-pin slew was checked only at sign-off's register and SRAM pins, at the typical corner
     - low
     - ``make check-clock`` reports the slew at every pin of both trees in each mode and corner, and fails where the constraints' ``set_max_transition -clock_path`` limit is missed. From release 1.1 the constraints of both levels give 80 ps (budgets document, section 4.4). The inner lane nets that reached 89 ps at SS fed the SRAM lead buffers, which release 1.1 no longer has
     - ``make check-clock`` at SS, TT and FF in all four modes; seen to fail with a 60 ps limit added to copies of the constraints

1.4 Release 1.1 findings
------------------------

The SRAM clock gates of release 1.1 (specification, section 4.6) raised the
cases in the next table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - The ICGx1 of the capture-gate wrapper is too weak for the macro's 25 fF clock pin. It gives 187 ps of delay and 364 ps of slew at SS, against the SRAM's limit of 227 ps, and 224 ps of slew at TT. A lead of 40 ps at a mean arrival of 201 ps would need the gate's input tapped at -26 ps, before the lane's clock pin
     - high
     - Strong gate cells of their own (ICGx5 or ICGx8DC RVT, ICGx4 SLVT, 48 to 85 ps of delay at SS and 32 to 52 ps of slew at TT), sized by the layout from their own list (specification, section 4.3). The capture gates keep ICGx1
     - Sign-off electrical checks (slew, capacitance) and ``make check-clock`` (SRAM lead at SS and FF, clock-pin slew) on the routed lane
   * - G2
     - The release 1.0 step that takes the SRAM clock pins off the net before the tree would bypass the gate. The step after the tree would wire each macro pin straight to the tree, all 16 SRAMs would stay clocked, and the netlist would differ from the RTL at 64 pins while the testbench, MBIST, scan and X checks all still pass. Without the step, the tree builder balances the gate's input with the registers, and the SRAM pin arrives a gate delay late (lead -48.5 ps at SS, hold about -20 ps at SS and -38 ps at FF on each of the 1,184 SRAM inputs)
     - high
     - The gate's clock input leaves the net before the tree and is hung back on it after, with the gate's delay inside the lead (specification, section 9). A flow check fails unless each macro clock pin is driven by a clock gate enabled by that macro's ``ce_in`` net
     - ``make check-sram-gates`` and the CI floorplan checks (``make ci-floorplan``), each of which also judges a copy with one macro's clock pin moved past its gate, where the check must fail. On one routed lane the check failed on a hold buffer that split a gate's enable from its macro's ``ce_in``, and the flow now joins such enables after each hold repair (SRAM clock gate runs, section 4). Sign-off equivalence and the power goals; hold into every SRAM input at FF (``make check-sram-timing``)
   * - G3
     - A power figure quoted from a valid beat alone. The workload run also holds about 2,600 MBIST cycles with every SRAM clocked, and a table load, so 93.7 mW a lane is not what sign-off measures
     - low
     - The measured ``power_mw`` of the workload run is quoted with its mix. The targets stay at 96 mW a lane and 388 mW in all (specification, section 9)
     - Sign-off ``power`` at both levels against the power goals of the sign-off configurations; the table of the workload mix in the release 1.1 run record

1.5 Release 1.2 findings
------------------------

The 1.2 GHz speed grade of release 1.2 (specification, section 6.2) raised
the cases in the next table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - H1
     - The fast grade's bench period and lane power come from the wrong place. The sign-off command passes the design file's ``clk`` period to every bench run, and a fast top that named the 1.0625 GHz lane report would count the lanes' power and verdict at 941 ps
     - high
     - Design files of the fast grade with a ``clk`` period and target of 0.833333 ns; every sign-off mode passes its grade's period to the constraints in ``CLK_PERIOD_PS`` (budgets document, section 1); the fast top reads the report of the fast lane run (``build/signoff/lut_lane_1200/report.json``)
     - The bench clock item and the levels check in the sign-off runs of ``lut_lane_1200`` and ``udine_lut_1200``; sign-off ``power`` against the power goals of both grades (specification, section 6.2)
   * - H2
     - The top was not budgeted at 833 ps, and the plan gave the split of the lane pin budgets backwards (the spine keeps 0.6 T, the lane 0.4 T). The top's worst path at 941 ps (+32.4 ps, ``scan_in[25]`` into the register port domain under the asynchronous bound) would read about -43 ps if the bound and the tester delay both scaled with the grade
     - medium
     - The bounds of the asynchronous inputs and of the crossings are derived from the synchronizers and the handshake, not from the grade, each with its reason in the constraints (budgets document, sections 2.2 and 3). The top of release 1.1 was timed at 833 ps and its paths under 108 ps of slack were listed before the first new layout (runs, release 1.1 layouts timed at 833 ps)
     - Sign-off ``slack`` of ``udine_lut_1200`` in every mode; ``make check-flat`` at 833.333 ps, which ``make signoff`` runs at the fast grade
   * - H3
     - The locked testbench holds each reset for 16 cycles, which is 13.3 ns at 833.333 ps, below the minimum of three ``reg_clk`` periods (15 ns)
     - medium
     - The minimum is given in ns and in ``clk`` cycles at each grade, 16 at 1.0625 GHz and 18 at 1.2 GHz (interface, section 6.3); the project's own reset run holds each reset for 19 cycles at 833.333 ps (specification, section 5.5)
     - ``make check-resets`` in ``make signoff``

1.6 Release 1.3 findings
------------------------

The ECO of release 1.3 (specification, section 12) raised the cases in the
next table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - All 32 fan-in cones of the held read word change with the new registers and the ID's version. Copying them from the new synthesis would sweep the old read multiplexer and its repair buffers, a few hundred start cells, which the frozen placement forbids, and repair that upsizes a locked start cell would overlap or move a neighbour
     - high
     - The new read terms join the old multiplexer at the D pins of the held read word, and ID bits 8 and 9 are rewired there, so the old multiplexer stays. Only cells that the patch leaves dead may be removed, each listed with that reason, under a goal of at most 40 (none were). Repair holds every start cell in size and place and may only size new cells and add buffers on the nets of the change. At most 1,300 cells may be added
     - Sign-off ``frozen`` (placement, clock tree, pins, outline, M8 and M9) and the goals ``cells_added``, ``cells_removed`` and ``cells_moved`` in ``udine_lut_eco1`` and ``udine_lut_eco1_1200``; ``equiv`` against the patched synthesis
   * - E2
     - A read takes about 12 ns from request to acknowledge, 14 or more beats. A bench that bounds a read during traffic by the values at the request and at the acknowledge rejects a correct read: lines of frames of 5, 1 and 3 lines read 1 at the serving edge, outside [3, 5], and frames at the wrap read 0 between 65,535 and 0
     - medium
     - The bench records every value that the registers take and accepts a read only if it equals a value held at some ``clk`` edge between the request and the acknowledge, frames modulo 65,536 (interface, section 4.6). The register run has a wrap case
     - The patched bench's ``frame_counts`` run; mutants of the capture, which the run must kill
   * - E3
     - DCI 4K and UHD both read 2,160 lines, as do the two 8K formats (4,320), so a count of lines alone cannot tell the format
     - medium
     - ``LINE_LENGTH`` at 0x0B gives the beats of the last complete line in 12 bits, 1,024 against 960 at 4K and 2,048 at 8K, holding at 4,095
     - The ``frame_counts`` run's lines of 960 and 1,024 beats and its saturation cases; the fault that lets beats wrap
   * - E4
     - A reset released at line 1,000 of a 2,160-line frame would report frames 1 and lines 1,160 at the next ``sof``, although no frame began and ended after the reset
     - low
     - Lines and beats read 0 until a frame or a line has begun and ended after ``rst_n``. A flag for each, set by the first ``sof`` (or ``sof`` or ``eol``) beat, gates the capture
     - The ``frame_counts`` run's ``rst_n`` in mid-frame and mid-line; the reset runs on the ECO's design at both grades (``make check-resets``); the fault that captures without the flag
   * - E5
     - An ECO that writes over the release 1.2 top's final database makes the frozen check compare the result with itself, and ``udine_lut`` and ``udine_lut_1200`` would judge the patched database, whose equivalence with the release 1.2 synthesis fails on the new registers
     - low
     - The ECO writes its database, SPEF and GDS under the flow variant ``eco1`` and the folder ``build/udine_lut_eco1``. The release 1.2 files stay as they are and are the start of ``[frozen]``
     - Sign-off ``frozen`` of both ECO configurations (start and final differ in the added cells) and the runs of ``udine_lut`` and ``udine_lut_1200`` on the unpatched databases in ``make signoff``

1.7 Release 2.0 findings
------------------------

The plan of the release 2.0 respin was reviewed against the requirements and
worked through the flow, the checks and a later metal-only ECO. The review
gave the five findings in the next table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - Mending the lane's weak drop node alone leaves the drop at its goal. Drop scales with lane power at about 0.0066% a milliwatt, so with the node mended the lane reads about 0.63% at 95 mW and 0.667% at the 101 mW goal
     - medium
     - The grid is strengthened across the lane, with the resistance from the M6 pins to the rails lowered by at least 6%, as well as the weak node mended (specification, section 9, and budgets document, section 5)
     - Sign-off ``ir`` of ``lut_lane`` and ``lut_lane_1200`` against a goal of 0.63% in each, and ``make check-grid``
   * - P2
     - Metal-only layers at the top that leave out V1 make every spare output unusable, since an open spare output is an M1 pin with no V1 cut
     - medium
     - The metal-only sets are M1 to M6 with V1 to V5 in a lane and M1 to M7 with V1 to V6 at the top. Cell layers, V0, M8 and M9 stay
     - Specification, section 8.3, and the spare lists of the hand-off, which carry the sets
   * - P3
     - Spare flops with a tied clock have no arrival and leave unconstrained pins, about 96 in a lane in the flow's check through global placement, and 32 registers with no clock arrival in the skew check
     - low
     - Spare flops are ordinary sinks of the level's tree, with data, scan input and enable tied and off the chains. An own check that meets a spare pin leaves out exactly the pins on the spare list, with the reason written
     - CI's flow checks through global placement (``make ci-flow``, ``ci-floorplan`` and the early sign-off runs), ``make check-clock`` and ``make check-spares``
   * - P4
     - The lane's placement rules, four bank channel halves and two beside each of four units, add up to 12 groups, not 16
     - low
     - Two more groups by the pixel input register and two by the output register, 16 in all (specification, section 8.3)
     - ``make check-spares`` (count and region of each group) and ``make ci-spares``
   * - P5
     - The fold-in breaks the ECO stage if the stage stays one landing longer. The stage would apply its patch to RTL that already holds it, and both ECO configurations would fail design and bench
     - low
     - The fold-in of the RTL and bench and the removal of the ECO stage and its configurations land together (specification, section 12)
     - CI on that landing (``lock``, ``design`` and bench of the four configurations)

The reset runs raised one more case while release 2.0 was closed. It is
given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P6
     - The MBIST controller raised ``bist_cmp`` at the same edge that ``bist_sel`` fell, because the sequencer stops one edge after the synchronized ``mbist_mode`` falls. That last compare judged read data of pixel mode and set false fail flags. After ``mbist_mode`` fell during a reset of ``reg_rst_n`` alone, ``MBIST_FAIL_LOW`` and ``MBIST_FAIL_HIGH`` read 0xAAAAAAAA, with every SRAM of h = 1 flagged. It shows only at 833.333 ps, because the drop lands on a read cycle for one parity of the reset length, 19 cycles there and 16 at 941.176 ps
     - medium
     - ``bist_ce``, ``bist_we`` and ``bist_cmp`` are gated with the synchronized ``mbist_mode``, so every strobe falls with ``bist_sel``. The flags of a test stopped by ``mbist_mode`` falling hold only the mismatches found before the stop (specification, section 5.4)
     - Reset runs ``mbist_reg`` at 833.333 ps, seeds 1 and 2, which failed before the fix, in ``make check-resets`` at both grades

The lane's clock tree raised one more case on the respun layouts. It is
given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P7
     - The tree builder may spend skew on data paths up to its own skew limit, which was 30 ps, the whole of the lane's register spread share. On the respun placement it spent 30.2 ps, and with the SRAM gates' loads on the bank side the lane's registers spread 49.1 ps at SS. The SRAM in the far corner from the clock pin found no tree net early enough and was clocked 11.0 ps after its input registers
     - high
     - The builder's skew limit is 15 ps. A gate that no tree net reaches early enough takes its clock through a chain of clock buffers from the lane's clock pin or an earlier chain, with the fewest and weakest buffers within 10 ps of its target. The lead target is 35 ps at SS. Right after the tree is built, the flow stops where the register spread, the SRAM pins ahead of the registers or any SRAM lead misses its share less a margin for extraction (specification, section 9)
     - The flow's stage check at SS and FF on every lane layout, ``make check-clock`` on the routed layouts of both grades, and the sign-off ``ir`` of both lane configurations for the chains' drop

1.8 Release 2.1 findings
------------------------

The plan of the release 2.1 ECO (specification, section 13), which adds the
flag ``lost`` to ``DOWNLOAD_STATUS``, gave the five findings in the next
table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - D1
     - A flag that writes of ``TABLE_POINTER`` clear tells the host nothing that it did not know, since the host wrote the pointer itself, and it loses a drop. A load of several pointer writes, each followed by commits, forgets a drop made before its last pointer write
     - high
     - The flag is cleared only by the host, by a write of one to bit 9 of ``DOWNLOAD_STATUS``. It is set by a dropped commit, while ``rst_n`` is asserted and while MBIST runs, and a set and a clear in the same cycle leave it set (interface, section 4.4)
     - The patched bench's ``registers`` run: a load over several pointer writes with one drop in its middle, a clear by writing one and none by writing zero, MBIST and ``rst_n``. The faults in which a read clears the flag, ``rst_n`` does not set it and MBIST does not set it
   * - D2
     - A set term behind the bridge's ready gate misses 833.333 ps with x1 spares. The pointer registers, the range check, ``access_ready``, the access and the write decode take about 740 ps at SS, and an inverter, a NOR2, an OA21 and a NAND2 of the RVT x1 spares add about 150 ps with derate
     - medium
     - The set term is taken ahead of the ready gate, from the live request, the held write and address bits and the range check, or is registered in a second spare flop (specification, section 5.7). The ECO record times every new path at both grades on the release 2.0 database before it is wired
     - Sign-off timing of ``udine_lut_eco2_1200`` and the path table of the release 2.1 ECO record
   * - D3
     - The base layers are judged against a rebuild of release 2.0, not against release 2.0 itself, and the upper metals are not held, so a rebuild that differs or a route on M5 to M9 would change masks that the ECO must keep
     - medium
     - The ECO stage stops unless the rebuilt top's final DEF has the SHA-256 digest of release 2.0's, which is held in the repository. The router works on M1 to M4 with V1 to V3 and holds every other wire as a special net, and the frozen layers hold M5 to M9 and V4 to V8. A script lists the changed masks from the GDS files of both releases (specification, section 13.2)
     - The stage's digest step, seen to stop on a copy of the DEF with one line added (release 2.1 ECO record, section 1), and sign-off ``frozen`` in ``udine_lut_eco2`` and ``udine_lut_eco2_1200``
   * - D4
     - The reset runs judge the frozen RTL, and the reset bench rejects the new ID, so no reset run reaches the flag
     - medium
     - The ECO's patches cover the reset bench. The patched reset runs assert each reset alone and both apart at every offset of a dropped commit and of a clearing write
     - The patched reset runs at both grades in ``make signoff``, and their negative case
   * - D5
     - A drop in the first access after each reset cannot happen after ``rst_n``, because the pointer resets to lattice entry 0, which is in range
     - low
     - After ``rst_n`` the flag reads 1 and the first commit is valid. After ``reg_rst_n`` alone the pointer and the flag survive, so a drop in the first access sets the flag (interface, sections 4.4 and 6)
     - The patched bench's ``registers`` run and the patched reset runs
