.. ====================================================================
.. 027-spare-cells.rst
.. Spare cells of release 1.3 at both levels
.. ====================================================================

=====================================
Run 027: Spare Cells of Release 1.3
=====================================

1 Run
=====

The spare stage of section 14 of the Thornbill-CPART Engine
Specification was run on the functional ECO's routed databases (final
DEFs ``c893d135b5cb`` for the tile and ``a045a8594e78`` for the top),
tile first, then the top on the tile's new views, by the following
call::

    make tile-spare tile-spare-abstract top-spare top-spare-abstract spare-report spare-paths

Both levels took 77 s together at 8 threads, views and reports
included. The final DEFs have sha256 ``18f7da89e683`` (tile) and
``48fea3d9b5b4`` (top), and the release run (Run 029) rebuilt them from
its clean ``build/``. The three new configurations were then run once each, four
threads a run, into folders of their own (``build/signoff/try-*``),
``cpart_metal`` without its function group, which the testbench patch
was not yet in. This record gives what the stage placed, how it was
placed, and what those runs read.

2 Placement
===========

The first build of the top stopped with one clock gate that the
legalizer kept moving between places where a start wire on M2 crossed
it. Start wires are held, so a spare needs a free M2 track over each
input pin, and the scan flop and the clock gate draw M2 of their own.
After 20 rounds of blocking such places and legalizing again, a spare
still without one is now put by a search of free sites in the rows
around it, nearest first, inside its fence or outside every fence. At
the top eleven flops and clock gates were put so, 2.5 to 7.6 um from
their last place, and in the tile none.

That build also placed no cluster in the edge columns, whose fences of
14 um and 19 um are narrower than the pitch. Each fence now takes a
column of clusters of its own down its middle on the grid's lines. The
pitch that gives the share nearest 1.5% then moved from 23.0 um (53
clusters, 1.77%) to 24.1 um (36 clusters, 1.20%). The spare report of
each level reads as follows::

    tile  clusters 42  spare cells 588  tie nets 42  share 1.46%  grid 13.1 um
          farthest register 14.47 um  u_pack.g_state[18].state_residual_q[61]
    top   clusters 36  spare cells 504  tie nets 36  share 1.20%  grid 24.1 um
          farthest register 26.59 um  u_reg_port.field_q[6]
          column_input 5 clusters, line_output 5 clusters, spine 26 clusters

The report was seen to fail on a copy of the tile's final DEF with
``spare_5_xor2`` changed to the banned ``XOR2xp5`` and
``spare_7_dff/CLK`` taken off its tie net, with three errors
(``cluster 5: mix differs from cluster 0``, the banned master, and the
untied clock pin).

3 Routing
=========

Only the 42 and 36 tie nets were routed, up to M4, in a scratch session
read from the DEF with every other net held as special wiring, and
their wires were written into a copy of the start database. The router
reported no violation at either level. Before the rule on free tracks,
the tile's tie nets failed with no pin access (DRT-0073) and then with
44 shorts against held wires.

4 Timing
========

The spares add no load to a logic or clock net. The stage's own final
report gives the following figures.

==========================  ====================  ====================
Figure                      Functional ECO        Spare base
==========================  ====================  ====================
Tile setup WNS at ``SS``    +5.8 ps               +5.7 ps
Tile hold WNS at ``FF``     +11.2 ps              +11.2 ps
Top setup and hold          no violation          no violation
==========================  ====================  ====================

``make spare-paths`` lists the endpoints whose setup slack at ``SS`` is
below the 112.5 ps that one spare gate and its detour cost (Run 028):
256 in the tile (``u_pack`` 105, ``u_fifo`` 90, ``u_unpack`` 57,
``u_pbuf`` 3, one scan output) and 457 at the top (``u_col_in`` 327,
``u_merge3`` 51, ``u_dispatch`` 17, ``u_reg_port`` 11, ``u_merge1`` 6,
``u_spine_east`` 2, ``u_line_out`` 2, ``u_regs`` 1, ports and tile pins
40). A change on them is not repairable in metal.

5 Sign-Off Runs
===============

The tile's run passed 30 checks and failed only ``record``, as it ran
without ``--record`` and ``runs/signoff.csv`` had no row for the new
configuration yet::

    SIGNOFF FAIL cpart_tile_spare (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults
    error run: runs/signoff.csv has no row for cpart_tile_spare: run once with --record, and commit it

Its ``[frozen]`` check and goals read the following figures, against the
functional ECO's final DEF::

    cells_added 588  cells_removed 0  cells_moved 0  cells_resized 0  nets_rerouted 42
    goals: cells_moved 0 (at most 0), cells_resized 0 (at most 0), nets_rerouted 42 (at least 42, at most 42)

Its setup slack at ``SS`` is +8.1 ps, hold at ``FF`` +10.3 ps, the clock
slew at ``TT`` 29.7 ps and the port-register skew 6.4 ps.

The run of ``cpart_metal`` on the layout of Run 028, without its
function group, passed every check that could pass there, DRC, LVS and
the ``[frozen]`` check of the base layers and of V4 to M9 included. It
read ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0 and ``nets_rerouted`` 13, setup +18.3 ps and hold
+7.2 ps. It failed where a partial run must: ``goals`` lacked the bench's
figure, ``levels`` found no run of the tile in its usual folder,
``rebuilt`` found no feed point file yet and ``record`` no row.
The run of ``cpart_spare`` passed its first 27 checks, ``[frozen]``,
bench, LVS, routing and gate simulation among them, and ended without a
verdict before its DRC and mutants were done: the kernel's
out-of-memory killer ended it at 22:41 UTC, when the release run's four
tile runs went beside it and the run of ``cpart_metal``. The release run (Run 029) gives the sign-off of all
three.

6 Own Checks
============

``make checks-spare`` passed its scan shift, four-state, flat timing and
banned cell checks on the spare bases. The scan check first failed on
the 42 spare flops of the tile, which lie on no chain by design, and now
leaves out only a flop named ``spare_`` whose clock pin is still on a
spare tie net. A copy of the tile netlist with ``spare_0_dff`` clocked
from a leaf fails it. Its IR share check needs the sign-off reports of
the release run, and ran there (Run 029).

7 Not Checked Here
==================

Fillers are all removed and placed again after the spares, not only
where spares go. The ``[frozen]`` check ignores fillers, and the final
DEFs were not compared filler by filler with the functional ECO's.
