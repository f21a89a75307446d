.. ====================================================================
.. 019-clean-signoff.rst
.. Clean make signoff of all four configurations
.. ====================================================================

=============================================
Run 019: Clean ``make signoff`` of Both Designs
=============================================

1 Run
=====

``make signoff`` was started in a fresh clone with an empty ``build/``
(a link to an empty folder under ``/var/cache``) at commit ``69290f8``,
on 2026-12-23 at 23:38 UTC. It built both levels from the RTL to GDS,
the kit update, both ECOs and their views and proofs in 8 minutes, then
ran the frozen chain (``cpart_tile``, then ``cpart``) beside the ECO chain
(``cpart_tile_eco``, then ``cpart_eco``), six threads a run. The tile runs
took 25 minutes and the top runs 53, most of it DRC.

Three runs ended SIGNOFF PASS. ``cpart_eco`` failed one item of its
``frozen`` check, an exception that matched no change on the rebuilt top::

    FAIL  frozen       5 of 6 items passed, 170 s
            fail listed: 1 frozen.except names that match no change: u_dispatch.head_need_q*

Commit ``54f0ff6`` removed that pattern from ``signoff/cpart_eco.toml``,
and ``make signoff`` was run again in the same clone at that commit,
from 01:00 UTC. Every layout stage and the three passing runs were reused,
because the content of their inputs had not changed, and only
``cpart_eco`` was made again, in 57 minutes. The own checks then
ran on both designs. The summary gives the commit each run was made at::

    cpart_tile:
    SIGNOFF PASS cpart_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record
    made at commit 69290f8, 2026-12-24 00:03 UTC
    cpart:
    SIGNOFF PASS cpart: 30 passed; not applicable: frozen, antenna, faults, record
    made at commit 69290f8, 2026-12-24 00:55 UTC
    cpart_tile_eco:
    SIGNOFF PASS cpart_tile_eco: 30 passed; not applicable: antenna, levels, faults, record
    made at commit 69290f8, 2026-12-24 00:03 UTC
    cpart_eco:
    SIGNOFF PASS cpart_eco: 31 passed; not applicable: antenna, faults, record
    made at commit 54f0ff6, 2026-12-24 01:56 UTC
    PASS  check-scan-tile
    PASS  check-scan-top
    PASS  check-xprop
    PASS  check-flat-timing
    PASS  check-targets
    PASS  check-banned
    (the same six again for the ECO)

The second call ended with exit status 0 after 59 minutes, at 01:57 UTC.

At the release commit ``a7870dc`` (tag ``v1.0``), which changes documents
and the pending list only, ``make signoff`` was called a third time in
the same clone. It reused every stage and all four runs, ran the own
checks of both designs again, all passing, and ended with exit status 0
after 53 s.

The layouts are those that the committed files rebuild: the final DEFs
have sha256 ``82f3ba06c68f`` (tile), ``6210382b3347`` (tile ECO),
``3e2b33440f3e`` (top) and ``0097212a8b4e`` (top ECO), equal to those of
a separate build in the working tree. The runs wrote ``runs/signoff.csv``
with ``--record``. The verdict lines of the four runs are in
``runs/019-clean-signoff.txt``.

2 Own Checks
============

The own checks of the frozen and the ECO layouts all passed, as given in
the following table.

===================  ======================================  ======================================
Check                Frozen                                  ECO
===================  ======================================  ======================================
Scan shift           4 tile chains, then all 40 chains       4 tile chains, then all 40 chains
Four-state reset     no control output unknown (RTL and      no control output unknown
                     netlists)
Flat timing          setup +31.6 ps, hold +3.4 ps between    setup +5.4 ps, hold +7.9 ps between registers; inputs +8.8 / +14.1 ps, outputs +57.1 / +23.1 ps
                     registers; inputs +10.9 / +12.5 ps,
                     outputs +78.6 / +22.2 ps
SLVT share           tile 0.6%, top 4.3%                     tile 0.6%, top 4.3%
Boundary clock       35.1 ps from the mean (limit 45)        36.8 ps from the mean
IR share             VDD and VSS worst 0.31% + 1.76% =       0.31% + 1.77% = 2.08%
                     2.06% (limit 3%)
Banned cells         \-                                      0 of 31,542 and 0 of 37,464
===================  ======================================  ======================================

3 Results
=========

The sign-off figures of the four runs are given in the following table.

==================================  ============  ============  ============  ============
Figure                              Tile          Top           Tile ECO      Top ECO
==================================  ============  ============  ============  ============
Verdict                             PASS          PASS          PASS          PASS
Setup slack, func ``SS``            +34.3 ps      +16.8 ps      +16.2 ps      +15.1 ps
Setup slack, shift ``SS``           +3.67 ns      +4.60 ns      +3.67 ns      +4.60 ns
Hold slack, ``FF``                  +6.5 ps       +3.3 ps       +9.1 ps       +7.3 ps
Port skew, clk                      33.9 ps       11.2 ps       35.8 ps       11.6 ps
Clock slew, ``TT``                  24.2 ps       35.3 ps       24.9 ps       39.2 ps
Power, ``TT`` workload              30.1 mW       259.3 mW      30.4 mW       262.1 mW
IR drop, VDD                        0.31%         1.60%         0.31%         1.61%
IR drop, VSS                        0.29%         1.76%         0.29%         1.77%
Placed cells                        30,142        37,085        31,542        37,464
Coverage, lines and branches        99.6, 99.5%   99.7, 99.7%   99.6, 99.5%   99.7, 99.7%
Mutants, all and control            100, 95%      93.3, 95%     100, 95%      93.3, 95%
==================================  ============  ============  ============  ============

Nothing remains in ``signoff/pending``. Every limit of the locked files
is met at both levels, frozen and after the ECO, and so are the own
checks, so the design is signed off.
