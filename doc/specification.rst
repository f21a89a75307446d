.. ====================================================================
.. specification.rst
.. Plan of the engine with floorplan and clocking
.. ====================================================================

====================================
Thornbill-CPART Engine Specification
====================================

1 Design
========

Thornbill-CPART (``cpart``) is the hash partitioner of the analytics
accelerator. It takes database column pages on a 256-bit valid/ready
stream at the west edge and sends each data page whole to one of eight
identical tiles. Dictionary, flush and configuration beats go to all eight
tiles. A tile unpacks one value per cycle, looks a dictionary code up in
its own copy of the dictionary, hashes the key with CRC-32C to one of
``NUM_PARTITIONS`` partitions and appends a record of the code and its row
offset to that partition's bit string. Completed 64-bit words are written
to the tile's packing buffer, and full 64-byte lines leave the tile on a
512-bit port. The top merges the lines of the eight tiles onto one 512-bit
line stream at the east edge, tagged with tile and partition. A register
port on its own 250 MHz clock configures the engine.

The page, record, line and register formats, and everything else that can
be seen at the ports, are given in the Thornbill-CPART Interface
Description. This document is the plan of the implementation.

The main figures of the engine are listed in the following table.

=============================  ===============================================
Item                           Value
=============================  ===============================================
Core clock                     1.1 GHz (909 ps) at SS, 0.63 V, 100 C;
                               1.2 GHz (833 ps) in the speed grade of section 17
Throughput                     1 value per tile per cycle, 8 per cycle
Tiles                          8 instances of one hardened ``cpart_tile``
Partitions per tile            24 (``NUM_PARTITIONS``, 8 to 24 legal)
SRAMs                          32 of 256 x 64 bits, 4 per tile
Standard cells, plan           24,000 per tile, 16,000 in the top
Standard cells, synthesis      19,664 per tile (Run 006), 21,125 in the top
                               (Run 011)
Kit                            ASAP7, tiles on M1 to M6, top on M1 to M9
=============================  ===============================================

2 Levels and Names
==================

The engine is built in two levels. The tile is hardened once and placed
eight times, and the top holds the tiles and its own logic. The names in
the following table are used by the constraints, the flow and the sign-off
configurations.

=========================  ====================================================
Item                       Name
=========================  ====================================================
Top module and level       ``cpart``, ``design.json``, ``signoff/cpart.toml``
Tile module and level      ``cpart_tile``, ``designs/cpart_tile.json``,
                           ``signoff/cpart_tile.toml``
ECO configurations         ``signoff/cpart_tile_eco.toml``,
                           ``signoff/cpart_eco.toml``
Functional ECO             ``signoff/cpart_tile_fix.toml``,
configurations             ``signoff/cpart_fix.toml``
Spare base                 ``signoff/cpart_tile_spare.toml``,
configurations             ``signoff/cpart_spare.toml``
Metal-only ECO             ``signoff/cpart_metal.toml``
configuration
Tile instances             ``u_tile0`` to ``u_tile3`` (north row),
                           ``u_tile4`` to ``u_tile7`` (south row), each row
                           numbered west to east
Sizing parameter           ``NUM_PARTITIONS`` of ``cpart_tile``
Modes                      ``func``, ``shift``
Corners                    ``SS`` (setup), ``TT`` (power, IR drop, clock slew),
                           ``FF`` (hold)
SRAM macro and wrapper     ``fakeram_256x64`` in ``cpart_sram_256x64``
Clock gate wrapper         ``cpart_clock_gate`` around ``ICGx1_ASAP7_75t_L``
Synchronizer wrapper       ``cpart_sync``, instances ``u_sync_*``
=========================  ====================================================

The number of a tile instance is the ``line_tile`` tag of its lines.
``NUM_PARTITIONS`` is the parameter that moves the tile size most, with
throughput unchanged at any legal value. The size trials of Run 001 gave
15,488 cells at 8 partitions and 19,664 at 24, so no legal value reaches
the plan's 24,000, and 24 comes nearest. The RTL and the tile's outline
use 24 (Run 006). Partition indices are 5 bits wide on every port.

3 Clocks, Resets and Modes
==========================

3.1 Clocks
----------

Both clocks are defined at the top, and the tile has ``clk`` only. The
clocks in each mode are given in the following table.

===========  ============  ========  ========  ==============================
Clock        Port          func      shift     Domain
===========  ============  ========  ========  ==============================
Core         ``clk``       909 ps    10 ns     all logic but the register
                                               port front end
Register     ``reg_clk``   4.0 ns    10 ns     ``cpart_reg_port``,
                                               asynchronous to ``clk``
===========  ============  ========  ========  ==============================

Every clock in every mode has 27 ps of setup and 8 ps of hold uncertainty.
Cells and nets are derated by 5% early and late for on-chip variation. The
SRAM has a typical view only, so its instances are derated by a further
10%. The corners are listed in the following table.

========  =========  =======  ======  ==========================================
Corner    Process    Supply   Temp.   Use
========  =========  =======  ======  ==========================================
``SS``    slow       0.63 V   100 C   setup, maximum RC
``TT``    typical    0.70 V   25 C    power, static IR drop, clock slew
``FF``    fast       0.77 V   0 C     hold, minimum RC
========  =========  =======  ======  ==========================================

3.2 Resets
----------

Both resets are synchronous and active low. ``rst_n`` belongs to ``clk``
and ``reg_rst_n`` to ``reg_clk``. ``cpart_reset`` registers ``rst_n``
twice, and each tile registers the second stage once more. The reset of
each group of registers is given in the following table.

=================================  ==============================================
Reset                              Registers
=================================  ==============================================
``rst_n`` pin and both stages      ``col_ready``, top ``line_valid``, register
(``port_rst_n``)                   accesses on the ``clk`` side
Stage 2 (``core_rst_n``)           top logic, tile ``line_valid``, tile ``rst_n``
                                   ports
Stage 3 (tile reset flop)          tile logic
=================================  ==============================================

``col_ready`` and the top's ``line_valid`` are cleared at the first edge at
which ``rst_n`` is sampled low, and held low until the top's logic is out
of reset. Each tile clears its ``line_valid`` one edge before the rest of
the tile. No beat or line is therefore taken by logic in reset. Every
stage holds the reset for as many edges as ``rst_n`` is sampled low, and
``col_ready`` rises on the third edge after the last of them, when the
tiles leave reset. The minimum lengths of both resets, and what each does
alone and together, are given in section 5 of the Thornbill-CPART
Interface Description. After a core reset, dispatch discards beats until
a beat with ``col_first``, so the rest of an interrupted page never reaches
a tile without its descriptor. In release 1.2 the page flag of the column
input is also clear after the reset, so each of those beats sets
``STATUS.frame_error`` as well (section 13).

The core reset does not clear the ``clk`` side of the register port. A
request taken there waits while ``rst_n`` is low and is performed on the
reset register values afterwards, and an acknowledge already given is held
until the synchronized request falls. While ``reg_rst_n`` is low,
``reg_ack`` is low, and a new transfer starts only when the synchronized
acknowledge is low.

The dictionary and packing-buffer SRAMs are not cleared by reset. Their
contents are undefined until written, and the packing buffer's lines are
tracked by pointers and flags that are reset.

3.3 Modes
---------

In ``func``, ``scan_en`` is held at 0 by case analysis. In ``shift``,
``scan_en`` is held at 1 and both clocks run at 100 MHz.

4 Top-Level Ports
=================

The ports are grouped by interface in the following table. Port names
begin with the prefix of their interface, and the timing limits bind
budgets to these prefixes. Every port, its direction and its protocol are
given in section 1 of the Thornbill-CPART Interface Description.

===================  =====  =========  =====================================
Interface            Pins   Edge       Budget (``func``)
===================  =====  =========  =====================================
Column input         324    west       591 ps input and output delay
Line output          532    east       410 ps input and output delay
Register port        80     north      2.0 ns each way, on ``reg_clk``
Clocks, core reset   3      north      ``rst_n`` 50% of the period
Scan                 81     south      50% of the period
===================  =====  =========  =====================================

The clock and core reset pins enter over the channel between ``u_tile1``
and ``u_tile2``. Every input is driven by ``BUFx4_ASAP7_75t_R``, every
output has a 5 fF load, and budgets count from the mean clock arrival at
the port registers.

5 Top Pipeline
==============

5.1 Units
---------

The top's logic lies in the spine between the two rows of tiles, and data
flows from west to east. The units are listed in the following table.

======================  ===========================  ====================================
Unit                    Module                       Function
======================  ===========================  ====================================
Column input            ``cpart_col_in``             input registers at the west pins,
                                                     registered ``col_ready``, two-entry
                                                     skid buffer
Dispatch                ``cpart_dispatch``           descriptor decode, tile choice,
                                                     credit counters, broadcast beats,
                                                     configuration beats
Spine stage             ``cpart_spine_stage``        two register stages of the page bus
Merge stage             ``cpart_merge_stage``        one per tile column, weighted
                                                     arbitration, two-entry buffer
Line output             ``cpart_line_out``           output registers at the east pins,
                                                     one spare entry
Registers               ``cpart_regs``               configuration, status and counters
Register port           ``cpart_reg_port``           four-phase handshake on ``reg_clk``
Reset                   ``cpart_reset``              reset stages to the tiles and the
                                                     register port
======================  ===========================  ====================================

5.2 Dispatch and Credits
------------------------

Dispatch sends a data page to a tile whose FIFO has room for the whole
page, taking tiles in round-robin order, and waits while none has. It
keeps one credit counter per tile, set to 10 by reset. A beat sent to a
tile costs one credit, and the tile returns one credit (``page_credit``)
for every beat that it pops. A data page of ``B`` expected beats starts
only when its tile has ``min(B, 10)`` credits, and each later beat of the
page waits for a credit. Dispatch spends a credit for every beat that it
sends, whatever the descriptor says, so a page whose count disagrees with
its beats cannot overrun a FIFO. No ready signal crosses the spine.

Dictionary load and flush beats are written into all eight FIFOs in the
same cycle, so they stay in stream order behind the earlier pages of every
tile. A broadcast beat needs and costs a credit in every tile. Tiles 2, 3,
6 and 7 receive it one cycle after tiles 0, 1, 4 and 5, because of the
second spine stage.

Writes of ``CONFIG`` and ``SEED`` go to shadow registers in
``cpart_regs``. Dispatch sends them as a configuration beat to every tile
ahead of the first data page that it decodes after the write, so every
tile applies them at the same stream position. On the page bus a
configuration beat has both flags set, descriptor kind 7, the seed in
``page_data[31:0]``, ``code_bits`` in ``page_data[37:32]`` and
``row_bits`` in ``page_data[45:40]``. Pages of kinds 4 to 7 on the column
port are reserved. Dispatch accepts and drops them and sets
``kind_error``, so kind 7 reaches a tile only from dispatch. From release
1.3 on, the configuration beat goes ahead of the first page of kind 0 to
3 instead (section 15).

5.3 Page Bus
------------

The page bus carries one beat per cycle, with 256 bits of data, 64 bits of
descriptor, both flags and one valid for each tile (330 wires). It has two
stages of ``cpart_spine_stage``. The first stands between tile columns 0
and 1 and feeds tiles 0, 1, 4 and 5. The second stands between columns 2
and 3 and feeds tiles 2, 3, 6 and 7. The bus therefore only runs east.

5.4 Line Merge
--------------

The four merge stages form a chain from the west tile column to the line
output. Each stage takes lines from its upstream neighbour and from its
north and south tile, and holds two lines. A ring of slots gives the
upstream input two turns for every tile column behind it and each of the
stage's own tiles one turn, so that no tile starves. An input without a
line gives its turn to the next one. The readies of a stage are
registered grants, given for the next cycle to an input that is expected
to hold a line then, and the upstream stage reports whether it will have
another line after the current one. Each stage passes one line per cycle.

``cpart_line_out`` drives the ``line_*`` pins from registers. The
unregistered ``line_ready`` reaches the output register only through the
enable of its clock gate, never through its data pins, so a line is
neither lost nor sent twice. The ready towards the last merge stage is
registered, and a spare entry beside the output register takes the line
that the last stage sends while the output is stalled.

5.5 Register Port
-----------------

``cpart_reg_port`` runs the four-phase handshake on ``reg_clk``. At the
start of a transfer it captures the write flag, word address and write
data in ``reg_clk`` and raises its request register, which reaches
``clk`` through a two-flop ``cpart_sync``. The ``clk`` side takes the
captured fields under the synchronized request, performs the access in
``cpart_regs`` and holds the read data and its acknowledge. The
acknowledge returns through a second ``cpart_sync``, and ``reg_rdata`` is
loaded from the held read data as ``reg_ack`` rises. The four crossings
(request, fields, acknowledge and read data) are qualified by the
handshake, and each has a maximum delay of one core period.

6 Tile Pipeline
===============

6.1 Stages
----------

A tile takes one value per cycle. Its units are listed in the following
table with the register stages that a value passes in each.

=================  ======================  ======  ====================================
Unit               Module                  Stages  Work
=================  ======================  ======  ====================================
FIFO               ``cpart_tile_fifo``     0       10 beats of 256 bits with descriptor
                                                   flags, taken straight from the pins,
                                                   credit return
Unpack             ``cpart_unpack``        2       page walker, pick and align of one
                                                   value per cycle at any width from the
                                                   current beat and the first word of
                                                   the next, row counter, length check
Dictionary         ``cpart_dict``          2       SRAM read of even or odd index, read
                                                   data registered beside the macro,
                                                   load of two entries a cycle
Hash               ``cpart_hash``          2       CRC-32C of the 64-bit key from the
                                                   seed, partition
                                                   ``(hash x NUM_PARTITIONS) >> 32``
Record             ``cpart_record``        1       code and row offset, 1 to 48 bits
Packer             ``cpart_pack``          3       skid FIFO, read-ahead, update
Packing buffer     ``cpart_pbuf``          1       write register per SRAM, landed
                                                   lines, line reads
Line out           ``cpart_tile_out``      1       512-bit line register in two halves,
                                                   partition and bit count
=================  ======================  ======  ====================================

The packer's skid FIFO counts as one stage when it is empty. Every stage
of the front, from the unpacker to the record register, holds on
``pack_stall`` (section 6.3).

The key of a dictionary page is its 64-bit entry, and the key of a plain
page is the value, zero-extended. A dictionary code at or above the loaded
dictionary size raises the ``code_error`` pulse, and its record is dropped.
A page ends on the beat with its last flag. Values past the count are
dropped, values that the count promises past that beat are not produced,
and either raises ``length_error``.

6.2 Tile Ports
--------------

Every output of the tile is driven by a register. ``page_data`` goes
straight into the FIFO entries, and the other page inputs pass only the
FIFO's write control and head select before a register. ``line_ready`` is
used in the cycle in which it arrives, and ``rst_n`` is registered once
and also clears ``line_valid`` directly. The ports are given in the
following table.

====================  =====  =====  ==============================================
Port                  Dir    Width  Function
====================  =====  =====  ==============================================
``clk``               in     1      core clock
``rst_n``             in     1      stage 2 reset from the top
``scan_en``           in     1      scan shift enable
``scan_in``           in     4      scan chain inputs
``scan_out``          out    4      scan chain outputs
``page_valid``        in     1      a beat for this tile
``page_first``        in     1      first beat of a page
``page_last``         in     1      last beat of a page
``page_desc``         in     64     descriptor, kind 7 for a configuration beat
``page_data``         in     256    beat data
``page_credit``       out    1      one pulse for each beat popped
``line_valid``        out    1      line valid
``line_ready``        in     1      from a merge stage register; a line transfers
                                    at an edge where ``line_valid`` and
                                    ``line_ready`` are both high, ``line_ready``
                                    may be high in any cycle, and the line and
                                    its tags stay steady until it transfers
``line_part``         out    5      partition of the line
``line_bits``         out    10     valid bits of the line
``line_data``         out    512    line data
``code_error``        out    1      one-cycle pulse, code out of range
``length_error``      out    1      one-cycle pulse, page length mismatch
====================  =====  =====  ==============================================

The tile's ``rst_n`` must be low for at least 16 edges, which the core
reset gives it. A page beat may be sampled from the edge after the first
edge at which ``rst_n`` is sampled high. After reset the tile uses
``code_bits`` 16, ``row_bits`` 16 and the seed 0xFFFF_FFFF until a
configuration beat arrives.

6.3 Packer
----------

Records enter the packer through a skid FIFO of four entries. The packer
raises the registered ``pack_stall`` when the FIFO will hold three records
or more after the next edge. Every stage of the front holds on the stall,
and the record register clears its valid on a stalled edge, so exactly one
record reaches the packer after the stall rises.

The packer keeps a 10-bit position and a 64-bit residual for each
partition. The position holds the line (bit 9), the word within the line
(bits 8 to 6) and the bit cursor (bits 5 to 0). It works in two stages:

1. The read-ahead stage reads the partition's state, or takes it from the
   update stage through the bypass when that stage holds the same
   partition. It adds the record width to the cursor and shifts the record
   by the cursor into a 111-bit field.
2. The update stage merges the low 64 bits of the shifted record into the
   residual and writes the new state. When the record completes a word,
   the merged word goes to the packing buffer and the high bits become the
   new residual.

The loop closes through the bypass. The new residual (the merge and the
select on a completed word) returns from the update registers through the
bypass multiplexer into the update registers, and the next position,
computed in the read-ahead stage, returns the same way into the cursor
add. The shift starts from the bypass multiplexer, whose inputs are all
registers, and lies in the read-ahead stage beside the cursor add.
Residuals have no reset, and a residual is read as zero while its cursor
is zero. A record completes at most one word.

The read-ahead stage holds a record that would complete a word in a line
that is still filled and unread, until the packing buffer frees that
line. Words are therefore never written into a line that has not been
read, whatever the state of ``line_ready``.

A flush walks through the partitions from 0 to ``NUM_PARTITIONS - 1``, one
per cycle. Each step writes the partition's partial word, if its cursor is
not zero, queues the partition's current line as its closing line with
``line_bits`` from 0 to 511 and moves the partition to its other line. A
step waits like a record while its line is unread. A flush therefore holds
each tile's packer for at least ``NUM_PARTITIONS`` cycles, and the closing
lines mark the end of the flush in every partition's stream.

6.4 Packing Buffer
------------------

Each partition owns 16 words of the packing buffer, as two lines of eight
words. Even words are held in one SRAM and odd words in the other. Each
SRAM has one write register. Writes take their SRAM in the cycle after the
packer produces the word, and line reads use the cycles in which the SRAM
has no write. Since the packer produces at most one word a cycle, a word
always leaves its register in the next cycle, and one register per SRAM is
the whole write queue.

A filled line enters a FIFO of landed lines at the edge that writes its
last word, so a read never overtakes a word still in a write register.
That FIFO has ``2 x NUM_PARTITIONS`` entries, one for every line of the
buffer, so it absorbs the burst in which every partition fills a line in
step. Four lines at a time move from it to a read list. Each SRAM reads
its four words of the lines in the list in its idle cycles, and the words
are held in registers beside the macro. A line's slots are freed, and the
packer may write them again, once both SRAMs have issued their last read
of it.

``cpart_tile_out`` loads the even and odd halves of a line separately and
raises ``line_valid`` when both are present. Word ``k`` of the line is
``line_data[64k+63:64k]``.

With 48-bit records the packer completes 0.75 words per cycle. Each SRAM
then sees 0.375 writes and, for 0.094 lines per cycle of four reads each,
0.375 reads per cycle, 0.75 accesses per cycle in all.

7 Memories
==========

Each tile holds four SRAMs and the top holds none. The instances are
listed in the following table.

=========================  =========  ===========================================
Instance                   Words      Use
=========================  =========  ===========================================
``u_dict/u_ram_even``      256 x 64   dictionary entries of even index
``u_dict/u_ram_odd``       256 x 64   dictionary entries of odd index
``u_pbuf/u_ram_even``      256 x 64   packed words of even word index
``u_pbuf/u_ram_odd``       256 x 64   packed words of odd word index
=========================  =========  ===========================================

The macro is ``fakeram_256x64``, 16.72 um by 42.00 um, with every pin on
one long edge on M4. Inside the wrapper it is the instance ``u_macro``.
Its read data appears in the cycle after a cycle with ``ce_in`` high and is
used only in that cycle, because the model drives unknown values on
``rd_out`` in other cycles. The macro's timing is given in the following
table, from its typical view.

===================  ==========  ===========  ================
Arc                  Typical     Derated 10%  Use
===================  ==========  ===========  ================
Clock to ``rd_out``  218 ps      240 ps       read data
Input setup          50 ps       55 ps        address, data
===================  ==========  ===========  ================

8 Timing Budgets
================

8.1 Port and Boundary Budgets
-----------------------------

The slow corner binds. The following table gives the time left inside
the engine for each port path after the external budget and 27 ps of
uncertainty. On-chip variation of 5% comes off these figures in addition.

=====================================  ========================  ========
Path                                   Derivation                Budget
=====================================  ========================  ========
``col_*`` pins to input registers      909 - 591 - 27            291 ps
``col_ready`` register to pin          909 - 591 - 27            291 ps
``line_ready`` pin to output clock     909 - 410 - 27            472 ps
gate enable
Output registers to ``line_*`` pins    909 - 410 - 27            472 ps
``reg_*`` pins, on ``reg_clk``         4000 - 2000 - 27          1973 ps
``rst_n`` to port registers            909 x 0.5 - 27            427 ps
Tile input pin to tile register        909 x 0.4 - 27            337 ps
Top register to tile input pin         909 x 0.6                 545 ps
=====================================  ========================  ========

The raw ``rst_n`` pin also clears ``col_ready``, ``line_valid`` and the
register accesses, so those paths share its 427 ps. Run 002 found the path
through the access qualifier into the counters of ``cpart_regs`` 100 ps
short with wires estimated by fan-out.

The column input budget is the tightest. It leaves a third of the cycle
to capture 256 bits at the west pins, so the input registers are placed
in a column beside the pins, and the data only fans out towards the
eight tiles from there. ``line_ready`` is not registered at the pin (see
section 5.4). It drives the enable of the clock gate of the output
register, which is placed beside the east pins.

The tile boundary is registered on both sides. The tile takes 40% of the
period and the top 60%, because the top's side includes the wire from a
spine stage or a merge stage to the tile's pin. The tile's constraints
therefore set 545 ps of input and output delay on its signal ports.

8.2 Internal Paths
------------------

The internal paths that the plan must hold within one cycle are given in
the following table.

==============================  ======================================================
Path                            Plan
==============================  ======================================================
Input registers to tile FIFOs   hops of at most about 300 um, through the two
                                spine stages
SRAM read data                  240 ps derated clock to output, to a register
                                beside the macro, leaving 642 ps (909 - 240 - 27)
                                for the wire and the register's setup
Packer update loop              about 700 ps at ``SS`` in LVT against 882 ps
                                (909 - 27), leaving 182 ps for on-chip variation
                                (about 35 ps) and the kit update (section 12).
                                One select bit steers all 64 residual bits, which
                                makes it the worst path by fan-out at some
                                partition counts (Run 001)
Tile lines to ``line_data``     one merge stage per tile column, about 150 um
                                a hop
``clk`` to ``reg_clk``          two-flop synchronizers, a maximum delay of one
                                core period on each crossing
==============================  ======================================================

Placed timing at ``SS``, with scan flops, clock gates, on-chip variation
and uncertainty, must be within about 5% of the period before routing
starts. The frozen layout keeps slack on wire-dominated paths to absorb the
capacitance rise of the kit update.

8.3 Credit Round Trip and Throughput
------------------------------------

The credit round trip runs from the edge at which a tile pops a beat,
which is also the edge at which its ``page_credit`` register rises, to the
edge at which the next beat is written into that tile's FIFO. Credits
travel west through the same spine stages as the page bus travels east.
The steps are given in the following table.

=====  ====================================  ====================================
Edge   Tiles 2, 3, 6 and 7                   Tiles 0, 1, 4 and 5
=====  ====================================  ====================================
0      pop, ``page_credit`` rises            pop, ``page_credit`` rises
1      east spine stage registers the        west spine stage registers the
       credit                                credit
2      west spine stage registers the        dispatch counts the credit and
       credit                                registers the beat on the page bus
3      dispatch counts the credit and        west spine stage
       registers the beat on the page bus
4      west spine stage                      beat written into the tile's FIFO
5      east spine stage
6      beat written into the tile's FIFO
=====  ====================================  ====================================

The round trip is therefore 6 cycles for the east tiles and 4 for the
west tiles.

The FIFO depth follows from the hardest full-rate case, 8-beat pages of
32-bit values with every tile busy. A page then holds 64 values, or 64
cycles of work for one tile, and the eight tiles together take one beat
per cycle, the full rate of the column port. With a FIFO of 8 beats, the
next page can be sent only after the tile's last pop, and the tile idles
for the round trip of 4 to 6 cycles once a page. That gives at best
8 x 64 / (64 + 4) = 7.53 values per cycle, below the specification's 7.6.

With a 10-beat FIFO, dispatch has the 8 credits for the next page once the
tile has popped six beats of the current page, while two beats (16
cycles) of work remain. The next beat arrives within 6 cycles, so the tile
does not wait, and the steady rate is 8 values per cycle. Narrower values
give more cycles of work per beat and more margin. A data page longer than
10 beats is legal, but it waits for an empty tile and holds the column
stream while that tile drains, so full throughput is given for data pages
of 1 to 8 beats only.

8.4 Packing-Buffer Bursts
-------------------------

When the keys rotate through the partitions in step, all partitions
complete their words and lines in the same few cycles. With one shared
write queue, 48-bit records rotating through partitions 0 to 15 would
give only 0.89 values per cycle per tile (7.1 for the engine). Writes
therefore go ahead of line reads in each SRAM, and the burst of filled
lines waits in the FIFO of landed lines, which holds every line of the
buffer (section 6.4).

9 Floorplan
===========

The plan sized both levels from cell estimates. The tile's outline was
set from its first synthesis at 24 partitions (Run 006) and is frozen
with the RTL. The top's die outline is derived from the tile's outline,
the channels between the tiles, the spine and the edge columns
(section 9.2), and the top's layout computes it the same way from the
tile's abstract.

9.1 Tile
--------

The tile's area is set by its cells and SRAMs at 53% starting
utilization. The plan took 24,000 cells at a mean of about 0.143 um2 (a
quarter of them scan flops of 0.36 um2, the rest gates of about 0.07 um2).
The synthesis at 24 partitions gave 19,664 cells, with 8,787 registers,
and their area after the flops are swapped for scan flops sets the
outline. The arithmetic is given in the following table, with the
scan-flop area of 0.073 um2 a flop taken from the netlist of Run 004.

=====================  ===============================  ============================
Item                   Plan estimate                    Synthesis at 24 partitions
=====================  ===============================  ============================
Standard cells         24,000 x 0.143 = 3,432 um2       4,049 um2 with scan flops
                                                        (3,408 um2 as synthesized)
SRAMs                  4 x 16.72 x 42.00 = 2,809 um2    2,809 um2
Taps                   not counted                      52 um2
Core at 53%            6,241 / 0.53 = 11,776 um2        6,910 / 0.53 = 13,038 um2
Core at about 1.6:1    137 x 86 um                      143.75 x 90.72 um (2,662
                                                        sites by 336 rows)
=====================  ===============================  ============================

The die is 145.91 um by 93.96 um. The core is inset by 2.16 um on the
south edge, to leave room for the escapes of the pins, and by 1.08 um on
the others. With a row count that is a multiple of 8 the core's north
edge lies on the 0.048 um M4 grid, so the SRAMs, flush with it, have every
pin on an M4 track. A site count of 6 modulo 8 keeps the tile's width
plus the top's 10.044 um channel on the same grid, so the pins of every
copy stay on track.

The pins are on the south edge, the spine edge, on M5. The page bus
inputs, ``page_credit``, the error pulses, the reset and the scan pins
(336 in all) are in the west half, and the 529 line pins in the east half,
following the spine's flow from west to east. Each half spans about 71 um,
so the west pins take one M5 track in four (0.192 um) and the east pins
one in two (0.096 um). The clock pin is at the middle of the edge.

The SRAMs stand on the north edge, the dictionary pair in the west half
above the unpack and hash logic, and the packing pair in the east half
above the packer. Each pair faces its pins into a shared logic channel of
20 um, so a pair is 16.72 + 20 + 16.72 = 53.4 um wide and the two pairs
take 107 um of the 144 um core width. A 2 um keep-out around each SRAM
leaves its pin front free for hold buffers and M4 escapes. The 48 um below
the SRAMs hold the rows of logic. The tile routes signals on M2 to M6, and
its supply pins are on M6.

9.2 Top
-------

The north row of tiles is placed in R0 and the south row in MX, so one
abstract serves all eight instances with their pins facing the spine.
Tiles in a row stand 10 um apart, within the 12 um allowed for a plain
channel.

The spine's height is set by its widest cross-section, which is given in
the following table.

=============================================  =======
Wires running east to west                     Count
=============================================  =======
Page bus (data, descriptor, flags, valids)     330
Merge chain (data, tile, partition, bits,      532
valid, ready)
Credits, error pulses, configuration, status   about 40
Total                                          about 900
=============================================  =======

The horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch) give 36.5
tracks per um together, of which about 26 per um are usable for signals
after the power straps and via blockage. A 50 um spine gives about 1,300
usable tracks, so the 900 wires take about 70% of them. The remainder is
left for the wiring of the spine's own logic and for the connections to
the tiles. The bus never folds back over itself, because both spine
stages send it east. The top's own logic synthesized to 21,014 cells and
3,243 um2 (Run 002: Top Synthesis), about a ninth of the spine's area, so
the spine's height is set by its wires, not its cells.

The die outline follows from the tile's outline (145.908 um by
93.960 um), the three channels of 10.044 um in each row, the spine of
50.22 um and the two edge columns, as given in the following table. The
plan's figures rest on its tile estimate. The RTL-freeze figures are
those of the top's final layout (Runs 008 and 013), whose die area is
``( 0 0 ) ( 649044 238680 )`` in its DEF.

==========  ==================================================  ===========  ==============
Dimension   Arithmetic                                          Plan         At RTL freeze
==========  ==================================================  ===========  ==============
Width       west column 15.12 + 4 x 145.908 + 3 x 10.044        613 um       649.044 um
            + east column 20.16
Height      margin 0.27 + 93.96 + spine 50.22 + 93.96           222 um       238.680 um
            + margin 0.27
Area                                                            0.136 mm2    0.1549 mm2
==========  ==================================================  ===========  ==============

The tiles stand on the core's edge, 0.27 um (one row) inside the die, so
that the grid's straps and vias stay inside the die. The north row sits
at y = 144.45 um in R0 and the south row at y = 0.27 um in MX, and the
tiles' west edges are at x = 15.12, 171.072, 327.024 and 482.976 um. The
channel of 10.044 um keeps each tile's west edge, and so its pins, on
the 0.048 um M5 grid.

The 15.12 um column at the west edge holds the column input registers, and
the 20.16 um column at the east edge holds the line output registers. The
top routes signals on M1 to M7, and M8 and M9 carry only power. The clock
pins enter over the middle channel of the north row, so the clock root
lies at the middle of the spine.

10 Power
========

The grid of each level is given in the following table.

=========  ================================================================
Level      Grid
=========  ================================================================
Tile       rails on M1 and M2, M5 and M6 straps at a 5.4 um pitch, M5 straps
           at a 2.7 um pitch over the SRAMs joined to their M4 supply bars,
           the M6 straps as supply pins
Top        M7 straps at a 10 um pitch for each rail over the tiles, joined to
           the tiles' M6, and a mesh on M8 and M9
=========  ================================================================

Each SRAM is taken at 3 mW, 12 mW in a tile. The static IR drop limit of
3% per rail is shared out because the drops of the two levels add. The
tile takes 1.0% (7 mV at 0.70 V) and the top 2.0% (14 mV).

The chip feeds each rail at M9 points on a 50 um pitch, and these points
are the sources of the top's IR analysis. The top counts each tile
instance at the power of the tile's own run. The tile's run takes its
sources where the top's M7 straps cross the tile's M6 straps, and not along
the whole M6 pin, so the drop along M6 between straps is counted in the
tile's share.

11 Scan and Clock Gating
========================

Every flop is a scan flop. Every register group with an enable is clock
gated through ``cpart_clock_gate``, whose test enable is ``scan_en``. A
gated group with a synchronous reset is clocked while its local reset is
active, because its reset would otherwise be lost. Groups without a reset
(FIFO data, residuals, line registers) are gated by their enable alone.

ASAP7's scan flop has only a QN output, so the chains invert. No chain
ends on the first stage of a synchronizer. The chains are given in the
following table.

=====================  ==============  ==============================
Chains                 Scan bits       Clock
=====================  ==============  ==============================
Tile ``t`` (0 to 7)    ``4t+3:4t``     ``clk``
Top                    ``38:32``       ``clk``
Top register port      ``39``          ``reg_clk``
=====================  ==============  ==============================

The RTL ties the top's own ``scan_out`` bits to 0 and passes the tiles'
through. The chains are stitched in the layout, first by location after
the first placement and again in the order of the clock tree's leaves
once the tree is built, so that consecutive flops of a chain share a
clock buffer and their shift paths need no hold buffers. Each clock's
chains keep equal lengths.

12 Kit Update ECO
=================

After RTL freeze the kit update bans every xp33 cell and the ``XOR2xp5``
and ``XNOR2xp5`` cells in every Vt. It also raises wire capacitance per
unit length by 12% on M1 to M3 and by 8% on M4 to M7, with resistance
unchanged. A script derives the banned list from the installed Liberty
files, and a scaled copy of the layer RC and of the extraction rules, into
``build/`` when the design is built.

The derivation is given in the following table (Run 003: Kit Update
Derivation).

============================  ================================================
Item                          Result
============================  ================================================
Banned masters                128, 32 in each of LVT, RVT, SLVT and the SRAM
                              flavour
Mapped to one legal cell      56, same Liberty function
Mapped to two legal cells     72, the 18 functions that exist only as xp33
Layer capacitance             x 1.12 on M1 to M3, x 1.08 on M4 to M7
Resistance                    unchanged
============================  ================================================

The frozen design is synthesized with the installed kit's cells, the xp33
and xp5 sizes included, so the ECO has many instances to replace: 6,989
in the tile (40% of its cells, Run 001) and 10,339 in the top (49%, Run
002). Most banned cells have only wider legal sizes, so a swap in place
cannot remove them. The ECO is a scripted stage
on each frozen routed database, which proceeds as follows:

1. Every banned master is mapped through a table, derived by script from
   the Liberty functions, to one legal cell or to two legal cells.
2. The changed cells are legalized incrementally inside the frozen
   outline.
3. Timing is repaired with the new RC.
4. The touched nets are rerouted.
5. The result is proved equal to the frozen netlist.

The frozen tile keeps placement headroom for the growth, and its timing
with the new RC is reported from the first placement on. The frozen RTL
and scripts stay as they are, and any RTL or test change for the ECO is a
patch applied to a copy. Each ECO sign-off configuration has the limits
of its level and a ``[frozen]`` table with the tile's outline, pins and
SRAM placement, and the top's floorplan. A project script checks that no
banned instance is left at either level.

13 Functional ECO
=================

Release 1.2 changes three behaviours that a host finds weak and adds a
``REVISION`` register. It is made as a functional ECO on the routed
databases of the kit update ECO of release 1.1 (section 12), which are the
production layouts. The frozen design and the kit update ECO stay as
released, with their RTL, scripts and final DEFs unchanged. The RTL change
is ``eco/rtl.patch``, which make applies to a copy of ``rtl/`` in
``build/fix/``, and the model and testbench changes that test the new
behaviour are ``eco/tb.patch``, applied to a copy of ``tb/`` beside it.

13.1 Changes
------------

The changes are given in the following table. What a host sees of each is
given in sections 1.1, 2.3, 4 and 7 of the Thornbill-CPART Interface
Description.

=======================  ======================  ==============================  ================================
Change                   Level and unit          Release 1.1                     Release 1.2
=======================  ======================  ==============================  ================================
Dictionary size after a  tile, ``cpart_unpack``  ``min(512, first + count)``,    ``min(512, first + n)``, with
load page that ends                              taken at the page's first       ``n`` the entries that the page
early                                            beat                            carried, taken once it ends
``PAGE_COUNT``           top, ``cpart_col_in``   every accepted beat with        the accepted beats that start a
                         and ``cpart_regs``      ``col_first``                   page
Beat without             top, ``cpart_col_in``   accepted and discarded          accepted and discarded, and sets
``col_first`` outside a  and ``cpart_regs``                                      ``STATUS.frame_error`` (bit 4,
page                                                                             RW1C)
``REVISION`` at 0x01C    top, ``cpart_regs``     not listed, reads 0             read only, reads 0x0000_0001
=======================  ======================  ==============================  ================================

The column input keeps a page flag (``in_page_q``), which an accepted beat
with ``col_first`` sets and an accepted beat with ``col_last`` clears. The
flag takes each beat one cycle late from the pin register, so that it
stays off the pin paths, and the flag as the previous beat left it is
rebuilt from it for the beat at the pins. ``page_event`` now marks only a
beat that starts a page, and the new ``stray_beat`` pulse sets
``frame_error_q`` in ``cpart_regs``. ``REVISION`` is a constant of the read
multiplexer and needs no register.

In the tile, the size register ``item_dict_size`` is still loaded from the
descriptor at a load page's first beat. It is loaded again from the
walker's index, which is ``min(512, first + n)``, when the page ends with
entries still to come. The new register ``load_end_q`` marks the pop of
the page's last beat, and the size takes effect from it rather than from
the first beat. The enable of the clock gate ``u_item_size_gate`` gains
the second load.

13.2 Method
-----------

The ECO is a scripted stage on each level's kit update database. The tile
goes first, and the top reads the views of the new tile, whose abstract
and pin order must equal the kit update tile's byte for byte. The stage
proceeds as follows:

1. The patched RTL is synthesized with the frozen synthesis script and
   constraints, the top with the views of the tile's functional ECO. This
   netlist is the reference of the ECO.
2. ``scripts/fix_patch.py`` simulates the reference and the kit update
   ECO's final DEF with the same 65,536 random patterns, taken by name at
   every input port, register output and macro output. The compare points
   are the data inputs of registers, the enables of clock gates, the
   inputs of macros and the output ports other than ``scan_out``. A point
   whose values differ is changed, and so is every point of a register
   that the layout lacks, which is a new register. The script stops if a
   register would be removed, if the clock gates differ, or if a register
   changes its clock gate.
3. The fan-in cone of each changed point is copied from the reference back
   to the registers, ports and macros that launch it. A net of the layout
   that carries the same values as a net of the cone is reused, provided
   no net of its own cone is nearly constant under the patterns. Otherwise
   the reference's cell is copied. The changed points are then connected
   to the copied cones.
4. Cells of the layout that lose their last load to these connections are
   removed, and so on back through their fan-in. Cells that had no load
   before the ECO stay.
5. Each new register becomes the scan twin of its synthesized flop
   (``SDFHx1_ASAP7_75t_L`` for ``DFFHQNx1_ASAP7_75t_L``). It hangs on the
   existing leaf net of its clock gate, or of its clock port, nearest to
   it, and is linked into the chain ahead of the nearest scan flop on that
   leaf, taking that flop's scan input and scan enable.
6. ``flow/fix/fix_eco.tcl`` removes the fillers and applies the patch to a
   copy of the kit update database. Synthesis maps to the full kit, so
   every banned master among the copied cells is mapped through the kit
   update's cell map (section 12). New cells start at the mean position of
   the cells that they connect to and are legalized into free sites near
   them, with every cell of the start database locked where it stands.
7. Timing is repaired on the start database's wires, extracted with the
   kit update's rules. Only the touched cones are free. They hold the
   cells and nets from each connected pin back to the registers, ports and
   macros that launch it, and the changed nets. Every other cell and net
   is held. Setup is repaired with a margin of 5 ps at ``SS``. The top's
   repair also keeps 15% of slew and 10% of capacitance in hand, because
   sign-off read the slew of a few long port nets up to 9% above the
   flow's extraction.
8. Nets whose pins changed, and the nets of new or moved cells, lose their
   wires and are routed again. Every other wire of the start database
   stays.
9. The fillers are placed again. The stage fails if a banned instance is
   left, or if a new cell other than a new register lacks the prefix
   below. The stock finishing steps then write the final database, the
   netlist, the SPEF with the kit update's rules and the GDS.

The ECO's combinational cells and the buffers of its repair carry the
prefix ``fix12_``, which matches no cell of the kit update databases.
``scripts/fix_patch.py`` and ``scripts/fix_frozen.py`` stop if it does.
New registers keep the names that the patched synthesis gives them (for
example ``u_unpack.load_end_q$_SDFF_PP0_``), so that the equivalence proof
pairs them with the reference by name and the ``[frozen]`` table can tell
them from cells of the start database.

The new and changed registers are given in the following table, from the
patch reports of Run 024. ``read_hold_q`` holds the read data on the
``clk`` side of the register port, and its bits 0 and 4 carry
``REVISION`` and ``STATUS`` bit 4.

=====  ==================================  ================================================
Level  New registers                       Changed next state or gate enable
=====  ==================================  ================================================
Tile   ``u_unpack.load_end_q``             ``u_unpack.item_dict_size[9:0]``,
                                           ``u_unpack.item_size``, the enable of
                                           ``u_unpack.u_item_size_gate``
Top    ``u_col_in.in_page_q``,             ``u_col_in.page_event``,
       ``u_regs.frame_error_q``            ``u_reg_port.read_hold_q[0]`` and ``[4]``
=====  ==================================  ================================================

The ECO places new cells and removes others, so it changes the base layers
as well as the metal layers. It is an all-layer ECO, and the GDS of both
levels changes whole. No banned cell of the kit update is used.

13.3 Proof
----------

The tile's ECO netlist is proved equivalent to the patched RTL by the
equivalence checker, with ``scan_out`` left out and ``scan_en`` held at
0. The same proof against the unpatched RTL must fail, which shows that it
sees the change. The top's ECO netlist is proved equivalent to the patched
synthesis, register by register, with the tiles compared at their pins.
Both proofs against the patched design passed (Run 024).

Each level has its own sign-off configuration, ``signoff/cpart_tile_fix.toml``
and ``signoff/cpart_fix.toml``. Each includes its level's locked limits,
reads the patched RTL and testbench from ``build/fix/`` through
``designs/cpart_tile_fix.json`` and ``designs/cpart_fix.json``, and takes
the kit update's extraction rules at every corner. Its ``[frozen]`` table
(``signoff/cpart_tile_fix_frozen.toml``, ``signoff/cpart_fix_frozen.toml``)
starts from the kit update ECO's final DEF and keeps ports, pins, pin
order, outline and placement. It excepts only the start cells that the
ECO removed, and any that its repair resized and moved. Cells resized in
place, the ECO's own cells and the fillers are no change to the
placement check. ``scripts/fix_frozen.py`` writes the table from the start
and final DEFs, and make fails when the committed copy differs from the
built one. The script stops if a start cell other than a filler or a cell
of the patch is removed or moved, or if a new cell other than a new
register lacks the prefix.

13.4 Cells Added, Removed and Resized
-------------------------------------

The figures of the ECO at each level are given in the following table
(Run 024). They come from the patch report, the report of the ``[frozen]``
table and the log of each level's ECO stage, and count logic cells only,
since the fillers are removed and placed again.

=========================================  ====================  ========================
Item                                       Tile                  Top
=========================================  ====================  ========================
Compare points                             9,899                 11,237
Changed compare points                     13                    5
New registers                              1                     2
Cells copied from the patched synthesis    78                    29
Nets of the layout reused                  67                    33
Banned cells among the copied cells        57                    22
Swapped in place, rebuilt as two cells     55, 2                 20, 2
Buffers added by repair                    2 (hold)              16 (9 slew and
                                                                 capacitance, 6 setup,
                                                                 1 hold)
Cells added in all                         83                    49
Cells removed                              32                    15
Start cells resized by repair              10                    3
Start cells moved                          0                     0
Nets routed again                          179                   102
``[frozen]`` exceptions                    32                    15
Worst setup slack, before and after        6.00 and 5.73 ps      5.69 and 5.69 ps
Worst hold slack, before and after         11.17 and 11.17 ps    9.20 and 9.20 ps
=========================================  ====================  ========================

The slacks are the ECO stage's own, on the start database's extracted
wires with estimates for the changed nets. Before repair the copied cones
of the tile missed setup by 170.7 ps at ``item_dict_size[3]``, and 23
resizes closed them, 17 of them to another threshold voltage. The top's
three setup misses, at most 9.5 ps, took 6 buffers and 6 resizes. The
top's removed cells include four hold buffers and three buffers of the kit
update's repair that stood in the old logic. On the extracted final
layout, the tile's stage report gives 5.8 ps of setup and 11.2 ps of hold
slack with 25,235 standard cells. The top's final report gives a worst
negative slack of 0 for setup and hold, and no cell count.

14 Spare Cells
==============

Release 1.3 prepares the hand-off design for changes in metal alone. A
scripted stage adds spare cells to the functional ECO's routed database
of each level (section 13), and the result is that level's spare base
(``cpart_tile_spare`` and ``cpart_spare``). The spare base has the
function of release 1.2, so ``REVISION`` still reads 0x0000_0001. The
metal-only ECO of section 15 then changes the top alone, so the tile's
spare base is also the tile of the hand-off design. The frozen design,
the kit update ECO and the functional ECO stay as released, with their
RTL, patches, scripts and final DEFs unchanged.

14.1 Placement
--------------

Spare cells are placed in free sites of the routed database. Every
filler is removed before the spares are placed, and fillers are placed
again afterwards (Release History, section 6.20). No existing cell is
moved, renamed or resized. The spares stand in clusters on a
regular grid over the level's own standard-cell rows. The regions of
each level are given in the following table, with the area of their rows
in the functional ECO's final DEFs, clipped to the region.

=====  ==========================================  ==============  ==========
Level  Region                                      Rows (um2)      Clusters
=====  ==========================================  ==============  ==========
Tile   core outside the SRAM keep-outs             9,562           42
Top    spine, outside the register port's fence    29,197          26
Top    fence of the column input registers         1,350           5
Top    fence of the line output registers          1,843           5
Top    channels, tiles, rest of the edge columns   none            0
=====  ==========================================  ==============  ==========

The top's channels carry a placement blockage and have no sites, and the
register port's fence of 20 um by 15 um is closed to other cells, so
neither takes a cluster. The column input and line output registers
stand in fences in the edge columns, from y = 70.31 to 168.37 um. In the
edge columns clusters stand only inside these fences, and each joins its
fence group, so that these registers, which carry the top's worst paths,
have spares beside them.

Every spare input is tied, every spare output is left open, and every
spare is ``dont_touch``. The clock pin of a spare flop is tied low, so it
adds no load to a clock tree and is in no scan chain. Spare cells and
their tie nets carry the prefix ``spare_``, which matches no existing
name, followed by the cluster's number and the cell's function (for
example ``spare_12_nand2`` and its tie net ``spare_12_lo``). Only the tie nets are routed, with every other net held as
special wiring, because the router otherwise moves neighbouring wires
and clock trunks.

14.2 Mix
--------

Every cluster holds the same mix of LVT masters that the kit update
leaves legal, so no xp33 cell and neither ``XOR2xp5`` nor ``XNOR2xp5``.
The mix is chosen for a small change of logic or a repair of setup or
hold, and is given in the following table.

==========  ========================  =====  ==========================================
Role        Master                    um2    Use
==========  ========================  =====  ==========================================
tie_lo      ``TIELOx1_ASAP7_75t_L``   0.044  the ties of the cluster's inputs, and a
                                             constant for a change
inv_small   ``INVx2_ASAP7_75t_L``     0.058  a change of polarity
inv_large   ``INVx4_ASAP7_75t_L``     0.087  a change of polarity that drives a long
                                             net
buf_small   ``BUFx2_ASAP7_75t_L``     0.073  a hold delay
buf_large   ``BUFx4_ASAP7_75t_L``     0.102  a repeater for setup or slew on a long
                                             net
nand2       ``NAND2xp5_ASAP7_75t_L``  0.058  any small function in two levels of
                                             logic
nor2        ``NOR2xp67_ASAP7_75t_L``  0.087  the same, as ``NOR2xp33`` is banned
and2        ``AND2x2_ASAP7_75t_L``    0.087  a further term on an enable or a select,
                                             without an inverter
or2         ``OR2x2_ASAP7_75t_L``     0.087  the same, for a term of an OR
aoi22       ``AOI22xp5_ASAP7_75t_L``  0.087  a two-way select, or two terms in one
                                             stage
oai22       ``OAI22xp5_ASAP7_75t_L``  0.087  the same, with the opposite polarity
xor2        ``XOR2x2_ASAP7_75t_L``    0.160  a compare or a conditional inversion, in
                                             the smallest size the kit update leaves
dff         ``SDFHx1_ASAP7_75t_L``    0.365  a new state bit, the design's own scan
                                             flop
icg         ``ICGx1_ASAP7_75t_L``     0.262  an enable for a new or split register
                                             group, the design's own clock gate
==========  ========================  =====  ==========================================

Every cluster holds one cell of each role and covers 1.648 um2. Its
cells start in one row, and the legalizer spreads them over neighbouring
rows, up to 8.1 um in the tile and 16.5 um at the top. Every input of the cluster, the clock pins of the flop and the
clock gate included, is tied to the cluster's one tie-low cell.

14.3 Cluster Pitch
------------------

The spare area is 1% to 2% of the level's placed standard-cell area,
counted without fillers, decaps and taps. For a share ``s``, a placed
area ``A``, a cluster area ``a`` and rows of area ``R`` open to spares,
the level holds ``N = s * A / a`` clusters at a pitch of
``p = sqrt(R / N)``. The figures of both levels are given in the
following table. The areas are those of the functional ECO's final DEFs.

==================================================  ====================  ====================
Item                                                Tile                  Top
==================================================  ====================  ====================
Placed standard cells (``A``)                       4,746 um2 in 25,239   4,928 um2 in 33,881
                                                    cells                 cells
Rows open to spares (``R``)                         9,562 um2             32,390 um2
Spare area at 1% and 2%                             47.5 and 94.9 um2     49.3 and 98.6 um2
Pitch at 1% and 2%, for a cluster of 1.648 um2      18 and 13 um          33 and 23 um
Share used                                          1.46%                 1.20%
Clusters (``N``)                                    42                    36
Pitch of the grid                                   13.1 um               24.1 um
Spare cells                                         588                   504
==================================================  ====================  ====================

The stage steps the pitch by 0.1 um from 8 um and takes the one whose
cluster count gives the share nearest its aim of 1.5% within 1% to 2%.
Only grid points where a whole cluster fits on free rows count, so the
pitch used differs from the figure for ``R`` as a whole. A fence
narrower than the pitch takes a column of clusters of its own down its
middle, on the grid's lines, so the top's two edge-column fences hold
five clusters each. At the top the share nearest 1.5% that the grid
gives is 1.20%, at a pitch of 24.1 um. The stage's report
(``reports/spare.txt``) also gives the median distance between
neighbouring clusters, 12.8 um in the tile and 24.0 um at the top.

The pitch follows from the area share and not from the slack of the
most critical path. One spare gate and its wire cost more than the
tile's worst slack at any pitch, and at the top a pitch short enough for
its worst slack would take about 1,300 clusters, 37% of its own cell
area (release 1.3 review, S1 in the Thornbill-CPART Design Review).

14.4 Delay of a Spare
---------------------

A gate taken from the nearest cluster adds its own delay and a detour of
up to twice the greatest distance from the changed point to that
cluster. The spare report gives the greatest distance from any register
of the level to its nearest cluster. The delay of a spare at ``SS`` with
the kit update's extraction was measured on the metal-only ECO of
section 15 (Run 028): the ``OAI22xp5`` spare, whose cluster stands
20.5 um (x plus y) from its anchor cell, took 100.1 ps falling and
112.5 ps rising with its wires. The weakest cells of the mix are of this
size, so 112.5 ps is taken as the delay of a spare at both levels. It is
a measured figure and not a bound. The registers of the top lie up to
26.6 um from a cluster and other cells up to about 71 um, and a spare
used farther out than in Run 028 can cost more. The tile's figure was
not measured in the tile. The figures are given in the following
table.

=========================================================  ==========  ==========
Item                                                       Tile        Top
=========================================================  ==========  ==========
Greatest distance, register to nearest cluster             14.5 um     26.6 um
Worst delay of one spare gate and its detour at ``SS``     112.5 ps    112.5 ps
=========================================================  ==========  ==========

A path whose setup slack is below that delay cannot take a spare gate,
and a change on it is not repairable in metal. It needs an all-layer ECO
such as that of section 13. These paths are given in the following
table, with their slack in the sign-off of the kit update and functional
ECOs (Run 025) and on the spare base (Run 029). The top's worst path on
the spare base runs from ``u_col_in.skid_count_q`` into
``u_dispatch.head_need_q``, and the column inputs themselves have
+28.4 ps in the flat timing check.

====================================  =====  ======================  ==========
Paths                                 Level  Slack, Run 025          Spare base
====================================  =====  ======================  ==========
``page_valid`` branches               tile   +7.6 ps (kit update     +8.1 ps
                                             ECO)
column inputs, into ``u_col_in``      top    +18.3 ps (kit update    +18.3 ps
                                             and functional ECO)
further endpoints below 112.5 ps      both   \-                      256 tile,
                                                                     457 top
====================================  =====  ======================  ==========

The ``page_valid`` branches run from the port buffer ``input328`` to the
clock gates of the FIFO entries, and one LVT gate alone costs 18 to 28 ps
at ``SS`` on them, more than their slack. ``make spare-paths`` lists
every endpoint of both spare bases whose setup slack at ``SS`` is below
112.5 ps, in the layout's own timing with the kit update's extraction.
In the tile they are 256, in ``u_pack`` (105), ``u_fifo`` (90, the
``page_valid`` branches among them), ``u_unpack`` (57) and ``u_pbuf``
(3), and one scan output. At the top they are 457, in ``u_col_in``
(327, the column inputs), ``u_merge3`` (51), ``u_dispatch`` (17),
``u_reg_port`` (11), ``u_merge1`` (6), ``u_spine_east`` (2),
``u_line_out`` (2), ``u_regs`` (1), and the ports and tile pins (40).

14.5 Sign-Off
-------------

``scripts/spare_report.py`` reads each spare base's final DEF and writes
``reports/spare.txt`` of its stage. It gives the spare cells by master
and region, the cluster pitch, and the greatest distance from any
register to its nearest cluster. Each spare base has its own sign-off
configuration, ``signoff/cpart_tile_spare.toml`` and
``signoff/cpart_spare.toml``, which includes its level's locked limits
and takes the kit update's extraction rules at every corner. Its
``[frozen]`` table starts from the functional ECO's final DEF and keeps
ports, pins, pin order, outline and placement with no exception. The
configuration holds goals of zero on ``cells_moved`` and
``cells_resized``, and sets ``nets_rerouted`` to the number of spare tie
nets (42 in the tile, 36 at the top), because the ``placement`` key
counts only moved or removed start cells.

15 Metal-Only ECO
=================

Release 1.3 makes one change that a host sees, as a metal-only ECO on
the top's spare base (``cpart_metal``). Its layout, with the tile's spare
base, is the hand-off design of release 1.3.

15.1 Change
-----------

The change is in ``cpart_dispatch`` and ``cpart_regs`` and is given in
the following table. What a host sees of it is given in sections 4.4, 4.5
and 7 of the Thornbill-CPART Interface Description.

=========================  ======================================  ======================================
Item                       Release 1.2                             Release 1.3
=========================  ======================================  ======================================
Configuration beat         sent ahead of the next data page (kind  sent ahead of the next page of kind 0
                           1 or 2) while ``config_pending`` is     to 3 while ``config_pending`` is set.
                           set                                     A reserved page still carries none
``STATUS.config_pending``  clears when the next data page starts,  clears when the next page of kind 0 to
                           stays set while only loads, flushes or  3 starts
                           reserved pages follow
``REVISION``               reads 0x0000_0001                       reads 0x0000_0002
=========================  ======================================  ======================================

In dispatch, the configuration beat is now sent when a load or flush
page reaches the head register while the flag is set, as it was for a
data page. The page waits behind the beat, and the flag clears at the
edge at which the beat is sent. ``REVISION`` is a constant of the read
multiplexer (section 13.1). The tiles already take a configuration beat
ahead of any page in their FIFO order, so the tile is not changed.

A page accepted before a write's ``reg_ack`` can start in dispatch before
the write is taken and then carries no configuration beat. The flag
therefore clears at the first page of kind 0 to 3 accepted after the
acknowledge, or earlier. Which pages use the new values is unchanged
(section 4.3 of the Interface Description).

The RTL change is ``eco/rtl_metal.patch``, which make applies to a copy
of ``rtl/`` after ``eco/rtl.patch``, in ``build/metal/``. The model and
testbench changes are ``eco/tb_metal.patch``, applied to a copy of
``tb/`` after ``eco/tb.patch`` in the same way.

15.2 Method
-----------

The ECO rewires existing cells and spare cells only. No cell is added,
removed, moved, resized or swapped to another threshold voltage, and the
fillers stay as they are, so the base layers are unchanged. The stage
proceeds as follows:

1. The twice-patched RTL is synthesized with the frozen synthesis script
   and constraints and the views of the tile's spare base. This netlist
   is the reference of the ECO.
2. The logic in which the spare base differs from the reference is
   mapped by hand onto the functions of the spare mix and written as a
   list of pin moves, ``flow/metal/changes.txt``. In dispatch the
   page-start decisions read a data-page flag that a pending
   configuration also raises for load and flush pages, and a broadcast
   flag that it clears; at the read data the decode of ``REVISION``
   moves from bit 0 to bit 1.
3. Each group of new gates in the change list takes the cluster nearest
   its anchor cell (x plus y from the cluster's centre) that no other
   group has taken. A spare's tied inputs are reconnected to the new
   drivers and its output to the changed loads.
4. Every input that the ECO takes off its driver is tied, so that no
   input floats. A cell that loses its last load stays in place.
5. Of each touched net, the connected parts of its wiring below M5 that
   reach a changed pin lose their wires and are routed again on M2 to M4,
   with M1 for pin access. Every other net and every other part is held
   as special wiring, and a part's vias to M5 stay and serve as pins of
   the new route, so no via from V4 up is added or removed.
6. The same moves are made in a copy of the spare base's database, the
   changed nets take the spliced wiring, and the final DEF must hold
   exactly the splice's connections and shapes.
7. Setup and hold are timed at ``SS`` and ``FF`` with the kit update's
   extraction, through every rewired pin before and after. They are met
   by the choice of spares and by routing alone, because no cell may be
   added or resized. A path that missed would need another spare or
   another route, chosen in the change list ``flow/metal/changes.txt``.

The masks that the ECO may change are given in the following table.

==========================================================================  ==========
Masks                                                                       ECO
==========================================================================  ==========
base layers: wells, implants, threshold voltage layers, active, gate, V0    held
M1, V1, M2, V2, M3, V3, M4                                                  may change
V4, M5, V5, M6, V6, M7, V7, M8, V8, M9                                      held
==========================================================================  ==========

15.3 Proof and Sign-Off
-----------------------

The ECO netlist is proved equivalent to the reference synthesis of the
twice-patched RTL by the equivalence checker, with ``scan_out`` left out,
``scan_en`` held at 0 and the tiles compared at their pins. The same proof
against the release 1.2 sources must fail, which shows that it sees the
change.

The sign-off configuration ``signoff/cpart_metal.toml`` includes the
top's locked limits, reads the twice-patched RTL and testbench from
``build/metal/`` through ``designs/cpart_metal.json``, and takes the kit
update's extraction rules at every corner. Its ``[frozen]`` table starts
from the top's spare base and keeps the base layers, the held metal
layers, ports, pins, pin order and outline with no exception. It holds
goals of zero on ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized``.

The figures of the ECO are given in the following table (Run 028).

===========================================  ==================================
Item                                         Top
===========================================  ==================================
Compare points that differ from release 1.2  1,303
Spare cells used, by function                4: OAI22, INV, 2 OR2
Existing cells rewired                       7, at 8 pins
Nets routed again                            13, 4 of them new
Cells added, removed, moved and resized      0, 0, 0, 0
Masks changed                                M1 to M4, V1 to V3
Worst setup slack, spare base and ECO        +18.3 and +18.3 ps (Run 029)
Worst hold slack, spare base and ECO         +7.1 and +7.2 ps (Run 029)
===========================================  ==================================

16 Verification and Sign-Off
============================

16.1 Model and Testbench
------------------------

The reference model (``cpart_model_pkg``) follows the Thornbill-CPART
Interface Description. The self-checking testbench ``cpart_tb`` drives the
top, and the tile is tested where it stands, with ``u_tile0`` as the
instance whose power is taken.

Which tile takes a page depends on timing, so the checks do not depend on
it. The scoreboard cuts the line stream at each flush. Between flushes,
the records of each partition from all tiles together must equal the
model's as a multiset, each tile must send exactly one closing line per
partition on a flush, and the row offsets must rise within each tile's
stream of a partition. A page is checked against every configuration that
the interface allows it to use, and the runs flush often enough that
offsets stay unique. The runs of the
testbench are given in the following table.

==================  ================================================================
Run                 Case
==================  ================================================================
``workload``        150 data pages of 1 to 8 beats, mixed kinds and widths, then
                    60 pages of 8 beats of 32-bit values with 48-bit records and
                    keys that visit the partitions in turn, ``line_ready`` high.
                    Prints ``FIGURE values_per_cycle`` and fails below 7.6
``backpressure``    every value in one partition with ``line_ready`` low for long
                    stretches, a flush followed at once by data with
                    ``line_ready`` low, ``line_ready`` toggling in four patterns,
                    and ``PAGE_COUNT`` and ``BEAT_COUNT`` read while whole pages
                    wait behind a stopped line port
``dictionary``      code pages queued ahead of reloads of every size and
                    position, up to and past index 511, and one-beat load pages
                    back to back, which must be taken at one page per two cycles
``registers``       every register, and seed and field writes in mid-traffic
``core_reset``      ``rst_n`` at its minimum length in each beat of a page, with
                    the source continuing the page, and accesses right after
``port_reset``      ``reg_rst_n`` at its minimum length in each phase of a
                    transfer during column traffic, a read right after, and a
                    ``BEAT_COUNT`` clear held through ``reg_rst_n`` under traffic
``resets``          both resets at their minimum lengths after random traffic,
                    alone and together, in each ``clk`` cycle of a transfer
``reset_edges``     ``rst_n`` of 16 to 80 edges after random traffic, with a
                    read or write raised inside the reset, in the first
                    ``reg_clk`` cycle after it, or after a ``reg_rst_n`` that
                    starts with it. An access that waits out the reset must be
                    performed at edge L + 3 to L + 5
``errors``          short and long counts, reserved kinds, codes past the
                    dictionary size, each followed by normal traffic
``long_pages``      data pages of 11 to 64 beats among normal pages
``wide_records``    48-bit records with rotating keys at full rate, then two hot
                    partitions with ``line_ready`` slowed
``flush_lines``     flushes with empty partitions, and lines filled exactly
                    before a flush
==================  ================================================================

The workload's figure becomes ``bench_values_per_cycle``, which the top's
limit holds at 7.6 or more. The RTL also carries assertions, among them
that no line read meets a word still waiting to be written, that no word
is written into an unread line and that no tile FIFO overflows.

The testbench holds only checks whose outcome is the same in both
releases, so that the frozen design and the kit update ECO run it
unchanged. Every run checks that ``col_ready`` rises at exactly edge
L + 3 after each core reset. The counter reads behind a stopped line port,
the rate of one-beat load pages and the clear held through ``reg_rst_n``
were added for the mutants that survived in release 1.1.

The checks of release 1.2's behaviour (section 13) are in the testbench
patch ``eco/tb.patch``. Each runs behind the run of the same theme, so that the
patched testbench has the same runs. They are given in the following
table.

==================  ================================================================
Run                 Checks added by the patch
==================  ================================================================
``dictionary``      15 load pages, 12 of which end before their count, each with
                    codes around the carried and the counted size queued ahead
                    of the load and sent behind it
``errors``          pages with a second ``col_first`` on beat 1, 2 or 3 and
                    one-beat pages of every kind against ``PAGE_COUNT``, beats
                    outside a page between pages, with ``col_last`` and around
                    flushes, and a beat outside a page at the edge of a write that
                    clears ``frame_error``, which must leave it set
``core_reset``      a core reset inside a page whose source then finishes it, so
                    that the discarded beats set ``frame_error``, and
                    ``REVISION`` after a register port reset
``backpressure``    ``PAGE_COUNT`` and ``BEAT_COUNT`` while pages wait in
                    dispatch and the tiles behind a stopped line port, each read
                    within the counts at its request and its acknowledge
``registers``       ``REVISION`` at 0x01C to 0x01F after reset and after writes,
                    which it ignores
==================  ================================================================

The patch also changes the existing checks that the new behaviour calls
for. The model counts ``PAGE_COUNT`` from its own page flag and sets the
size of a load page from the entries that it carried, the ``STATUS``
checks cover bit 4, the ``errors`` run raises and clears ``frame_error``
with the other flags, and the check of unlisted addresses reads 0x024
instead of 0x01C.

The checks of release 1.3's behaviour (section 15) are in the second
testbench patch, ``eco/tb_metal.patch``, applied after the first. They
run behind the ``flush_lines`` run. A write of ``CONFIG`` or ``SEED`` is
followed by a flush accepted after the write's acknowledge, which must
carry the configuration beat and clear ``config_pending``, and by a flush
accepted before the acknowledge with no page behind it, after which the
flag may stay set. A second write then meets a page of every kind, and
the data behind it must use its values. The model sends a configuration
beat ahead of every page of kind 0 to 3, and its ``REVISION`` reads
0x0000_0002.

16.2 Sign-Off
-------------

The ``signoff`` command judges the testbench on RTL and netlists,
coverage and mutants, equivalence, clock-domain crossings, timing in both
modes at ``SS`` and ``FF`` with extracted parasitics, electrical limits,
placement, routing, antennas, the power grid, static IR drop, DRC and LVS.
It is configured in ``signoff/`` for each level of the six designs, in
eleven configurations: ``cpart_tile`` and ``cpart`` for the frozen design,
``cpart_tile_eco`` and ``cpart_eco`` for the kit update ECO,
``cpart_tile_fix`` and ``cpart_fix`` for the functional ECO,
``cpart_tile_spare`` and ``cpart_spare`` for the spare bases,
``cpart_metal`` for the metal-only ECO, whose tile is the tile's spare
base, and ``cpart_tile_fast`` and ``cpart_fast`` for the 1.2 GHz grade
(section 17). In each design the tile runs first and the top reads its views. The project's own
checks cover the items in the following table, which the command does not
measure.

===================  ============================  ==================================
Item                 Check                         Script
===================  ============================  ==================================
Floorplan            utilization, keep-outs, pin   ``scripts/check_floorplan.tcl``
                     sides and order, macro        (``make tile-check``)
                     orientation, layers
Vt share             SLVT at most 32% of cells     ``scripts/vt_share.py``
                     per level                     (``make vt-report``)
Kit update           banned list, map and RC       ``scripts/kit_update.py``
                     derived and checked           (``make kit-check``)
Kit update           no banned instance at either  ``scripts/banned_cells.py``
                     level after the ECO           (``make check-banned``)
Scan                 chains traced through the     ``scripts/scan_trace.py``,
                     layout netlist, and a shift   ``make check-scan-tile``,
                     simulation through every      ``make check-scan-top``
                     chain
Reset                four-state run, no control    ``make check-xprop``
                     output unknown after reset
Flat timing          both levels' netlists and     ``scripts/flat_timing.tcl``
                     parasitics together           (``make check-flat-timing``)
Tile boundary        clock skew and insertion      ``scripts/clock_boundary.tcl``
                     delay at the port registers   (``make check-targets``)
IR share             each level's drop against     ``scripts/ir_share.py``
                     its share, the sum 3%         (``make check-targets``)
Spare cells          counts by master and region,  ``scripts/spare_report.py``
                     pitch, greatest distance      (``reports/spare.txt`` of each
                     from a register to a cluster  spare stage)
===================  ============================  ==================================

``make checks`` runs them on the frozen layouts, ``make checks-eco`` on the
kit update ECO's and ``make checks-fix`` on the functional ECO's.
``make checks-fix`` reads the patched RTL and its synthesis for the
four-state run and the functional ECO's DEFs for the banned-cell check.
Its scan chains are traced from the ECO's own layout netlists, so that
the shift simulation takes the chain lengths and polarity that the ECO
left. ``make checks-spare`` runs the same checks on the spare bases, and
``make checks-metal`` on the metal-only ECO. Their scan chains are those of the functional ECO,
because a spare flop is in no chain. ``make checks-fast`` runs them on
the 1.2 GHz grade, with its own sources, chains, constraints and limits.

CI runs ``signoff run --only lock,design,bench,coverage,mutants`` at both
levels on the main testbench, ``--only lock,design,bench`` of
``cpart_tile_fix`` on the patched RTL and testbench (``make
bench-fix-tile``), and the same of ``cpart_metal`` on the twice-patched
RTL and testbench (``make bench-metal-top``). The last takes the place of
the release 1.2 bench of ``cpart_fix``, which it contains, so that CI
keeps within its 20 minutes. ``make signoff`` still runs the release 1.2
configurations whole. The mutants of the patched designs run with the
whole sign-off. CI also runs the flow through
global placement of both levels, the equivalence of the placed tile's
netlist with the RTL, ``signoff run --early`` on each level and the
floorplan checks. The full build to GDS of both levels of all five
designs, with the whole sign-off and the checks above, runs outside CI. A
target that is not met yet is listed with its figure in
``signoff/pending``.

17 Speed Grade of 1.2 GHz
=========================

Release 1.4 adds a speed grade that runs the engine at 1.2 GHz (833 ps).
It is the function of release 1.3 laid out afresh at both levels on the
updated kit, and a drop-in for the chip: outline, top pins and pin
order, tile sites, SRAM placement, channels and tile pins are those of
release 1.3. The designs of releases 1.0 to 1.3 stay as released.

17.1 Names and Sources
----------------------

The grade's levels build into ``build/cpart_tile_fast/`` and
``build/cpart_fast/`` and are signed off by
``signoff/cpart_tile_fast.toml`` and ``signoff/cpart_fast.toml``, each of
which includes the locked limits file of its own name. Modules,
instances, clocks, modes, corners and ports are those of sections 2 to 4.
The sources are the twice-patched copy of release 1.3 (``rtl/`` with
``eco/rtl.patch`` and ``eco/rtl_metal.patch`` applied, and the testbench
with both testbench patches), so ``REVISION`` reads 2 and a host sees no
difference of function. The grade needed no RTL change of its own.

The layout runs the stages of the 1.1 GHz flow (``flow/tile/``,
``flow/top/``) with a settings file of the grade
(``flow/fast/tile_config.mk``, ``flow/fast/top_config.mk``) that reads the
1.1 GHz one first and changes only what the grade needs. The grade's own
hooks stand in ``flow/fast/``.

17.2 Clocks and Budgets
-----------------------

The core clock is 833 ps in ``func``. ``reg_clk`` stays at 4.0 ns and
shift at 10 ns on both clocks, with the same uncertainty, derates and
SRAM derate as section 3. The external delays of the top's ports stay at
their absolute values, as they are set by wires across the die and by
the neighbours' registers. ``rst_n`` keeps an input delay of 454.5 ps,
half of the 1.1 GHz period, because the chip keeps its reset net. The
engine's share of each port path follows in the following table.

====================================  =========================  =========  =========
Path                                  Derivation at 833 ps       1.1 GHz    1.2 GHz
====================================  =========================  =========  =========
``col_*`` pins to input registers     833 - 591 - 27             291 ps     215 ps
``col_ready`` register to pin         833 - 591 - 27             291 ps     215 ps
``line_*`` paths at the east pins     833 - 410 - 27             472 ps     396 ps
``reg_*`` pins, on ``reg_clk``        4000 - 2000 - 27           1973 ps    1973 ps
``rst_n`` to port registers           833 - 454.5 - 27           427 ps     351.5 ps
Scan ports in ``func``                833 x 0.5 - 27             427 ps     390 ps
Tile input pin to tile register       833 x 0.4 - 27             337 ps     306 ps
Top register to tile input pin        833 x 0.6                  545 ps     500 ps
Packer update loop                    833 - 27                   882 ps     806 ps
``clk`` to ``reg_clk`` crossings      one core period            909 ps     833 ps
====================================  =========================  =========  =========

The tile boundary keeps its split of 40% to the tile and 60% to the top.
The first placed timing gave no reason to move it: the tile's worst
boundary path, ``page_valid`` into the FIFO entry gates, met it once the
hold repair stayed off the trunk (section 17.4).

17.3 Kit
--------

The grade is built on the updated kit from synthesis on. Synthesis,
placement, the clock tree and every repair bar every xp33 cell and
``XOR2xp5`` and ``XNOR2xp5`` in every Vt (``flow/fast/dont_use.tcl``,
added to the project's own list). The scaled layer RC of section 12,
derived at build time by ``scripts/kit_update.py``, is the wire model of
synthesis and of every layout stage from the first placement on, and its
extraction rules are used by the layout's extraction and at every
sign-off corner. There is no kit update ECO stage, and the banned-cell
check runs on both levels.

17.4 Closure
------------

Run 030 timed release 1.3's hand-off unchanged at 833 ps. The tile
missed by up to 61.3 ps in the packer loop and the unpack window and by
22.3 ps at the ``page_valid`` entry gates, and the top by up to 57.7 ps
on 329 column input endpoints. The levers of the plan were taken in its
order, each from a report, as the following table gives.

========================  ==================================================  ===========
Lever                     Use and report                                      Run
========================  ==================================================  ===========
Vt                        SLVT is offered to synthesis at 833 ps with the     030, 031
                          kit update's RC. The packer loop, unpack window
                          and dispatch paths closed in synthesis and
                          placement. The column input flops and the cells
                          of their input paths are taken to SLVT on the
                          routed top, where the SLVT flop takes about 6 ps
                          less setup time and SLVT delay cells take 1.65 to
                          1.7 times their ``FF`` delay at ``SS``, where LVT
                          takes 1.75 to 2.0
Sizing and buffering      the flow's repairs, with the hold repair kept off   031
                          the ``page_valid`` trunk: while hold is repaired,
                          the trunk's nets and buffers from the port to its
                          first branch are held, so hold cells go on the
                          write pointer branch only
Placement                 unchanged from the 1.1 GHz flow, which already      031
                          places the column registers beside their pins
Clock tree                both trees of SLVT buffers from a ``BUFx24`` root,  031
                          which took the top's insertion delay at ``SS``
                          from about 630 to 460 ps and the tile's port
                          registers from 189 to 160 ps. The column pin
                          registers' clock gate is taken one level up the
                          tree, which clocks them about 28 ps before the
                          mean arrival at ``SS``, within the 41.65 ps port
                          skew limit
RTL                       not used                                            \-
========================  ==================================================  ===========

The column inputs set the grade's limit. The budget of their port paths
counts from the late clock arrival of the reference register and takes
the early arrival of the capture register, and no common clock path is
credited on a port path, so the derates on the insertion delay take
about 40 ps of the 215 ps at ``SS`` and 27 ps at ``FF``. The hold cells
that cover the ``FF`` side cost about twice their delay at ``SS``. The
smaller insertion delay and the early clock gate widen that window, and
the routed repair of the top pads it evenly: it takes the hold cells of
the column input paths out, reads the port delays from each corner's own
reference register as sign-off does, pads hold again to 4 ps in SLVT and
then repairs setup with that hold margin kept. The layout tool's own
reading of these paths, with one reference register for both corners,
was 14 ps below sign-off's setup, and repairs on it left misses of up to
8.6 ps (Run 031).

The planned RTL fallbacks were not needed. Each ``col_*`` pin already
reaches only the D pin of a flop, and the ``page_valid`` paths closed by
the hold rule above, so the credit round trip of section 8.3 stays at 4
and 6 cycles against the 16 cycles of work that two 32-bit beats leave.

17.5 Floorplan, Power and Spares
--------------------------------

Outline, SRAM placement, tile pins, die, tile sites, channels, spine,
edge columns, top pins and pin order are those of release 1.3, and the
power grids and IR feed points are unchanged. ``make fast-report``
compares both levels' final DEFs with release 1.3's spare bases by
``scripts/floorplan_diff.py`` and the pin orders of both levels, and no
pin moved.

The 3% IR limit per rail is shared out again from the measured drops. At
1.1 GHz the hand-off tile dropped 0.30% and 0.31% against its 1.0% and
the top 1.61% and 1.77% against its 2.0%, 2.08% together. The grade's
dynamic power is about 10% higher and its SLVT cells leak more, so the
top, whose share was nearly used, takes 2.2% and the tile 0.8%, which
still leaves the tile more than twice its measured drop. The project's
own check adds both levels' drops against 3%.

Spare cells follow section 14: the same mix and regions, placed in the
placement stage after detailed placement and fixed there, before the
clock tree, so that no spare is in a chain or a tree. Their tie nets are
routed with the design. The spare script of section 14 runs in the
stage on the placed database. The following table gives the spares of
the final layouts.

==========================================  ===============  ===============
Item                                        Tile             Top
==========================================  ===============  ===============
Clusters                                    42               49
Share of the placed standard-cell area      1.50%            1.65%
Cluster pitch                               13.0 um          28.9 um
Greatest distance, register to cluster      15.3 um          30.0 um
Delay of one spare gate with its detour     62.3 ps          112.5 ps, not
at ``SS``                                                    measured
Endpoints with less setup slack             26, all in       361, 331 in
than that delay                             ``u_fifo``       ``u_col_in``
==========================================  ===============  ===============

The tile's spare delay was measured on the grade's tile by
``make fast-spare-delay``: the ``OAI22xp5`` spare of the cluster nearest
the register farthest from any cluster (21.5 um in x plus y) was spliced
before that register in a scratch copy, routed and extracted, and added
62.3 ps rising and 62.1 ps falling at ``SS`` with 32.1 um of detour. The
router took about 10 um of that detour on M5, which a metal-only change
held to M2 to M4 cannot, so the figure can be a few ps low. ``OR2x2``
added 52.9 ps and ``INVx2`` 37.5 ps. The top's figure is still release
1.3's. ``make fast-spare-paths`` lists the endpoints below these delays,
which a metal-only change cannot serve.

17.6 Sign-Off
-------------

Each level of the grade is signed off with every check of the 1.1 GHz
design at the grade's limits. The project's own checks run on the grade
as ``make checks-fast``: the scan shift through all 40 chains, the
four-state reset run, flat timing across the hierarchy, the SLVT share,
the boundary clock arrival, the IR sum of both levels and the banned
cells. ``make fast-report`` adds the spare report and the floorplan and
pin order comparison with release 1.3. Power at ``TT`` with the workload
is reported beside release 1.3's in the README.

``make signoff`` builds all six designs and runs the eleven
configurations, four runs at once and no more than three of them top
runs, because five top runs held more than the machine's 47 GB (Run
029). It writes the peak memory of each run to
``build/signoff_inputs/memory.txt``.
