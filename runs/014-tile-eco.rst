.. ====================================================================
.. 014-tile-eco.rst
.. Kit update ECO of the tile and its sign-off
.. ====================================================================

===================================
Run 014: Kit Update ECO of the Tile
===================================

1 Run
=====

The kit update ECO of section 12 of the Thornbill-CPART Engine
Specification was run on the frozen routed tile of Run 012 by ``make
tile-eco tile-eco-abstract tile-eco-equiv`` (``flow/eco/``) and judged by
``signoff run signoff/cpart_tile_eco.toml -j 6 --record --out
build/signoff/cpart_tile_eco-full``. The ECO's ``6_final.def`` has sha256
``6210382b3347`` and its ``6_final.gds`` ``cf3038c77601``. The run took 70
minutes and ended SIGNOFF PASS, with 29 checks passed, the ``frozen``
check among them. Its verdict lines are in ``runs/014-tile-eco.txt``.

2 Stage
=======

The stage works on a copy of the frozen ``6_final.odb``. It bars the 128
masters of the kit update, extracts the frozen wires with the kit
update's rules and times the repair on them, swaps every banned master
through the derived cell map, legalizes with every unchanged cell locked,
repairs slew, setup and hold, and reroutes only the nets of changed or
moved cells. Three partial runs judged it first (``eco-tile-1`` to
``eco-tile-3``). The first repaired on placement estimates, which resized
3,003 cells on paths that already met, so the repair was moved onto the
extracted frozen wires. The counts are given in the following table.

================================  ========
Item                              Count
================================  ========
Banned instances, frozen tile     8,096
Swapped in place                  7,647
Rebuilt as two cells              449
Hold buffers added                951
Cells resized by setup repair     1
Frozen cells moved                992
Nets rerouted                     19,723
Banned instances after the ECO    0
================================  ========

3 Results
=========

The sign-off figures of the frozen tile and of its ECO are given in the
following table. The ECO's timing is with the kit update's extraction
rules at every corner.

===============================  ==================  ==================
Figure                           Run 012 (frozen)    Run 014 (ECO)
===============================  ==================  ==================
Verdict                          PASS                PASS
Setup slack, func SS             +34.3 ps            +16.2 ps
Setup slack, shift SS            +3,671 ps           +3,666 ps
Hold slack, func and shift FF    +6.5 ps             +9.1 ps
Port skew, SS (limit 45.5 ps)    33.9 ps             35.8 ps
Clock slew, TT (limit 60 ps)     24.2 ps             24.9 ps
Static IR drop, VDD and VSS      0.57%, 0.60%        0.57%, 0.60%
Power, TT, workload              30.1 mW             30.4 mW
Cells (check-banned count)       30,142              31,542
Mutants, all and control         100%, 95%           100%, 95%
Outline, pins, SRAM placement    \-                  unchanged
===============================  ==================  ==================

The worst setup path is the packer's stall, ``u_pack.ahead_part[2]`` to
``u_pack.pack_stall``, on the partition cursor loop that the
specification names as the kit update's risk. The ECO's netlist is
proved equal to the RTL by ``make tile-eco-equiv``, and a copy with one
gate changed was found not equal.

4 Not Checked
=============

The ``[frozen]`` table excepts the standard cells by name patterns that
fit this run's changes (``*_``, ``rebuffer*``, ``remap*``), so a later
ECO that changes cells of other names must widen them. The SRAMs match
no pattern and stay checked. DRC ran on 36 of the die's 150 windows.
Setup repair with a margin, which would win back some of the 18 ps of
setup slack, was not tried.
