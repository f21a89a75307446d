.. ====================================================================
.. 017-top-power-grid.rst
.. Power and IR drop of the top
.. ====================================================================

=====================================
Run 017: Power and IR Drop of the Top
=====================================

1 Run
=====

The new locked limits no longer give the SRAM's power at the top, so the
sign-off command's ``power`` and ``ir`` checks ran at the top for the
first time. They were run alone, each into a folder of its own
(``signoff run signoff/cpart.toml --only power,ir``), on the frozen top of
Run 016 and then on two rebuilt grids. The command counts each tile at
the power of its own passing run, 30.14 mW (a copy of the tile's passing
run in ``build/signoff``). Without a passing tile run it counts the tile
at nothing, with a note, as the first run did (``cpart-power1``: 18.62 mW
and VDD 0.53%, VSS 0.61%, the top's own cells alone).

2 Diagnosis
===========

With the tiles counted (``cpart-probe2``) the top drew 259.2 mW and
missed on both rails::

    FAIL  ir           0 of 2 items passed, 605 s
            fail drop/VDD: 3.3331 % (at most 2), 23.3 mV at u_tile2 (399.978, 190.707)
            fail drop/VSS: 2.004 % (at most 2), 14 mV at u_tile4 (88.074, 48.357)

The worst nodes are the middles of tiles, where the analysis draws each
tile's 43 mA. Its segment currents show about 1.4 mA entering each of the
17 M6 supply pins of a rail at the pin's middle (x = 88.074 um in
``u_tile4``) and flowing along M6 to the nearest M7 straps of the top,
against about 0.1 mA elsewhere on the pin. With one M7 strap per rail
every 20 um, the nearest VDD strap lay 9 um from the middle of the pins,
and about 16 of the 23 mV fell along M6. The nearest VSS strap lay 1 um
from it, so VSS dropped less. The top's own cells, in the spine, dropped
at most 4 mV.

The router's drop analysis of the earlier own estimate (``check-top-ir``)
read 1.02% and 1.61%, because it took the database's supply resistances
and not the kit's, which the command uses (M7 to M9 0.401 ohm per
square, V6 and V7 8.2 ohm a cut). At its default activity it put the
worst point at a cluster of XOR cells at the west end of the spine,
and its rise after the ECO (VDD 1.02% to 1.54%, VSS 1.61% to 2.08%) came
from the kit update's swap of ``XOR2xp5`` and ``XNOR2xp5`` for the x2
cells, the smallest legal ones, and of xp33 cells for x1 and xp5 cells.
Within 5 um of that cluster the top's power at default activity rose
from 1.98 to 2.64 mW, while the whole top's rose by 8% (55.9 to
60.3 mW). At the workload's activity the top's own cells draw 18.6 mW in
all, and the cluster is not among the worst points.

3 Fix
=====

The fix is in the frozen top's grid (``flow/top/pdn.tcl``). The M7
straps over the tiles now stand every 10 um for each rail, and a VDD and
a VSS strap flank each tile's centre line 0.8 um to either side, so the
middle of every M6 pin is fed from next to it. The feed points on M9 are
unchanged. The tile's own run is fed at the new crossings, 255 points a
rail instead of 136 and 119, so ``signoff/cpart_tile_sources.toml`` was
written again by ``make top-sources``. The ECO keeps the frozen top's
floorplan and grid.

4 Results
=========

The command's figures on the three grids are given in the following
table, each from the frozen top with the tiles at 30.14 mW.

======================================  =================  =================  =================
Grid over the tiles                     VDD                VSS                Run folder
======================================  =================  =================  =================
20 um a rail (Run 016)                  3.33%, 23.3 mV     2.00%, 14.0 mV     ``cpart-probe2``
10 um a rail, VSS 4 um off the middle   1.68%, 11.7 mV     2.45%, 17.2 mV     ``cpart-probe3``
10 um a rail, both beside the middle    1.60%, 11.2 mV     1.76%, 12.3 mV     ``cpart-probe4``
======================================  =================  =================  =================

The kept grid also passed the command's ``grid``, ``routing``, ``slack``
and ``clocks`` checks (``cpart-slack4``: setup +16.8 ps, hold +3.3 ps).
The own estimate ``check-top-ir`` is retired: the command now judges the
drop at the top with the workload's activity, the kit's resistances and
each tile at its own run's power, and the own IR share in
``check-targets`` reads both levels' sign-off figures. The figures of the
final layouts, frozen and ECO, are those of the ``make signoff`` run
recorded later.

The analysis draws a tile's current from the middle of each supply pin,
while the tile draws it along the whole pin through its own grid, which
the tile's run judges. The top's figure therefore still includes part of
the tile's own drop along M6 between two straps.
