.. ====================================================================
.. 005-top-floorplan-placement.rst
.. First floorplan and placement of the top
.. ====================================================================

===========================================
Run 005: Top Floorplan and Placement
===========================================

1 Run
=====

The top ``cpart`` was floorplanned and placed by ``make top-floorplan
top-place top-check`` from its synthesized netlist (21,117 cells, 8,004
registers, ``synth.v`` sha256 ``2e1f6693d12b``) against the tile's
abstract from its placement (``cpart_tile.lef`` sha256 ``aec1723d830e``,
142.452 x 89.640 um). The final run was made from a clean top build
folder on commit ``4f93926`` with ``flow/``, ``rtl/`` and
``scripts/check_floorplan.tcl`` not yet committed, and with the netlist
and the abstract taken as built, so that neither was made again. It gave
the same figures as the run before it. The stage reached is detailed
placement, with scan flops and eight stitched chains, timed at the slow
corner with 5% OCV and 27 ps of setup uncertainty and ideal clocks.
Floorplan and placement took about 60 s on 4 threads.

2 Floorplan
===========

The tiles stand in two rows of four, the north row in R0 and the south
row in MX, so that the abstract's south-edge pins face the spine from
both sides. Each tile's west edge lies on the 0.048 um M5 grid, which
puts every one of its pins on a track. The tile width of 142.452 um is
0.036 um off that grid, so the channel is 10.044 um rather than 10 um.
The outline is given in the following table.

========================  ===========================================
Item                      Value
========================  ===========================================
Die                       635.220 x 230.040 um
Core                      die less 0.27 um on every side
West column               15.12 um, column input registers
East column               20.16 um, line output registers
Channels                  10.044 um, 3 in each row
Spine                     50.22 um (186 rows)
Tile origins              x = 15.12 + 152.496 n, y = 0.27 and 140.13
Signal layers             M2 to M7
Supply layers             M8 and M9 only, pins on M9
========================  ===========================================

The width is 15.12 + 4 x 142.452 + 3 x 10.044 + 20.16 um, and the
height is 2 x 89.64 + 50.22 um plus the two core margins. The margins
keep the grid's straps and vias inside the die, and the tiles stand on
the core's edges. The die is 0.4% wider and 3.6% taller than the plan's
613 x 222 um, because the tile came out at 142.45 x 89.64 um instead of
137 x 86 um.

Rows remain only in the spine and the two edge columns, and hard
blockages cover both tile rows with their channels. Routing obstructions
on M1 to M6 close the 0.27 um strips between the tiles and the die edge.
Three fences hold units in place: ``u_col_in`` in the west column and
``u_line_out`` in the east column, each in a band that reaches 25 um
beyond the spine on either side, and ``u_reg_port`` in a 20 x 15 um box
at the north edge of the spine under the middle channel. The pins follow
the same plan. ``col_*`` and ``line_*`` stand on the west and east edges
within the band, ``reg_*`` on the north edge over the middle channel,
``clk``, ``reg_clk`` and ``rst_n`` within 1 um of its centre, and
``scan_*`` on the south edge outside the tiles.

3 Spine Cross-Section
=====================

The global router's guides were counted at cuts every 10 um, each net
sorted by the unit that drives it. The page bus counts the column input,
dispatch and both spine stages, and the line chain counts the tiles'
line outputs, the merge stages and the line output. Selected cuts are
given in the following table (``build/cpart/reports/congestion.rpt``).

==========  =========  ==========  =====  =====================================
x (um)      Page bus   Line chain  Other  Place
==========  =========  ==========  =====  =====================================
45          487        0           6      dispatch, west spine stage
105         416        255         9      column 0, merge 0 begins
165         409        939         27     merge 0
305         418        920         477    middle, register port and registers
445         367        1,194       8      merge 2 with tiles 2 and 6
505         225        564         6      column 3, page bus ends
605         0          709         3      merge 3, east column edge
==========  =========  ==========  =====  =====================================

The page bus crosses every cut of the spine once, 330 to 470 wires, and
never folds back. The west spine stage sits at the west end of column 0
(mean x of its registers 39 um) and the east stage between columns 1 and
2 (263 um), so each feeds only tiles to its east. The longest hops, from
the west stage to the east stage and from the east stage to tile 3, are
about 225 and 280 um. Before the edge columns were fenced (run A below)
the column input and dispatch registers stood at x = 76 and 107 um, and
the west stage sent the bus back west to tiles 0 and 4: 520 to 1,145
page-bus wires crossed column 0 and column 1.

The widest cross-sections are at the merge stages, where a tile's two
lines of 528 wires come in beside the chain, and at the middle, where
the register port's fan-out joins them. At 1,815 wires the middle cut
takes about 60% of the 3,000 horizontal tracks of M2, M4 and M6 across
a 48 um spine (the rows less their halos), and about 81% of the 2,240
that the router allows after its 25% derate. A 50 um spine is thus
needed for the merge stages and the middle, although the chain and a
single page bus alone (about 900 wires) would fit in 35 um.

4 Results
=========

Six placements are compared in the following table. Runs A to C were
made before the abstract existed, against a stand-in LEF and Liberty of
the planned 137.16 x 87.48 um outline with the tile's pin plan, which
are not in the repository. Setup is at the slow corner and hold at the
fast corner, both before the clock tree, and overflow is from a global
route of the placed top against the router's derated capacity.

==========================  ========  ========  ========  ========  ========  ========
Figure                      A         B         C         D         E         F (final)
==========================  ========  ========  ========  ========  ========  ========
Tile view                   stand-in  stand-in  stand-in  abstract  abstract  abstract
Edge column fences          none      full      band 25   band 25   band 40   band 25
Register port fence         none      none      20 x 15   20 x 15   20 x 15   20 x 15
Die edge obstructions       no        no        yes       yes       yes       yes
Cells barred in floorplan   no        no        no        no        no        yes
Setup worst slack (ps)      +32.3     -38.8     +27.4     +43.5     -34.1     +39.1
Setup TNS (ps)              0         -107.5    0         0         -90.6     0
Hold worst slack (ps)       n/a       n/a       n/a       n/a       n/a       +4.9
GRT overflow                276       6,211     139       421       1,065     377
Tightest gcell              98%       154%      103%      101%      107%      99%
==========================  ========  ========  ========  ========  ========  ========

Run B put the column input registers over the whole height of the west
column. The register port followed the registers to x = 70 um, and the
router ran its wires along the die edge over tile 0 in the 0.27 um strip
above it, 154% full. The die-edge obstructions and the register port's
fence removed both. A band of 25 um at the edge columns then brought the
overflow from 3,311 with full-height columns to 143, and the register
port's fence, cut from the whole spine height to 20 x 15 um, to 139 (C).
A 40 um band (E) raised it again to 1,065 and lost 78 ps on the ports'
reset paths against D.

Run D placed 17,434 cells in RVT, which is barred. The floorplan step
repairs timing before the flow reads its list of barred cells, and its
threshold swap took RVT. ``flow/top/barred_cells.tcl`` now bars the
cells ahead of that repair, and the port buffers, which had been the
smallest SLVT delay cell ``HB1xp67``, are ``BUFx2_ASAP7_75t_L``. Run F
has no RVT cell, and 1,155 SLVT cells (3.6%).

The final placement holds 32,259 standard cells besides 5,294 taps:
21,111 from synthesis, 982 port buffers and 10,166 buffers from timing
and slew repair, most of them on the page bus and the tiles' lines. Cell
area is 4,784 um2, and with the tiles the core is 73.5% used.

5 Worst Paths
=============

The worst setup endpoints of run F (``build/cpart/reports/
place_timing.rpt``) are given below. The first five start at a port or
at the reset stages. Among the next 35 are the page bus into tiles 3
and 7 from the east spine stage, with 77 ps and more, and the dispatch
decode with 80 ps.

.. code-block:: text

   u_line_out.pin_valid_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  850.89  811.76   39.13 (MET)
   scan_out[3] (output)                  427.50  388.14   39.36 (MET)
   u_col_in.port_ready_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  857.70  806.07   51.62 (MET)
   u_col_in.ready_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  857.70  806.07   51.62 (MET)
   u_tile4/rst_n (cpart_tile)            739.81  684.43   55.38 (MET)

The worst path runs from ``rst_n`` through ``port_rst_n`` to the line
valid register in the east column. ``rst_n`` arrives at 454.5 ps (half
the period) over the middle channel, and ``port_rst_n`` includes the raw
port, so the path crosses half the die after the input delay through
five buffers of 32 to 66 ps each. The same holds for ``col_ready`` in
the west column. In placements on the stand-in between runs B and C the
same port reached ``u_reg_port.clk_ack_q`` and the counters of
``u_regs`` at down to -90 ps. These paths spread by about 90 ps between
placements and bound the top's slack until the port clear comes from the
first reset stage alone. The dispatch decode, from the column input
skid's read pointer to ``u_dispatch.head_need_q`` through 26 levels, has
80 ps in run F and had -39 ps in run B.

6 Scan
======

Every top flop was rebuilt as the SDFH of the same flavour and drive
after the floorplan, and the chains were stitched by location after the
flow's first placement, with the scripts that the tile uses. The chain
lengths are given in the following table.

=======  ===========  ======
Chain    Clock        Flops
=======  ===========  ======
32-37    ``clk``      1,132
38       ``clk``      1,133
39       ``reg_clk``  79
=======  ===========  ======

The chains on ``clk`` take the flops in strips from west to east, so
chain 32 begins in the column input and chain 38 ends in the line
output. Chain 39 holds the register port's ``reg_clk`` side.

All 8,004 flops are on a chain, each chain holds one clock, and none ends
on the first stage of a synchronizer. ``scan_en`` reaches all 8,030 SE
pins. The tiles' 32 chains run from ``scan_in[31:0]`` to their tile's
scan pins and back to ``scan_out[31:0]``, and the scan pins were placed
in the south edge's channels nearest to them.

7 Power Grid
============

The grid is given in the following table.

======  ===========================================================
Layer   Use
======  ===========================================================
M1, M2  rails in the spine and the edge columns
M7      over each tile, one strap a rail every 20 um at 4.0 um (VDD)
        and 14.0 um (VSS) from its west edge, joined to its M6 pins;
        elsewhere every 10 um a rail, joined to the rails
M8      1.6 um straps, one a rail every 5.556 um
M9      1.6 um straps, one a rail every 5.556 um, the supply pins
======  ===========================================================

Vias between M6 and M8 take a 0.078 um cut pitch and those between M8
and M9 0.114 um, which gives 46 and 74 nm between cuts. The feed points
are generated from the floorplan by ``flow/top/power_sources.tcl``. The
top has 65 VDD and 48 VSS points on M9, one a bump of a 50 um lattice a
rail, the VSS lattice 25 um off the VDD one in x and y, each moved to the
nearest M8 and M9 crossing of its rail. The tile has 112 points a rail
on M6, where the seven M7 straps over it cross its 16 M6 straps, the
same for all eight instances. Both lists are in ``signoff/``, and
``make top-sources`` renews them.

The grid was solved once at the typical corner for run F, with the top's
cells at an activity of 0.2 and each tile at 31.2 mW, the tile's own
estimate (Run 004: Tile Floorplan and Placement). The results are given
in the following table. They are estimates: the clock gates drive their
registers without a tree, and the tiles draw their current at their pins
as the solver places it.

======  ============================================  ====================
Net     Worst drop                                    99% of pins within
======  ============================================  ====================
VDD     27.6 mV (3.9%), one clock gate in the east    7.2 mV (1.0%)
        column
VSS     28.5 mV (4.1%), dispatch at x = 22 um         10.1 mV (1.4%)
======  ============================================  ====================

The tiles' pins drop at most 8.9 mV (1.3%). 186 pins of VSS, all beside
dispatch, are over the top's 2.0%. The nearest VSS bump is 27 um from
them and the nearest VDD bump 9 um. The pitches were chosen on the
stand-in, solved at the slow corner with 40 mW a tile, as given in the
following table.

================================  ===========  ===========
Grid                              VDD worst    VSS worst
================================  ===========  ===========
M7 20 um, M8 and M9 10 um         5.1%         8.5%
M7 20 um, M8 and M9 5.556 um      4.8%         8.2%
M7 10 um, M8 and M9 5.556 um      2.3%         4.1%
================================  ===========  ===========

The M7 pitch in the spine and the edge columns matters most, because
their registers hang on 18 nm rails between straps, and the denser
upper mesh gains little.

8 Floorplan Check
=================

``make top-check`` holds both DEFs to the floorplan and scan targets
with ``scripts/check_floorplan.tcl`` at ``CHECK_LEVEL=top``: tile count
and orientation, channels of at most 12 um, the spine against
``TOP_SPINE`` and the plan's 45 to 55 um, the edge columns, keep-outs,
the edge registers, pin sides, the M8 and M9 mesh, the M7 straps over
each tile, routing layers, supply pins and the chains. Both pass (29 and
51 items), and the tile's own checks still pass on its DEFs. The check
was then run on three damaged copies of the placed DEF:

.. code-block:: text

   u_tile5 turned from FS to N
   FAIL  tile-orient            u_tile5 R0 on the south edge of the core, want MX
   FAIL  1 checks on /tmp/top_dev/badcheck/tile_unflipped.def

   u_tile3 moved 3 um east
   FAIL  channel                u_tile2 to u_tile3 13.044 um, at most 12.0
   FAIL  tile-columns           north and south tiles share their columns
   FAIL  edge-columns           west 15.120 um, east 17.160 um, die 635.220 x 230.040 um
   FAIL  keep-out               402 cells over the tile rows PHY_EDGE_ROW_518_east_Left_2712 ...
   FAIL  edge-registers         207 of 2044 column input and line output cells outside their column ...
   FAIL  tile-feed              VSS M7 straps every 20.0 um over each tile, short: {u_tile3 (8)}
   FAIL  6 checks on /tmp/top_dev/badcheck/channel_wide.def

   col_data[3] moved to the south edge
   FAIL  pin-sides              1 pins off their side {col_data[3]}, 0 unplaced
   FAIL  1 checks on /tmp/top_dev/badcheck/pin_south.def

9 Not Checked
=============

The clock tree, timing repair, hold repair and routing were not reached,
so the slacks above are with ideal clocks and placement parasitics. The
functional SDC holds ``scan_en`` at 0, so the shift paths are neither
timed nor repaired. The tile's timing views are from its placement with
ideal clocks and no scan arcs. ``signoff run --early`` was not run,
because the top has no sign-off configuration yet, so the tap rule and
the constraints at placement are unjudged. The IR figures are estimates
from placement, and the sign-off drop is still to be measured. The
overflow of run F leaves one gcell edge short of tracks, at the north-east
corner of the spine beside the east column.
