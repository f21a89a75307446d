.. ====================================================================
.. 007-tile-route.rst
.. Clock tree, routing and finish of the tile
.. ====================================================================

=============================================
Run 007: Tile Clock Tree, Routing and Finish
=============================================

1 Run
=====

The tile ``cpart_tile`` was taken from its placement to GDS by ``make
tile-cts tile-grt tile-route tile-final tile-abstract``, from the
synthesized netlist at 24 partitions (19,664 cells, 8,787 registers,
``synth.v`` sha256 ``f851337ddb32``). The run was made on commit
``69a5a3a`` with the stages after placement, their hooks, the flow SDC,
``scripts/pin_order.py`` and ``tools/layout.mk`` not yet committed. The
stage reached is the final layout with fillers, its GDS and the tile's
views from it. Each stage wrote its DEF under ``build/cpart_tile/``
(``4_cts``, ``5_1_grt``, ``5_route``, ``6_final``). The whole chain took
under two minutes on 4 threads, 8 for detailed routing.

2 Settings
==========

The settings of each stage are given in the following table.

=====================  ========================================================
Stage                  Setting
=====================  ========================================================
Clock tree             skew bounded at 25 ps, clock wires estimated on M5
SRAM clocks            off the tree while it is built, then one buffer each
                       beside the leaf buffer of the nearest register
Repair after the tree  the flow SDC read again against the tree, then setup
                       and hold at both corners, 10 ps of hold in hand
Flow SDC               functional SDC with ``scan_en`` free and its own
                       paths untimed, so that shift paths get hold repair
Global route           M2 to M6 for signals, M4 to M6 for the clock
Detailed route         stock settings, M1 left to the rails
Finish                 fillers and decaps in every row, GDS streamed from the
                       final DEF with the SRAM as an empty cell
=====================  ========================================================

3 SRAM Clocks
=============

The first tree hung each SRAM clock pin straight on the leaf net of the
nearest register. Both dictionary SRAMs landed on one small leaf, and
their 25 fF pins came 154 ps after the registers at the slow corner:

.. code-block:: text

   319.00 source latency u_dict.u_ram_even.u_macro/clk ^
  -164.94 target latency u_dict.lookup_even_data[10]$_DFF_P_/CLK ^

Hold at the SRAM inputs then missed by 127 ps before repair. Each SRAM
now gets a buffer of its own, of the leaf buffer's size, fed from the net
that feeds that leaf buffer. The SRAM clocks then arrive with the
registers, as the following table shows (slow corner, routed, with OCV).

=======================  =================  =================
Pin                      Leaf net           Own buffer
=======================  =================  =================
u_dict SRAM clock        319 ps             186 to 227 ps
u_pbuf SRAM clock        not reported       179 to 226 ps
Registers                165 to 199 ps      148 to 199 ps
=======================  =================  =================

4 Results
=========

The figures of each stage are given in the following table. They are the
flow's own, with the flow SDC at the slow corner for setup and the fast
one for hold, on placement estimates up to the tree, global routes after
it, and the extracted final layout.

==================  ==========  ==========  ==========  ==========
Figure              Placed      Tree        Global      Final
==================  ==========  ==========  ==========  ==========
Setup WNS (SS)      +91.6 ps    +30.5 ps    +30.2 ps    +28.6 ps
Setup TNS (SS)      0           0           0           0
Hold WNS (FF)       -10.0 ps    +3.3 ps     +9.9 ps     +6.2 ps
Hold TNS (FF)       -1,068 ps   0           0           0
Standard cells      not taken   26,842      30,039      30,039
Buffers and delays  not taken   6,635       9,832       9,832
Utilization         55%         58%         60%         60%
GRT overflow                                0
DRC markers                                             0
==================  ==========  ==========  ==========  ==========

The placed hold figure is from the functional SDC, before ``scan_en`` was
freed. The tree's latency is 185 to 199 ps with 14 ps of skew, and the
timer puts the registers 50 ps apart with derates. The worst setup path
after routing is still the unpacker's width check
(``u_unpack.compare_expected_q[12]``, +28.6 ps), and the FIFO's clock gate
enables follow at +43 ps.

Global routing used 18.6% of the resources, with the tightest gcell at
92% at (106, 35) um, and detailed routing ended with no violation and no
antenna fault. The kit has no antenna rules, so antenna repair had
nothing to do.

5 Hold Buffers
==============

Freeing ``scan_en`` brought 9,197 hold misses after the tree, against
about 1,000 with the functional SDC. Repair after the tree stopped at its
buffer cap (4,782, 20% of the cells) with all ends met but not the 10 ps
margin, and repair at global routing added 3,197 more. Of the buffers on
the routed tile, 5,651 drive a scan input and 2,820 a data input, most of
them the FIFO entries behind the page ports. Scan neighbours are stitched
by location and often sit on different leaves, so the 50 ps spread of
the tree falls on paths with no logic. Stitching each chain in the order
of the tree's leaves would cut most of these buffers, and is left for a
later run.

6 Views and Picture
===================

``make tile-abstract`` wrote ``cpart_tile.lef`` and the SS, TT and FF
Liberty files from the final layout with its extracted parasitics, each
in a session with its own corner, from the SDC without the driving cells.
The clock to ``line_valid`` is 262 ps at SS and 150 ps at FF, so the
corners are not mixed. ``cpart_tile_pin_order.txt`` lists the 866 signal
pins on the south edge from west to east, all on M5. The routed picture is
``doc/img/cpart_tile_routed.png``.

7 Not Checked
=============

The flow's figures above are not sign-off's. The skew at the port
registers, the IR drop, DRC and the shift mode are judged in Runs 010 and 012.
Equivalence of the routed netlist was not run by the project's own target
in this run.
