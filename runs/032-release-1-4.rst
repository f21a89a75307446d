.. ====================================================================
.. 032-release-1-4.rst
.. Clean make signoff of release 1.4
.. ====================================================================

==============================================
Run 032: Clean ``make signoff`` of Release 1.4
==============================================

1 Run
=====

``make signoff`` was started in a fresh clone with an empty ``build/``
(a link to an empty folder under ``/var/cache``) at commit ``e11c02a``,
the release commit, on 2026-12-25 at 05:59 UTC. It built both levels of
the six designs, from the RTL to GDS, with the kit update, the ECOs of
releases 1.2 and 1.3 and the 1.2 GHz grade, then ran the eleven
configurations in five chains, four runs at once and three top runs at
most, five threads a run, and the own checks of the six designs. The
layouts took 14 minutes, and the call ended with exit status 0 after
191 minutes.

A top run's processes were seen at 16 GB while four tile runs went, so
from 06:42 to 07:02 UTC a process outside the call held the third top
slot until every tile run had its verdict, and two top runs went at once
until then. The call itself was not changed. The Makefile after the
release commit now holds that slot itself (Release History, 6.25).

2 Verdicts
==========

All eleven configurations passed in the one call::

    cpart_tile:       SIGNOFF PASS cpart_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record
    cpart:            SIGNOFF PASS cpart: 30 passed; not applicable: frozen, antenna, faults, record
    cpart_tile_eco:   SIGNOFF PASS cpart_tile_eco: 30 passed; not applicable: antenna, levels, faults, record
    cpart_eco:        SIGNOFF PASS cpart_eco: 31 passed; not applicable: antenna, faults, record
    cpart_tile_fix:   SIGNOFF PASS cpart_tile_fix: 30 passed; not applicable: antenna, levels, faults, record
    cpart_fix:        SIGNOFF PASS cpart_fix: 31 passed; not applicable: antenna, faults, record
    cpart_tile_spare: SIGNOFF PASS cpart_tile_spare: 30 passed; not applicable: antenna, levels, faults, record
    cpart_spare:      SIGNOFF PASS cpart_spare: 31 passed; not applicable: antenna, faults, record
    cpart_metal:      SIGNOFF PASS cpart_metal: 31 passed; not applicable: antenna, faults, record
    cpart_tile_fast:  SIGNOFF PASS cpart_tile_fast: 30 passed; not applicable: antenna, levels, faults, record
    cpart_fast:       SIGNOFF PASS cpart_fast: 31 passed; not applicable: antenna, faults, record

Each verdict was made at commit ``e11c02a`` with the clone's working
tree equal to it. The own checks passed on all six designs, 36 of 36
(scan shift of the tile and the top, four-state reset, flat timing,
targets and banned cells), and ``make fast-report`` passed within the
call: 0 floorplan differences at both levels against release 1.3 and
equal pin orders.

3 Layouts
=========

The nine final DEFs of releases 1.1 to 1.3 came out byte for byte
(sha256 ``fec47957ded5``, ``dd25303397d8``, ``97b1a287d2b1``,
``5429569e5f62``, ``c893d135b5cb``, ``a045a8594e78``, ``18f7da89e683``,
``48fea3d9b5b4`` and ``3d9a11222349``). The grade's tile
(``b693818f45b6``) and top (``2b73c42f93e1``) equal the last trial of Run
031, so its figures stand.

4 Memory
========

``scripts/run_memory.py`` sampled each run's processes every 5 s. The
peaks are given in the following table, in GB. The two bench entries
are CI's runs in another clone, which went at the end of the call.

=============================  ======
Run                            Peak
=============================  ======
Tile runs (five)               9.2 to 11.9
Top runs (six)                 15.1 to 17.5
The machine, all processes     38.6
=============================  ======

5 Figures
=========

The grade's figures against release 1.3's hand-off design follow, from
this run's reports (both designs rebuilt here)::

    setup SS func     tile +21.3 ps (page_valid to g_entry[0] gate), top +0.7 ps (col_desc[51])
    hold FF           tile +3.3 ps (scan_in[1]), top +1.0 ps (col_desc[48])
    flat (own check)  setup +3.6 ps, hold +3.6 ps, both on column inputs
    IR drop           tile 0.31%, 0.33%; top 1.70%, 1.86%; sum 2.19% of 3%
    port skew         tile 8.8 ps, top 25.2 ps (the early column gate), limit 41.65 ps
    boundary clocks   29.5 ps worst at SS, within 41.65 ps (5% of 833 ps)
    power TT          tile 31.90 mW, top with tiles 277.2 mW (release 1.3: 30.40, 262.3)
    SLVT share        tile 2.9%, top 10.6%

This run's own check took the boundary limit as 45 ps. Run 033 ran it
again at 41.65 ps on the same layouts, with the same worst register.

Not run here: ``make views``, whose grade part (the top's views and the
stand-alone SDCs of both levels) was run in the main build on the same
layouts and passed (``make handoff HANDOFF_DESIGNS=fast``).
