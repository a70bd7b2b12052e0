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
below gives the failing case, its severity, the fix now in the specification,
and the test or run that covers it. A row whose cover does not exist yet says
so.

1.1 First review
----------------

The first review gave nine findings, listed in the next table.

====  ================================================  ========  ==============================================  ==============================================
Id    Failing case                                      Severity  Fix                                             Cover
====  ================================================  ========  ==============================================  ==============================================
R1    A toggle handshake repeats, invents or loses an   high      Level request and acknowledge through two-flop  Testbench run ``resets``: each reset alone
      access when one domain is reset alone, and a                synchronizers; each side follows the other      and both together, at every cycle offset of
      short ``rst_n`` is never seen by ``reg_clk``                domain's reset; minimum length three            an access, at the minimum length, with an
                                                                  ``reg_clk`` periods (interface 6)               access in the first cycle after each reset
R2    A gap-free stream never offers a bubble, so a     high      Four-entry posted write buffer, write           Testbench run ``burst``
      table write and every later access hang                     acknowledged on entry, reads never wait,
                                                                  pending count in ``DOWNLOAD_STATUS``
R3    x = 65535 at the last breakpoint wraps the        high      Index clamped to NODES-2, full-scale flag as    Testbench run ``edges`` on vectors from the
      fraction to zero; x below the first breakpoint              4096, fraction 0 below the first breakpoint,    reference model; run ``midstream`` checks
      gives a negative fraction                                   saturation at 4095 (specification 3.1, 3.2)     every output against its nodes' range
R4    The kit's SRAM model ORs each write into the old  high      Behavioural ``fakeram_256x64`` of the project   MBIST run on RTL (``mbist``); the top-netlist
      word, so March C- fails everywhere                          in which a write replaces the word, also        run with a forced stuck bit does not exist
                                                                  given to sign-off                               yet
R5    Registered ``scan_en`` and ``test_mode`` shift    high      Both reach clock gates and scan enables from    Scan shift simulation through every chain of
      with the pattern and close clock gates in                   the pins unregistered (interface 2.2)           the top netlist: does not exist yet
      mid-shift
R6    A spine stage on the pixel path but not on the    low       L fixed at 14; the write joins its bubble at    Lane assertion that ``dl_valid`` never meets
      download bus lets a write meet a valid beat                 the top input register and travels with it      ``pix_in_valid``, active in every run; latency
                                                                                                                  checked equal to 14 in every run
R7    One feed point per bump 50 um apart drops 2.7%    high      Bumps at most 50 um apart per rail, each fed    Sign-off ``ir`` at both levels: not run yet
      at 1.6 W/mm2, above the top's share                         as several points along the M9 straps under a
                                                                  16 um pad; split 0.7% lane, 2.3% top
R8    The SRAM clock lead counted twice in the skew     medium    Lane = 40 ps lead + 25 ps register spread,      Project script for insertion and skew on the
      budget leaves nothing for the register tree                 lane clock pins within 10 ps, top inside the    routed design, sign-off hold at FF into every
                                                                  lanes' envelope                                 SRAM pin: not run yet
R9    15 um bank channels exceed the 12 um limit and    medium    12 um bank channels with a tap column placed    CI floorplan check (channel widths, keep-outs)
      leave untapped rows beside the macros                       by script                                       and ``signoff run --early`` taps on the placed
                                                                                                                  lane
====  ================================================  ========  ==============================================  ==============================================

1.2 Second review
-----------------

The second review found four cases. Each was worked against the
specification; the outcome is in the next table.

====  ================================================  ========  ==============================================  ==============================================
Id    Failing case                                      Severity  Outcome and fix                                 Cover
====  ================================================  ========  ==============================================  ==============================================
S1    Pixel outputs miss the 470 ps output delay once   high      Holds only if the budget were counted from the  Sign-off ``clocks`` (port registers within
      the clock tree adds up to 520 ps of insertion               ``clk`` pin. Port budgets count from the mean   30 ps of the mean) and ``slack`` on the routed
                                                                  clock arrival at the port registers, and the    top: not run yet
                                                                  chip gives the neighbours the same insertion
                                                                  (budgets document, section 2)
S2    A ``reg_req`` held high through ``rst_n`` alone   high      Fixed in the specification: a done flag on      Testbench run ``resets``: ``reg_req`` held
      is never acknowledged and hangs the host, or is             ``reg_clk`` that only ``reg_rst_n`` clears;     across ``rst_n`` at every offset, served and
      repeated after an acknowledge                               a pending access is served after ``rst_n``,     acknowledged once
                                                                  an acknowledged one is not repeated
S3    ``rst_n`` alone loses acknowledged table writes   high      Fixed in the specification: ``rst_n`` discards  Testbench run ``resets``: ``DOWNLOAD_STATUS``
      while software believes the nodes are loaded                every buffered and in-flight write, and the     reads zero and the tables read as reset
                                                                  host must load every table again
S4    Capture paths between the two domains in test     medium    Capture mode added to the constraints: both     Sign-off timing in mode ``capture`` at both
      mode are timed in no mode                                   domains on the 10 ns ``clk``, setup and hold    corners; flat timing in capture: not run yet
                                                                  closed between them
====  ================================================  ========  ==============================================  ==============================================
