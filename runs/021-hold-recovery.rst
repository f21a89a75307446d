.. ====================================================================
.. 021-hold-recovery.rst
.. Hold buffer recovery in the layout scripts
.. ====================================================================

=====================================
Run 021: Hold Buffer Recovery
=====================================

1 Run
=====

This run changed the layout scripts of both levels at the causes that
Run 020 found, and rebuilt the tile, the top and their kit update ECOs
after each change. The RTL, the constraints, the margins and the ECO
scripts are those of release 1.0. Each step was judged on the flow's own
figures at global route or on the final DEF, and hold buffers were
counted with ``scripts/hold_buffers.py``. The sign-off figures of the
kept layouts are those of Run 022.

2 Changes Kept
==============

The following changes were kept, each for the cause given.

- **Scan chains in clock tree order** (``flow/scan/stitch_by_leaf.tcl``,
  sourced by both levels' clock tree hooks). Once the tree is built, each
  clock's tree is walked depth first, nearest branch first, and the flops
  of one leaf net follow each other, nearest first. The walk is cut into
  the clock's chains at equal lengths, so the chains keep their number,
  ports and balance. The first stitching by location stays, so that
  placement sees the chains. In the tile 8,341 of 8,933 links now share
  a leaf net, at the top 7,765 of 7,996.
- **SRAM clock buffers beside the tree** (``flow/tile/cts_repair.tcl``).
  The buffer of each SRAM stood at the SRAM's clock pin, so its input
  wire of 55 to 80 um hung on the ``BUFx2`` that drives the nearest free
  leaf (``clkbuf_5_0__f_clk``), and that leaf's five registers, among
  them the port register ``code_error``, came 30 ps late. The buffer now
  stands beside that driver, takes its clock one level above it and
  drives the wire to the pin itself. The wire costs about one level of
  the tree, so the SRAM clock arrives near the registers': 134.6 ps at
  ``FF`` against their mean of 112.3 ps (140.1 ps in release 1.0).
- **Trees evened on the global routes** (``tools/tile_cts.tcl``,
  ``tools/top_cts.tcl``). The router evens out each tree on the global
  routes before the repair that follows them, so that the hold repair
  sees the skew that stays once the leaf wires are routed.
- **Hold repair of the ends that miss, in the tile** (``tools/hold_repair.tcl``,
  in the tile's clock tree and global route stages). In a global route
  repair of the top the worst hold slack reached +0.06 ps over the
  margin after 119 buffers, and the next 1,122 buffers went in while the
  worst and the total stood still::

        7 |       0 |     119 |   0 |    +0.0% |   0.059 |   0.000 | u_col_in.pin_beat_q\[96\]$_DFF_P_/D
       23 |       1 |    1228 |   0 |    +0.1% |   0.059 |   0.000 | u_col_in.pin_beat_q\[96\]$_DFF_P_/D

  The router pads ends that meet the margin narrowly unless it is told
  to keep to the ends that miss. The tile keeps to them; its margin of
  10 ps is unchanged.
- **The top keeps the padding** (``tools/top_cts.tcl``). With the option
  at the top as well, the top's column inputs were left just at the hold
  margin. They lie between setup and hold, since their port delays count
  from a reference register with no clock path in common and their
  registers sit behind ``u_col_in``'s clock gate. The kit update's wires
  took some of them under the margin, and the unchanged ECO's hold
  buffers then missed setup at ``SS`` by 8.2 ps (``col_data[241]``). With
  the option at the clock tree stage only, the ECO missed by 6.3 ps
  (``col_desc[55]``). Without it, both the frozen and the ECO top meet
  setup and hold, and the top stays under its target of 3,000 hold
  buffers.
- **Hold of the routed top against the routed tree**
  (``flow/top/eco.tcl``). The port delays count from the register nearest
  the mean clock arrival, and the saved constraints fixed that register on
  the tree's estimate, while sign-off picks it on the routed tree. A scan
  input's port path (``scan_in[38]`` to ``u_merge3.head_q[85]``) was then
  1.4 ps short of hold at sign-off. The top's repair on its routed wires
  now reads the constraints again and repairs hold with 4 ps in hand, as
  sign-off's extraction read hold up to 2.2 ps worse than the flow's own
  (Run 019), and only at the ends that miss. It placed one buffer. The
  repair first took an RVT hold cell, which the project bars, until it
  was given the barred list as the flow's own steps are.
- **Top pins from release 1.0** (``flow/top/pin_places.tcl``,
  ``flow/top/pin_places.txt``). The pin placer followed the cells, so the
  first rebuild moved 922 of the top's 1,022 pins. The signal pins are
  now read from a table that ``scripts/pin_places.py`` wrote from release
  1.0's final DEF, and ``scripts/floorplan_diff.py`` finds the die, rows,
  tracks, pins and tiles equal to release 1.0's.

3 Steps
=======

The following tables give the hold buffers, those on scan inputs and the
placed standard cells after each step. Steps marked rejected were taken
back. The tile's figures are of its final DEF unless global route is
named.

========================================================  ==========  =========  ======
Tile step                                                 Hold        On scan    Placed
========================================================  ==========  =========  ======
Release 1.0 (Run 019)                                     7,509       6,066      30,142
Chains in tree order, at global route                     1,862       86         24,489
SRAM clock buffer beside the leaf buffer                  2,101       83         24,726
SRAM clock one level up, the driver's ``BUFx2`` copied    1,977       81         24,707
(rejected: the SRAM clock came at 258.6 ps at ``SS``)
SRAM clock one level up, the leaf's buffer cell           1,898       84         24,624
Hold repair on global-route parasitics (rejected)         2,343       79         25,050
Trees evened, hold repair of the ends that miss           1,184       78         23,917
========================================================  ==========  =========  ======

========================================================  ==========  =========  ======
Top step, at global route unless final                    Hold        On scan    Placed
========================================================  ==========  =========  ======
Release 1.0 (Run 019), final                              6,043       1,807      37,085
Chains in tree order                                      3,475       39         33,988
Hold repair on global-route parasitics (rejected)         3,895       46         34,866
Tree bound ``-max_skew 10`` (no change)                   3,475       39         33,988
Trees evened                                              2,994       40         33,527
Trees evened, hold repair after global route only         3,238       35         33,964
(rejected)
Trees evened, hold repair of the ends that miss           1,582       21         32,079
The same on the tile of 1,184 hold buffers, final         1,550       23         32,562
Pins from release 1.0's table, final                      1,066       26         31,507
Scan output walk kept off functional buffers, final       945         20         31,204
(rejected: the ECO top missed setup by 8.2 ps)
Hold option at the tree stage only, final (rejected: the  2,884       38         33,143
ECO top missed setup by 6.3 ps)
No hold option at the top, final (the frozen top missed   2,889       39         33,460
hold by 1.4 ps at a scan input port)
Routed hold repair against the routed tree, final         2,890       40         33,461
========================================================  ==========  =========  ======

Repairing hold on global-route parasitics at the clock tree stage was
the remedy that Run 020 suggested for the top, and it cut the buffers
added after global routing from 1,719 to 361, but the stage itself then
placed more than were saved, at both levels. A tighter tree bound changed
nothing, since the builder keeps 61 ps of its skew in reserve for
routing, which already exceeds the bound (CTS-0911). Leaving hold to the
global route stage alone placed 244 more buffers than repairing it at
both stages.

A first sign-off run of these layouts failed the top's equivalence and
RTL checks on three registers (``u_line_out.spare_q[199]``,
``u_merge3.head_q[424]`` and ``u_merge3.spare_q[424]``), and its
gate-level workload run failed, so its power and IR checks could not
run. The walk back from a scan output port had passed through
``rebuffer8216``, a buffer that the placement's repair had shared between
the port path and functional logic, and rewired its input from
``u_merge2.head_q[424]`` to the chain's new last flop. The walk now stops
below the first net with other loads. The stitching also records the
driver of every load pin but the scan inputs and stops if one moved
(FLW-0937) or if a cell rewired at a scan end drives more than the port
path (FLW-0938). With the old walk the top's clock tree stage stopped on
FLW-0938, and with the new one it passes; the tile's layout is the same
with both. The rebuilt top then passed the equivalence check of the
sign-off command on its own. Its ECO, though, missed setup, which the
kept changes above then settled: the frozen top and its ECO passed the
slack, electrical and equivalence checks of partial runs, and the ECO
its frozen check once its exceptions named the one flop of ``u_col_in``
that the ECO's legalizer shifts by 0.32 um.

4 Results
=========

The kept layouts give the figures below, from the final DEFs of the
build that Run 022 signed off.

=========================================  ============  ============  ============  ============
Figure                                     Tile          Top           Tile ECO      Top ECO
=========================================  ============  ============  ============  ============
Placed standard cells                      23,917        33,461        25,188        33,847
Hold buffers                               1,184         2,890         2,008         2,890
Hold buffers on scan inputs                78            40            125           40
Port registers' clock at ``SS``            179.9 to      \-            \-            \-
                                           188.4 ps
=========================================  ============  ============  ============  ============

The engine holds 8 x 23,917 + 33,461 = 224,797 placed cells frozen
(278,221 in release 1.0), and 8 x 25,188 + 33,847 = 235,351 after the
ECO. The ECO scripts are unchanged. The tile's ECO pads narrow ends, so it
adds 824 hold buffers, and the top's ECO adds none.

5 Not Done
==========

The hold of the top's column inputs was not changed. Each input pin's
delay counts from the arrival at the reference register, which the
port constraints pick, and that path shares no clock path with the
capturing register, so the 5% derate of both latencies (about 300 ps at
``FF``) counts in full. The column registers behind ``u_col_in``'s clock
gate arrive about 50 ps after the reference, so at the first rebuild
each of the 330 column bits carried a median of 61 ps of hold buffers.
