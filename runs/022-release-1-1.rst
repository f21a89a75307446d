.. ====================================================================
.. 022-release-1-1.rst
.. Clean make signoff of release 1.1
.. ====================================================================

=============================================
Run 022: Clean ``make signoff`` of Release 1.1
=============================================

1 Run
=====

``make signoff`` was started in a fresh clone with an empty ``build/``
(a link to an empty folder under ``/var/cache``) at commit ``53c50b3``,
on 2026-12-24 at 06:57 UTC. It built both levels from the RTL to GDS,
the kit update, both ECOs and their views and proofs, then ran the frozen
chain (``cpart_tile``, then ``cpart``) beside the ECO chain
(``cpart_tile_eco``, then ``cpart_eco``), six threads a run, and the own
checks of both designs. It ended with exit status 0 after 76.6 minutes.
The clone's working tree stayed equal to its commit, so every verdict
names the commit alone::

    cpart_tile:
    SIGNOFF PASS cpart_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record
    made at commit 53c50b3, 2026-12-24 07:18 UTC
    cpart:
    SIGNOFF PASS cpart: 30 passed; not applicable: frozen, antenna, faults, record
    made at commit 53c50b3, 2026-12-24 08:11 UTC
    cpart_tile_eco:
    SIGNOFF PASS cpart_tile_eco: 30 passed; not applicable: antenna, levels, faults, record
    made at commit 53c50b3, 2026-12-24 07:18 UTC
    cpart_eco:
    SIGNOFF PASS cpart_eco: 31 passed; not applicable: antenna, faults, record
    made at commit 53c50b3, 2026-12-24 08:11 UTC

The six own checks (scan shift, four-state reset, flat timing, targets,
banned cells, and on the ECO the same) all passed. The full summary is
in ``runs/022-release-1-1.txt``, and ``runs/signoff.csv`` is this run's
record. The final DEFs have sha256 ``fec47957ded5`` (tile),
``97b1a287d2b1`` (tile ECO), ``dd25303397d8`` (top) and ``5429569e5f62``
(top ECO), equal to those of a separate build in the working tree.

At commit ``3e668d4``, which adds the documents and this record,
``make signoff`` was called again in the same clone. It reused every
stage and all four runs by the content of their inputs, made no run,
ran the own checks of both designs again, all passing, and ended with
exit status 0 after 63 s.

Three earlier clean runs of this release were stopped. The first, at
``33c16c2``, failed the top's equivalence on three registers, which the
scan output walk of the stitching had rewired (Run 021). The second, at
``bf73ea7``, failed the ECO top's setup at a column input by 8.2 ps. The
third, at ``e75f77d``, was stopped when the routed top's hold repair was
seen to have placed an RVT cell, which the project bars.

2 Before and After
==================

The following table compares the figures of release 1.0 (Run 019) with
those of this run. Cells and hold buffers are counted in the final DEFs
by ``scripts/hold_buffers.py``, the rest are the sign-off command's.

==========================================  ====================  ====================
Figure                                      Release 1.0 (019)     Release 1.1 (022)
==========================================  ====================  ====================
Tile placed cells, frozen and ECO           30,142 and 31,542     23,917 and 25,188
Tile hold buffers, frozen and ECO           7,509 and 8,460       1,184 and 2,008
Tile hold buffers on scan inputs            6,066                 78
Top placed cells, frozen and ECO            37,085 and 37,464     33,461 and 33,847
Top hold buffers, frozen and ECO            6,043 and 6,054       2,890 and 2,890
Top hold buffers on scan inputs             1,807                 39
Engine placed cells, frozen                 278,221               224,797
Engine placed cells, ECO                    289,800               235,351
Tile power at ``TT``, frozen and ECO        30.143, 30.375 mW     30.128, 30.378 mW
Top power with the tiles, frozen and ECO    259.29, 262.05 mW     259.20, 262.17 mW
Tile setup and hold, frozen                 +34.3, +6.5 ps        +19.2, +5.6 ps
Top setup and hold, frozen                  +16.8, +3.3 ps        +29.2, +8.5 ps
Tile setup and hold, ECO                    +16.2, +9.1 ps        +7.6, +10.4 ps
Top setup and hold, ECO                     +15.1, +7.3 ps        +18.3, +9.0 ps
Tile port-register skew at ``SS``           33.9 ps               5.9 ps
Tile boundary clock arrival, frozen, ECO    35.1, 36.8 ps         17.0, 17.5 ps
IR drop of both levels, worst rail          2.06%                 2.08%
==========================================  ====================  ====================

The power saved is small, 0.015 mW a tile and 0.09 mW for the top with
its tiles, because the hold buffers switch little in the workload (0.17
mW of the tile's 18.1 mW of cell power in release 1.0). The ECO designs
draw 0.003 mW a tile and 0.12 mW at the top more than release 1.0's:
the unchanged ECO pads the tile's narrow hold ends again (824 buffers),
and the rebuilt trees and flops draw about 0.02 mW a tile more.

3 Floorplan Against Release 1.0
===============================

``scripts/floorplan_diff.py`` compared each final DEF with release 1.0's,
rebuilt from commit ``a7870dc``: die, 662 and 1,586 rows, tracks, 868 and
1,022 pins, and the 4 SRAMs and 8 tiles, with no difference at any of
the four designs. With one pin moved by 0.048 um the script printed
``differ: pin col_data[0]`` and ended with status 1. The pin order files
and the LEFs of both levels, frozen and ECO, that ``make views`` writes
from these layouts are byte for byte those of release 1.0.

4 Not Checked
=============

The views were built from a build in the working tree whose final DEFs
equal this run's, not in the clean clone. Power was taken at ``TT`` on
the workload only.
