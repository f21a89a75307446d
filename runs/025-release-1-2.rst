.. ====================================================================
.. 025-release-1-2.rst
.. Clean make signoff of release 1.2
.. ====================================================================

==============================================
Run 025: Clean ``make signoff`` of Release 1.2
==============================================

1 Run
=====

``make signoff`` was started in a fresh clone with an empty ``build/``
(a link to an empty folder under ``/var/cache``) at commit ``20f5156``,
on 2026-12-24 at 16:53 UTC. It built both levels from the RTL to GDS,
the kit update and its ECO, the patched copies of the RTL and testbench,
the functional ECO of both levels with their views and proofs, then ran
the frozen, kit update ECO and functional ECO chains side by side, five
threads a run, and the own checks of the three designs. It ended with
exit status 0 after 126.6 minutes. The clone's working tree
stayed equal to its commit, so every verdict names the commit alone::

    cpart_tile:
    SIGNOFF PASS cpart_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record
    made at commit 20f5156, 2026-12-24 17:29 UTC
    cpart:
    SIGNOFF PASS cpart: 30 passed; not applicable: frozen, antenna, faults, record
    made at commit 20f5156, 2026-12-24 18:48 UTC
    cpart_tile_eco:
    SIGNOFF PASS cpart_tile_eco: 30 passed; not applicable: antenna, levels, faults, record
    made at commit 20f5156, 2026-12-24 17:30 UTC
    cpart_eco:
    SIGNOFF PASS cpart_eco: 31 passed; not applicable: antenna, faults, record
    made at commit 20f5156, 2026-12-24 18:48 UTC
    cpart_tile_fix:
    SIGNOFF PASS cpart_tile_fix: 30 passed; not applicable: antenna, levels, faults, record
    made at commit 20f5156, 2026-12-24 17:37 UTC
    cpart_fix:
    SIGNOFF PASS cpart_fix: 31 passed; not applicable: antenna, faults, record
    made at commit 20f5156, 2026-12-24 18:56 UTC

The six own checks (scan shift, four-state reset, flat timing, targets,
and banned cells) passed on each of the three designs, 18 in all. The full summary is in ``runs/025-release-1-2.txt``, and
``runs/signoff.csv`` is this run's record.

The final DEFs of release 1.1 were rebuilt unchanged: sha256
``fec47957ded5`` (tile), ``97b1a287d2b1`` (tile after the kit update),
``dd25303397d8`` (top) and ``5429569e5f62`` (top after the kit update).
The functional ECO's are ``c893d135b5cb`` (tile) and ``a045a8594e78``
(top), those of Run 024.

At commit ``b538534``, which adds the documents and this record,
``make signoff`` was called again in the same clone. It reused every
stage and all six runs by the content of their inputs, made no run, ran
the own checks of the three designs again, all passing, and ended with
exit status 0 after 98 s.

While the sign-off ran, CI ran in a clean clone at ``48dab92`` with an
empty ``HOME`` and passed 15 of 15 steps in 19.5 minutes (1,171 s). Its
longest lane was the top's bench (994 s) followed by the bench of the
patched sources (176 s), both slowed by the sign-off runs beside them.

2 Before and After
==================

The following table compares the figures of release 1.1 (Run 022) with
those of this run. The frozen and kit update ECO layouts are the same
files, so their physical figures are unchanged, and the bench, coverage
and mutant figures are those of the new testbench.

==========================================  ====================  ====================
Figure                                      Release 1.1 (022)     Release 1.2 (025)
==========================================  ====================  ====================
Verdicts                                    4 PASS                6 PASS
Tile setup and hold, frozen                 +19.2, +5.6 ps        +19.2, +5.6 ps
Top setup and hold, frozen                  +29.2, +8.5 ps        +29.2, +8.5 ps
Tile setup and hold, kit update ECO         +7.6, +10.4 ps        +7.6, +10.4 ps
Top setup and hold, kit update ECO          +18.3, +9.0 ps        +18.3, +9.0 ps
Tile setup and hold, functional ECO         \-                    +8.8, +10.4 ps
Top setup and hold, functional ECO          \-                    +18.3, +6.9 ps
Flat timing, functional ECO                 \-                    +5.6, +6.4 ps
Tile placed cells, kit update and fix       25,188                25,188 and 25,239
Top placed cells, kit update and fix        33,847                33,847 and 33,881
Scan flops of the engine                    79,500                79,500, 79,510 fix
Tile power at ``TT``, kit update and fix    30.378 mW             30.378, 30.395 mW
Top power with the tiles, kit update, fix   262.17 mW             262.17, 262.30 mW
Tile clock slew at ``TT``, kit update, fix  25.1 ps               25.1, 29.7 ps
Top port-register skew, frozen              9.9 ps                10.2 ps
Top port-register skew, kit update, fix     12.9 ps               12.9, 12.0 ps
Tile boundary clock arrival, eco, fix       17.5 ps               17.5, 17.6 ps
IR drop of both levels, worst rail          2.08%                 2.08% at all three
Tile mutants caught, all and control        100%, 95%             100%, 100%
Top mutants caught, all and control         93.3%, 95%            93.3%, 95%
Coverage, lines and branches, tile          99.6%, 99.5%          99.6%, 99.5%
Coverage, lines and branches, top           99.7%, 99.7%          99.7%, 99.7%
Testbench runs per level                    11                    12
==========================================  ====================  ====================

The tile's control mutants are all caught now that the ``dictionary``
run checks the load rate, which catches mutant 97. The top's mutants 15,
22 and 106 survive at every design. The frozen top's port-register skew
reads 10.2 ps against Run 022's 9.9 ps, and its synthesized cell count
21,106 against 21,143, at the same final DEF (``dd25303397d8``). Run 026
found both earlier figures to be misquoted in the release 1.1 table
(21,143 is release 1.0's count, and 9.9 ps the ``SS`` item where the
figure is the worst corner, ``FF``); the layout and its reference
netlist agree. The functional ECO adds 0.017 mW to a tile and 0.13 mW to
the top with its tiles. Its tile's clock slew at ``TT`` rose by 4.6 ps, to 29.7 ps
against the 60 ps limit; which clock net carries it was not looked into.

3 Floorplan Against Release 1.1
===============================

``scripts/floorplan_diff.py`` compared each functional ECO's final DEF with
the kit update ECO's of release 1.1: die, 662 and 1,586 rows, tracks, 868
and 1,022 pins, and the 4 SRAMs and 8 tiles, with no difference at either
level. The LEFs of both levels and the pin order files of both levels that
``make views`` writes for the functional ECO (``build/views/fix/``) are
byte for byte those of the kit update ECO and of the frozen design. The
views were made in this clone after the run.

4 Not Checked
=============

Power was taken at ``TT`` on the workload only. The functional ECO's
paths were repaired with ``scan_en`` free, and shift mode is judged by the
sign-off command's shift timing alone. The top's mutants 15, 22 and 106
survive at every design (README, known weaknesses).
