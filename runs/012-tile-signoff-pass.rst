.. ====================================================================
.. 012-tile-signoff-pass.rst
.. Tile grid repair and passing sign-off
.. ====================================================================

=============================================
Run 012: Tile Grid Repair and Passing Sign-Off
=============================================

1 Run
=====

The tile was laid out again from synthesis to GDS by ``make tile-final
tile-abstract`` and judged by ``signoff run signoff/cpart_tile.toml -j 4
--record --out build/signoff/cpart_tile-full3``. The netlist was the
synthesis of the committed RTL at 24 partitions (19,975 cells, 8,937
registers, ``synth.v`` sha256 ``db5f51944f2f``), and the layout gave
``6_final.def`` sha256 ``82f3ba06c68f`` and ``6_final.gds`` sha256
``a1b3dd7c1e35``. The flow files were those of commit ``6d7c0cc``, and only
``runs/signoff.csv`` was not yet committed. The verdict was SIGNOFF PASS,
with 28 checks passed and ``frozen``, ``antenna``, ``levels``, ``goals``,
``faults`` and ``record`` not applicable. The run took 107 minutes, most
of it in the bench, gate-level simulation, mutants and DRC.

2 Causes
========

Run 010 failed ``ir`` on VDD with 1.97% (13.8 mV) at
``u_pbuf.u_ram_odd``. Its current file showed each M6 VDD strap over that
SRAM carrying 1.2 to 1.3 mA eastward from x = 124 um:

.. code-block:: text

   M6,124.0000,84.0570,M6,124.9200,84.0570,1.313e-03
   M6,128.7600,73.2570,M6,129.4000,73.2570,1.187e-03

The feed points in ``signoff/cpart_tile_sources.toml`` were still those of
the 142.452 x 89.640 um tile at 16 partitions. They had no VDD column at
x = 144 um and no row on the top M6 strap at y = 89.457 um, both of which
the top's grid has over the present 145.908 x 93.960 um tile. The east
SRAM was therefore fed over 12 to 20 um of M6 alone. The file rebuilt from
the top's floorplan has 136 VDD and 119 VSS points against 112 each, and
now equals the committed copy, which the ``rebuilt`` check confirms.

The rows above the last M6 strap also hang 3.4 um off it on M5 alone. With
0.12 um straps, the channel cells beside the packing SRAMs dropped 6 to
9 mV there (VSS 0.95% at ``sram_clkbuf_2``, at the core's north edge).

The top's run found the tile's second fault. Its SRAM supply vias drew M4
pads 0.096 um high, the height of the SRAM's M4 bars, and the SRAM has no
layout to merge them with, so each pad broke M4.W.3 (1,550 markers over
the eight copies). The tile's own DRC had not drawn those windows.

3 Fixes
=======

The fixes are listed in the following table, each with the stage that it
changes.

=====================================  ==================  =========================================
Fix                                    Stage               File
=====================================  ==================  =========================================
Feed points from the current tile      sign-off inputs     ``signoff/cpart_tile_sources.toml``
M5 straps 0.216 um wide, core and SRAM floorplan, grid     ``flow/tile/pdn.tcl``
SRAM supply vias with 0.072 um pads    floorplan, grid     ``flow/tile/pdn_vias.tcl`` (POST_PDN_TCL)
One row of V4 cuts on each SRAM bar    floorplan, grid     ``flow/tile/pdn.tcl``
Last route markers mended              detailed route      route hook (``tools/``)
=====================================  ==================  =========================================

0.216 um is the next legal M5 strap width above 0.12 um. The wider
straps left two end-of-line markers on M2 between ``u_pack._2500_`` and
``u_pack._2502_`` at (99.84, 40.34) um, which a second detailed route did
not open. The route stage now mends the last markers on the routed wires.
A check of the final GDS found no M4 shape of an even multiple of 0.024 um
in height, against 2,640 before the via fix.

4 Results
=========

The sign-off figures of both runs are compared in the following table.
Timing is at each corner with its extracted parasitics, 5% OCV and the
SRAM's 10% derate. Figures that touch the SRAM rest on its typical-only
view and are estimates.

===============================  ==================  ==================
Figure                           Run 010             Run 012
===============================  ==================  ==================
Verdict                          FAIL                PASS
Setup slack, func SS             +45.5 ps            +34.3 ps
Setup slack, shift SS            +3,682 ps           +3,671 ps
Hold slack, func and shift FF    +6.0 ps             +6.5 ps
Port skew, SS (limit 45.5 ps)    13.4 ps             33.9 ps
Clock slew, TT (limit 60 ps)     not taken           24.2 ps
Static IR drop, VDD              1.97% (13.8 mV)     0.57% (4.0 mV)
Static IR drop, VSS              0.95% (6.67 mV)     0.60% (4.17 mV)
Power, TT, workload              29.8 mW             30.1 mW
Placed cells (no fill or tap)    30,043              30,142
Utilization                      59.5%               60.2%
Router violations                0                   0
DRC beyond stock classes         0                   0
Mutants, all and control         96.7% and 85%       100% and 95%
===============================  ==================  ==================

The worst setup path now runs from ``page_valid`` to the clock gate
enable of FIFO entry 6, and the worst hold path is a scan link in the
packer (``u_pack.g_state[5].state_residual_q[41]`` to
``u_pack.g_state[0].state_residual_q[49]/SI``). The flow's own figures
on the final layout were +33.6 ps setup and +6.6 ps hold, with no
global-route overflow, 9,619 buffers and delay cells among 30,138 cells,
and 7,509 hold buffers in all. ``runs/012-tile-signoff.txt`` holds the
report's lines of this run and the items that did not pass in Run 010.

The views in ``build/cpart_tile/abstract/`` and the pin order were
written again from this layout. Its M6 straps, pins and outline are those
of Run 007, so the feed points stay valid.

5 Not Checked
=============

The two changes of the grid were made and judged together, so the share
of the VDD gain that comes from the feed points alone was not measured.
DRC ran on 36 of the die's 150 windows. The M4.W.3 fix was checked on the
whole GDS by a shape query, and the top's next whole run judges it on all
eight copies. The router reports one wire loop on ``clknet_leaf_5_clk``
(M1, at 83.106, 56.547 um), which no check counts. The stitching of the
scan chains in the order of the tree's leaves, which would save most of
the 5,600 hold buffers on scan inputs, was not tried.
