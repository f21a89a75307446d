.. ====================================================================
.. interface.rst
.. Ports, formats and registers of the engine
.. ====================================================================

=====================================
Thornbill-CPART Interface Description
=====================================

The engine ``cpart`` partitions database columns for hash joins. Column
pages enter on a 256-bit valid/ready stream, eight tiles turn each value
into a record in one of ``NUM_PARTITIONS`` partitions, and full 64-byte
lines of packed records leave on a 512-bit valid/ready stream. This
document gives everything that can be seen at the ports and registers,
in enough detail to verify the engine from it. It describes release 1.3.
Section 7 lists where releases 1.1 and 1.2 behave differently.

1 Ports
=======

The top-level ports are listed in the following table. The register port
(``reg_*`` and ``reg_rst_n``) and scan chain 39 belong to ``reg_clk``, and
every other port to ``clk``. Both clocks sample on the rising edge.

=================  =====  =====  ===============================================
Port               Dir    Width  Function
=================  =====  =====  ===============================================
``clk``            in     1      core clock, 1.1 GHz
``rst_n``          in     1      core reset, synchronous, active low
``col_valid``      in     1      column beat valid
``col_ready``      out    1      column beat accepted when both are high
``col_first``      in     1      first beat of a page; ``col_desc`` is valid
``col_last``       in     1      last beat of a page
``col_desc``       in     64     page descriptor (section 2.1)
``col_data``       in     256    page data (section 2.2)
``line_valid``     out    1      line valid
``line_ready``     in     1      line accepted when both are high
``line_tile``      out    3      tile that made the line
``line_part``      out    5      partition of the line
``line_bits``      out    10     valid bits of the line, 512 or a closing line
``line_data``      out    512    packed records (section 3)
``reg_clk``        in     1      register port clock, 250 MHz
``reg_rst_n``      in     1      register port reset, synchronous to ``reg_clk``
``reg_req``        in     1      register request, four-phase
``reg_ack``        out    1      register acknowledge
``reg_write``      in     1      1 for a write, 0 for a read
``reg_addr``       in     12     byte address, bits [1:0] ignored
``reg_wdata``      in     32     write data
``reg_rdata``      out    32     read data, valid while ``reg_ack`` is high
``scan_en``        in     1      scan shift enable, 0 in functional mode
``scan_in``        in     40     scan chain inputs
``scan_out``       out    40     scan chain outputs
=================  =====  =====  ===============================================

1.1 Column port
---------------

A beat is accepted at a rising edge of ``clk`` where ``col_valid`` and
``col_ready`` are both high, its accepting edge. The source holds a beat
and its flags stable while ``col_valid`` is high and ``col_ready`` is low.
``col_desc`` is read only on a beat that starts a page.

A page runs from a beat with ``col_first`` to the next beat with
``col_last``. The column port tracks this with a page flag, which an
accepted beat with ``col_first`` sets and an accepted beat with
``col_last`` clears, so a beat with both flags is a one-beat page and
leaves the flag clear. The flag is clear after a core reset. Each
accepted beat is handled by its own flags and by the page flag that the
beats before it left, as the following table gives.

===========  =============  ============  =================================  ==============  ===============  ==========
Flag before  ``col_first``  ``col_last``  Beat                               Adds 1 to       Sets             Flag after
                                                                             ``PAGE_COUNT``  ``frame_error``
===========  =============  ============  =================================  ==============  ===============  ==========
clear        1              0             first beat of a page               yes             no               set
clear        1              1             one-beat page                      yes             no               clear
clear        0              0 or 1        outside a page, discarded          no              yes              clear
set          0              0             further beat of the page           no              no               set
set          0              1             last beat of the page              no              no               clear
set          1              0             further beat, ``col_desc`` unused  no              no               set
set          1              1             last beat, ``col_desc`` unused     no              no               clear
===========  =============  ============  =================================  ==============  ===============  ==========

Every accepted beat adds 1 to ``BEAT_COUNT``, a discarded one included.
A beat with ``col_first`` inside a page belongs to that page and counts
towards its length, so it can set ``STATUS.length_error`` (section 2.2).

1.2 Line port
-------------

A line transfers at a rising edge of ``clk`` where ``line_valid`` and
``line_ready`` are both high. Once ``line_valid`` is high, the line and its
tags stay stable until the line transfers, except at a core reset
(section 5.1). ``line_ready`` acts in the cycle in which it is driven, and
arrives with the line port's input delay of 410 ps.

``line_ready`` may change in any cycle, and is ignored while ``line_valid``
is low. It may also stay low for any number of cycles. The engine then
keeps every record, stops taking beats once its buffers are full and
holds ``col_ready`` low until lines leave again. Back-pressure never loses
or repeats a line.

1.3 Register port
-----------------

The register port is a four-phase handshake on ``reg_clk``:

1. The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four until ``reg_ack`` rises.
2. The engine performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from the edge on which ``reg_ack`` rises until
   ``reg_ack`` falls.
3. The host lowers ``reg_req``.
4. The engine lowers ``reg_ack``. The host may raise ``reg_req`` again only
   after it has seen ``reg_ack`` low.

Outside a reset, every access takes effect exactly once, between the rise
of ``reg_req`` and the rise of ``reg_ack``. With both clocks running and no
reset active, ``reg_ack`` rises within 8 ``reg_clk`` cycles of ``reg_req``
and falls within 8 cycles of the fall of ``reg_req``. The port carries one
transfer at a time, so two accesses never meet, and a read that follows a
write to the same address returns the state that the write left, with any
events counted since.

2 Pages
=======

2.1 Descriptor
--------------

The descriptor on the first beat of a page has the following fields.

=========  ============  ============================================================
Bits       Field         Meaning
=========  ============  ============================================================
[2:0]      ``kind``      0 dictionary load, 1 dictionary codes, 2 plain integers,
                         3 flush, 4 to 7 reserved
[7:3]      reserved      ignored
[12:8]     ``width_m1``  value width minus one, 0 to 31 (kinds 1 and 2)
[15:13]    reserved      ignored
[31:16]    ``count``     number of values (kinds 1 and 2) or entries (kind 0)
[63:32]    ``first``     row number of the first value (kinds 1 and 2), or
                         dictionary index of the first entry (kind 0)
=========  ============  ============================================================

A page of a reserved kind is accepted beat by beat and discarded whole,
and sets ``STATUS.kind_error``.

2.2 Data layout
---------------

The beats of a page are taken as one bit string, beat 0 in bits 0 to 255,
beat 1 in bits 256 to 511 and so on. Value ``i`` of a page of width ``w``
(``w = width_m1 + 1``) occupies bits ``i*w`` to ``i*w + w - 1`` of that
string, least significant bit first, so a value can straddle two beats.
Entry ``i`` of a dictionary load page occupies bits ``64*i`` to
``64*i + 63``, four entries to a beat.

A page is expected to have ``B`` beats:

==================  =======================================
Kind                ``B``
==================  =======================================
0 dictionary load   ``max(1, ceil(count / 4))``
1, 2 data           ``max(1, ceil(count * w / 256))``
3 flush             1
4 to 7 reserved     none, never sets ``STATUS.length_error``
==================  =======================================

A page always ends on the beat that carries ``col_last``. If that beat is
not beat ``B - 1``, ``STATUS.length_error`` is set. Values or entries that
lie beyond ``count`` are dropped, and values or entries that ``count``
promises beyond the last beat are not produced. A value that the last
beat holds only in part is not produced either. The next page starts
normally.

2.3 Dictionary load (kind 0)
----------------------------

Entry ``i`` of the page is written to dictionary index ``first + i`` in
every tile. Entries whose index is 512 or more are dropped. Once the page
has ended, the dictionary size becomes ``min(512, first + n)``, where
``n`` is the number of entries that the page carried. A page of ``b``
beats carries ``n = min(count, 4*b)`` entries, so a page that ends early
sets the size just past its last entry, and a page that runs on past
``count`` sets ``min(512, first + count)``. ``first + i`` and ``first + n``
are exact sums, not taken modulo 2\ :sup:`32`. Every load page sets the
size, also to less than it was. Entries that a page does not write keep
their earlier values. An entry that has never been written holds an
undefined value. After a core reset the dictionary size is 0
(section 5.1).

Loads and data pages act in stream order in every tile. A value looks up
the entries and the size left by every load page ahead of its own page in
the column stream, and by none behind it, even when its page still waits
in a tile as the load arrives.

2.4 Dictionary codes (kind 1) and plain integers (kind 2)
---------------------------------------------------------

Each value ``v`` (``w`` bits, zero-extended) with row number
``row = first + i`` (modulo 2\ :sup:`32`) becomes one record:

========  ===================================================
Item      Definition
========  ===================================================
key       kind 1: dictionary entry ``v``; kind 2: ``v`` zero-extended to 64 bits
code      ``v`` modulo 2\ :sup:`code_bits`
offset    ``row`` modulo 2\ :sup:`row_bits`
record    ``code + offset * 2``\ :sup:`code_bits`, ``code_bits + row_bits`` bits wide
hash      CRC-32C of the key from the seed (section 2.5)
part      ``(hash * NUM_PARTITIONS) >> 32``
========  ===================================================

A kind 1 value at or above the dictionary size sets ``STATUS.code_error``,
and its record is dropped. ``code_bits``, ``row_bits`` and the seed are
those in force for the page (section 4.3).

2.5 Hash
--------

The hash is the reflected CRC-32C of the 64 key bits, started from the
32-bit seed, with no final inversion. In pseudocode, with ``>>`` a logical
shift:

.. code-block:: text

   crc = seed
   for i in 0 .. 63:
       feedback = (crc & 1) ^ ((key >> i) & 1)
       crc = crc >> 1
       if feedback:
           crc = crc ^ 0x82F63B78
   hash = crc

2.6 Flush (kind 3)
------------------

A flush reaches every tile in stream order. Each tile then sends exactly
one closing line for every partition, with ``line_bits`` from 0 to 511,
holding the partition's records that are not yet in a sent line. A
partition that is empty, or whose last line was full, sends a closing line
with ``line_bits`` equal to 0. The flush clears every bit cursor. For each
tile and partition, the closing line follows every line of records from
before the flush and precedes every line of records from after it.

3 Lines
=======

Each tile keeps one bit string for each partition. Records are appended
to it in the order in which the tile takes their values, each record
least significant bit first. Values of one partition in consecutive
cycles are appended in that order, each at the bit position that the one
before it left. The string is cut into 512-bit lines: bit ``j`` of a
line is ``line_data[j]``, so word ``k`` of the line is
``line_data[64*k+63 : 64*k]``. A full line has ``line_bits`` equal to 512.
A closing line has ``line_bits`` below 512, and the bits at and above
``line_bits`` are undefined.

``line_tile`` names the tile (0 to 3 the north row, 4 to 7 the south row,
each row numbered west to east) and ``line_part`` the partition. Lines of
one tile and partition leave in the order in which they were filled.
Lines of different tiles or partitions may leave in any order. When
several tiles have lines ready in the same cycle, the lines leave one at a
time and each leaves exactly once, with idle cycles between them allowed.

A data page goes whole to one tile. Which tile takes a page depends on
timing and is not specified. Within one tile, pages are taken in stream
order, so the row offsets of one tile and partition rise between flushes
as long as the pages' row numbers rise.

4 Registers
===========

4.1 Register map
----------------

Registers are 32 bits wide. Bits 1:0 of ``reg_addr`` are ignored, so any
byte address selects the register of its word (0x005 to 0x007 reach
``CONFIG``). A read of an address that is not listed returns 0, and a
write to it is ignored. Bits that a register does not list read 0. Writes
to them, to ``ID``, to ``REVISION`` and to ``STATUS`` bit 8 are ignored.

=======  ===============  ======  =============  =====================================
Offset   Name             Access  Reset          Contents
=======  ===============  ======  =============  =====================================
0x000    ``ID``           RO      see 4.2        engine identification
0x004    ``CONFIG``       RW      0x0000_1010    record fields (4.3)
0x008    ``SEED``         RW      0xFFFF_FFFF    CRC-32C seed
0x00C    ``STATUS``       RW1C    0x0000_0000    sticky error flags (4.4)
0x010    ``PAGE_COUNT``   RO/WC   0              pages started at the column port
0x014    ``BEAT_COUNT``   RO/WC   0              beats accepted at the column port
0x018    ``LINE_COUNT``   RO/WC   0              lines sent at the line port
0x01C    ``REVISION``     RO      0x0000_0002    release of the engine (4.5)
=======  ===============  ======  =============  =====================================

RW1C bits are cleared by writing 1. A write of any value to a WC counter
clears it. Counters count modulo 2\ :sup:`32`. ``PAGE_COUNT`` counts the
beats that start a page (section 1.1), for pages of every kind, and
``BEAT_COUNT`` counts every accepted beat. A write takes effect at one
edge of ``clk``. A beat acts on ``PAGE_COUNT``, ``BEAT_COUNT`` and
``STATUS.frame_error`` at the edge after its accepting edge, whether or
not the engine has taken its page further. Where an event and a clearing
write act at the same edge, the event wins. An error flag then stays set,
and a counter reads 1 after the clear.

A read returns the register's contents at one edge of ``clk`` between the
rise of ``reg_req`` and the rise of ``reg_ack``, all 32 bits from that
edge. A counter read while it counts therefore returns at least the count
of events before the rise of ``reg_req`` and at most that of events before
the rise of ``reg_ack``. For ``PAGE_COUNT``, ``BEAT_COUNT`` and
``frame_error`` the time of the event is the beat's accepting edge, also
while its page waits in the engine behind a stalled line port. In the
same way, a write of 1 to ``STATUS`` bit 4 clears ``frame_error`` for
every beat outside a page accepted before the rise of its ``reg_req``,
and a beat outside a page accepted after the rise of its ``reg_ack``
leaves the flag set.

4.2 ID
------

=======  ===========================
Bits     Contents
=======  ===========================
[7:0]    number of tiles, 8
[15:8]   ``NUM_PARTITIONS``
[31:16]  0x4350
=======  ===========================

4.3 CONFIG and SEED
-------------------

=======  ==============  =====  ============================================
Bits     Field           Reset  Meaning
=======  ==============  =====  ============================================
[5:0]    ``code_bits``   16     width of the code in a record, 0 to 32
[13:8]   ``row_bits``    16     width of the row offset in a record, 0 to 32
=======  ==============  =====  ============================================

A write of ``CONFIG`` whose ``code_bits`` or ``row_bits`` exceeds 32, or
whose sum lies outside 1 to 48, is not taken and sets
``STATUS.config_error``. Reads return the values last taken at once,
whether or not pages use them yet.

Writes of ``CONFIG`` and ``SEED`` take effect at a page boundary of the
column stream. Every data page whose first beat is accepted after the
write's ``reg_ack`` has risen uses the new values. A page accepted earlier
may use the old or the new values, and once a page uses the new values,
every page accepted after it does too. Every record of one page uses one
set of values. These rules are the same in every release. Release 1.3
changes only when the values travel to the tiles and when
``config_pending`` clears (section 4.4), so a host that relies on them
needs no change.

4.4 STATUS
----------

=====  ==================  ====================================================
Bit    Field               Set by
=====  ==================  ====================================================
0      ``code_error``      a dictionary code at or above the dictionary size
1      ``length_error``    a page whose last flag is not on its expected beat
2      ``kind_error``      a page of a reserved kind
3      ``config_error``    a ``CONFIG`` write that was not taken
4      ``frame_error``     a beat without ``col_first`` accepted outside a page
8      ``config_pending``  read only: a taken write has not reached the tiles
=====  ==================  ====================================================

Bits 0 to 4 are sticky and are cleared by writing 1. ``frame_error`` is
set by every beat that section 1.1 discards as outside a page, also by
the beats that are discarded after a core reset (section 5.1). A beat
outside a page that is accepted at the edge before a write of 1 to bit 4
takes effect sets the flag at the write's edge, so the flag stays set
(section 4.1).

``config_pending`` is set by a taken ``CONFIG`` write and by every ``SEED``
write. The tiles receive new values only in a configuration beat, which
dispatch sends ahead of the next page of kind 0 to 3 (load, data or
flush) while the flag is set, so that every tile applies them at the same
position in the column stream. The flag clears at the edge at which that
beat is sent, as the page starts. A page of a reserved kind carries no
beat and leaves the flag set. A write taken at the edge at which a
configuration beat is sent keeps the flag set, and the next page of kind
0 to 3 carries a second beat with the newer values.

A host that writes ``CONFIG`` or ``SEED`` and then waits for the flag must
follow the write with a page of kind 0 to 3 whose first beat is accepted
after the write's ``reg_ack`` has risen. A flush at the end of a job
serves. The flag clears at the first such page, or earlier. A page
accepted before the acknowledge can start in dispatch before the write is
taken. It then carries no configuration beat, and if no later page of
kind 0 to 3 follows, the flag stays set. The flag therefore tells a host
that the values have reached the tiles, not which page carried them.

The error flags of a page are set, and a configuration beat ahead of it
has been sent, by the time every closing line of a later flush has been
sent.

4.5 REVISION
------------

``REVISION`` reads 0x0000_0002 in release 1.3. It is read only, and no
reset changes it. A host reads it with an ordinary register read at byte
address 0x01C (0x01D to 0x01F reach it too), once after power-up. ``ID``
reads the same in every release.

``REVISION`` is a release number, and every later release keeps the
meanings of the earlier ones unless this description says otherwise. The
values are given in the following table.

===========  =======  ==============================================================
Value read   Release  Meaning for the host
===========  =======  ==============================================================
0            1.1      ``PAGE_COUNT``, ``STATUS`` bit 4 and the dictionary size after
                      a short load page as in release 1.1 (section 7), and
                      ``config_pending`` as in releases 1.1 and 1.2
1 or more    1.2      ``PAGE_COUNT``, ``STATUS`` bit 4 and the dictionary size as in
                      sections 1.1, 2.3 and 4.4
2 or more    1.3      in addition, the configuration beat and ``config_pending`` as
                      in section 4.4
===========  =======  ==============================================================

A host compares ``REVISION`` with the least value that it needs, not for
equality, so that it also serves a later release. Release 1.1 does not
list address 0x01C and reads 0 there.

5 Resets
========

Both resets are synchronous and active low, and are specified by the
edges of their own clock at which they are sampled. No port takes a beat,
a line or a register access into logic that is in reset.

5.1 Core reset
--------------

``rst_n`` must be held low for at least 16 rising edges of ``clk``. This
covers the register stages that carry it to the tiles, and clears
everything in flight between the top and the tiles. Let edge 0 be the
first edge at which it is sampled low, and edge L the last.

- ``col_ready`` and ``line_valid`` are low from edge 0 onwards.
  ``line_valid`` falls at edge 0 even if its line has not transferred. A
  beat or line that transferred at edge 0 or earlier and was not yet
  delivered is lost, like every page, record and line held in the engine.
- ``col_ready`` rises at edge L + 3, so the first beat can transfer at edge
  L + 4. The page flag is clear, so beats are then accepted and discarded
  until a beat with ``col_first``, and each of them sets
  ``STATUS.frame_error``. A source that continues an interrupted page loses
  the rest of that page, except that a remaining beat with ``col_first``
  starts a page from its own ``col_desc`` (section 1.1). ``line_ready`` is
  ignored until the first line of a page accepted after the reset.
- The configuration, status and counters return to their reset values, and
  the dictionary size becomes 0. Dictionary entries are not cleared, but
  an entry written by a load page that was still in progress in any tile at
  edge 0 is undefined. A load page is complete in every tile once a later
  flush has sent all its closing lines.
- A register access performed before edge 0 completes normally, and its
  ``reg_ack`` may rise while ``rst_n`` is low. Every access acknowledged
  before edge 0 is one of these, and the reset undoes a write among them.
  Every other access that the port takes before edge L + 1 waits, is
  performed on the reset values at edge L + 3, L + 4 or L + 5, and is
  acknowledged within 8 ``reg_clk`` cycles of that edge. A request taken
  later is performed normally, at edge L + 4 or later.

A write acknowledged just before a core reset is undone by it. The write
was performed before edge 0, and the reset returns every register to its
reset value, whatever wrote it. The port completes the access instead of
cutting its ``reg_ack`` short, because a shortened acknowledge could be
missed by the ``reg_clk`` synchronizer, so ``reg_ack`` can still rise
while ``rst_n`` is low. A write whose request the host raises after it
has driven ``rst_n`` low is taken after edge 0 and performed on the reset
values, so it is kept.

5.2 Register port reset
-----------------------

``reg_rst_n`` must be held low for at least 8 rising edges of ``reg_clk``,
with ``clk`` running, which lets a transfer in flight clear in both clock
domains. Let edge 0 be the first ``reg_clk`` edge at which it is
sampled low.

- ``reg_ack`` is low from edge 0 onwards, and no request is taken while
  ``reg_rst_n`` is sampled low.
- A transfer that the host started before edge 0 has taken effect once
  or not at all when the reset ends, and one whose ``reg_ack`` rose has
  taken effect. A ``reg_req`` that stays high through the reset is taken as
  a new request after it, so its access can take effect twice. The held
  request is performed with the ``reg_write``, ``reg_addr`` and
  ``reg_wdata`` on the port at the edge at which it is taken, so a host
  that holds ``reg_req`` through the reset keeps them as in step 1 of
  section 1.3.
- The port is idle when the reset ends. A request sampled at the first
  edge at which ``reg_rst_n`` is high is taken at that edge and acknowledged
  within 8 ``reg_clk`` cycles.
- The core side is not affected. The registers and the dictionary keep
  their contents, events are still counted, and traffic on the column and
  line ports goes on.

A held ``reg_req`` is taken again because the reset clears the port's
record of the transfer, so the port cannot tell the held request from a
new one, and refusing it would hang a host that holds ``reg_req`` until
``reg_ack`` rises. A host that must not repeat an access lowers
``reg_req`` while ``reg_rst_n`` is low. The access has then taken effect
once or not at all. A host that still holds ``reg_req`` when
``reg_rst_n`` rises must keep it high until the next ``reg_ack``, because
the port has taken it as a new access. If the host lowers it before that
acknowledge and starts another access, the acknowledge and read data of
the repeated access are taken for those of the new one.

5.3 Both resets
---------------

After power-up, the two resets may be applied together or overlap in any
way. The port returns to the idle state once both have been held for
their minimum lengths. A register access that waits for the end of a core
reset may be dropped by a register port reset (section 5.2).

At power-up both resets must be applied with both clocks running, and
``reg_rst_n`` must be sampled low at a ``reg_clk`` edge no later than edge
L - 1 of ``rst_n`` (section 5.1), because only ``reg_rst_n`` clears a
request that the register port holds from power-up. Both resets held low
from power-up meet this. The ``clk`` side of the port has no reset of its
own, so that a core reset never cuts an access in flight. A request that
it holds from power-up waits through the core reset and is performed at
edge L + 3 with the address and data that the port held, like any access
that waits (section 5.1). The ``clk`` side drops the request two edges
after the first stage of its two-flop synchronizer captures it low, so a
request cleared by edge L - 1 is dropped at edge L + 2, and the first
stage has one ``clk`` cycle to settle.

6 Performance
=============

With ``line_ready`` held high, the engine takes one value per tile per
cycle, eight values per cycle in all, on data pages of 1 to 8 beats with
records of up to 32 bits. Wider records can hold a tile while its packing
buffer reads lines out, and the testbench measures 7.75 values per cycle
for 48-bit records whose keys rotate through the partitions, on 8-beat
pages of 32-bit values (Run 032). A page of more than 10 beats is legal.
It waits for an empty tile and holds the column stream while that tile
drains, because a page is steered whole and a tile buffers at most 10
beats.

7 Earlier Releases
==================

Releases 1.1 and 1.2 differ from this description in the behaviours that
the following table gives. The ports, their handshakes, the resets and
every other register behave the same in all three releases.

============================  ===========================  ===========================  ===========================
Behaviour                     Release 1.1                  Release 1.2                  Release 1.3
============================  ===========================  ===========================  ===========================
Size after a short load page  ``min(512, first +           ``min(512, first + n)``,     as release 1.2
                              count)``, taken at the       taken once the page has
                              page's first beat            ended (section 2.3)
``PAGE_COUNT``                every accepted beat with     accepted beats that start a  as release 1.2
                              ``col_first``, also inside   page (section 1.1)
                              a page
Beat outside a page           accepted and discarded,      accepted and discarded,      as release 1.2
                              sets no flag                 sets ``STATUS.frame_error``
                                                           (section 1.1)
Configuration beat            ahead of the next data page  ahead of the next data page  ahead of the next page of
                              (kind 1 or 2)                (kind 1 or 2)                kind 0 to 3 (section 4.4)
``STATUS.config_pending``     clears when the next data    clears when the next data    clears when the next page
                              page starts, stays set       page starts, stays set       of kind 0 to 3 starts
                              while only loads, flushes    while only loads, flushes
                              or reserved pages follow     or reserved pages follow
Address 0x01C                 not listed, reads 0          ``REVISION``, reads          ``REVISION``, reads
                                                           0x0000_0001                  0x0000_0002
============================  ===========================  ===========================  ===========================

A host of release 1.1 therefore sees the following. A code at or above
``first + n`` but below ``min(512, first + count)`` of a load page that
ended early passes the range check and looks up an entry that the page
did not write. A page with a second beat with ``col_first`` adds 2 to
``PAGE_COUNT``. ``STATUS`` bit 4 always reads 0, also after a source has
gone on with a page after a core reset in mid-page.

A host of release 1.1 or 1.2 that writes ``CONFIG`` or ``SEED`` and then
sends only loads and flushes sees ``config_pending`` stay set until the
next data page. The values still reach every data page as section 4.3
gives, because the configuration beat travels ahead of that page.

All three releases take a ``reg_req`` held through ``reg_rst_n`` as a new
request (section 5.2), undo a write acknowledged just before a core reset
(section 5.1), and need ``reg_rst_n`` at power-up with ``clk`` running
(section 5.3).
