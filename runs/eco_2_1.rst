..
   ===========================================================================
   eco_2_1.rst : the metal-only ECO of release 2.1 on release 2.0's top
   ===========================================================================

==================
Release 2.1 ECO
==================

1 Change
========

Release 2.1 adds the flag ``lost`` at bit 9 of ``DOWNLOAD_STATUS`` and the
ID's version 3, and mends the register bridge at both resets (interface,
sections 4.2 to 4.5 and 6; specification, sections 5.2, 5.7 and 13), in
the metal layers of release 2.0's routed top. The RTL change is
``eco/rtl.patch``. In ``reg_file`` it adds the flag register, set while the
clk domain is in reset, while MBIST runs, by a dropped commit and by a
served commit that ``reg_rst_n`` cut, cleared by a write of one to bit 9,
and its read term. In ``reg_bridge_host`` the clk domain's reset reaches
``issue`` and ``take`` through a plain two-flop synchronizer. Synthesis of
the patched copy with the same script gave 2,430 cells. It serves
equivalence alone.

The stage starts from release 2.0's ``6_final.odb`` once ``make eco-start``
has found the rebuilt top's final DEF equal to the SHA-256 in
``eco/release_2_0.sha256`` (ab1fabda...192b6f5, the hand-off manifest's
layout line of release 2.0). Given a copy of that DEF with one comment line
added, the step stopped with "has sha256 12a8ebf7..., release 2.0's top has
'ab1fabda...'".

2 Logic from spares
===================

The flag's next state and the two read bits are, with ``live`` the bridge's
request ahead of the ready gate, ``ack`` the bridge's clk-side acknowledge,
``held`` that acknowledge one cycle later, ``ready`` the reg_clk domain's
reset after two clk flops (1 out of reset) and ``L`` the flag::

  next  = rst | running | (live & write & A4 & ~entry_valid)
              | ((ack | held) & ~ready & write & A4)
              | (L & ~(live & write & A5 & wdata[9]))
  bit 9 = old bit 9 | (A5 & L)
  bit 8 = old bit 8 | A0

where A0, A4 and A5 decode the held address 0x00, 0x04 and 0x05. In a
dropped commit ``entry_valid`` is low, so ``access_ready`` is high and the
access equals ``live``: the set term never passes the ready gate (design
review, row D2). The cut term starts from flops alone. Release 2.0's read
word has bit 9 low at 0x05 and bit 8 low at 0x00, so each read term is an
XOR with the old bit.

A random-vector signature of every net of release 2.0's final netlist found
each input of these terms as one existing net, on M1 to M4 alone. The
spares needed are four flops and 18 gates: the flag's flop, its clear term
and bit 9 in the register-file group, its set terms and bit 8 in the
download group beside the bridge's decode, and the cut term in the
``spine_1`` group, which lies between the bridge and the download group,
with its held acknowledge and last gate in the download group. The next
table gives each used spare.

========================  =====  ==========================================
Spare                     Cell   Output and inputs
========================  =====  ==========================================
spare_registers_flop_0    SDFH   ``eco2_lost_n`` (QN), D ``eco2_lost_next``,
                                 SI ``_0571_``, SE ``net553``
spare_registers_inv_1     INV    ``eco2_wdata9_n`` from ``_1818_`` (wdata[9])
spare_registers_nor2_0    NOR2   ``eco2_clear_data`` = A5 & wdata[9]
                                 (``_2045_`` is ~A5)
spare_registers_nand2_0   NAND2  ``eco2_clear_live_n``, with ``_1531_``
                                 (``live``)
spare_registers_inv_0     INV    ``eco2_lost`` = L
spare_registers_oa21_0    OA21   ``eco2_hold`` = L & ~clear (``_0957_`` is
                                 ~write)
spare_download_nand2_0    NAND2  ``eco2_drop_live_n`` from ``_1531_`` and
                                 ``_1546_`` (~entry_valid)
spare_download_nor2_0     NOR2   ``eco2_drop_write``, with ``_0957_``
spare_download_ao21_0     AO21   ``eco2_drop_or_hold``, with ``_1549_`` (A4)
spare_download_inv_0      INV    ``eco2_mbist_running`` from ``_0954_``
spare_download_nor2_1     NOR2   ``eco2_set_n``
spare_spine_1_flop_0      SDFH   ``eco2_host_reset_1`` (QN), D ``_1573_``
                                 (``reg_rst_sync_n``), SI ``_0040_``, SE
                                 ``net1717``
spare_spine_1_flop_1      SDFH   ``eco2_host_ready`` (QN) = ready, D
                                 ``eco2_host_reset_1``, SI ``_0302_``, SE
                                 ``net1717``
spare_download_flop_0     SDFH   ``eco2_ack_held_n`` (QN) = ~held, D
                                 ``_2444_`` (ack), SI ``_0493_``, SE
                                 ``net1717``
spare_spine_1_inv_0       INV    ``eco2_write`` from ``_0957_``
spare_spine_1_nand2_0     NAND2  ``eco2_commit_n`` = ~(write & A4), with
                                 ``_1549_``
spare_spine_1_ao21_0      AO21   ``eco2_no_cut_window`` = (~ack & ~held) |
                                 ready, from ``_0976_`` (~ack)
spare_download_oa21_0     OA21   ``eco2_set_cut_n`` = ``eco2_set_n`` &
                                 ~cut
spare_download_nand2_1    NAND2  ``eco2_lost_next``, with ``net857``
                                 (the synchronized ``rst_n``)
spare_registers_nor2_1    NOR2   ``eco2_read_lost`` = A5 & L
spare_registers_xor2_0    XOR2   ``eco2_read_data9`` from ``_2098_``, to
                                 ``response_data[9]``/D
spare_download_xor2_0     XOR2   ``eco2_read_data8`` from ``_2093_`` and
                                 ``_2076_`` (A0), to ``response_data[8]``/D
========================  =====  ==========================================

The reg_clk side's synchronizer of the clk domain's reset needs no spare.
``u_bridge_host.u_core_ready`` keeps its two DFFASRHQN flops: their RESETN
pins move to ``net5`` and ``net7``, the tie-high nets beside them (``net5``
fed the first flop's D, ``net7`` both SETN pins), and the first flop's D pin
moves to ``net857``. The flops then sample the synchronized ``rst_n`` at
each ``reg_clk`` edge and never reset. Their old reset net, ``net1700``, is
wired on M5 as well, so it cannot be routed again under the held masks.
``flow/udine_lut_eco2/trims.txt`` lists the seven shapes that reached the
two RESETN pins (two VIA23, two VIA34, two M3 stubs and an M3 patch), and
``trim_def.py`` takes off exactly those, stopping on any listed shape that
is not in the net once (seen to stop on a shape with one coordinate changed
by 1 nm, and on an unknown net). The M4 run above the pins stays, with the
M5 over it, as a dead end of ``net1700``.

``flow/udine_lut_eco2/connections.txt`` lists the 79 pins moved, and the
patch step stops on a net wired above M4 that is not in the trim list, on a
new net not named ``eco2_*`` or on any change of a cell's place,
orientation or master. Every spare flop was already a sink of the top's
tree. The flag joins chain 2 between ``request_wdata[18]`` and
``data_low[27]``, the held acknowledge chain 2 between
``g_entry[3].word[44]`` and ``dl_data[44]``, and the two synchronizer stages
chain 1, the second between ``g_entry[0].word[39]`` and ``dl_data[39]`` and
the first between ``dl_data[39]`` and ``pointer_entry[9]``. Each spare's
next flop is on the same clock leaf as the spare and not behind a clock
gate, and the chains are 244, 245, 245 and 243 flops long. The scan enables
are ``net553`` and ``net1717``, branches wired on M1 to M4 alone.

3 Paths before and after wiring
===============================

Each new endpoint and each net of the change was timed on release 2.0's
database, before wiring with placement estimates and after it with
extraction, by ``make eco-timing`` at both grades. The next tables are
printed by ``runs/eco_paths.py`` from those runs (columns: release 2.0
estimated, patched estimated, release 2.0 extracted, ECO extracted). The
paths from the held address, write and data bits and from
``reg_rst_sync_n`` run under the crossing bound of 941.176 ps at both
grades, so their setup slack does not change with the grade. Where a net
feeds flops of both clocks, the worst path of either is given.

Setup slack in ps at SS with the clk period of 833.333 ps is given in the
next table.

===========================================  ========  ========  ========  ========
Endpoint or net                              2.0 est.  2.1 est.  2.0 ext.  2.1 ext.
===========================================  ========  ========  ========  ========
spare_registers_flop_0/D                            -     169.4         -     157.5
spare_registers_flop_0/SI                           -     812.9         -     812.3
u_reg_file.data_low[27]$_SDFF_PP0_/SI           783.3     602.7     782.5     605.5
u_bridge_core.response_data[9]$_DFF_P_/D        388.5     259.1     381.2     238.2
u_bridge_core.response_data[8]$_DFF_P_/D        391.1     295.6     390.0     297.7
spare_spine_1_flop_0/D                              -     499.1         -     510.2
spare_spine_1_flop_0/SI                             -     661.3         -     660.4
u_reg_file.pointer_entry[9]$_SDFFE_PP0P_/SI     663.1     673.5     662.3     672.8
spare_spine_1_flop_1/D                              -     666.8         -     666.2
spare_spine_1_flop_1/SI                             -     644.3         -     641.5
u_download.dl_data[39]$_DFF_P_/SI               645.2     676.2     643.2     674.6
spare_download_flop_0/D                             -     561.9         -     564.2
spare_download_flop_0/SI                            -     658.4         -     652.2
u_download.dl_data[44]$_DFF_P_/SI               663.7     665.2     658.3     662.3
u_bridge_host.u_core_ready.meta$_DFF_PN0_/D         -     687.2         -     687.1
eco2_lost_next                                      -     169.4         -     157.5
net553                                              -         -         -         -
_0571_                                          638.5     664.2     633.9     661.2
eco2_lost_n                                         -     375.9         -     361.3
_1818_                                          506.6     328.4     484.1     284.8
eco2_wdata9_n                                       -     328.4         -     284.8
_2045_                                          408.6     169.4     405.4     157.5
eco2_clear_data                                     -     169.4         -     157.5
_1531_                                          314.2     262.3     316.4     266.4
eco2_clear_live_n                                   -     169.4         -     157.5
eco2_lost                                           -     375.9         -     361.3
_0957_                                          533.3     511.2     530.8     509.1
eco2_hold                                           -     169.4         -     157.5
_1546_                                          115.5      97.9     113.2      95.4
eco2_drop_live_n                                    -     208.8         -     194.0
eco2_drop_write                                     -     208.8         -     194.0
_1549_                                          349.8     318.7     343.7     307.7
eco2_drop_or_hold                                   -     169.4         -     157.5
_0954_                                          141.5      83.5     139.2      85.6
eco2_mbist_running                                  -     452.6         -     443.5
eco2_set_n                                          -     169.4         -     157.5
net857                                          209.4     215.7     246.6     248.3
eco2_set_cut_n                                      -     169.4         -     157.5
eco2_read_lost                                      -     350.1         -     345.5
_2098_                                          388.5     259.1     381.2     238.2
eco2_read_data9                                     -     259.1         -     238.2
_2093_                                          391.1     295.6     390.0     297.7
_2076_                                          481.5     361.0     503.9     372.0
eco2_read_data8                                     -     295.6         -     297.7
_1573_                                         4431.8     499.1    4446.6     510.2
net1717                                             -         -         -         -
_0040_                                          323.5     322.9     359.9     357.7
eco2_host_reset_1                                   -     666.8         -     666.2
_0302_                                          551.8     550.9     548.8     547.1
eco2_host_ready                                     -     505.4         -     491.2
_2444_                                          594.8     537.8     594.6     542.5
_0493_                                          561.0     555.3     554.2     547.0
eco2_ack_held_n                                     -     481.6         -     473.2
eco2_write                                          -     663.7         -     656.9
eco2_commit_n                                       -     486.4         -     473.8
_0976_                                          594.8     471.5     594.6     467.6
eco2_no_cut_window                                  -     471.5         -     467.6
net5                                                -         -         -         -
net7                                                -         -         -         -
===========================================  ========  ========  ========  ========

At 941.176 ps the setup slack in ps is given in the next table.

===========================================  ========  ========  ========  ========
Endpoint or net                              2.0 est.  2.1 est.  2.0 ext.  2.1 ext.
===========================================  ========  ========  ========  ========
spare_registers_flop_0/D                            -     169.4         -     157.5
spare_registers_flop_0/SI                           -     812.9         -     812.3
u_reg_file.data_low[27]$_SDFF_PP0_/SI           783.3     710.6     782.5     713.4
u_bridge_core.response_data[9]$_DFF_P_/D        388.5     259.1     381.2     238.2
u_bridge_core.response_data[8]$_DFF_P_/D        391.1     295.6     390.0     297.7
spare_spine_1_flop_0/D                              -     499.1         -     510.2
spare_spine_1_flop_0/SI                             -     769.2         -     768.2
u_reg_file.pointer_entry[9]$_SDFFE_PP0P_/SI     771.0     781.4     770.2     780.6
spare_spine_1_flop_1/D                              -     774.7         -     774.1
spare_spine_1_flop_1/SI                             -     752.2         -     749.3
u_download.dl_data[39]$_DFF_P_/SI               753.1     784.0     751.1     782.4
spare_download_flop_0/D                             -     669.8         -     672.0
spare_download_flop_0/SI                            -     766.2         -     760.0
u_download.dl_data[44]$_DFF_P_/SI               771.5     773.1     766.1     770.1
u_bridge_host.u_core_ready.meta$_DFF_PN0_/D         -     687.2         -     687.1
eco2_lost_next                                      -     169.4         -     157.5
net553                                              -         -         -         -
_0571_                                          638.5     664.2     633.9     661.2
eco2_lost_n                                         -     483.7         -     469.2
_1818_                                          506.6     328.4     484.1     284.8
eco2_wdata9_n                                       -     328.4         -     284.8
_2045_                                          408.6     169.4     405.4     157.5
eco2_clear_data                                     -     169.4         -     157.5
_1531_                                          422.0     370.2     424.3     374.2
eco2_clear_live_n                                   -     169.4         -     157.5
eco2_lost                                           -     483.7         -     469.2
_0957_                                          533.3     511.2     530.8     509.1
eco2_hold                                           -     169.4         -     157.5
_1546_                                          223.4     205.8     221.1     203.3
eco2_drop_live_n                                    -     316.6         -     301.9
eco2_drop_write                                     -     316.6         -     301.9
_1549_                                          349.8     318.7     343.7     307.7
eco2_drop_or_hold                                   -     169.4         -     157.5
_0954_                                          249.3     191.4     247.0     193.5
eco2_mbist_running                                  -     560.4         -     551.3
eco2_set_n                                          -     169.4         -     157.5
net857                                          317.2     323.6     354.5     356.1
eco2_set_cut_n                                      -     169.4         -     157.5
eco2_read_lost                                      -     350.1         -     345.5
_2098_                                          388.5     259.1     381.2     238.2
eco2_read_data9                                     -     259.1         -     238.2
_2093_                                          391.1     295.6     390.0     297.7
_2076_                                          481.5     361.0     503.9     372.0
eco2_read_data8                                     -     295.6         -     297.7
_1573_                                         4431.8     499.1    4446.6     510.2
net1717                                             -         -         -         -
_0040_                                          431.3     430.8     467.8     465.6
eco2_host_reset_1                                   -     774.7         -     774.1
_0302_                                          659.6     658.7     656.6     654.9
eco2_host_ready                                     -     613.2         -     599.0
_2444_                                          702.7     645.6     702.5     650.4
_0493_                                          668.9     663.2     662.0     654.9
eco2_ack_held_n                                     -     589.4         -     581.1
eco2_write                                          -     663.7         -     656.9
eco2_commit_n                                       -     486.4         -     473.8
_0976_                                          702.7     579.3     702.5     575.4
eco2_no_cut_window                                  -     579.3         -     575.4
net5                                                -         -         -         -
net7                                                -         -         -         -
===========================================  ========  ========  ========  ========

Hold slack in ps at FF, the worst of func, shift and capture, is given in
the next table. It is the same at both periods.

===========================================  ========  ========  ========  ========
Endpoint or net                              2.0 est.  2.1 est.  2.0 ext.  2.1 ext.
===========================================  ========  ========  ========  ========
spare_registers_flop_0/D                            -      67.6         -      72.3
spare_registers_flop_0/SI                           -      29.1         -      27.9
u_reg_file.data_low[27]$_SDFF_PP0_/SI            33.9      30.8      31.8      30.0
u_bridge_core.response_data[9]$_DFF_P_/D         62.6      70.8      62.6      70.6
u_bridge_core.response_data[8]$_DFF_P_/D         57.4      75.0      55.6      73.1
spare_spine_1_flop_0/D                              -     154.8         -     138.4
spare_spine_1_flop_0/SI                             -      29.8         -      30.1
u_reg_file.pointer_entry[9]$_SDFFE_PP0P_/SI      29.5      26.9      29.7      27.1
spare_spine_1_flop_1/D                              -      31.3         -      31.4
spare_spine_1_flop_1/SI                             -      26.0         -      28.4
u_download.dl_data[39]$_DFF_P_/SI                25.6      24.7      27.8      25.3
spare_download_flop_0/D                             -      45.1         -      44.9
spare_download_flop_0/SI                            -      24.1         -      27.2
u_download.dl_data[44]$_DFF_P_/SI                21.8      28.5      24.5      29.4
u_bridge_host.u_core_ready.meta$_DFF_PN0_/D         -      72.4         -      74.6
eco2_lost_next                                      -      67.6         -      72.3
net553                                              -         -         -         -
_0571_                                           33.9      29.1      31.8      27.9
eco2_lost_n                                         -      30.8         -      30.0
_1818_                                          112.1     131.0     114.4     133.0
eco2_wdata9_n                                       -     211.7         -     223.0
_2045_                                          149.7     174.7     143.2     167.3
eco2_clear_data                                     -     211.7         -     223.0
_1531_                                           45.2      65.1      45.2      64.0
eco2_clear_live_n                                   -     139.3         -     143.5
eco2_lost                                           -     131.8         -     135.3
_0957_                                           43.7      51.3      39.9      47.6
eco2_hold                                           -     117.8         -     116.1
_1546_                                           82.9      86.4      85.7      89.5
eco2_drop_live_n                                    -     125.2         -     128.8
eco2_drop_write                                     -      97.4         -      95.3
_1549_                                           95.6     105.5      89.4     100.9
eco2_drop_or_hold                                   -      97.4         -      95.3
_0954_                                           25.2      43.7      24.5      41.7
eco2_mbist_running                                  -      95.2         -      97.8
eco2_set_n                                          -      95.2         -      95.3
net857                                           79.9      72.4      80.3      74.6
eco2_set_cut_n                                      -      67.6         -      72.3
eco2_read_lost                                      -      70.8         -      70.6
_2098_                                           62.6     102.2      62.6     106.0
eco2_read_data9                                     -      70.8         -      70.6
_2093_                                           57.4      75.0      55.6      73.1
_2076_                                          103.7     111.5      94.1     102.2
eco2_read_data8                                     -      75.0         -      73.1
_1573_                                          184.7     154.8     172.3     138.4
net1717                                             -         -         -         -
_0040_                                           29.5      29.8      29.7      30.1
eco2_host_reset_1                                   -      26.9         -      27.1
_0302_                                           25.6      26.0      27.8      28.4
eco2_host_ready                                     -      24.7         -      25.3
_2444_                                           42.8      45.1      43.4      44.9
_0493_                                           21.8      24.1      24.5      27.2
eco2_ack_held_n                                     -      28.5         -      29.4
eco2_write                                          -      88.7         -      85.7
eco2_commit_n                                       -      88.7         -      85.7
_0976_                                           22.9      33.3      22.6      31.7
eco2_no_cut_window                                  -      67.6         -      72.3
net5                                                -         -         -         -
net7                                                -         -         -         -
===========================================  ========  ========  ========  ========

No constraint was added. The new D and SI pins are timed in clk, and the
paths into them from the held address, write and data bits and from
``reg_rst_sync_n`` fall under the bounds that the constraints already set
between reg_clk and clk. The path from the clk domain's reset into
``u_core_ready`` falls under the bound from clk to reg_clk. In sign-off the
timed endpoints rose from 11,052 to 11,072 and the exceptions stayed 12,
and ``constrained`` found no unconstrained endpoint.

The least setup slack of a new path is still the flag's 157.5 ps
(extracted, the held address through the decode of 0x05, the clear term,
the AO21, the cut term's OA21 and the set NAND). The cut term's own paths
keep 467 ps or more at 833.333 ps. The least hold slack of a new path is
25.3 ps (the second synchronizer stage to ``dl_data[39]``'s SI in shift).
The flow's extracted worst hold slack at FF of the whole top stays on
``pix_in_eol`` at 9.4 ps.

4 Routing
=========

The router works in a scratch session read from the trimmed DEF, in which
each of the 5,592 nets that the change does not route again is a special
net whose 86,529 wire and via shapes are drawn again as special wiring. The
47 nets to route (25 existing nets that pins join or leave, among them
three groups' tie nets, the two tie-high nets of ``u_core_ready``, a copy of
the synchronized ``rst_n``, two scan enable branches and four scan links,
and 22 new nets) were routed
on M2 to M4 with pin access from M1: 676 um of wire and 632 vias, no
violation, in under a second. ``splice_def.py`` then takes only those 47
nets' wiring into the trimmed DEF, from which the ECO's database is read.
Since no other net can move, the allowance on rewired nets is zero: the
configurations' goal is the 48 nets that the connections touch, 47 routed
again and ``net1700`` trimmed.

5 Masks
=======

``make eco-masks`` compares the two top GDS files cell by cell and layer by
layer, vias placed as cells included. The lanes and every library cell are
equal. In the top cell the masks below change, and every other layer, among
them the cell layers, V0, V4 to V8 and M5 to M9, is unchanged.

=====  ======  ==========
Layer  Shapes  Area (um2)
=====  ======  ==========
M1        145       0.057
V1        145       0.047
M2        693       3.256
V2        335       0.109
M3        746       3.856
V3        180       0.078
M4        260       7.615
=====  ======  ==========

6 Register bridge mends
=======================

Two faults of release 2.0's register bridge were mended in release 2.1's
patch before its sign-off, so that the layout carries them with the flag.

A commit cut by ``reg_rst_n`` could be written twice. The clk side serves
an access at the rising edge of its synchronized request, and
``reg_rst_n`` then clears the reg_clk side's request and ``reg_ack`` before
that side takes the synchronized acknowledge. The host repeats the access,
as interface section 6.2 asks, and with ``auto_increment`` set the repeat
went to the next node and every later commit one node further on, while
``lost`` read 0. The mend synchronizes the reg_clk domain's reset into clk
and sets ``lost`` when a served write of ``TABLE_DATA_HIGH`` meets it. The
acknowledge is held one cycle longer, because the reset may be seen one clk
cycle after the request's fall when both change near the same edge. The
reset run ``lost_cut`` cuts the fourth commit of a load at five phases
before every reg_clk edge from its request to its acknowledge and four
points after ``reg_ack``. With the cut term left out
(``tests/faults/eco2_cut_not_flagged.patch``) and with the acknowledge
alone, without its hold (``eco2_cut_not_held.patch``), the run fails with
"lost reads 0 after a load", and both faults fail the main bench's register
run, which goes on into the same recovery.

The assertion of ``rst_n`` reached ``issue``, ``take`` and the read-data
clock gate's enable between ``reg_clk`` edges, through the reset
synchronizer that fed ``core_ready``. No zero-delay run shows a wrong value,
so the reset run ``ack_timing`` asserts ``rst_n`` alone every 10 ps within
150 ps of the edge that raises ``reg_ack``, and a monitor on the bridge's
reg_clk side fails any change of the request and ``reg_ack`` D inputs,
``issue`` or the gate's enable from 60 ps before to 40 ps after an edge,
other than in the edge's own time step. On the old synchronizer
(``eco2_core_ready_async.patch``) it found 18 violations, at offsets of -60
to -10 ps. With the plain synchronizer an acknowledge can still rise at the
first three ``reg_clk`` edges after ``rst_n`` falls, for an access served
before the reset. The patched benches now allow exactly that, and judge the
read data against the value served. In the locked testbench the check
"reg_ack rose while the clk domain was in reset" (lines 1148 to 1158) would
have to take the served access as well. The patched copy does so through
``eco/bench.patch``, and the locked file is unchanged.

The patched reset runs passed 66 of 66 at both grades, with 19 served and
5 unserved cuts in each ``lost_cut`` run, and ``make
check-resets-eco2-negative`` failed each fault with its own message.

7 Sign-off in the project's folder
==================================

Every configuration was run whole in the project's folder on the layouts
above, one run at a time: ``lut_lane`` and ``lut_lane_1200`` on release
2.0's lane, ``udine_lut`` and ``udine_lut_1200`` on release 2.0's top, whose
crossing reason was narrowed, and both ECO configurations with
``--record``. Each gave SIGNOFF PASS: ``lut_lane`` and ``lut_lane_1200``
with 29 checks passed, ``udine_lut`` with 31, ``udine_lut_1200`` with 30,
and ``udine_lut_eco2`` and ``udine_lut_eco2_1200`` with 31 each.
``frozen`` held ports, pins, pin order, outline, base layers, the clock
tree and the layers M5 to M9 and V4 to V8, and counted 0 cells added,
removed, moved or resized and 48 nets rewired. ``equiv`` and ``rtl``
proved the final netlist against the patched RTL's synthesis and the
patched RTL, ``crossings`` found both synchronized resets read by two
plain flops of the other domain, the patched bench passed 16 of 16 runs
with full line and branch coverage, every mutant of both draws was caught,
and the eight faults of the new logic each failed the register run. The
main figures of release 2.0's top and of the ECO's are given in the next
table, from those four top runs.

=========================  ==============  ==============  ==============  ==============
Figure                     2.0, 941 ps     2.1, 941 ps     2.0, 833 ps     2.1, 833 ps
=========================  ==============  ==============  ==============  ==============
Setup at SS                +6.5 ps         +4.9 ps         +38.9 ps        +37.3 ps
Hold                       +9.4 ps         +9.4 ps         +9.4 ps         +9.4 ps
Power at TT, workload      369.0 mW        369.0 mW        384.1 mW        384.1 mW
Static drop                1.44%           1.44%           1.50%           1.50%
Clock skew                 55.1 ps         55.0 ps         55.1 ps         55.0 ps
Wire length                129,455 um      129,929 um      129,455 um      129,929 um
Vias                       43,209          43,403          43,209          43,403
=========================  ==============  ==============  ==============  ==============

The setup path at both grades is still ``scan_in[26]`` into
``request_wdata[5]``. It lost 1.6 ps, as it did with the flag alone: its
input delay counts from the register nearest the mean clock arrival, and
the spare flops on the tree moved that reference to a register whose clock
comes later. The path's cells and wires are release 2.0's. Hold is set by ``pix_in_eol`` into ``in_eol`` as in
release 2.0.

The project's own checks ran on both tops with ``make check-own`` at both
grades (folders ``build/owncheck``, ``build/owncheck_1200``,
``build/owncheck_eco2`` and ``build/owncheck_eco2_1200``), and all passed.
On the ECO's top at 941.176 ps the scan flush passed 28 chains and 23,577
flops, March C- passed all 64 macros in 2,569 cycles and raised exactly the
planted flag, the four-state run found every control output known, flat
timing met setup by 4.8 ps at SS (``scan_in[26]``, 6.4 ps on release 2.0's
top) and hold by 9.4 ps at FF in every mode, the clock shares and skew
(53.0 ps at SS) equalled release 2.0's, the drop model gave 0.94% and
0.88%, the SLVT share 11.83%, and the spare check passed with 22 used
spares, four of them chained, and failed its three injected ECO faults. At
833.333 ps every one of these passed again: flat timing met setup by 22.4 ps
and hold by 9.4 ps, March C- took 2,569 cycles, and the drop model gave
1.02% and 0.96%. The reset runs passed 50 of 50 on release 2.0 and the
patched reset runs 66 of 66, both at both grades, and leakage at SS is
2.372 mW a lane and 9.524 mW in all.

The sign-off DRC ran on 304 of the die's 1,520 windows in both ECO runs,
and the first of them lie over the ECO's area. Taking each window's extent
from its M1 to M4 and via shapes, those windows hold all of the shapes that
the ECO changed in the top cell: 14.4 um2 of the XOR of both releases'
merged M1 to M4 and V1 to V3, measured by a scratch klayout script that is
not part of the project. ``routing`` checked every net's connectivity and
the LEF's rules as well.

8 Attempts and open items
=========================

The first patch of the flag stopped because the spare groups' tie nets are
dont_touch, which forbids moving a pin off them; the script now clears the
flag for the pin it moves and sets it again. The first spare list compared
orientations in the DEF's names with the database's.

The first layout of the commit-cut term put the held acknowledge into
chain 2 ahead of ``g_entry[0].word[44]`` and the first synchronizer stage
ahead of ``data_low[7]``. Both flops sit behind clock gates, whose clocks
come later than the spares', and sign-off read 5.5 ps and 9.5 ps of hold
in shift, the top's worst. Moving both links ahead of flops on the spares'
own clock leaves (``dl_data[44]`` and ``pointer_entry[9]``) gave 25 to 30
ps, and the top's hold went back to ``pix_in_eol``'s 9.4 ps. The synchronizer
flops of ``u_core_ready`` could not lose their reset net in the usual way,
since it is wired on M5, so the trim list was added to the stage. The path
table first showed ``net857`` with its reg_clk path alone, because the
timing script took the first path of several path groups; it now keeps the
worst. The first ``lost_cut`` run of the main bench started the cut in a
fork, which the coverage build of the bench could not compile; the cut now
comes from a process of its own.

In the project's folder, ``signoff run --release`` on the same layout gave
SIGNOFF PASS with 32 checks passed on ``udine_lut_eco2`` and on
``udine_lut_eco2_1200``, after the records above were committed. Release
2.1 is still not signed off: the clean-clone ``make signoff`` at one commit
and the ``--release`` runs of the six configurations from it have not been
run. The flag follows MBIST's running bit, so commits lost while
``mbist_mode`` stays high after the test has ended are not recorded
(interface, section 4.4). A commit whose ``reg_ack`` rose one or two clk
periods before ``reg_rst_n`` can set the flag although the host saw the
acknowledge, and the main bench infers from its pins alone whether an access
was served before ``rst_n``, which can count a commit waiting for a full
buffer as served. A clear that a reset cuts is checked only as either value
by the patched reset runs. In the locked testbench the check that no
``reg_ack`` rises in clk reset would have to accept an access served before
the reset; the patched copy does, and the locked file is unchanged.
