..
   ===========================================================================
   design_review.rst : review findings on the plan and their cover
   ===========================================================================

=========================
Udine-LUT design review
=========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it,
and once more later from the plan and the requirements alone. Each finding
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
     - Sign-off ``ir``: lane 0.63%. At the top the analysis loads each lane at one node and stays open; ``make check-ir`` with the lanes' power over their pins: 1.45% VDD, 1.32% VSS
   * - R8
     - The SRAM clock lead counted twice in the skew budget leaves nothing for the register tree
     - medium
     - Lane = 40 ps lead + 25 ps register spread, lane clock pins within 10 ps, top inside the lanes' envelope
     - ``make check-clock`` on the routed design (skew 69.9 ps at SS); sign-off hold at FF into every SRAM pin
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
