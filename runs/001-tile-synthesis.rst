.. ====================================================================
.. 001-tile-synthesis.rst
.. First synthesis of the tile and its size trials
.. ====================================================================

=======================================
Run 001: Tile Synthesis and Size Trials
=======================================

1 Run
=====

The tile ``cpart_tile`` was synthesized at the slow corner against the
functional constraints, with LVT first and SLVT offered beside it, and
then at each partition count from 8 to 24 by the parameter override of
the synthesis script (``make synth-tile-trial NUM_PARTITIONS=N``). The
RTL was not edited for the trials. The run was made on commit
``4fc47a6`` with ``rtl/``, ``constraints/``, ``tools/``, ``flow/`` and
``scripts/`` not yet committed. Each run took about 7 s of wall time on 8
threads and 345 MB.

Two settings were changed after the first builds. Choices whose select
is unknown after reset are now built so that the gates know what the RTL
knows (88 cells more). Clocks are taken as ideal in synthesis, because
the port budgets count from the mean clock arrival at the registers, and
synthesis's own estimate of the tree had moved every port path by its
depth. That took the SLVT share from 8.7% to 2.4% at 16 partitions.

2 Size Trials
=============

The partition count moves the packer state, the packing-buffer queues and
the hash, and leaves the FIFO and the unpacker as they are. The counts at
each setting are given in the following table. Cells are standard cells
without the four SRAMs, and slack is the synthesis estimate of the laid
out design at 909 ps.

==========  =======  ==========  ==========  =====  ====================
Partitions  Cells    Registers   Area (um2)  SLVT   Estimated slack (ps)
==========  =======  ==========  ==========  =====  ====================
8           15,488   6,953       5,458       3.2%   +3
12          17,177   7,488       5,732       2.8%   +9
16          17,169   7,833       5,786       2.4%   +5
20          18,695   8,355       6,050       3.4%   +5
24          19,664   8,787       6,218       3.3%   +1
==========  =======  ==========  ==========  =====  ====================

No setting reaches the planned 24,000 cells. 24 partitions comes nearest,
at 19,664 cells (18% under). A count that is no power of two costs a
multiplier in the hash, which is why 12 partitions takes as many cells as
16 with fewer registers.

The units at 16 and 24 partitions are listed in the following table
(``scripts/module_cells.py`` on the netlist that keeps the modules).

==============  ==============  ==============
Unit            16 partitions   24 partitions
==============  ==============  ==============
``u_unpack``    4,331           4,462
``u_pack``      3,826           4,956
``u_fifo``      3,316           3,317
``u_pbuf``      2,157           2,664
``u_tile_out``  1,098           1,099
``u_dict``      508             522
``u_record``    507             483
``u_hash``      458             1,155
tile glue       968             1,006
==============  ==============  ==============

3 Timing at SS
==============

Synthesis builds each path just fast enough for its estimate of the
layout, so every setting closes by a few picoseconds by that estimate. Its
own report, with ideal clocks and wires by fan-out alone, and OpenSTA on
the netlist without wires bracket it. At 16 partitions:

.. code-block:: text

   Note: [FLOW-040] 17173 cells, 7833 of them registers, area 5785.6; the clock
   of 909 ps is met with 5 ps to spare, by an estimate of the layout
   Endpoint u_unpack/compare_expected_q[12]$_DFF_P_/D, slack -11.6684,
   from u_unpack/check_width_m1_q[1]$_DFF_P_/CLK

The worst paths by the three measures are given in the following table.

=====================================================  ========  ================  ================
Path                                                   Estimate  Fan-out wires     No wires (STA)
=====================================================  ========  ================  ================
``u_pack`` read-ahead to ``pack_stall``                +5 ps     +87 ps or more    +248 ps
``u_unpack`` width check to ``compare_expected_q``     met       -12 ps            +192 ps
``u_fifo`` read select to ``u_unpack.beat_index_q``    met       -1 ps             +192 ps or more
``u_pack`` update (``update_complete``)                met       +14 ps            +248 ps or more
``page_valid`` to ``u_fifo.count_q``                   met       +87 ps or more    +167 ps
``u_hash`` first stage                                 met       +87 ps or more    +253 ps
=====================================================  ========  ================  ================

At 20 and 24 partitions the worst paths by fan-out are the packer's update
(-75 ps), where one select bit steers all 64 residual bits, and the tile
reset into the 24 cursors (-54 ps). Synthesis counts the buffer trees that
layout will build there, and its estimate meets at every setting. No path
is near a whole period over.

4 Equivalence
=============

The netlist at 16 partitions was proved equal to the RTL in 8 s, with the
SRAMs compared at their pins, ``scan_en`` held at 0 and ``scan_out`` taken
off both designs. The placed tile of the first layout, with its flops
swapped for scan flops and its four chains stitched, was proved with the
same job in 6 s (``make equiv-tile-placed``):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode replace, with registers free (not paired one to one), assuming inputs
   held at constants: scan_en=0 ... boxes, compared at their pins alone: 4

A stricter job with registers paired one to one gave no answer (exit 2),
because the reference holds the RTL's memories as unnamed registers.

5 Vt and Kit Update
===================

SLVT is 2.4% of the tile's cells at 16 partitions and at most 3.4% over
the trials, against the specification's 32%. The frozen netlist holds
7,449 instances of cells that the kit update bans (43% of the cells),
chiefly ``OAI22xp33`` (3,145), ``INVxp33`` (2,038), ``NOR2xp33`` (442)
and ``NAND2xp33`` (374).

6 Not Checked
=============

Slack after placement, hold, the shift mode and the design-rule limits
were not judged here. Synthesis leaves 189 slew and 16 capacitance
misses, all on wide nets that it leaves to layout. The partition count
is the RTL's to set, and the counts above rest on the RTL of the time of
the run.
