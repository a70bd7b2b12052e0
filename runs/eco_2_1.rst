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
ID's version 3 (interface, sections 4.2 to 4.5; specification, sections 5.7
and 13) in the metal layers of release 2.0's routed top. The RTL change is
``eco/rtl.patch``: one register in ``reg_file``, set while the clk domain is
in reset, while MBIST runs and by a dropped commit, cleared by a write of one
to bit 9, and its read term. Synthesis of the patched copy with the same
script gave 2,440 cells; it serves equivalence alone.

The stage starts from release 2.0's ``6_final.odb`` once ``make eco-start``
has found the rebuilt top's final DEF equal to the SHA-256 in
``eco/release_2_0.sha256`` (ab1fabda...192b6f5, the hand-off manifest's
layout line of release 2.0). Given a copy of that DEF with one comment line
added, the step stopped with "has sha256 12a8ebf7..., release 2.0's top has
'ab1fabda...'".

2 Logic from spares
===================

The flag's next state and the two read bits are, with ``live`` the bridge's
request ahead of the ready gate and ``L`` the flag::

  next  = rst | running | (live & write & A4 & ~entry_valid)
              | (L & ~(live & write & A5 & wdata[9]))
  bit 9 = old bit 9 | (A5 & L)
  bit 8 = old bit 8 | A0

where A0, A4 and A5 decode the held address 0x00, 0x04 and 0x05. In a
dropped commit ``entry_valid`` is low, so ``access_ready`` is high and the
access equals ``live``: the set term never passes the ready gate (design
review, row D2). Release 2.0's read word has bit 9 low at 0x05 and bit 8 low
at 0x00, so each read term is an XOR with the old bit.

A random-vector signature of every net of release 2.0's final netlist found
each input of these terms as one existing net, on M1 to M4 alone. The spares
then needed are one flop and 14 gates, in the register-file group (the flop,
the clear term and bit 9) and in the download group beside the bridge's
decode (the set terms and bit 8). The next table gives each used spare.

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
spare_download_nand2_1    NAND2  ``eco2_lost_next``, with ``net857``
                                 (the synchronized ``rst_n``)
spare_registers_nor2_1    NOR2   ``eco2_read_lost`` = A5 & L
spare_registers_xor2_0    XOR2   ``eco2_read_data9`` from ``_2098_``, to
                                 ``response_data[9]``/D
spare_download_xor2_0     XOR2   ``eco2_read_data8`` from ``_2093_`` and
                                 ``_2076_`` (A0), to ``response_data[8]``/D
========================  =====  ==========================================

``flow/udine_lut_eco2/connections.txt`` lists the 48 pins moved, and the
patch step stops on a net wired above M4, on a new net not named
``eco2_*`` or on any change of a cell's place, orientation or master. The
flag flop was already a sink of the top's tree (leaf ``clknet_leaf_25``).
It joins chain 2 between ``request_wdata[18]`` and ``data_low[27]``, a
link whose near end lies 2.5 um from it and whose far end is a clk-domain
flop like itself, so the chains are 244, 243, 244 and 243 flops long. Its scan enable is ``net553``,
a scan enable branch wired on M1 to M4 alone.

3 Paths before and after wiring
===============================

Each new endpoint and each net of the change was timed on release 2.0's
database, before wiring with placement estimates and after it with
extraction, by ``make eco-timing`` at both grades. The next tables are
printed by ``runs/eco_paths.py`` from those runs (columns: release 2.0
estimated, patched estimated, release 2.0 extracted, ECO extracted). The
paths from the held address, write and data bits run under the crossing
bound of 941.176 ps at both grades, so the setup slack of the flag does not
change with the grade.

Setup slack in ps at SS with the clk period of 833.333 ps is given in the
next table.

========================================  ========  ========  ========  ========
Endpoint or net                           2.0 est.  2.1 est.  2.0 ext.  2.1 ext.
========================================  ========  ========  ========  ========
spare_registers_flop_0/D                         -     194.0         -     177.3
spare_registers_flop_0/SI                        -     812.9         -     812.1
u_reg_file.data_low[27]$_SDFF_PP0_/SI        783.3     602.7     782.5     605.6
u_bridge_core.response_data[9]$_DFF_P_/D     388.5     259.1     381.2     239.6
u_bridge_core.response_data[8]$_DFF_P_/D     391.1     295.6     390.0     295.4
eco2_lost_next                                   -     194.0         -     177.3
net553                                           -         -         -         -
_0571_                                       638.5     664.2     633.9     661.2
eco2_lost_n                                      -     400.4         -     378.7
_1818_                                       506.6     353.0     484.1     305.1
eco2_wdata9_n                                    -     353.0         -     305.1
_2045_                                       408.6     194.0     405.4     177.3
eco2_clear_data                                  -     194.0         -     177.3
_1531_                                       314.2     262.4     316.4     273.0
eco2_clear_live_n                                -     194.0         -     177.3
eco2_lost                                        -     400.4         -     378.7
_0957_                                       533.3     512.5     530.8     511.0
eco2_hold                                        -     194.0         -     177.3
_1546_                                       115.5      98.0     113.2      96.3
eco2_drop_live_n                                 -     233.4         -     215.3
eco2_drop_write                                  -     675.8         -     664.0
_1549_                                       349.8     324.1     343.7     316.2
eco2_drop_or_hold                                -     194.0         -     177.3
_0954_                                       141.5      83.5     139.2      86.8
eco2_mbist_running                               -     475.9         -     463.8
eco2_set_n                                       -     194.0         -     177.3
net857                                       209.4     207.4     246.6     243.6
eco2_read_lost                                   -     350.1         -     343.7
_2098_                                       388.5     259.1     381.2     239.6
eco2_read_data9                                  -     259.1         -     239.6
_2093_                                       391.1     295.6     390.0     295.4
_2076_                                       481.5     361.0     503.9     373.5
eco2_read_data8                                  -     295.6         -     295.4
========================================  ========  ========  ========  ========

At 941.176 ps the setup slack in ps is given in the next table.

========================================  ========  ========  ========  ========
Endpoint or net                           2.0 est.  2.1 est.  2.0 ext.  2.1 ext.
========================================  ========  ========  ========  ========
spare_registers_flop_0/D                         -     194.0         -     177.3
spare_registers_flop_0/SI                        -     812.9         -     812.1
u_reg_file.data_low[27]$_SDFF_PP0_/SI        783.3     710.6     782.5     713.4
u_bridge_core.response_data[9]$_DFF_P_/D     388.5     259.1     381.2     239.6
u_bridge_core.response_data[8]$_DFF_P_/D     391.1     295.6     390.0     295.4
eco2_lost_next                                   -     194.0         -     177.3
net553                                           -         -         -         -
_0571_                                       638.5     664.2     633.9     661.2
eco2_lost_n                                      -     508.3         -     486.6
_1818_                                       506.6     353.0     484.1     305.1
eco2_wdata9_n                                    -     353.0         -     305.1
_2045_                                       408.6     194.0     405.4     177.3
eco2_clear_data                                  -     194.0         -     177.3
_1531_                                       422.0     370.2     424.3     380.8
eco2_clear_live_n                                -     194.0         -     177.3
eco2_lost                                        -     508.3         -     486.6
_0957_                                       533.3     512.5     530.8     511.0
eco2_hold                                        -     194.0         -     177.3
_1546_                                       223.4     205.8     221.1     204.1
eco2_drop_live_n                                 -     341.2         -     323.1
eco2_drop_write                                  -     675.8         -     664.0
_1549_                                       349.8     324.1     343.7     316.2
eco2_drop_or_hold                                -     194.0         -     177.3
_0954_                                       249.3     191.4     247.0     194.6
eco2_mbist_running                               -     583.7         -     571.6
eco2_set_n                                       -     194.0         -     177.3
net857                                       317.2     315.2     354.5     351.5
eco2_read_lost                                   -     350.1         -     343.7
_2098_                                       388.5     259.1     381.2     239.6
eco2_read_data9                                  -     259.1         -     239.6
_2093_                                       391.1     295.6     390.0     295.4
_2076_                                       481.5     361.0     503.9     373.5
eco2_read_data8                                  -     295.6         -     295.4
========================================  ========  ========  ========  ========

Hold slack in ps at FF, the worst of func, shift and capture, is the same
at both periods and is given in the next table.

========================================  ========  ========  ========  ========
Endpoint or net                           2.0 est.  2.1 est.  2.0 ext.  2.1 ext.
========================================  ========  ========  ========  ========
spare_registers_flop_0/D                         -      84.3         -      85.0
spare_registers_flop_0/SI                        -      29.1         -      28.1
u_reg_file.data_low[27]$_SDFF_PP0_/SI         33.9      30.8      31.8      29.9
u_bridge_core.response_data[9]$_DFF_P_/D      62.6      70.8      62.6      70.7
u_bridge_core.response_data[8]$_DFF_P_/D      57.4      75.0      55.6      73.8
eco2_lost_next                                   -      84.3         -      85.0
net553                                           -         -         -         -
_0571_                                        33.9      29.1      31.8      28.1
eco2_lost_n                                      -      30.8         -      29.9
_1818_                                       112.1     131.0     114.4     133.0
eco2_wdata9_n                                    -     200.7         -     214.4
_2045_                                       149.7     174.7     143.2     167.4
eco2_clear_data                                  -     200.7         -     214.4
_1531_                                        45.2      65.1      45.2      61.7
eco2_clear_live_n                                -     128.3         -     131.5
eco2_lost                                        -     120.8         -     127.0
_0957_                                        43.7      51.0      39.9      47.1
eco2_hold                                        -     106.4         -     107.3
_1546_                                        82.9      86.4      85.7      89.3
eco2_drop_live_n                                 -     114.2         -     116.5
eco2_drop_write                                  -      85.8         -      85.0
_1549_                                        95.6     104.3      89.4      98.8
eco2_drop_or_hold                                -      85.8         -      85.0
_0954_                                        25.2      43.7      24.5      41.4
eco2_mbist_running                               -      84.3         -      87.9
eco2_set_n                                       -      84.3         -      85.0
net857                                        79.9      80.7      80.3      81.7
eco2_read_lost                                   -      70.8         -      70.7
_2098_                                        62.6     102.2      62.6     105.5
eco2_read_data9                                  -      70.8         -      70.7
_2093_                                        57.4      75.0      55.6      73.8
_2076_                                       103.7     111.5      94.1     102.1
eco2_read_data8                                  -      75.0         -      73.8
========================================  ========  ========  ========  ========

No constraint was added. The flag's D and SI pins are timed in clk, and
the paths into them from the held address, write and data bits fall under
the bound that the constraints already set from reg_clk to clk for the
qualified crossing. In sign-off the timed endpoints rose from 11,044 to
11,052 and the endpoints under an exception from 1,256 to 1,260, the
exceptions stayed 12, and ``constrained`` found no unconstrained endpoint.

The least setup slack of a new path is 177.3 ps (the held address through
the decode of 0x05, the clear term, the AO21 and the set NAND to the flag),
and the least hold slack 28.1 ps (``request_wdata[18]`` to the flag's SI in
shift). Of the existing paths, the range check's output ``_1546_`` lost
17 ps of its 113 ps, from the load of one NAND2 7 um away. The flow's
extracted worst slack at SS moved from 40.5 to 40.2 ps at 833.333 ps and
from 8.2 to 7.9 ps at 941.176 ps.

4 Routing
=========

The router works in a scratch session read from the patched DEF, in which
each of the 5,602 nets that the change does not touch is a special net whose
86,869 wire and via shapes are drawn again as special wiring. The 30 touched
nets (15 that the pins join or leave, among them both groups' tie nets, and
15 new) were routed on M2 to M4 with pin access from M1: 545 um of wire and
413 vias, no violation, in under two seconds. ``splice_def.py`` then takes
only those 30 nets' wiring into the patched DEF, from which the ECO's
database is read. Since no other net can move, the allowance on rerouted nets
is zero: the configurations' goal is the 30 nets that the connections
touch, and the frozen check counted 30.

5 Masks
=======

``make eco-masks`` compares the two top GDS files cell by cell and layer by
layer, vias placed as cells included. The lanes and every library cell are
equal. In the top cell the masks below change, and every other layer, among
them the cell layers, V0, V4 to V8 and M5 to M9, is unchanged.

=====  ======  ==========
Layer  Shapes  Area (um2)
=====  ======  ==========
M1         89       0.035
V1         89       0.029
M2        429       2.730
V2        205       0.066
M3        476       2.899
V3        122       0.053
M4        177       6.160
=====  ======  ==========

6 Sign-off in the project's folder
==================================

Both ECO configurations were run whole in the project's folder with
``--record`` on the layout above, the lanes being release 2.0's with their
own runs: ``udine_lut_eco2`` gave SIGNOFF PASS with 31 checks passed, and
``udine_lut_eco2_1200`` gave SIGNOFF PASS with 31 checks passed as well. ``frozen`` held ports, pins,
pin order, outline, base layers, the clock tree and the layers M5 to M9 and
V4 to V8, and counted 0 cells added, removed, moved or resized and 30 nets
rerouted. ``equiv`` and ``rtl`` proved the final netlist against the patched
RTL's synthesis and the patched RTL, the patched bench passed 16 of 16 runs
with full line and branch coverage, every mutant of both draws was caught,
and the six faults of the new logic each failed the register run. The main
figures of release 2.0's top and of the ECO's are given in the next table,
from the runs ``udine_lut``, ``udine_lut_1200`` (release 2.0, project's
folder) and ``udine_lut_eco2``, ``udine_lut_eco2_1200``.

=========================  ==============  ==============  ==============  ==============
Figure                     2.0, 941 ps     2.1, 941 ps     2.0, 833 ps     2.1, 833 ps
=========================  ==============  ==============  ==============  ==============
Setup at SS                +6.5 ps         +4.9 ps         +38.9 ps        +37.3 ps
Hold                       +9.4 ps         +9.5 ps         +9.4 ps         +9.5 ps
Power at TT, workload      369.0 mW        369.0 mW        384.1 mW        384.1 mW
Static drop                1.44%           1.44%           1.50%           1.50%
Clock skew                 55.1 ps         55.0 ps         55.1 ps         55.0 ps
Wire length                129,455 um      129,858 um      129,455 um      129,858 um
Vias                       43,209          43,355          43,209          43,355
=========================  ==============  ==============  ==============  ==============

The setup path at both grades is still ``scan_in[26]`` into
``request_wdata[5]``. It lost 1.6 ps because its input delay counts from
the register nearest the mean clock arrival. The flag's register moved that
mean by 0.1 ps, and the reference with it, from ``pix_out_data[144]`` to
``u_download.g_entry[0].word[57]``, whose clock comes 1.6 ps later. The
path's cells and wires are release 2.0's.

The project's own checks ran on the ECO's top with ``make check-own`` at
both grades (folders ``build/owncheck_eco2`` and
``build/owncheck_eco2_1200``). At 941.176 ps the scan flush passed 28 chains
and 23,574 flops, March C- passed all 64 macros in 2,569 cycles and raised
exactly the planted flag, the four-state run found every control output
known, flat timing met setup by 6.3 ps at SS and hold by 9.5 ps at FF in
every mode, the clock shares and skew (53.0 ps at SS) equalled release
2.0's, the drop model gave 0.94% and 0.88%, the SLVT share 11.83%, and the
spare check passed with 15 used spares and failed its three injected ECO
faults. At 833.333 ps every one of these passed again: flat timing met setup by
22.4 ps and hold by 9.5 ps, March C- took 2,569 cycles, and the drop model
gave 1.02% and 0.96%. The patched reset runs passed 58 of 58 at both
grades, and leakage at SS is 2.372 mW a lane and 9.524 mW in all, as in
release 2.0.

The sign-off DRC ran on 304 of the die's 1,520 windows. Taking each sampled
window's extent from its via shapes, those windows hold 96% of the area of
the shapes that the ECO changed in the top cell (10.8 of 11.2 um2), so most
but not all of the new wiring was checked by the deck; ``routing`` checked
every net's connectivity and the LEF's rules.


7 Attempts and open items
=========================

The first patch stopped because the spare groups' tie nets are dont_touch,
which forbids moving a pin off them; the script now clears the flag for the
pin it moves and sets it again. The first spare
list compared orientations in the DEF's names with the database's. The
routing and the choice of spares held at the first attempt, so no other
group, registered set term or wiring was tried.

In the project's folder, ``signoff run --release`` on the same layout gave
SIGNOFF PASS with 32 checks passed on ``udine_lut_eco2_1200`` and on
``udine_lut_eco2``, after the records above were committed. The clean-clone
``make signoff`` at one commit and the ``--release`` runs of the six
configurations from it have not been run, so release 2.1 is not signed
off. The flag follows MBIST's running bit: commits lost while
``mbist_mode`` stays high after the test has ended are not recorded
(interface, section 4.4). A clear that a reset cuts is checked only as
either value by the patched reset runs.
