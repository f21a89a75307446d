.. ====================================================================
.. integration.rst
.. Notes for placing the engine in the chip
.. ====================================================================

=================================
Thornbill-CPART Integration Notes
=================================

The engine ``cpart`` is delivered as a hardened block on ASAP7 of
649.044 um by 238.680 um, which holds eight instances of the hardened tile
``cpart_tile``. It takes column pages from the column reader on its west
edge and sends lines of partitioned records to the write engine on its east
edge. The register port, the clocks and the resets are on the north edge
and the scan ports on the south edge. The ports and their protocols are
given in the Thornbill-CPART Interface Description, and the floorplan in
section 9 of the Thornbill-CPART Engine Specification.

Release 1.4 adds a sixth design, the 1.2 GHz speed grade of section 13,
which is laid out afresh and changes none of the five below.

Release 1.3 is delivered as five designs: the frozen design on the
installed kit, the kit update ECO, the functional ECO of release 1.2,
which is made on the routed databases of the kit update ECO, the spare
base of each level, which adds spare cells to the functional ECO, and the
metal-only ECO of the top, made on the top's spare base. The first three
are those of release 1.2, unchanged. The design handed off for the chip
is the metal-only ECO at the top with the tile's spare base. Its outline,
pins, pin order, SRAM placement and top floorplan are those of release
1.1, which kept them from release 1.0. The release run checks this at
each level with ``scripts/floorplan_diff.py``, which compares the die,
rows, tracks, pins and macros of two DEFs, and by comparing the tile's
LEF and pin order file byte for byte (``make release13-floorplan``).
``make views`` compares the top's pin orders, and the top's LEFs were
compared after the release run (Run 029). Figures marked
Run 022 are those of release 1.1's final layouts, and figures marked
Run 024 those of the functional ECO. The timing, power and IR figures of
sections 3 and 7 are release 1.1's, and the functional ECO's own come from
its sign-off runs. The figures of the spare bases come from Run 027 and
those of the metal-only ECO from Run 028.

1 Outline and Layers
====================

The outline and layers of both levels are given in the following table.
The die sizes are the ``DIEAREA`` of each level's final DEF,
``( 0 0 ) ( 649044 238680 )`` for the top and ``( 0 0 ) ( 145908 93960 )``
for the tile (Run 022).

===================  =====================================  ==============================
Item                 Top ``cpart``                          Tile ``cpart_tile``
===================  =====================================  ==============================
Die                  649.044 um by 238.680 um               145.908 um by 93.960 um
Area                 0.1549 mm2                             0.01371 mm2
Signal layers        M1 to M7                               M1 to M6
Supply layers        M8 and M9 mesh, fed at M9              M6 straps, which are its
                                                            supply pins
Instances            ``u_tile0`` to ``u_tile3`` in R0,      four SRAMs on the north edge
                     ``u_tile4`` to ``u_tile7`` in MX
===================  =====================================  ==============================

The north row of tiles stands at y = 144.45 um and the south row at
y = 0.27 um. The tiles' west edges are at x = 15.12, 171.072, 327.024 and
482.976 um in both rows, so the channels between them are 10.044 um wide.

2 Pins
======

2.1 Top
-------

The top has 1,020 signal pins. Their edges, layers and spans are given in
the following table (Run 022). The span is measured along the edge, from
the die's south-west corner.

======  ====================  ===============================  =====  ==================  ============================
Edge    Neighbour             Pins                             Count  Layers              Span
======  ====================  ===============================  =====  ==================  ============================
West    column reader         ``col_valid``, ``col_ready``,    324    M4 (192), M6 (132)  y = 96.396 to 144.588 um
                              ``col_first``, ``col_last``,
                              ``col_desc[63:0]``,
                              ``col_data[255:0]``
East    write engine          ``line_valid``, ``line_ready``,  532    M4 (300), M6 (232)  y = 99.600 to 139.404 um
                              ``line_tile[2:0]``,
                              ``line_part[4:0]``,
                              ``line_bits[9:0]``,
                              ``line_data[511:0]``
North   register host,        ``reg_*``, ``reg_rst_n``,        83     M5                  x = 317.484 to 326.508 um
        clocks and resets     ``clk``, ``reg_clk``, ``rst_n``
South   scan controller       ``scan_en``, ``scan_in[39:0]``,  81     M5                  x = 1.068 to 646.572 um
                              ``scan_out[39:0]``
======  ====================  ===============================  =====  ==================  ============================

The west and east pins lie within the height of the spine, beside the
column input and line output registers. The north pins stand over the
channel between ``u_tile1`` and ``u_tile2`` (x = 316.980 to 327.024 um),
with ``rst_n``, ``clk`` and ``reg_clk`` next to each other at x = 322.764,
322.860 and 322.956 um. On the south edge, the 16 pins of the chains of
tiles ``t`` and ``t + 4`` are grouped just west of their tile column, and
the pins of the top's chains and ``scan_en`` lie beside and between these
groups.

The order of the pins along each edge follows the placement of the port
registers and not the bit order of the buses, so the neighbours must take
it from the pin order file. ``build/views/cpart/cpart_pin_order.txt`` is
written by ``make views`` from the top's final DEF. It lists every pin by
edge, west to east or south to north, with its direction, layer and
position. The kit update ECO's file,
``build/views/eco/cpart/cpart_pin_order.txt``, is compared with it when
the views are made, and both hold the 1,020 pins in the same place and
order (Run 022). The functional ECO's file,
``build/views/fix/cpart/cpart_pin_order.txt``, is compared with it in the
same way.

2.2 Tile
--------

All 866 pins of the tile are on its south edge, the edge towards the
spine, on M5 (Run 022). The page bus inputs, ``page_credit``, the error
pulses, the reset and the scan pins (336 in all) lie in the west half, from
x = 4.380 to 68.700 um. The 529 line pins lie in the east half, from
x = 84.060 to 134.748 um, and ``clk`` is between the two at x = 72.972 um.
The tile's pin order is listed in
``build/views/cpart_tile/cpart_tile_pin_order.txt``, and the files of both
ECO tiles are equal to it. The functional ECO's tile abstract and pin
order are compared byte for byte with the kit update tile's before the
top reads them.

3 Clocks and Resets
===================

3.1 Clock and Reset Pins
------------------------

The engine has two clocks and two resets, which are listed in the
following table.

=============  ==============  ===========================================
Port           Clock           Requirement
=============  ==============  ===========================================
``clk``        1.1 GHz         core clock, 100 MHz in ``shift``
``reg_clk``    250 MHz         asynchronous to ``clk``, 100 MHz in
                               ``shift``
``rst_n``      ``clk``         synchronous, active low
``reg_rst_n``  ``reg_clk``     synchronous, active low
=============  ==============  ===========================================

The clock root lies at the middle of the spine, below the clock pins.

3.2 Clock Arrival at the Port Registers
---------------------------------------

The port budgets of section 4 count from the mean clock arrival at the
port registers of each interface. The arrival at those registers, measured
from the edge at the clock pin, is given in the following table. The
figures come from the project's check of clock arrival (``make
check-targets``), which times both levels' netlists together with their
extracted parasitics, and are the latest arrivals with the 5% late
derate (Run 022). The ``col_*`` and ``line_*`` registers are clocked by
``clk`` and the ``reg_*`` registers by ``reg_clk``.

=============  =========  ======  ======  ======  ======  ======  ======  ======
Port registers                    Frozen (ps)             ECO (ps)
--------------------------------  ----------------------  ----------------------
Interface      Registers  Corner  Min     Mean    Max     Min     Mean    Max
=============  =========  ======  ======  ======  ======  ======  ======  ======
``col_*``      326        ``SS``  431.1   437.0   439.7   444.5   450.5   453.1
``line_*``     535        ``SS``  429.6   436.2   440.6   442.6   449.4   453.5
``reg_*``      112        ``SS``  175.5   177.0   182.8   179.5   181.0   188.3
``col_*``      326        ``FF``  261.6   268.6   271.4   268.7   275.8   278.5
``line_*``     535        ``FF``  262.0   275.3   280.9   268.5   282.4   288.0
``reg_*``      112        ``FF``  93.9    102.1   103.1   96.0    104.1   105.0
=============  =========  ======  ======  ======  ======  ======  ======  ======

The registers of one interface are clocked within 19.5 ps of each other at
either corner, against the limit of 45 ps. For its budget to hold as given
in section 4, a neighbour's registers must be clocked at the mean arrival
of the interface that it meets. The chip's
tree must therefore reach ``clk`` earlier than the column reader's
registers by the ``col_*`` mean, and earlier than the write engine's
registers by the ``line_*`` mean, and the same holds for ``reg_clk`` and
the register host. At ``SS`` the ECO's means are later than the frozen
ones by 13.5 ps (``col_*``), 13.2 ps (``line_*``) and 4.0 ps (``reg_*``),
because the kit update's wire capacitance slows the top's tree. The
engine's Liberty views give the tree paths of both clock pins.

3.3 Tile Boundary
-----------------

The top's tree clocks the top side of each tile boundary in the middle of
the tile's port-register latencies (Run 016). The top's clock tree
synthesis reads a clock view of the tile whose tree path is 184.2 ps at
``SS`` and 112.8 ps at ``FF``, midway between the tile's earliest port
register at 179.9 ps and its latest at 188.4 ps (``SS``, Run 021). Every
register on a path across a tile's edge is then clocked within 17.0 ps
of its boundary's mean on the frozen design and within 17.5 ps on the
ECO, at ``SS``, against the limit of 45 ps (Run 022).

3.4 Resets
----------

Either reset can be applied alone, and both are specified in section 5 of
the Thornbill-CPART Interface Description. ``rst_n`` must be held low for
at least 16 edges of ``clk``, and ``reg_rst_n`` for at least 8 edges of
``reg_clk`` with ``clk`` running. At power-up both resets must be applied
with both clocks running, and ``reg_rst_n`` must be sampled low no later
than edge L - 1 of ``rst_n``, where edge L is the last ``clk`` edge at
which ``rst_n`` is sampled low. Only ``reg_rst_n`` clears a register
request that the engine holds from power-up, which would otherwise be
performed after the core reset. Both resets held low from power-up meet
this.

4 Port Timing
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

5 Register Changes by Release
=============================

5.1 Release 1.2
---------------

Release 1.2 adds, removes and moves no port and no pin. Every port keeps
its width, direction, edge, layer, position and budget, and the
handshakes of the column, line and register ports are unchanged. What
changes is what some registers and the dictionary size report, as given
in the following table. The sections named are those of the
Thornbill-CPART Interface Description.

=======================  ======  ============================  ================================  ==============
Item                     Offset  Release 1.1                   Release 1.2                       Sections
=======================  ======  ============================  ================================  ==============
``PAGE_COUNT``           0x010   every accepted beat with      the accepted beats that start a   1.1, 4.1
                                 ``col_first``, also inside a  page
                                 page
``STATUS`` bit 4         0x00C   reads 0                       ``frame_error``, sticky, RW1C,    1.1, 4.4, 5.1
                                                               set by a beat without
                                                               ``col_first`` outside a page,
                                                               also after a core reset
``REVISION``             0x01C   not listed, reads 0           read only, 0x0000_0001            4.5
Dictionary size after a  \-      ``min(512, first + count)``   ``min(512, first + n)``, with     2.3
load page that ends                                            ``n`` the entries that the page
early                                                          carried
=======================  ======  ============================  ================================  ==============

Every other register and behaviour is the same in both releases
(section 7 of the Interface Description).

5.2 Release 1.3
---------------

Release 1.3 also leaves every port, pin, budget and handshake as it was.
It changes when new ``CONFIG`` and ``SEED`` values travel to the tiles,
and what ``STATUS.config_pending`` and ``REVISION`` read, as given in the
following table.

===========================  ======  ================================  ================================  ========
Item                         Offset  Release 1.2                       Release 1.3                       Sections
===========================  ======  ================================  ================================  ========
Configuration beat           \-      ahead of the next data page       ahead of the next page of kind 0  4.4
                                                                       to 3
``STATUS`` bit 8             0x00C   ``config_pending`` clears when    ``config_pending`` clears when    4.4
                                     the next data page starts         the next page of kind 0 to 3
                                                                       starts
``REVISION``                 0x01C   0x0000_0001                       0x0000_0002                       4.5
===========================  ======  ================================  ================================  ========

Which pages use new values is the same in every release (section 4.3 of
the Interface Description), so a host that only writes ``CONFIG`` and
``SEED`` between jobs needs no change. A host that waits for
``config_pending`` after such a write must send a page of kind 0 to 3
whose first beat is accepted after the write's ``reg_ack``, such as the
flush that ends a job. The flag then clears at that page, or earlier. A
page accepted before the acknowledge can start before the write is taken
and carry no configuration beat, and if no later page of kind 0 to 3
follows, the flag stays set.

5.3 Reading REVISION
--------------------

A host tells the releases apart by an ordinary register read of byte
address 0x01C, once after power-up, and takes ``REVISION`` as a release
number. Release 1.1 does not list that address and returns 0, release
1.2 returns 0x0000_0001 and release 1.3 returns 0x0000_0002. ``ID`` reads
the same in all three, and writes to 0x01C are ignored. The meanings are
given in the following table.

==========  ================================================================
Read        The host takes
==========  ================================================================
0           ``PAGE_COUNT``, ``STATUS`` bit 4 and the dictionary size after a
            short load page with release 1.1's meaning, and
            ``config_pending`` as cleared only by a data page
1 or more   the meanings of release 1.2 for these three
2 or more   in addition, ``config_pending`` as cleared by any page of kind
            0 to 3
==========  ================================================================

A host compares the value with the least that it needs, not for equality,
so that it also serves a later release.

6 Scan
======

Every flop is a scan flop, and shift runs at 100 MHz on both clocks with
``scan_en`` high. ASAP7's scan flop has only a QN output, so a chain of an
odd number of flops inverts its data between ``scan_in`` and
``scan_out``. The chains are given in the following table (Run 022).

=============  ==============  ===================================  =============  ===========
Chains         Scan bits       Flops a chain                        Clock          Inverting
=============  ==============  ===================================  =============  ===========
Tile ``t``,    ``4t`` to       2,234, 2,234, 2,234 and 2,235        ``clk``        bit ``4t+3``
0 to 7         ``4t+3``
Top            32 to 38        1,132 each, 1,133 on bit 38          ``clk``        bit 38
Top register   39              79                                   ``reg_clk``    bit 39
port
=============  ==============  ===================================  =============  ===========

Each tile holds 8,937 scan flops and the top's own logic 8,004, so the
engine has 79,500. The order of the flops in each chain is listed in
``build/cpart_tile/scan_chains.txt`` and ``build/cpart/scan_chains.txt``,
which the layout writes when it stitches the chains again after the
clock tree. Each chain follows the tree's leaves, so that consecutive
flops mostly share a clock buffer (8,341 of the tile's 8,933 links and
7,765 of the top's 7,996, Run 022). The kit update ECO keeps the chains
and their order, and the functional ECO adds three flops to them
(section 10). The spare bases and the metal-only ECO keep the functional
ECO's chains, because a spare flop is in no chain (section 11).

7 Power
=======

The engine has one supply (``VDD``) and one ground (``VSS``). The top's
grid ends in a mesh on M8 and M9, and the chip must feed each rail at the
M9 points that the top's IR analysis takes as its sources. These points
lie on a lattice of 50.004 um in both directions and are given in the
following table. ``VSS`` is offset from ``VDD`` by half a pitch in both
directions.

=======  ======  ===================  ===================================
Rail     Points  Lattice              First point
=======  ======  ===================  ===================================
``VDD``  65      13 columns, 5 rows   x = 24.994 um, y = 19.438 um
``VSS``  48      12 columns, 4 rows   x = 49.996 um, y = 44.440 um
=======  ======  ===================  ===================================

The tile's analysis is fed on its M6 straps where the top's M7 straps
cross them, at 255 ``VDD`` points (15 columns from x = 2.154 um, 17 rows
from y = 3.057 um) and 255 ``VSS`` points (15 columns from x = 3.754 um,
17 rows from y = 2.673 um). The columns are 10 um apart and the rows
5.4 um. A ``VDD`` and a ``VSS`` column flank the tile's centre line at
x = 72.954 um (Run 017).

The static IR drop limit of 3% per rail is shared out as 1.0% (7 mV at
0.70 V) for the tile and 2.0% (14 mV) for the top, because their drops
add. Power is taken at ``TT`` in ``func`` with the activity of the
testbench's sustained workload at 1.1 GHz, and each SRAM at 3 mW (12 mW a
tile). The top counts each tile at the power of the tile's own run.

The total power and the worst drop of each rail are given in the following
table, from the sign-off runs of the final layouts (Run 022). Locations
are in the level's own coordinates.

=====  ======  ========  ======================================  ====================================
Level  Design  Power     Worst ``VDD`` drop                      Worst ``VSS`` drop
=====  ======  ========  ======================================  ====================================
Tile   frozen  30.1 mW   0.30% (2.09 mV) at (136.47, 72.05) um   0.32% (2.26 mV) at (46.44, 38.34) um
Tile   ECO     30.4 mW   0.30% (2.09 mV) at (136.47, 72.05) um   0.31% (2.17 mV) at (46.44, 38.34) um
Top    frozen  259.2 mW  1.60% (11.2 mV) at (399.98, 190.71) um  1.76% (12.3 mV) at (88.07, 48.36) um
Top    ECO     262.2 mW  1.61% (11.3 mV) at (399.98, 190.71) um  1.77% (12.4 mV) at (88.07, 48.36) um
=====  ======  ========  ======================================  ====================================

The top's power includes its eight tiles. The drops of tile and top add
to 1.90% on ``VDD`` and 2.08% on ``VSS`` for the frozen design, and to
1.91% and 2.08% for the ECO, against 3%. The top's worst points are the
middles of the tiles' M6 supply pins, where its analysis draws each
tile's current (Run 017). The tile's own run judges the drop along those
same pins, so part of the tile's drop is counted at both levels and the
sum is pessimistic.

8 Hand-off Views
================

The Makefile's default target, ``make`` or ``make views``, lays out both
levels of the six designs where their inputs have changed and collects
the views of the engine into ``build/views/``, with a ``SHA256SUMS`` list.
The views of the frozen design stand at the top of that folder, those of
the kit update ECO under ``eco/`` and those of the functional ECO under
``fix/``, each with the same names (``fix/cpart/cpart.gds`` and so on).
The ``fix/`` views are the hand-off views of release 1.2. The hand-off
views of release 1.3, the top's metal-only ECO with the tile's spare
base, stand under ``metal/``, the spare bases under ``spare/`` and the
1.2 GHz grade under ``fast/``. The views are listed in the following
table.

==============  =====================================  ==================================================
View            Per                                    File under ``build/views/``
==============  =====================================  ==================================================
GDS             level, the top with the tile merged    ``cpart/cpart.gds``, ``cpart_tile/cpart_tile.gds``
LEF             level                                  ``cpart/cpart.lef``, ``cpart_tile/cpart_tile.lef``
Liberty         level and corner (``SS``, ``TT``,      ``cpart/cpart_SS.lib`` and so on, one file
                ``FF``)                                a corner
Netlist         level, routed                          ``cpart/cpart.v``, ``cpart_tile/cpart_tile.v``
SPEF            level                                  ``cpart/cpart.spef``, ``cpart_tile/cpart_tile.spef``
SDC             level and mode (``func``, ``shift``)   ``cpart/cpart_func.sdc``, ``cpart/cpart_shift.sdc``,
                                                       ``cpart_tile/cpart_tile_func.sdc``,
                                                       ``cpart_tile/cpart_tile_shift.sdc``
Pin order       level                                  ``cpart/cpart_pin_order.txt``,
                                                       ``cpart_tile/cpart_tile_pin_order.txt``
==============  =====================================  ==================================================

The kit has one set of extraction rules for all corners, so one SPEF a
level serves every corner. The top's netlist instantiates ``cpart_tile``,
whose own views stand beside it. The top's SPEF holds the top's nets
only, and the tile's SPEF is read once for each of the eight instances.

The Liberty views are written from the final layout in one session per
corner, from constraints without the driving cells, so that the arcs do
not count the clock driver. The views of the top take the tile's view of
the same corner for the eight tiles. Every view that times the SRAM rests
on its typical-only model, derated by 10%, and is an estimate.

The SDCs stand alone. The project's constraints find the reference
register of each port delay on the built clock tree when they are read,
whereas each hand-off SDC is written per level and mode from the final
database, with those references fixed as clock pins of registers and with
propagated clocks. Late port delays count from the register nearest the
mean clock arrival at ``SS``, and early ones from that at ``FF``. Each file
is read back on the routed database at ``SS`` and ``FF``, and it is kept
only when it reads without a warning and every endpoint has the same slack
as under the project's constraints, setup at ``SS`` and hold at ``FF``
(Run 022).

Because a file holds one reference pin for each port delay, hold at
``SS`` and setup at ``FF`` can differ from the project's constraints. An
endpoint moves by up to 38.1 ps on the frozen top, 14.7 ps on the ECO
top, 20.4 ps on the frozen tile and 11.8 ps on the ECO tile, while the
worst hold slack at ``SS`` moves by at most 0.6 ps and the worst setup
slack at ``FF`` by at most 6.2 ps, far from its limit (Run 022). The top's
SDC does not carry the SRAM's 10% derate, because the top reads the tile
by its Liberty view and holds no SRAM itself. A flat timing of the engine
with the tiles' netlists must add that derate on ``fakeram_256x64``, as the
tile's SDC does.

9 Kit Update ECO
================

The views of the kit update ECO stand under ``build/views/eco/``, with the
same names. They are release 1.1's views after the kit update, and the
functional ECO's views (section 10) replace them in release 1.2. The ECO
keeps the outline, the pins and their order, the tile's
SRAM placement and the top's floorplan, so its LEFs and pin order files
equal the frozen ones and the ECO views can replace the frozen ones
without a change to the chip's floorplan. Its SPEFs are extracted with the
kit update's rules, and its Liberty views and SDCs are written from the
ECO databases.

The ECO removes every banned cell (every xp33 cell, and ``XOR2xp5`` and
``XNOR2xp5`` in every Vt) and closes timing with the raised wire
capacitance. The banned list, the cell map and the scaled RC are derived
from the installed kit when the design is built (Run 003: Kit Update
Derivation), and the ECO is described in section 12 of the
Thornbill-CPART Engine Specification. It was first run on the tile in
Run 014 and on the top in Run 015, and was made again, unchanged, on
the frozen layouts of release 1.1 (Run 022). What the ECO changed is
given in the following table.

=================================  ==================  ==================
Item                               Tile (Run 022)      Top (Run 022)
=================================  ==================  ==================
Banned cells in the frozen layout  8,084               10,695
Swapped in place                   7,637               10,309
Rebuilt as two cells               447                 386
Cells resized by repair            24                  21
Buffers added by repair            824                 0
Nets routed again                  19,454              22,196
Banned cells after the ECO         0                   0
Cells, frozen and ECO              23,917 and 25,188   33,461 and 33,847
Outline, pins, SRAMs, floorplan    unchanged           unchanged
=================================  ==================  ==================

The tile's added buffers are all hold buffers, and 10 of its resized
cells were sized for hold and 14 for setup. In the top, repair resized 3
cells for slew and 18 for setup, 10 of them to another threshold
voltage, and added no buffer. The ECO's sign-off checks the outline, pins and
placement against the frozen layout, and the pin order files of both
designs are compared when the views are made (Run 022).

10 Functional ECO
=================

The functional ECO makes release 1.2's changes (section 5.1) on the routed
databases of the kit update ECO. Its views under ``build/views/fix/`` are
the views to integrate for release 1.2, and its databases are the base of
release 1.3 (section 11). It changes the tile's unpacker,
where the dictionary size is set, and the top's column input, registers
and register port. Every cell of the kit update ECO that it does not
remove keeps its name and place, and only the nets that it touches are
routed again. Its repair is timed with the kit update's extraction, and
it uses no banned cell. The method is described in section 13 of the
Thornbill-CPART Engine Specification.

The functional ECO is an all-layer ECO. It adds and removes standard
cells as well as wires, so the base layers change with the metal layers,
and the chip must take the GDS of both levels whole. What it changed at
each level is given in the following table (Run 024).

================================================  ============  ============
Item                                              Tile          Top
================================================  ============  ============
New registers                                     1             2
Cells added, new registers and repair buffers     83            49
included
Cells removed                                     32            15
Cells of the kit update ECO resized by repair     10            3
Nets routed again                                 179           102
================================================  ============  ============

Each new register is a scan flop in an existing chain of its own clock.
It hangs on an existing leaf of its clock tree and is linked ahead of the
nearest scan flop on that leaf. Each adds one flop to its chain and, as
the scan flop has only a QN output, inverts the data of the chain from
that point on. The chains that change are given in the following table
(Run 024). Every other chain is as given in section 6.

=========  ==========================  =========  =========  ==============
Scan bit   New flop                    Flops,     Flops,     Inverting,
                                       1.1        1.2        1.2
=========  ==========================  =========  =========  ==============
``4t+1``   ``u_unpack.load_end_q`` of  2,234      2,235      yes
           tile ``t``
33         ``u_col_in.in_page_q``      1,132      1,133      yes
34         ``u_regs.frame_error_q``    1,132      1,133      yes
=========  ==========================  =========  =========  ==============

The engine then holds 79,510 scan flops, 8,938 in each tile and 8,006 in
the top's own logic. Scan bits ``4t+1`` and ``4t+3`` of every tile
invert, and so do bits 33, 34, 38 and 39. Test patterns must take the
chains from the functional ECO's netlists. ``make checks-fix`` traces them with
``scripts/scan_trace.py`` into ``build/checks_fix/tile/scan_chains.txt``
and ``build/checks_fix/top/scan_chains.txt``, and shifts through every
chain.

11 Spare Cells
==============

Release 1.3 adds spare cells to the functional ECO's routed databases of
both levels, so that a later change can be made in metal alone. The
result is each level's spare base. Its function is that of release 1.2,
and ``REVISION`` still reads 0x0000_0001 there. The spare cells are
placed in free sites, and no existing cell is moved, renamed or resized.
They add cells to the base layers and tie wires on M1 to M4, so the GDS
of both levels changes in the base layers and in M1 to M4 with V1 to V3
against release 1.2. From release 1.3 on, a metal-only ECO
changes only the masks of M1 to M4 and V1 to V3.

The spares stand in clusters on a regular grid over each level's own
rows: the tile's core outside the SRAM keep-outs, and the top's spine
outside the register port's fence and the fences of its two edge
columns. No cluster stands in a channel or over a tile. Every cluster holds the same mix of
LVT masters that the kit update leaves legal. Every spare input is tied,
every output is left open, and every spare flop's clock pin is tied low,
so the spares add no load to a clock tree and lie in no scan chain.
Spare cells and their tie nets carry the prefix ``spare_``. The plan of
the mix and the pitch is given in section 14 of the Thornbill-CPART
Engine Specification.

11.1 Spare Cells by Master and Region
-------------------------------------

The top's edge columns take clusters only inside the fences of the
column input and line output registers, and each of those clusters joins
its fence group. Every cluster holds one cell of each master, so each
master's count in a region equals the region's clusters.

The spare cells of each level are given in the following table, from the
spare report ``scripts/spare_report.py`` of Run 027.

========================  ==========  ===============  ===============  ===============
Master                    Tile        Top, spine       Top, column      Top, line
                                                       input fence      output fence
========================  ==========  ===============  ===============  ===============
``TIELOx1_ASAP7_75t_L``   42          26               5                5
``INVx2_ASAP7_75t_L``     42          26               5                5
``INVx4_ASAP7_75t_L``     42          26               5                5
``BUFx2_ASAP7_75t_L``     42          26               5                5
``BUFx4_ASAP7_75t_L``     42          26               5                5
``NAND2xp5_ASAP7_75t_L``  42          26               5                5
``NOR2xp67_ASAP7_75t_L``  42          26               5                5
``AND2x2_ASAP7_75t_L``    42          26               5                5
``OR2x2_ASAP7_75t_L``     42          26               5                5
``AOI22xp5_ASAP7_75t_L``  42          26               5                5
``OAI22xp5_ASAP7_75t_L``  42          26               5                5
``XOR2x2_ASAP7_75t_L``    42          26               5                5
``SDFHx1_ASAP7_75t_L``    42          26               5                5
``ICGx1_ASAP7_75t_L``     42          26               5                5
Clusters                  42          26               5                5
Spare cells               588         364              70               70
Spare area                69.2 um2    42.8 um2         8.2 um2          8.2 um2
========================  ==========  ===============  ===============  ===============

11.2 Pitch and Reach
--------------------

The pitch of the clusters and their reach from the registers of each
level are given in the following table (Run 027).

==========================================================  ==========  ==========
Item                                                        Tile        Top
==========================================================  ==========  ==========
Spare area, share of the placed standard-cell area          1.46%       1.20%
Cluster pitch of the grid                                   13.1 um     24.1 um
Greatest distance from a register to its nearest cluster    14.5 um     26.6 um
Worst delay of one spare gate and its detour at ``SS``      112.5 ps    112.5 ps
==========================================================  ==========  ==========

A path whose setup slack is below that delay is not repairable in metal,
and a change on it needs an all-layer ECO like that of section 10. These
paths are the tile's ``page_valid`` branches (+7.6 ps after the kit
update, Run 025), the top's column inputs into ``u_col_in`` (+18.3 ps,
Run 025), and in all 256 endpoints of the tile and 457 of the top whose
setup slack at ``SS`` is below 112.5 ps (``make spare-paths``, Run 027).
Their slack on the spare bases is given in section 14.4 of the Engine
Specification.

11.3 Use in a Metal-Only ECO
----------------------------

A later change in metal alone uses the spares as follows:

1. The gates that the change needs are listed in groups in a change list
   like ``flow/metal/changes.txt``, and each group takes the cluster
   nearest its anchor cell that no other group has taken.
2. The spare's tied inputs are taken off their tie nets and connected to
   the new drivers, and its open output to the changed loads. Every input
   that the change takes off its driver is tied.
3. The touched parts of the changed nets below M5 are routed again on M2
   to M4, with M1 for pin access, every other net held and a net's vias to M5 kept as
   the ends of the new wires, so that no via from V4 up changes
   (``scripts/metal_eco.py`` and ``flow/metal/``).
4. Setup and hold are timed with the kit update's extraction, at ``SS``
   and ``FF``. No cell may be added or resized, so a miss must be closed
   by another spare or another route, chosen in the change list.

A spare flop put to use must have its clock pin moved from the tie net to
a leaf of the right clock gate, which loads that leaf, and it stays out
of the scan chains unless the change also links it into one. The chip
takes the changed masks of M1 to M4 and V1 to V3 only.

12 Metal-Only ECO
=================

The metal-only ECO makes release 1.3's change (section 5.2) on the top's
spare base, and its layout with the tile's spare base is the hand-off
design of release 1.3. It rewires existing cells and spare cells of the
top only. The tile is not changed, so the tile's views of release 1.3
are those of its spare base. The method is described in section 15 of
the Thornbill-CPART Engine Specification.

What the ECO changed is given in the following table (Run 028).

=========================================  ==============================================
Item                                       Top
=========================================  ==============================================
Spare cells used                           4 (``OAI22xp5``, ``INVx2``, two ``OR2x2``)
Existing cells rewired                     7, at 8 pins
Tie nets given a new load                  1
Nets routed again                          13, 4 of them new
Cells added, removed, moved and resized    0, 0, 0, 0
Masks changed                              M1, V1, M2, V2, M3, V3, M4
=========================================  ==============================================

The outline, pins and pin order, SRAM placement and floorplan are those
of release 1.1, and the base layers, V4 and the layers from M5 up are
those of the top's spare base. The scan chains are those of section 10.

13 Speed Grade of 1.2 GHz
=========================

Release 1.4 adds a speed grade of the engine for a core clock of 1.2 GHz
(833 ps). It is a new layout of both levels on the updated kit with the
function of release 1.3, so a host sees no difference and ``REVISION``
reads 0x0000_0002. The grade is a drop-in for the release 1.3 hand-off
design, as given in the following table.

===================================  ================================================
Item                                 1.2 GHz grade against release 1.3's hand-off
===================================  ================================================
Outline, tile sites, channels        equal (649.044 um by 238.680 um)
Top pins and pin order               equal, by ``scripts/floorplan_diff.py`` and the
                                     pin order files (``make fast-report``)
Tile pins, pin order, SRAMs          equal, no pin moved
Power grid and IR feed points        equal
Layers                               tile M1 to M6, top M1 to M7, M8 and M9 power
Port delays of the neighbours        equal and absolute: ``col_*`` 591 ps, ``line_*``
                                     410 ps, ``reg_*`` 2.0 ns, ``rst_n`` 454.5 ps
Core clock                           833 ps in ``func``; ``reg_clk`` and shift as
                                     before
IR share                             tile 0.8%, top 2.2%, 3% together
===================================  ================================================

A neighbour sees the same pins and the same external budgets, and only
the period changes. The column reader must meet its 591 ps at 833 ps,
and the write engine its 410 ps. The chip's reset net keeps its 454.5 ps
to ``rst_n``. The column pin registers are clocked 25 ps before
the mean arrival at ``SS`` on purpose, within the port skew limit of 5%
of the period, which a neighbour's own timing against the engine's
reference register need not know of.

The grade's views are built by ``make views`` under ``build/views/fast/``
in the same form as section 8: GDS with the tile merged, LEF, Liberty at
``SS``, ``TT`` and ``FF`` written one corner a session, the routed
netlist, SPEF, the stand-alone SDC of each mode and the pin order of
each level. The tile's LEF is the grade's own, with the same pins as
release 1.3's. The chip must take all views of one design together,
because the grade's tile views hold the grade's insertion delay, which
the grade's top was balanced against.

Power at ``TT`` with the workload is given in the following table (Run
032), beside release 1.3's hand-off design, whose layouts the same run
rebuilt unchanged. The SRAMs are taken at 3 mW each, so the figures are
estimates. The top's leakage share counts its own leakage and that of
its eight tiles.

==============================  ===============  ===============
Item                            Release 1.3      1.2 GHz grade
==============================  ===============  ===============
Tile                            30.40 mW         31.90 mW
Top with its eight tiles        262.3 mW         277.2 mW
Leakage share, tile             1.85%            1.83%
Leakage share, top with tiles   1.74%            1.71%
==============================  ===============  ===============

The grade's SLVT cells (2.9% of the tile's cells and 10.6% of the top's)
leave the leakage share as it was, and the power rises by 5% to 6% with
the clock rate of 9% more.
