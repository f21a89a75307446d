.. ====================================================================
.. 004-tile-placement.rst
.. First floorplan and placement of the tile
.. ====================================================================

=========================================
Run 004: Tile Floorplan and Placement
=========================================

1 Run
=====

The tile ``cpart_tile`` was floorplanned and placed by ``make tile-place``
from the synthesized netlist at 16 partitions (17,173 cells, 7,833
registers, ``synth.v`` sha256 ``39a1dd4d5f41``). The run was made on
commit ``4fc47a6`` with ``flow/``, ``scripts/``, ``constraints/`` and
``rtl/`` not yet committed. The stage reached is detailed placement,
with scan flops, four stitched chains and the clock gates in, timed at
the slow corner with 5% OCV and 27 ps of setup uncertainty. Placement
took about 15 s on 8 threads, and each stage wrote a DEF under
``build/cpart_tile/``.

2 Floorplan
===========

Standard cells take 3,602 um2 once every flop is a scan flop (3,031 um2
as synthesized), the four SRAMs 2,809 um2 and the taps 52 um2. At 53%
this needs a core of about 12,190 um2, which at about 1.6:1 rounds to
2,598 sites by 320 rows. The row count puts the core's north edge on the
0.048 um M4 grid, so the SRAMs, flush with that edge, have every pin on a
track. The outline is given in the following table.

========================  ===========================================
Item                      Value
========================  ===========================================
Die                       142.452 x 89.640 um (1.59:1)
Core                      140.292 x 86.400 um, 12,121 um2
Margins                   2.16 um on the pin edge, 1.08 um elsewhere
Utilization at start      53.3% (cells, taps and SRAMs over the core)
SRAMs                     origin y 46.56 um, top flush with the core
Dictionary pair           x 1.08 (MY) and 37.80 um (R0), 20 um channel
Packing pair              x 87.93 (MY) and 124.65 um (R0), 20 um channel
Keep-outs                 2 um around each SRAM, rows cut and blocked
Row pieces beside SRAMs   16 um in the channels, 29 um in the middle
Pins                      south edge on M5, clk at x = 71.24 um
========================  ===========================================

The channel rows are wider than the 14 um below which a row beside a
macro gets no tap, and the outer SRAMs sit on the core's west and east
edges, so no short row piece is left.

3 Results
=========

Three placements of the same netlist are compared in the following table.
Hold is at the fast corner before the clock tree, and overflow is from a
global route of the placed tile.

==================  ==============  ==============  ==============
Figure              A               B               C (final)
==================  ==============  ==============  ==============
Port buffers        HB1xp67 SLVT    BUFx2 LVT       BUFx2 LVT
Libraries read      LVT RVT SLVT    LVT RVT SLVT    LVT SLVT
Setup WNS (SS)      +88.2 ps        +110.7 ps       +77.9 ps
Setup TNS (SS)      0               0               0
Hold WNS (FF)       -9.6 ps         -9.6 ps         -10.1 ps
Hold TNS (FF)       -850.7 ps       -1,025.9 ps     -976.2 ps
GRT overflow        not run         0               0
Utilization         54.7%           54.7%           54.7%
==================  ==============  ==============  ==============

The flow's port buffering takes the smallest buffer by default, which is
the SLVT delay cell ``HB1xp67`` (run A). ``BUFFER_PORTS_ARGS`` now names
``BUFx2_ASAP7_75t_L``, so the 864 port buffers are LVT like the logic.
RVT is barred from use, and run C stopped reading it. The worst path is
the same unpacker path in all three runs, and its slack moved by 33 ps
between B and C only through the sizes that repair chose on it, so the
spread between runs is about that much. Run C has 76 SLVT cells (0.4%).

The worst setup paths at the slow corner (``build/cpart_tile/reports/
place_timing.rpt``) are logic-bound. The unpacker's width check runs
through 17 cells, three of them full adders, with no net over 10 fF:

.. code-block:: text

   u_unpack.compare_expected_q[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  842.05  764.12   77.92 (MET)
   u_unpack.compare_expected_q[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  847.97  763.33   84.64 (MET)
   u_unpack.compare_expected_q[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   857.87  770.34   87.52 (MET)
   u_unpack.compare_expected_q[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   841.98  749.91   92.07 (MET)
   u_fifo.count_q[3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)             845.21  744.35  100.86 (MET)

The hold misses are the SRAM data inputs, which need 58 ps at the fast
corner and see about 48 ps before the tree. They are left to hold repair
after clock tree synthesis. Global routing of run C used 17.0% of the
resources without overflow. Its tightest gcell, at 88%, is in the
dictionary channel beside the odd SRAM's pins, and in run B the tightest
(96%) was in the same channel.

4 Kit Update What-If
====================

The placed tile was timed again with the wire capacitance of the kit
update (1.12 on M1 to M3 and 1.08 on M4 to M7, from the scaled RC that
the kit script derives). ``make tile-whatif`` gives:

.. code-block:: text

   slow corner, cpart_tile placed      WNS (ps)    TNS (ps)
   placement, installed RC                 77.9         0.0
   placement, kit update RC                71.5         0.0
   global route, installed RC              73.5         0.0
   global route, kit update RC             67.2         0.0

The capacitance rise costs about 6 ps on the worst path, which is logic
and not wire, and leaves 67 ps at global route. The packer's shift path
(``u_pack.update_shift_low``) is the one that wire moves most. Its slack
at global route falls from +134 to +118 ps, so it stays some 50 ps behind
the worst path.

5 Scan
======

Every DFFHQN flop was rebuilt as the SDFH of the same flavour and drive
after the floorplan, with SE on ``scan_en``. After a first plain global
placement the chains were stitched by location in four strips from west
to east, each walked up its west half and down its east half in bands of
2.16 um. The chain lengths are given in the following table.

=====  ========================  ======  ===============
Chain  Ports                     Flops   Output inverted
=====  ========================  ======  ===============
0      scan_in[0], scan_out[0]   1,958   no
1      scan_in[1], scan_out[1]   1,958   no
2      scan_in[2], scan_out[2]   1,958   no
3      scan_in[3], scan_out[3]   1,959   yes
=====  ========================  ======  ===============

All 7,833 flops are on a chain. The tile has no synchronizer, so no chain
can end on one. ``scan_en`` reaches all 7,942 SE pins (the flops and 109
clock gates) through a tree of 155 buffers, 10 levels deep, with a
largest fanout of 68. ``build/cpart_tile/scan_chains.txt`` lists each
chain in order for the scan shift simulation.

6 Floorplan Check
=================

``make tile-check`` holds the floorplan DEF to the starting utilization
and the placed DEF to the utilization ceiling and the chains. Both pass
(40 and 48 items). Its first run failed chain 3, which ends on a flop
that also drives ``line_data[509]``. The check kept only the last port
that it reached, and now asks whether ``scan_out[3]`` is among them. It
was then run on two damaged copies of the placed DEF:

.. code-block:: text

   line_data[0] moved to x = 20 um
   FAIL  pin-half               1 pins in the wrong half {line_data[0]}
   FAIL  1 checks on /tmp/badcheck/pin_moved.def

   u_dict.u_ram_odd.u_macro turned from N to FS
   FAIL  sram-orient            u_dict.u_ram_odd.u_macro MX, pins face none
   FAIL  sram-pair              u_dict faces its pins into a 20.00 um channel (least 12.0)
   FAIL  2 checks on /tmp/badcheck/sram_flipped.def

7 Power Grid Estimate
=====================

The grid was solved once at the typical corner, from a placement of the
synthesis before run A (same size, 7,833 registers), with sources where
the top's M7 straps (20 um pitch) cross the tile's M6 pins.
Power was 31.2 mW at an activity of 0.2, 12.5 mW of it in the SRAMs. This
is an estimate: the clock gates still drive their registers without a
tree, so the ten FIFO clock gates side by side at x = 6.5 um draw their
whole clock current in one spot.

======  ==============  ===================
Net     Worst drop      99% of cells within
======  ==============  ===================
VDD     9.5 mV (1.36%)  0.44%
VSS     9.9 mV (1.41%)  0.44%
======  ==============  ===================

Only 16 cells, all beside those clock gates, are over the tile's 1.0%.

8 Not Checked
=============

The functional SDC holds ``scan_en`` at 0, so the flow neither times nor
repairs the shift paths. ``signoff run --early`` was not run, because the
tile has no sign-off configuration yet, so the tap distance is unjudged.
Hold, the clock tree and routing were not reached. The timing views in
``build/cpart_tile/abstract/`` are from this placement with ideal clocks
and the functional SDC, so they have no scan arcs. At 24 partitions the
cell area grows by about 7% and the outline must be derived again.
