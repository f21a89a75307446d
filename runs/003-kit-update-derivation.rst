.. ====================================================================
.. 003-kit-update-derivation.rst
.. Banned cells, cell map and RC of the kit update
.. ====================================================================

===================================
Run 003: Kit Update Derivation
===================================

1 Run
=====

``make kit-update`` ran ``scripts/kit_update.py`` on the installed ASAP7
platform. It read the slow-corner Liberty of every Vt (LVT, RVT, SLVT and
the SRAM flavour), the platform's layer RC and its extraction rules, and
wrote the results into ``build/kit_update/``. The derivation and its check
took 20 s. The run was made on commit ``4fc47a6`` with the script not yet
committed.

2 Banned Cells and Map
======================

Every ``xp33`` cell and the ``XOR2xp5`` and ``XNOR2xp5`` cells are banned,
32 masters in each of the four Vt flavours. Each is mapped to a legal
cell of its own Vt with the same Liberty function, or, where none exists,
to a pair whose composed function equals it. The map's forms are counted
in the following table.

=====================  ======  =========================================
Form                   Count   Examples (LVT)
=====================  ======  =========================================
One legal cell         56      ``NAND3xp33`` to ``NAND3x1``,
                               ``OAI22xp33`` to ``OAI22xp5``
Two legal cells        72      ``AOI333xp33`` to ``AO333x1`` and
                               ``INVx1``, ``OAI32xp33`` to ``OR3x1``
                               and ``OAI21xp5``
Not mapped             0
=====================  ======  =========================================

The check reads the map back, composes each entry's truth table from the
Liberty functions and compares it with the banned cell's:

.. code-block:: text

   banned cells   128
   mapped         128 (56 by one cell, 72 by two cells)
   kit update check: PASS

The 18 functions that the kit has only in ``xp33`` make up the 72 pairs.

3 RC
====

The copy of ``setRC.tcl`` scales layer capacitance by 1.12 on M1 to M3
and by 1.08 on M4 to M7, and keeps every resistance. Its signal and clock
estimates mix layers, so they take 1.12. The copy of
``rcx_patterns.rules`` scales the coupling and fringe capacitance of every
table on metals 1 to 7 alike, and leaves distances, resistance tables and
metals 8 to 10 as they were. The check found every scaled value within
1e-4 of its factor.

4 Not Checked
=============

The map follows function and area alone. Drive strength, pin access and
the placement room of each replacement are left to the ECO's repair and
legalization.
