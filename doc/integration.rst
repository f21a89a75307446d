.. ====================================================================
.. integration.rst
.. Notes for placing the engine in the chip
.. ====================================================================

=================================
Thornbill-CPART Integration Notes
=================================

The engine ``cpart`` is delivered as a hardened block on ASAP7, about
649 um by 239 um (Run 011). It takes column pages from the
column reader on its west edge and sends lines of partitioned records to
the write engine on its east edge. The register port is on the north edge and the scan ports on
the south edge. The ports and their protocols are given in the
Thornbill-CPART Interface Description, and the floorplan in section 9 of
the Thornbill-CPART Engine Specification. The size is an estimate until
the top's first placement replaces it.

1 Hand-off Views
================

The Makefile's default target, ``make`` or ``make views``, lays out both
levels from the RTL where their inputs have changed and collects the views
of the engine into ``build/views/``, with a ``SHA256SUMS`` list. The views
are listed in the following table.

==============  =====================================  ==========================================
View            Per                                    File under ``build/views/``
==============  =====================================  ==========================================
GDS             level, the top with the tile merged    ``cpart/cpart.gds``, ``cpart_tile/cpart_tile.gds``
LEF             level                                  ``cpart/cpart.lef``, ``cpart_tile/cpart_tile.lef``
Liberty         level and corner (``SS``, ``TT``,      ``cpart/cpart_SS.lib`` and so on, one file
                ``FF``)                                a corner
Netlist         level, routed                          ``cpart/cpart.v``, ``cpart_tile/cpart_tile.v``
SPEF            level                                  ``cpart/cpart.spef``, ``cpart_tile/cpart_tile.spef``
SDC             level and mode (``func``, ``shift``)   ``cpart/cpart_func.sdc`` and so on
Pin order       tile edge                              ``cpart_tile/cpart_tile_pin_order.txt``
==============  =====================================  ==========================================

The same views of the kit update ECO stand under ``build/views/eco/``.
They are the views to integrate once the chip takes the kit update. The
ECO keeps the outline, the pins and their order, so its LEFs equal the
frozen ones, and its SPEFs are extracted with the kit update's rules.

The kit has one set of extraction rules for all corners, so one SPEF a
level serves every corner. The top's netlist instantiates ``cpart_tile``,
whose own views stand beside it. The top's SPEF holds the top's nets
only, and the tile's SPEF is read once for each of the eight instances.

The Liberty views are written in one session per corner, from
constraints without the driving cells, so that the arcs do not count the
clock driver. Both levels' views are written from the final layout. The
views of the top take the tile's view of the same corner for the eight
tiles. Every view that times the SRAM rests on its typical-only model,
derated by 10%, and is an estimate.

2 Clocks and Resets
===================

The engine has two clocks and two resets. They are listed in the
following table. The minimum reset lengths are those of section 5 of the
Thornbill-CPART Interface Description.

=============  ==============  ===========================================
Port           Clock           Requirement
=============  ==============  ===========================================
``clk``        1.1 GHz         core clock, 100 MHz in ``shift``
``reg_clk``    250 MHz         asynchronous to ``clk``, 100 MHz in
                               ``shift``
``rst_n``      ``clk``         synchronous, low for at least 16 edges
``reg_rst_n``  ``reg_clk``     synchronous, low for at least 8 edges
=============  ==============  ===========================================

The clock pins enter over the channel between ``u_tile1`` and
``u_tile2`` on the north edge, and the clock root lies at the middle of the
spine. The port budgets count from the mean clock arrival at the port
registers, so the chip's clock tree should reach ``clk`` with the latency
that the engine's Liberty view gives.

Either reset can be applied alone. A core reset stops the column and line
ports from the first edge at which it is sampled, and a register access
that arrives meanwhile is performed after the reset. A register port
reset leaves the column and line traffic running.

3 Port Timing
=============

The budgets that the engine assumes of its neighbours in ``func`` are
given in the following table. In ``shift`` every port has 50% of the
10 ns period. Every input is taken as driven by ``BUFx4_ASAP7_75t_R``
and every output as loaded with 5 fF.

==================  ==========  ===========  ==================================
Interface           Input       Output       Neighbour
                    delay       delay
==================  ==========  ===========  ==================================
``col_*``           591 ps      591 ps       column reader, across the die
``line_*``          410 ps      410 ps       write engine, adjacent
``reg_*``           2.0 ns      2.0 ns       register host, on ``reg_clk``
``rst_n``           50%         50%          reset controller
``scan_*``          50%         50%          scan controller, of ``reg_clk``
                                             for bit 39 and of ``clk`` for
                                             the others
==================  ==========  ===========  ==================================

The column reader may use ``col_ready`` in the same cycle, which is why
its budget is 65% of the period. The write engine's ``line_ready`` is
used in the same cycle inside the engine and has 472 ps from the pin to
the output register (909 - 410 - 27).

4 Pin Order
===========

Pins are placed on the edges given in the following table.

=======  ===========================  ========================================
Edge     Neighbour                    Pins
=======  ===========================  ========================================
West     column reader                ``col_valid``, ``col_ready``,
                                      ``col_first``, ``col_last``,
                                      ``col_desc[63:0]``, ``col_data[255:0]``
East     write engine                 ``line_valid``, ``line_ready``,
                                      ``line_tile[2:0]``, ``line_part[4:0]``,
                                      ``line_bits[9:0]``, ``line_data[511:0]``
North    register host, clocks        ``reg_*``, ``reg_rst_n``, ``clk``,
                                      ``reg_clk``, ``rst_n``
South    scan controller              ``scan_en``, ``scan_in[39:0]``,
                                      ``scan_out[39:0]``
=======  ===========================  ========================================

The west and east pins are placed within the height of the spine, where
the port registers stand. The order within each group is set by the
layout's floorplan script and is read from the floorplan DEF that it
writes, which gives every pin's layer and position. For the tile that is
``build/cpart_tile/2_floorplan.def``, and ``make tile-check`` confirms in
``build/cpart_tile/reports/check_floorplan.txt`` that each bus runs west
to east. The top's floorplan is not yet written, so the top's pin order
for the two neighbours is not yet available.

5 Scan
======

Every flop is on a scan chain, and the chains invert because ASAP7's scan
flop has only a QN output. Shift runs at 100 MHz with ``scan_en`` high. The
chains are mapped to the scan ports as given in the following table.

================  ================  ==========================
``scan_in``       ``scan_out``      Chains
================  ================  ==========================
``[4t+3:4t]``     ``[4t+3:4t]``     tile ``t``, 0 to 7, ``clk``
``[38:32]``       ``[38:32]``       top logic, ``clk``
``[39]``          ``[39]``          register port, ``reg_clk``
================  ================  ==========================

Chain lengths come from the layout. The tile's chains are listed in
``build/cpart_tile/scan_chains.txt``, written when they are stitched after
the first global placement.

6 Power
=======

The engine has one supply and one ground. Its grid ends in an M8 and M9
mesh, and the chip must feed each rail at M9 points on a 50 um pitch,
which are the sources of the engine's IR analysis. The static IR drop
limit of 3% per rail is shared out as 1.0% for the tile and 2.0% for the
top, because their drops add. Each SRAM is taken at 3 mW, and the top's
power is that of the testbench's sustained workload at 1.1 GHz.

7 Kit Update
============

The engine is delivered twice, frozen on the installed kit and after the
kit update ECO. The ECO removes every banned cell (every xp33 cell, and
``XOR2xp5`` and ``XNOR2xp5`` in every Vt) and closes timing with the
raised wire capacitance. It leaves the tile's outline, pins and SRAM
placement, and the top's floorplan, unchanged, so the ECO views can
replace the frozen ones without a change to the chip's floorplan or pin
order.

The banned list, the cell map and the scaled RC are derived from the
installed kit when the design is built (Run 003: Kit Update Derivation).
The ECO itself is described in section 12 of the Thornbill-CPART Engine
Specification. The ECO tile passes sign-off with the kit update's RC
(Run 014), and the ECO top's results are in Run 015.
