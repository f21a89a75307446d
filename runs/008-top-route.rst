.. ====================================================================
.. 008-top-route.rst
.. Clock tree, routing and finish of the top
.. ====================================================================

=============================================
Run 008: Top Clock Tree, Routing and Finish
=============================================

1 Run
=====

The top ``cpart`` was taken from synthesis to GDS by ``make top-final``
on the tile's views from its routed layout. The final pass (E) used the
tile of 08:09, whose abstract is ``cpart_tile.lef`` sha256
``81d52abedb11`` (145.908 x 93.960 um) and whose ``6_final.gds`` sha256
``a1b3dd7c1e35`` is merged into the top's. The synthesized netlist has
21,151 cells and 8,004 registers (``synth.v`` sha256 ``d94bbda1a018``),
the final DEF is sha256 ``35755390c85c`` and the merged GDS sha256
``45524ac3dd26``. The last pass was made on commit ``f289061`` with the
denser M7 grid and the ECO stage not yet committed. The stage reached is
the final layout with fillers, its DEF, SPEF, netlist and merged GDS.
The chain from synthesis to GDS takes about 2 minutes on 4 threads, of
which detailed routing takes 9 s.

Five passes were made, as the tile's views came in and faults were
found. They are compared in section 7.

=====  ==========================================================
Pass   Change
=====  ==========================================================
A      tile abstract from its placement, ideal clock inside
B      tile views from its routed layout of 05:04
C      tile views and GDS from its routed layout of 06:04
D      as C, with the spine's M7 straps at 5 um for each rail
E      tile of 08:09 and the RTL of the FIFO head flags, with the
       ECO stage after routing
=====  ==========================================================

2 Settings
==========

The settings of each stage are given in the following table.

=====================  ========================================================
Stage                  Setting
=====================  ========================================================
Clock tree             skew bounded at 25 ps, tile insertion delay from the
                       tile's Liberty counted, router's coupled-net cures off
Repair after the tree  functional SDC read again against the tree, setup and
                       hold at both corners, 10 ps setup and 8 ps hold margin
Flow timing of scan    ``scan_en`` free for hold, its setup from the port left
                       out, so that the shift paths get hold repair
Global route           M2 to M7 for signals, M4 to M7 for the clock, stock
                       25% derate, repair of design and timing afterwards
Detailed route         stock settings, M8 and M9 left to the supply mesh
Finish                 fillers in every row, GDS streamed from the final DEF
                       with the tile's GDS merged and the SRAM an empty cell
=====================  ========================================================

3 Clock Tree
============

The clock pins enter over the middle channel of the north row, and the
tree's root buffers stand at the middle of the spine. Each tile's clock
pin is a sink with the insertion delay of its timing view (142 to 197 ps
at the slow corner in the tile of 05:04), so the tree reaches the tile
pins that much ahead of the top's own flops. The following lines are
from the tree builder in pass E (slow corner, placement parasitics).

.. code-block:: text

   [INFO CTS-0901]  Latency 234.0 - 483.4 ps, skew 249.4 ps, largest slew at a register 50.9 ps
   [WARNING CTS-0912] The tree of clk has a skew of 20.6 ps, and routing may add 34.3 ps.

The 249 ps range is the tile pins against the flops, and the tree's own
skew among flops is 20.6 ps, inside the 25 ps bound. In pass B a path
from the west spine stage into ``u_tile0`` captured at 298 ps at the tile
pin and met with 165 ps, and a path out of ``u_tile0`` into ``u_merge0``
launched at 337 ps and met with 280 ps. ``reg_clk`` has a tree of 171 to
183 ps over 79 registers.

4 Scan Enable in the Flow
=========================

The first tree was repaired with ``scan_en`` simply released from its
case analysis. Its input delay of half a period then timed every scan
enable pin against the 909 ps clock, and into ``reg_clk`` registers as
well:

.. code-block:: text

   0 | ... | -1995.982 | -7736243.8 | 8080 | u_reg_port.field_q\[40\]$_DFF_P_/SE
   [INFO LPN-0116] The worst path runs from scan_en to u_reg_port.u_field_gate.u_icg/SE, with slack -1073.018.

The repair gave up on these paths and resized 20,003 cells, most of them
down, so that run was discarded. The hook now also sets
``set_false_path -setup -from [get_ports scan_en]``. The enable is static
in functional mode and the shift period is 10 ns, and sign-off reads its
own constraints of both modes, so no committed constraint changes. With
that, the hold repair after the tree mends the chained ``SI`` paths
together with the functional ones.

5 Supply Grid in the Spine
==========================

An estimate of the static drop after pass C, with the 65 VDD and 48 VSS
bump points of the floorplan as sources and each tile at the 29.8 mW of
its own run, gave 1.19% on VDD and 2.54% on VSS. The VSS peak of 17.7 mV
lay at (21.7, 126.6) um, in a dense cluster of the spine just east of
the west column. Away from it VSS read 6.6 mV. The cluster sat midway
between the VSS M7 straps at x = 17.27 and 27.27 um, and its current ran
up to 5 um along the 18 nm M1 and M2 rails before it reached M7. The
spine and edge columns have no grid between M2 and M7, so the core
grid's M7 straps now stand every 5 um for each rail instead of 10. This
takes 22% of M7 in the spine, where signals use under 4% of M7. The same
estimate gave 0.81% on VDD and 1.36% on VSS on pass D, and 0.81% and
1.25% on pass E. Sign-off's own
drop analysis could not run at the top (Run 011), so these figures are
estimates.

6 Repair on the Routed Top
==========================

A short sign-off run on pass D passed its timing (setup +7.2 ps, hold
+5.1 ps) and failed the electrical check on five slew limits:

.. code-block:: text

   fail slew/func/SS: 5 pins over; worst hold20612/Y 0.3485 ns (at most 0.32), hold19226/Y 0.3352 ns (at most 0.32)

All five were hold buffers that global routing's repair had put on the
tiles' ``scan_out`` paths, each driving about 95 um of wire from the
spine down a channel to its south-edge pin. The flow has no repair after
detailed routing, so these were never judged on routed wires. The ECO
stage (``make top-eco``) now reads the routed and filled database,
extracts it, repairs slew, load and fanout with 15% of the slew limit in
hand (its own extraction read these nets up to 9% below sign-off),
legalizes, takes the wires off every net on a new, resized or moved
cell, and routes those nets again. Fill and supplies follow. On pass E
it resized two cells and added one buffer, and five nets were routed
again with no violation.

7 Results
=========

The figures of each stage of pass E are given in the following table.
Setup is at the slow corner and hold at the fast corner, both with 5%
OCV and the 27 ps and 8 ps uncertainties, as the flow times them.
Placement is on placement parasitics with ideal clocks, the tree on
placement parasitics, global routing on its own estimate, and the final
row on the flow's extraction with one SPEF for both corners.

===============  ==========  =========  ==========  ============  ========  ==============
Stage            Setup WNS   TNS        Hold WNS    Overflow      DRC       Cells
===============  ==========  =========  ==========  ============  ========  ==============
Placement        -73.3 ps    -180.4 ps  +6.1 ps     n/a           n/a       37,081 (all)
Clock tree       +13.1 ps    0          +8.2 ps     n/a           n/a       38,801 (all)
Global route     +10.2 ps    0          -2.4 ps     422 tracks    n/a       42,047 (all)
Final            +14.8 ps    0          +8.0 ps     n/a           0         36,618 (logic)
===============  ==========  =========  ==========  ============  ========  ==============

The overflow is counted against the router's derated capacity, on 412
gcell edges. One edge had more wires than tracks, at (12.5, 139.1) um in
the column input column, and detailed routing ended with no violation.
Signal wire is 802 mm (M2 189, M3 90, M4 224, M5 122, M6 113, M7 63)
with 431,510 vias, and no wire is above M7. The final layout has 36,618
standard cells less fill and taps, 5,318 of them hold buffers, and 8.0%
SLVT. The design area is 114,922 um2 with the tiles, 74% of the core.

The five passes are compared in the following table.

==========================  ========  ========  ========  =========  ========
Figure                      A         B         C         D          E
==========================  ========  ========  ========  =========  ========
Tile clock pin              442 fF    5.8 fF    5.8 fF    5.8 fF     5.8 fF
Tree skew among flops       73.7 ps   17.7 ps   22.0 ps   23.6 ps    20.6 ps
Largest slew at a register  338 ps    50.6 ps   48.0 ps   44.3 ps    50.9 ps
Placed setup WNS            +12 ps    -34.5 ps  +16.8 ps  -154.1 ps  -73.3 ps
Final setup WNS             +18.7 ps  +11.2 ps  +21.3 ps  +19.8 ps   +14.8 ps
Final hold WNS              n/a       +7.3 ps   n/a       +7.1 ps    +8.0 ps
Hold buffers                n/a       4,993     n/a       10,617     5,318
Router violations           0         0         0         0          0
Drop estimate VDD           n/a       n/a       1.19%     0.81%      0.81%
Drop estimate VSS           n/a       n/a       2.54%     1.36%      1.25%
==========================  ========  ========  ========  =========  ========

The placed tile's abstract lumps all its clock pins into one 442 fF pin,
which the tree could not drive at the register slew, so pass A's tree
says little.

8 Worst Paths
=============

At placement the worst setup paths start at the raw ``rst_n`` pin, north
of the middle channel, and end at the port registers in the two edge
columns. How far they miss changes from one placement to the next (-34.5
to -154.1 ps in passes B to E), and in pass D the placer had put two of
its length buffers on the path:

.. code-block:: text

   454.5  454.5 v input external delay
    64.8  542.9 v input381/Y (BUFx6f_ASAP7_75t_SL)
   103.5  724.6 ^ max_length12991/Y (HB1xp67_ASAP7_75t_L)
    79.0  803.7 ^ max_length12992/Y (BUFx2_ASAP7_75t_L)
    50.3 1012.1 v _37984_/Y (AOI21x1_ASAP7_75t_SL)
         1012.4 v u_col_in.port_ready_q$_SDFF_PP0_/D
         -154.05   slack (VIOLATED)

The repair after the tree closes them every time, and the worst setup
endpoints after global routing are the column input registers
``u_col_in.pin_beat_q`` (+10.2 ps), whose hold is the tightest too. The
raw reset paths are taken up as a request on the RTL, since the
interface keeps ``col_ready`` and ``line_valid`` low from edge 0 and so
keeps the raw pin in these cones.

Hold buffers doubled in pass D. Most ended at the merge stages'
registers behind the tiles' line outputs (``u_merge2`` 1,080, ``u_merge3``
904, ``u_merge1`` 682) and at ``u_col_in`` (443). A flat timing of pass
B put the tiles' edge registers about 30 ps ahead of the top's, which
these paths pay for in hold. With the tile of 08:09 the count fell back
to 5,318. The tree balances the tiles on the insertion delay of their
views, and a closer balance is left open.

9 Not Checked Here
==================

The figures above are the flow's own. Sign-off timing with one SPEF per
corner, both modes, electrical limits, DRC and LVS are in Run 011. The
drop estimates of section 5 come from the router's own analysis with the
bump points and the tiles' power (29.8 mW each, from the tile's run of
05:04), not from sign-off.
