.. ====================================================================
.. 029-release-1-3.rst
.. Clean make signoff of release 1.3
.. ====================================================================

==============================================
Run 029: Clean ``make signoff`` of Release 1.3
==============================================

1 Run
=====

``make signoff`` was started in a fresh clone with an empty ``build/``
(a link to an empty folder under ``/var/cache``) at commit ``2313f35``,
the release commit, on 2026-12-24 at 22:24 UTC. It built both levels
from the RTL to GDS, the kit update and its ECO, the functional ECO, the
spare bases of both levels, the twice-patched sources, their synthesis
and the metal-only ECO with its proofs and floorplan check, then ran the
nine configurations in four chains side by side, five runs at once and
five threads a run, and the own checks of the five designs. The layouts
took 16 minutes, and the call ended after 150.8 minutes with exit
status 2.

Seven runs passed. The runs of ``cpart`` and ``cpart_fix`` gave no
verdict: the kernel's out-of-memory killer ended both at 23:22 and
23:23 UTC. The tile spare base's run had passed at 23:21, so the runs of
``cpart_spare`` and ``cpart_metal`` started then beside the three top
runs already going, and five top runs, each of 7 to 8 GB in its own
process besides the DRC windows, held more than the machine's 47 GB::

    [Thu Dec 24 23:22:41 2026] Out of memory: Killed process 8852 (python3) ... anon-rss:7949908kB
    [Thu Dec 24 23:23:38 2026] Out of memory: Killed process 11296 (python3) ... anon-rss:6960632kB

Release 1.2's call ran three top runs at once. The step to five came
with release 1.3, and the Makefile now runs four at most. Their own checks then failed only in the
IR share, which reads their reports. A second call of ``make signoff``
at the same commit in the same clone, started at 00:59 UTC, reused every
stage and the seven runs by the content of their inputs, made the two
missing runs, and ran the own checks again.
It ended with exit status 0 after 85.1 minutes.

The target of one call that gives SIGNOFF PASS at all nine
configurations is therefore missed: the nine passes come from two calls
at one commit on one clean build. The cause is the machine's memory
under five top runs, not the design, and no check failed. A
second whole clean call was not made, as it takes two and a half hours.

The verdicts of all nine runs follow. The clone's working tree stayed
equal to its commit, so every verdict names the commit alone::

    cpart_tile:
    SIGNOFF PASS cpart_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record
    made at commit 2313f35, 2026-12-24 23:12 UTC
    cpart:
    SIGNOFF PASS cpart: 30 passed; not applicable: frozen, antenna, faults, record
    made at commit 2313f35, 2026-12-25 02:20 UTC
    cpart_tile_eco:
    SIGNOFF PASS cpart_tile_eco: 30 passed; not applicable: antenna, levels, faults, record
    made at commit 2313f35, 2026-12-24 23:13 UTC
    cpart_eco:
    SIGNOFF PASS cpart_eco: 31 passed; not applicable: antenna, faults, record
    made at commit 2313f35, 2026-12-25 00:38 UTC
    cpart_tile_fix:
    SIGNOFF PASS cpart_tile_fix: 30 passed; not applicable: antenna, levels, faults, record
    made at commit 2313f35, 2026-12-24 23:19 UTC
    cpart_fix:
    SIGNOFF PASS cpart_fix: 31 passed; not applicable: antenna, faults, record
    made at commit 2313f35, 2026-12-25 02:22 UTC
    cpart_tile_spare:
    SIGNOFF PASS cpart_tile_spare: 30 passed; not applicable: antenna, levels, faults, record
    made at commit 2313f35, 2026-12-24 23:21 UTC
    cpart_spare:
    SIGNOFF PASS cpart_spare: 31 passed; not applicable: antenna, faults, record
    made at commit 2313f35, 2026-12-25 00:47 UTC
    cpart_metal:
    SIGNOFF PASS cpart_metal: 31 passed; not applicable: antenna, faults, record
    made at commit 2313f35, 2026-12-25 00:47 UTC

The final DEFs of release 1.2 were rebuilt unchanged: sha256
``fec47957ded5`` (tile), ``97b1a287d2b1`` (tile after the kit update),
``dd25303397d8`` (top), ``5429569e5f62`` (top after the kit update),
``c893d135b5cb`` (tile of the functional ECO) and ``a045a8594e78`` (top
of the functional ECO). Release 1.3's are ``18f7da89e683`` (tile spare
base), ``48fea3d9b5b4`` (top spare base) and ``3d9a11222349``
(metal-only ECO), those of Runs 027 and 028. ``runs/signoff.csv`` is
this run's record, with the rows of the three new configurations, and
``runs/029-release-1-3.txt`` the second call's summary.

At commit ``db46177``, which adds this record, the README and the
Makefile's limit of four runs at once, ``make signoff`` was called a
third time in the same clone. It reused every stage and all nine runs,
whose verdicts still name ``2313f35``, ran the own checks of the five
designs again, all passing, and ended with exit status 0 after 2.4
minutes.

2 Release 1.3
=============

The floorplan check of the call found no difference between release
1.2's DEFs and the spare bases or the metal-only ECO, and the tile's LEF
and pin order byte-equal::

    build/cpart_tile_fix/6_final.def against build/cpart_tile_spare/6_final.def: 662 rows, 868 pins, 4 macros, 0 differences
    build/cpart_fix/6_final.def against build/cpart_spare/6_final.def: 1586 rows, 1022 pins, 8 macros, 0 differences
    build/cpart_fix/6_final.def against build/cpart_metal/6_final.def: 1586 rows, 1022 pins, 8 macros, 0 differences
    cpart_tile.lef equal
    cpart_tile_pin_order.txt equal

After the call, ``make top-spare-abstract top-metal-abstract`` in the
same clone wrote the top's LEFs of both, and each equals the functional
ECO's ``cpart.lef`` byte for byte. The proofs of the metal-only ECO read::

    twice-patched: Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 8
    release 1.2: Verdict: NOT-EQUIVALENT (exit 1)

The ``[frozen]`` checks and goals read the following figures.

======================  =====  =======  =====  =======  =====  ==========================
Configuration           added  removed  moved  resized  nets   kept, all passing
======================  =====  =======  =====  =======  =====  ==========================
``cpart_tile_spare``    588    0        0      0        42     ports, pins, pin order,
                                                               outline, placement
``cpart_spare``         504    0        0      0        36     the same
``cpart_metal``         0      0        0      0        13     base layers, V4 to M9,
                                                               ports, pins, pin order,
                                                               outline
======================  =====  =======  =====  =======  =====  ==========================

3 Before and After
==================

The main figures of release 1.3 against Run 025 are given in the
following table. The hand-off design is the tile's spare base with the
metal-only ECO at the top.

================================================  ======================  ======================
Figure                                            Run 025                 Run 029
================================================  ======================  ======================
Configurations with SIGNOFF PASS                  6 of 6, one call        9 of 9, two calls
Own checks passed                                 18 of 18, 3 designs     30 of 30, 5 designs
Release 1.2's six final DEFs                      built                   rebuilt byte for byte
Frozen tile and top setup, hold                   +19.2, +5.6; +29.2,     the same
                                                  +8.5 ps
Functional ECO tile and top setup                 +8.8, +18.3 ps          the same
Functional ECO tile and top hold                  +10.4, +6.9 ps          the same
Hand-off tile setup and hold                      +8.8, +10.4 ps (fix)    +8.1, +10.3 ps (spare)
Hand-off top setup and hold                       +18.3, +6.9 ps (fix)    +18.3, +7.2 ps (metal)
Hand-off top flat timing, setup and hold          +5.6, +6.4 ps           +5.6, +5.9 ps
Hand-off placed cells, tile and top               25,239 and 33,881       25,827 and 34,385
Hand-off power at ``TT``, tile and top            30.39, 262.32 mW        30.40, 262.34 mW
Hand-off clock slew at ``TT``, tile and top       29.7, 37.7 ps           29.7, 37.7 ps
Hand-off port-register skew, tile and top         6.3, 12.0 ps            6.4, 12.0 ps
IR drop of both levels, worst rail                2.08%                   2.08%
Top mutants, all and control                      93.3%, 95%              93.3%, 95%
CI, 15 steps                                      19.5 min                18.4 min
Time of ``make signoff``                          126.6 min               150.8 + 85.1 min
================================================  ======================  ======================

4 Own Checks
============

The own checks of the spare bases (``make checks-spare``) and of the
hand-off design (``make checks-metal``) passed all six each in the
first call: scan shift through 4 and 40 chains, the four-state reset
run on the RTL and netlists, flat timing (setup +5.6 ps, hold +5.9 ps at
the hand-off design), the targets (SLVT 0.8% and 7.9%, boundary clock
arrival within 17.6 ps, IR of both levels 2.08% of 3%) and banned cells.
The second call ran the own checks of all five designs again, and all
30 passed, those of the frozen design and the functional ECO included,
whose IR share had failed in the first call for want of their reports.

5 CI
====

CI ran in a clean clone at ``fd33aa4``, whose sources equal the release
commit's, with an empty ``HOME``, beside the second call's two top runs.
It passed 15 of 15 steps in 18.4 minutes (1,104 s). The top's lane ran
the bench of the frozen sources (955 s) and then the bench of the
twice-patched sources in place of release 1.2's (147 s), 1,102 s in
all. The first CI of release 1.3, at ``3461ba0`` beside three sign-off
runs, took 18.4 minutes too.

6 Not Checked or Missed
=======================

- One call of ``make signoff`` did not give all nine passes (section 1).
- The top mutants 15, 22 and 106 survive at the top's three designs that
  run the bench, as in release 1.2.
- The items of the Release History, sections 6.16 to 6.20, stand.
