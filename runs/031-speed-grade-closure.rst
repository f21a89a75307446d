.. ====================================================================
.. 031-speed-grade-closure.rst
.. Layout and closure of the 1.2 GHz grade
.. ====================================================================

=================================================
Run 031: Layout and Closure of the 1.2 GHz Grade
=================================================

1 Run
=====

Both levels of the 1.2 GHz grade were laid out afresh from the
twice-patched RTL with the grade's constraints, the kit update's banned
cells and scaled RC from synthesis on, and spare clusters placed after
detailed placement (``make tile-fast``, ``make top-fast``). Each layout
was timed by ``signoff run --only slack,clocks,electrical`` and the whole
run of the tile. The layouts below are trials in the main build folder.
The release run (Run 032) rebuilt the committed flow from an empty
folder.

2 Tile
======

Synthesis at 833 ps with SLVT offered gave 20,153 cells (1.8% SLVT) and
+22.6 ps by its own estimate. The placed tile had +83.7 ps on placement
wires, so the packer loop and the unpack window of Run 030 closed with
SLVT and sizing alone. With the stock clock tree the routed tile had
+50.4 ps of setup and +7.0 ps of hold in the flow's report. The SLVT tree
from a ``BUFx24`` root then took the tile's port registers from 189 to
160 ps of insertion delay at ``SS``, for the top's sake (section 3), at
+23.3 ps and +2.3 ps in the flow.

The sign-off run of that tile passed every check::

    PASS  slack        36 of 36 items passed
    SIGNOFF PASS cpart_tile_fast: 30 passed; not applicable: antenna, levels, faults, record
    setup/func/SS pass 0.021303 ns, page_valid to u_fifo.g_entry[0].u_gate.u_icg/ENA
    hold/func/FF  pass 0.003332 ns, scan_in[1] to u_fifo.g_entry[2].data_q[172]$_DFF_P_/SI
    ir drop/VDD pass 0.31186 % (at most 0.8); ir drop/VSS pass 0.32857 %
    power total pass 31.9 mW on the run test=workload, mode func, corner TT

The ``page_valid`` entry gates, 22.3 ps short in Run 030, are the
tile's worst setup path at +21.3 ps. The hold repair of the clock tree
stage held the trunk (``page_valid trunk held: 3 nets, 2 buffers``), but
the global route stage's repair does not read that rule, and it sized
the trunk's port buffer ``input328`` from ``BUFx6f`` SLVT to the delay
cell ``HB1xp67`` LVT (58.6 ps at ``SS``). The entry gates meet setup with
it, but review G2's rule holds for the first repair only. This is listed
in the Release History.

3 Top
=====

The column inputs decided the top. Their port budget counts from the
reference register's late clock arrival and takes the capture
register's early one, with no common path credited, so the derates on
the insertion delay open a spread of 71 ps at ``SS`` on the 1.1 GHz tree
(Run 030), and the hold cells that cover the ``FF`` side cost about twice
their delay at ``SS``. The attempts are given in the following table,
each with sign-off's slack of the trial where one was run.

====  =============================================  =================  ==================
Try   Change                                         Setup at ``SS``    Hold at ``FF``
====  =============================================  =================  ==================
1     stock tree; the builder put ``HB1xp67`` at     flow: met          flow: -29.5 ps
      the root, 630 ps of insertion delay
2     SLVT tree from a ``BUFx24`` root, 460 ps       flow: met          flow: -17.9 ps
3     tile's SLVT tree; the column pin registers'    -2.7 ps, 3 ends    0.0 ps
      gate one tree level early (28 ps early)
4     column flops SLVT before the repairs           -0.4 ps, 1 end     +1.6 ps
5     flops SLVT again on the routed top             -3.0 ps, 9 ends    -1.1 ps, 5 ends
6     their input cells SLVT too, 7 ps hold margin   -1.5 ps, 2 ends    +3.8 ps
7     5 ps hold margin, valid and event flops SLVT   -5.9 ps, 32 ends   -1.6 ps, 1 end
8     hold repair kept 3 ps of setup                 -2.6 ps, 8 ends    -1.6 ps, 1 end
9     hold cells taken out and padded afresh,        -8.6 ps, 13 ends   +3.8 ps
      setup spent where needed
10    port delays read from each corner's own        -0.3 ps, 1 end     +0.7 ps
      reference register, setup repair after hold
11    strongest buffers below the early gate         -0.9 ps, 2 ends    -8.2 ps, 1 end
12    as 10, setup repair down to 2 ps of hold       -0.3 ps, 1 end     +0.7 ps
13    delay cells trimmed below 2 ps of setup        -0.9 ps, 1 end     +1.5 ps
14    trimmed below 5 ps of setup and over 11 ps     +0.7 ps            +1.0 ps
      of hold
====  =============================================  =================  ==================

Tries 5 to 9 moved the misses between endpoints without widening the
window. Try 10 found the cause: in one session with both corners, the
layout tool takes one reference register for the port delays of both,
and it read the column inputs' setup 13.7 ps below sign-off's (for
``pin_beat_q[18]``, -16.3 ps against -2.6 ps on sign-off's own
parasitics). Read again with the slow corner's reference for the longest
delays and the fast corner's for the shortest, the layout tool came
within 1 ps of sign-off on every column input::

    clk at slow: reference u_col_in.skid0_beat_q[151]$_DFF_P_/CLK, 0.0 ps from the mean 419.3 ps
    clk at fast: reference u_col_in.skid0_beat_q[80]$_DFF_P_/CLK, 0.0 ps from the mean 287.7 ps
    REF u_col_in.pin_valid_q$_SDFF_PP0_/D setup -9.526000 hold 16.767791    (sign-off -8.6)
    REF u_col_in.pin_beat_q[142]$_DFF_P_/D setup -4.216918 hold 15.554992  (sign-off -3.3)

The hold repair pads in whole delay cells, and its setup repair did not
take them down, so some column inputs kept 12 to 16 ps of hold while
they missed setup by under 1 ps. Try 14 trims the largest delay cell
ahead of each column flop with under 5 ps of setup and over 11 ps of
hold (45 cells), which passed::

    PASS  slack        36 of 36 items passed
    figures: period_ns=0.833 setup_slack_ns=0.000743 hold_slack_ns=0.000957
    port_skew/func/SS/clk 0.025 ns (at most 0.04165)

The top then holds 10.6% SLVT cells against 32%, with an insertion delay
of 419 ps at ``SS``.

4 Outcome
=========

The committed flow is try 14 at the top and the SLVT tree at the tile.
The column inputs close with about 1 ps on each side, which is the
grade's thinnest margin. The release run rebuilds them from an empty
folder and shows whether the final DEFs come out equal to these trials.
Neither the early clock gate nor the trimming is a timing exception:
they change one branch of the tree and the sizes of cells, and sign-off
times both modes on the result.
