.. ====================================================================
.. 026-reference-netlist-and-clock-slew.rst
.. Top reference netlist and the functional ECO's clock slew
.. ====================================================================

=======================================================================
Run 026: The Frozen Top's Reference Netlist and the Tile ECO Clock Slew
=======================================================================

1 Run
=====

Run 025 left two differences unexplained. Its table gives the frozen
top 21,106 synthesized cells and a port-register skew of 10.2 ps,
against 21,143 cells and 9.9 ps for release 1.1, at the same final DEF
(``dd25303397d8``). The functional ECO also raised the tile's clock slew
at ``TT`` from 25.1 to 29.7 ps. This run traced both on the release
builds in ``build/``, whose final DEFs are those of Run 025 (tile
``fec47957ded5``, tile ECO ``97b1a287d2b1``, top ``dd25303397d8``, top
ECO ``5429569e5f62``, tile fix ``c893d135b5cb``, top fix
``a045a8594e78``). No release folder was rebuilt and no project file
other than this record was changed.

The top was synthesized again in a folder of its own, and the sign-off
command's ``clocks`` check (with ``electrical`` on three of them) was run
on ``cpart``, ``cpart_eco``, ``cpart_tile_eco`` and ``cpart_tile_fix``,
four threads a run, each into its own folder under ``build/findings/``::

    make synth-top TOP_SYNTH_DIR=build/findings/cpart SYNTH_THREADS=4
    signoff run signoff/cpart.toml --only clocks,electrical -j 4 --out build/findings/so-cpart

The open timer then read each tile DEF with the sign-off command's own
``TT`` parasitics from that run and listed the worst clock pin of every
clock net, with its driver and loads.

2 Synthesized Cells of the Frozen Top
=====================================

The count did not change between release 1.1 and release 1.2. The run
table committed with Run 022 (``runs/signoff.csv`` at ``3e668d4``)
records ``synth_cells`` 21,106 for ``cpart`` and ``cpart_eco``, as Run
025 does. The figure 21,143 is release 1.0's (Run 019). The README's
release 1.1 target table kept it when its placed counts were renewed,
and Run 025's comparison took it from there.

The step from 21,143 to 21,106 came with release 1.1. Between
``a7870dc`` and ``53c50b3`` the RTL, the constraints and the synthesis
script are unchanged, and only the tile's layout scripts changed (clock
tree, scan stitching and hold repair). The tile's layout and its slow timing view (``cpart_tile_SS.lib``) were
therefore new, and the top's synthesis reads that view for the eight
tile instances. The netlist follows the view. Against the kit update
tile's view (``build/cpart_tile_eco/abstract``) the same sources give
21,110 cells (sha256 ``b8efc4d85731``). Release 1.1's top layout was made
from the new netlist.

The reference netlist of sign-off and the layout agree. The following
table gives the evidence from the release build.

===================================================  ========================================
Item                                                 Result
===================================================  ========================================
``build/cpart/synth.v`` (``files.synth``)            sha256 ``9a9a47def46d``
Netlist the layout read (``1_2_yosys.v``)            ``9a9a47def46d``, byte-equal
New synthesis in ``build/findings/cpart``            ``9a9a47def46d``, byte-equal
Instances in the netlist                             21,114, of which 8 tiles
Standard cells, the sign-off figure                  21,106
Synthesized names found in the final DEF             20,944 of 21,114
===================================================  ========================================

The 170 names not in the final DEF are cells that the layout flow removed
(mostly ``NOR2xp33``, ``OAI22xp33`` and tie cells). The top's floorplan
stamp holds the hash of ``synth.v``, so a changed netlist would have
rebuilt the layout and its DEF. No Makefile or flow change is needed.

3 Port-Register Skew of the Frozen Top
======================================

No input of the clocks check changed. The DEF is the same file, the
constraints, the configuration and the limits are unchanged between
``53c50b3`` and ``20f5156``, the tile views come from the same tile DEF
by unchanged scripts, and the sign-off command is the same installation.
The check gives the skew at each corner, and ``port_skew_ns`` is the
worst of them. The run on the release build read::

    port_skew/func/SS/clk 0.0098856 ns (at most 0.04545), u_reg_port.clk_ack_q$_SDFF_PP0_/CLK at 0.4268, mean 0.4169
    port_skew/func/TT/clk 0.0080005 ns (at most 0.04545), u_line_out.pin_line_q[324]$_DFF_P_/CLK at 0.3231, mean 0.3151
    port_skew/func/FF/clk 0.010204 ns (at most 0.04545), u_line_out.pin_line_q[324]$_DFF_P_/CLK at 0.2695, mean 0.2593

The 10.2 ps of Run 025 is the ``FF`` item and the figure. The 9.9 ps of
the release 1.1 table equals the ``SS`` item. Run 022's figure itself
cannot be read back, as ``runs/signoff.csv`` keeps no skew and the clean
clone's reports were removed. The top after the kit update reads 12.9 ps
at ``SS`` (``u_reset.stage1_q``) and 10.1 ps at ``FF``, so there the
worst corner is ``SS`` and both tables give the same 12.9 ps.

4 Clock Slew of the Functional ECO's Tile
=========================================

The worst register clock pin of the tile ECO is
``u_fifo.g_entry[9].data_q[56]$_DFF_P_/CLK`` on the FIFO leaf
``clknet_leaf_4_u_fifo__0673_`` (``BUFx16f``, 33 flops), at 25.10 ps in
both layouts. After the functional ECO the worst is the new register::

    cpart_tile_eco  slew/func/TT 25.102 ps (at most 60), u_fifo.g_entry[9].data_q[56]$_DFF_P_/CLK; 0 of 8937 pins over
    cpart_tile_fix  slew/func/TT 29.677 ps (at most 60), u_unpack.load_end_q$_SDFF_PP0_/CLK; 0 of 8938 pins over

The net is ``u_unpack._00319_``, the gated clock of
``u_unpack.u_pick_flag_gate`` (``ICGx2_ASAP7_75t_L``). It is the only
leaf of that gate, and the ECO connected ``u_unpack.load_end_q`` to it. The
ECO places a new register at the mean of its data neighbours, which put
the flop at (43.4, 39.4) um, 21.6 um from the gate at (26.1, 43.7) um,
while the six flops already on the leaf stand within 1.5 um of it. The
routed leaf grew about sevenfold, and the weak gate drives it more
slowly at all eight sinks. The following table compares the net in both
layouts at ``TT``, with the sign-off command's parasitics.

============================================  =====================  =====================
``u_unpack._00319_``                          Tile ECO               Functional ECO
============================================  =====================  =====================
Driver                                        ``ICGx2_ASAP7_75t_L``  ``ICGx2_ASAP7_75t_L``
Loads                                         6 ``SDFHx1``           7 ``SDFHx1``
Routed length                                 3.4 um                 23.8 um
Wire capacitance                              0.47 fF                3.36 fF
Wire resistance, sum of segments              352 ohm                822 ohm
Slew at the gate output                       16.45 ps               29.54 ps
Worst slew at a sink                          16.46 ps               29.68 ps
============================================  =====================  =====================

No clock buffer was resized or moved. The gate's own input net
``clknet_leaf_29_clk`` is unchanged, and every other net among the ten
slowest clock nets reads the same in both layouts within 0.01 ps. The
sign-off figure is taken over the register clock pins (8,938 after the
ECO). The SRAM clock pins (37.7 ps) and the clock gate inputs (up to
31.8 ps, at ``u_tile_out.u_odd_clock_gate``) are not among them, and
they read the same in both layouts. The slew stands at half the 60 ps
limit, so nothing is changed.

5 Before and After
==================

The following table gives the figures as recorded and as measured
again on the release build.

==========================================  =====================  =====================  =====================
Figure                                      Run 022 recorded       Run 025 recorded       This run
==========================================  =====================  =====================  =====================
Top synthesized cells, frozen               21,106 (csv)           21,106                 21,106
Top ``synth.v`` against the layout's        \-                     \-                     byte-equal
Top port skew, frozen, ``SS``               \-                     \-                     9.9 ps
Top port skew, frozen, ``FF`` (figure)      \-                     10.2 ps                10.2 ps
Top port skew, kit update ECO               12.9 ps                12.9 ps                12.9 ps at ``SS``
Tile clock slew at ``TT``, kit update ECO   25.1 ps                25.1 ps                25.10 ps
Tile clock slew at ``TT``, functional ECO   \-                     29.7 ps                29.68 ps
==========================================  =====================  =====================  =====================

Two lines of the documents rest on release 1.0's count and the ``SS``
skew: Run 025's comparison of the frozen top (21,143 cells, 9.9 ps) and
the README's note that the top's own logic is 21,143 cells. Both should
read 21,106 cells, and the skew 10.2 ps at its worst corner.

6 Not Checked
=============

The clean clones of Runs 022 and 025 were removed, so their reports and
tile views could not be compared byte for byte with the release build's.
Release 1.0's tile view was not rebuilt, and the step from 21,143 to
21,106 cells is shown by the top's change of netlist with another tile
view, not by synthesizing release 1.0 again. The clock gate and SRAM
slews are the open timer's on the sign-off command's parasitics. The top
after the functional ECO was not run again.
