.. ====================================================================
.. release-history.rst
.. Releases of the engine and their results
.. ====================================================================

===============
Release History
===============

The engine is released as a sequence of designs that share one outline,
one set of pins and one floorplan. Release 1.0 is the frozen design and
its kit update ECO, release 1.1 rebuilds both with fewer hold buffers,
release 1.2 adds a functional ECO on the kit update databases, and
release 1.3 adds spare cells to both levels and a metal-only ECO at the
top, and release 1.4 adds a 1.2 GHz grade laid out afresh. Each release is named by its commit, and the repository holds no
tag. This record keeps the figures of each release and the known
weaknesses in full. The runs that produced them have their own records
in this folder.

1 Releases
==========

The releases are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 10 8 74

   * - Release
     - Commit
     - Run
     - Content
   * - 1.4
     - ``e11c02a``
     - 032
     - the 1.2 GHz speed grade of both levels (``cpart_tile_fast`` and
       ``cpart_fast``), laid out afresh on the updated kit from the
       twice-patched sources at 833 ps, a drop-in for release 1.3's
       hand-off design (Runs 030 and 031); earlier designs unchanged
   * - 1.3
     - ``2313f35``
     - 029
     - spare cells added to the functional ECO's routed databases at both
       levels (spare bases ``cpart_tile_spare`` and ``cpart_spare``, Run
       027), and a metal-only ECO at the top (``cpart_metal``, Run 028)
       that sends the configuration beat ahead of every page of kind 0 to
       3, clears ``STATUS.config_pending`` at such a page and sets
       ``REVISION`` to 0x0000_0002; earlier designs unchanged
   * - 1.2
     - ``20f5156``
     - 025
     - functional ECO on the kit update's routed databases: dictionary
       size after an early-ending load page, ``PAGE_COUNT`` at the column
       port, ``STATUS.frame_error``, ``REVISION``; frozen design and kit
       update ECO unchanged
   * - 1.1
     - ``53c50b3``
     - 022
     - hold buffers recovered in the layout scripts, RTL and ECO unchanged
   * - 1.0
     - ``a7870dc``
     - 019
     - first signed-off release


Release 1.2's commit, ``20f5156``, is the one at which the clean ``make
signoff`` of Run 025 was made from an empty ``build/``. The commits
after it change documents and records only, none of the sign-off's
inputs, and a call of ``make signoff`` at ``b538534`` reused all six
runs by content. Release 1.2's figures are those of Run 025, recorded in
``runs/025-release-1-2.rst``, and its functional ECO is recorded in Run
024. The same run rebuilt release 1.1's four layouts byte for byte.
Releases 1.1 and 1.0 are rebuilt unchanged by their own commits: check
out ``53c50b3`` or ``a7870dc`` into a clone with an empty ``build/`` and
run ``make signoff`` or ``make views`` there. The hand-off views of the
three designs are built by ``make views`` into ``build/views/``
(frozen), ``build/views/eco/`` (kit update ECO) and ``build/views/fix/``
(functional ECO, the hand-off design of release 1.2): GDS, LEF, Liberty at ``SS``,
``TT`` and ``FF``, routed netlist, SPEF, stand-alone SDC per mode, and
the pin order of each level, with a ``SHA256SUMS`` list. The LEFs and
pin order files of all three designs are byte for byte those of release
1.0. The Thornbill-CPART Integration Notes describe the views, the
register changes of release 1.2 and how a host reads ``REVISION``.

CI (``make ci``) ran for release 1.2 in a clean clone at commit
``48dab92`` with an empty ``HOME`` and passed 15 of 15 steps in 19.5
minutes (1,171 s), beside the clean sign-off run of Run 025, which slowed
it. The longest lane was the top's bench (994 s) followed by the bench of
the patched sources (176 s).

Release 1.3's commit, its clean ``make signoff`` and the hand-off views
of its designs are recorded in Run 029. Its hand-off views are built
into ``build/views/metal/``, and the spare bases into ``build/views/spare/``.

2 Results of Release 1.2
========================

The table gives each target of the specification against the figures of
the clean ``make signoff`` run of Run 025, made at commit ``20f5156``, for the
frozen design, the kit update ECO and the functional ECO (Fix), which was
the hand-off design of release 1.2. Figures are the sign-off command's unless the own
check is named. Paths through the SRAM rest on its typical-only timing
view with a 10% derate, and its power is taken at the specification's
3 mW, so those figures are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Tile
     - Top
     - Tile ECO
     - Top ECO
     - Tile fix
     - Top fix
   * - Setup at ``SS``, ``func``
     - slack >= 0 at 909 ps
     - +19.2 ps
     - +29.2 ps
     - +7.6 ps
     - +18.3 ps
     - +8.8 ps
     - +18.3 ps
   * - Setup at ``SS``, ``shift``
     - slack >= 0 at 10 ns
     - +3.66 ns
     - +4.58 ns
     - +3.64 ns
     - +4.58 ns
     - +3.65 ns
     - +4.58 ns
   * - Hold at ``FF``, both modes
     - slack >= 0
     - +5.6 ps
     - +8.5 ps
     - +10.4 ps
     - +9.0 ps
     - +10.4 ps
     - +6.9 ps
   * - Flat timing across the hierarchy (own check)
     - slack >= 0
     - 
     - setup +30.9 ps, hold +7.7 ps, ports judged
     - 
     - setup +5.7 ps, hold +9.2 ps, ports judged
     - 
     - setup +5.6 ps, hold +6.4 ps, ports judged
   * - Throughput, ``workload`` run
     - >= 7.6 values per cycle
     - 7.92
     - 7.92
     - 7.92
     - 7.92
     - 7.92
     - 7.92
   * - Throughput, 48-bit records in rotating partitions
     - reported
     - 7.75
     - 7.75
     - 7.75
     - 7.75
     - 7.75
     - 7.75
   * - Static IR drop, VDD and VSS
     - tile <= 1.0%, top <= 2.0%
     - 0.30%, 0.32%
     - 1.60%, 1.76%
     - 0.30%, 0.31%
     - 1.61%, 1.77%
     - 0.30%, 0.31%
     - 1.61%, 1.77%
   * - IR drop of both levels (own check)
     - <= 3% per rail
     - 
     - 2.08%
     - 
     - 2.08%
     - 
     - 2.08%
   * - Power at ``TT``, workload
     - reported
     - 30.13 mW
     - 259.2 mW with the tiles
     - 30.38 mW
     - 262.2 mW with the tiles
     - 30.39 mW
     - 262.3 mW with the tiles
   * - SLVT share of cells (own check)
     - <= 32% per level
     - 0.7%
     - 8.1%
     - 0.7%
     - 8.0%
     - 0.8%
     - 8.1%
   * - Port-register clock skew
     - within 45 ps of the mean
     - 5.9 ps
     - 10.2 ps
     - 6.3 ps
     - 12.9 ps
     - 6.3 ps
     - 12.0 ps
   * - Tile boundary clock arrival (own check)
     - within 45 ps of the mean
     - 
     - 17.0 ps
     - 
     - 17.5 ps
     - 
     - 17.6 ps
   * - Clock slew at ``TT``
     - <= 60 ps
     - 24.2 ps
     - 36.9 ps
     - 25.1 ps
     - 37.7 ps
     - 29.7 ps
     - 37.7 ps
   * - Die area (goal)
     - tile <= 13,710 um2, top <= 154,914 um2
     - 13,710 um2
     - 154,914 um2
     - 13,710 um2
     - 154,914 um2
     - 13,710 um2
     - 154,914 um2
   * - Cells
     - tile plan 24,000, top plan 16,000
     - 19,975 synthesized, 23,917 placed
     - 21,106 synthesized, 33,461 placed
     - 25,188 placed
     - 33,847 placed
     - 19,931 synthesized, 25,239 placed
     - 21,145 synthesized, 33,881 placed
   * - Banned cells of the kit update (own check)
     - 0 at both levels
     - 
     - 
     - 0 of 25,188
     - 0 of 33,847
     - 0 of 25,239
     - 0 of 33,881
   * - Outline, pins, SRAMs, top floorplan
     - unchanged by the ECO
     - 
     - 
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - DRC, LVS
     - no marker beyond a stock block's
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - Coverage, lines and branches
     - >= 90%
     - 99.6%, 99.5%
     - 99.7%, 99.7%
     - 99.6%, 99.5%
     - 99.7%, 99.7%
     - 99.6%, 99.5%
     - 99.7%, 99.7%
   * - Mutants caught, all and control
     - >= 85%, >= 70%
     - 100%, 100%
     - 93.3%, 95%
     - 100%, 100%
     - 93.3%, 95%
     - 100%, 100%
     - 93.3%, 95%
   * - Scan shift through every chain (own check)
     - all 40 chains
     - 4 chains
     - 40 chains
     - 4 chains
     - 40 chains
     - 4 chains
     - 40 chains
   * - Four-state reset run (own check)
     - no control output unknown
     - 
     - pass
     - 
     - pass
     - 
     - pass
   * - Sign-off
     - SIGNOFF PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS

The tile's IR figures are its own run's, fed where the top's M7 straps
cross its M6 pins, and the top's include the eight tiles at the power of
the tile's own run. The ECO columns are timed with the kit update's wire
capacitance, and so are the functional ECO's. The kit update ECO's scan
chains and reset logic are those of the frozen layouts. The functional
ECO adds one flop to each tile's chain 1 and to the top's chains 33 and
34, and its scan shift check reads the chains from its netlists. The own
checks run on all three designs.

3 Targets of Release 1.2
========================

The release's own targets are given in the following table (Runs 024
and 025).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.2
     - Met
   * - Sign-off
     - SIGNOFF PASS for the six configurations from one clean ``make signoff``
     - PASS at ``cpart_tile``, ``cpart``, ``cpart_tile_eco``, ``cpart_eco``, ``cpart_tile_fix`` and ``cpart_fix`` (Run 025)
     - yes
   * - Own checks
     - pass on the frozen, kit update and functional ECO designs
     - 18 of 18 passed; scan chains traced from each netlist, the functional ECO's tile chain 1 and top chains 33 and 34 one flop longer and inverting
     - yes
   * - Release 1.1's layouts
     - rebuilt unchanged
     - final DEFs ``fec47957ded5``, ``97b1a287d2b1``, ``dd25303397d8``, ``5429569e5f62``
     - yes
   * - Outline, pins and pin order, SRAMs, top floorplan of the functional ECO
     - equal to release 1.1
     - ``scripts/floorplan_diff.py``: 0 differences at both levels; LEFs and pin order files byte-equal
     - yes
   * - Existing standard cells
     - none moved or renamed, changes counted
     - none moved or renamed; tile 83 added, 32 removed, 10 resized; top 49 added, 15 removed, 3 resized (Run 024)
     - yes
   * - Equivalence of the ECO netlists
     - proved against the patched design, failing against the unpatched one
     - tile against the patched RTL, top against the patched synthesis; both fail against the unpatched sources
     - yes
   * - Mutants of the patched RTL
     - at least the limits, survivors listed
     - tile 100%, 100%; top 93.3%, 95%, survivors 15, 22 and 106 (section 6.8)
     - yes
   * - Mutants that survived release 1.1
     - each caught by a test of specified behaviour
     - 97 caught; 15, 22 and 106 still survive (section 6.8)
     - no
   * - CI
     - the bench of the patched RTL at both levels, within 20 minutes
     - 15 of 15 steps in 19.5 minutes at ``48dab92``, beside the sign-off run
     - yes
   * - Tile setup slack lost in release 1.1
     - cause given, recovered if possible
     - cause found (Run 023): the hold repair sizes down ``input328``; not recovered after the kit update
     - listed

4 Targets of Release 1.1
========================

The release's own targets are given in the following table against
release 1.0 (Run 019). Hold buffers and placed cells are counted in the
final DEFs by ``scripts/hold_buffers.py``, which gives Run 019's figures
exactly on release 1.0's DEFs (Run 020). A hold buffer is on a scan input
when its chain of hold buffers ends on one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (Run 019)
     - Target
     - Release 1.1 (Run 022)
     - Met
   * - Hold buffers on scan inputs, per tile
     - 6,066
     - at most 1,500
     - 78
     - yes
   * - Hold buffers on scan inputs, top
     - 1,807
     - at most 450
     - 39
     - yes
   * - Hold buffers in all, top
     - 6,043
     - at most 3,000
     - 2,890 (2,890 after the ECO)
     - yes
   * - Hold buffers in all, per tile
     - 7,509
     - 
     - 1,184 (2,008 after the ECO)
     - 
   * - Placed cells of the engine (8 tiles and the top)
     - 278,221
     - at most 240,000
     - 224,797 (235,351 after the ECO)
     - yes
   * - Power at ``TT``, workload, tile
     - 30.143 mW
     - lower
     - 30.128 mW, 0.015 mW saved
     - yes
   * - Power at ``TT``, workload, top with the tiles
     - 259.29 mW
     - lower
     - 259.20 mW, 0.09 mW saved
     - yes
   * - The same after the ECO, tile and top
     - 30.375 mW, 262.05 mW
     - 
     - 30.378 mW, 262.17 mW, 0.003 and 0.12 mW more
     - no
   * - Outline, pins and pin order, SRAM placement, top floorplan
     - 
     - equal to release 1.0
     - equal: pin order files and LEFs of both designs, die, rows, tracks, pins and macros of both DEFs (``scripts/floorplan_diff.py``)
     - yes

5 RTL Freeze
============

RTL freeze is declared at commit ``2af18a4``, the last commit that
changed ``rtl/``. The die outline that follows from it is derived in
section 9.2 of the Thornbill-CPART Engine Specification (649.044 um by
238.680 um), and the locked limits hold it as a goal on the die area.
From freeze on, an RTL change needs a reason from a report, a review or
a failing test, and changes for the kit update are made as an ECO. No
report since has asked for one.

6 Known Weaknesses
==================

Each weakness that the README lists is given here in full, with the run
that found or measured it.

6.1 Hold Buffers That Remain
----------------------------

Hold buffers that remain: each tile carries 1,184 (78 on scan inputs)
and the top 2,890 (39 on scan inputs). In the tile most lie before the
SRAM inputs, whose typical-only model asks 50 ps of hold. At the top the
column inputs need about 60 ps each: their port delays count from a
reference register that shares no clock path with the capturing
registers, so the 5% derate of both latencies counts in full, and those
registers sit behind ``u_col_in``'s clock gate. The top keeps the
router's padding of narrow hold ends, which holds about 1,900 more
buffers than the tile's setting would, because without it the kit update
ECO missed setup on those inputs by up to 8 ps (Run 021).

6.2 Hold Padding of the Kit Update ECO
--------------------------------------

The kit update ECO is the one of release 1.0, unchanged, and its tile
repair pads narrow hold ends: it adds 824 hold buffers to each tile (Run
022).

6.3 Power of the Hold Buffer Recovery
-------------------------------------

The power saved is small, since the hold buffers, mostly on shift paths
and SRAM inputs, switch little in the workload: the frozen tile draws
0.015 mW less than in release 1.0 and the frozen top with its tiles 0.09
mW less, while the ECO tile draws 0.003 mW more and the ECO top 0.12 mW
more (Run 022).

6.4 Tile Drop Counted at Both Levels
------------------------------------

The top's drop analysis draws each tile's current from the middle of its
M6 supply pins, while the tile's own run judges the drop along those
pins, so part of the tile's drop is counted at both levels (Run 017).

6.5 Power of the Kit Update Cell Map
------------------------------------

The kit update's cell map takes the smallest legal cell, so the ECO
swaps ``XOR2xp5`` for ``XOR2x2``, which raised the top's power at
default activity by 33% in its densest XOR cluster (Run 017).

6.6 Reference Pins of the Flat Timing Check
-------------------------------------------

The flat timing check picks the top's reference pins as sign-off does,
but near-ties among registers within 0.01 ps of the mean can give
another pin than the sign-off's own extraction does, which moved output
slacks by up to 17 ps in Run 018.

6.7 Reference Pins of the Stand-alone SDCs
------------------------------------------

Each stand-alone SDC holds one reference pin per port delay, while the
source constraints take one per corner, so hold at ``SS`` and setup at
``FF`` can differ from the source constraints. An endpoint moves by up
to 38.1 ps on the frozen top, 14.7 ps on the ECO top, 20.4 ps on the
frozen tile and 11.8 ps on the ECO tile, while the worst hold slack at
``SS`` moves by at most 0.6 ps and the worst setup slack at ``FF`` by at
most 6.2 ps (views of Run 022's layouts). The top's file carries no SRAM
derate, as the top reads the tile by its timing view.

6.8 Mutants That Survive at the Top
-----------------------------------

Mutants that survive at the top, at every design (Runs 022 and 025): 15
(``rtl/cpart_reg_port.sv:89``, ``ack_seen`` stuck at 1), 22
(``rtl/cpart_pack.sv:248``, a constant bit of the ``line_busy`` hazard
select) and 106 (``rtl/cpart_record.sv:87``, ``u_data_gate.enable``
stuck at 1). Release 1.2's testbench was written to catch them and does
not. 15 changes the port only when ``reg_req`` falls before ``reg_ack``,
which the handshake forbids, and a sweep of 128 such hosts passed on it.
22 marks a partition above 23 busy, and no partition above 23 exists.
106 loads a record register whose value is read only when it is valid,
so only power sees it. The tile's mutant 97 is now caught by the load
rate check of the ``dictionary`` run.

6.9 Held Request Through the Register Port Reset
------------------------------------------------

Review E1's bound of at most two effects for a ``reg_req`` held through
``reg_rst_n`` cannot be observed: every write of the register map is
idempotent, so the ``port_reset`` run checks at least one effect and
none after ``reg_ack``.

6.10 Behaviours Kept in Release 1.2
-----------------------------------

Behaviours kept in release 1.2, each with its reason in the
Thornbill-CPART Interface Description: a ``reg_req`` held through
``reg_rst_n`` is taken again, and a host that still holds it when the
reset ends must keep it until the next ``reg_ack``; the register port
needs ``reg_rst_n`` at power-up with ``clk`` running; a write
acknowledged just before a core reset is undone; ``config_pending`` can
stay set with no data page.

Release 1.3 clears ``config_pending`` at any page of kind 0 to 3. The
flag stays set after such a page only when the page was accepted before
the write's acknowledge and no later page of kind 0 to 3 follows
(Thornbill-CPART Interface Description, section 4.4).

6.11 Tile Setup Slack of Release 1.1
------------------------------------

The tile's setup slack is +19.2 ps frozen and +7.6 ps after the kit
update, against +34.3 and +16.2 ps in release 1.0. The global route
stage's hold repair sizes down the ``page_valid`` port buffer
``input328``, which also feeds the FIFO entry clock gates (Run 023). A
rebuild that forbids sizing down wins 8.0 ps on the frozen tile and
nothing after the kit update, so the released layouts were kept.

6.12 Random Patterns of the Functional ECO
------------------------------------------

The functional ECO finds its changed points and reuses nets by 65,536
random patterns, so a change that shows only on rare patterns rests on
the equivalence proof, which caught one such net during the work (Run
024). The top's ECO netlist is proved against its patched synthesis, and
the step from the patched RTL to that netlist rests on the sign-off
command's equivalence check.

6.13 Frozen Check of the Functional ECO
---------------------------------------

The ``[frozen]`` check of the functional ECO counts only removed or
moved start cells and rejects any exception that matches no change, so
its table lists the removed cells alone. The prefix of the ECO's cells
is kept by the ECO stage and ``scripts/fix_frozen.py``, not by the
sign-off command (Run 024).

6.14 Shift Mode in the Functional ECO Repair
--------------------------------------------

The functional ECO's repair ran with ``scan_en`` free and did not repair
shift mode on its own. The top's hold slack on ``col_first`` to
``page_event`` fell from +9.0 to +6.9 ps at sign-off, as the flow read
it at 8.9 ps, above its 8 ps margin, and added no buffer (Runs 024 and
025).

6.15 Size of the Top and the Tile
---------------------------------

The top's own logic is 21,106 cells (Run 026) against the plan's 16,000, most of
them in the four two-entry merge stages of 532 bits, and no legal
partition count brings the tile to the planned 24,000 cells (Run 001).
Full throughput holds for data pages of 1 to 8 beats; a longer page is
legal but holds the column stream while one tile drains it.

6.16 Paths Not Repairable in Metal
----------------------------------

A spare gate and its detour cost up to 112.5 ps in the tile and at the
top, at ``SS`` with the kit update's extraction, and a change on a path
with less setup slack cannot be made in metal alone. Among these paths
are the tile's ``page_valid`` branches (+7.6 ps after the kit update),
where one LVT gate alone costs 18 to 28 ps, and the top's column inputs
(+18.3 ps). A change there needs an all-layer ECO (Thornbill-CPART
Engine Specification, section 14.4, and Runs 025 and 027).
In all, 256 endpoints of the tile and 457 of the top have less setup
slack than that (``make spare-paths``, Run 027). The 112.5 ps were
measured at the top (Run 028) and are not a bound: a spare used farther
from its cluster than there can cost more, and the tile's figure was not
measured in the tile.

6.17 The Configuration Beat Is Not Seen at the Ports
----------------------------------------------------

The twice-patched testbench judges the configuration beat only through
``STATUS.config_pending`` and the records of later data pages. A design
that cleared the flag at a load or flush page but still sent the beat
only ahead of the next data page would give the same records and pass.
The bench also cannot tell which case of its sweep meets the write's edge,
so it checks only the consequences there (a second beat, the flag
clearing), and the specification gives no time within which the flag
clears once such a page starts. The bench allows four ``STATUS`` reads
(Run 028).

6.18 No Mutant on the New Dispatch Logic
----------------------------------------

The mutant draws of the twice-patched top (the default seed, and seed 2
by hand)
put no mutant on the new ``send_config`` term. That logic is shown
tested only by three faulty copies of the RTL, each failing a check of
the patched testbench (Run 028).

6.19 The Metal-Only ECO Is Written by Hand
------------------------------------------

The change list ``flow/metal/changes.txt`` was derived by hand from the
spare base's netlist. It rests on the equivalence proof against the
twice-patched synthesis, on the proof failing against release 1.2, and
on the bench, not on a tool that computes a patch (Run 028).

6.20 Fillers of the Spare Bases
-------------------------------

The spare stage removes every filler and places fillers again after the
spares, where the plan asks only for those where spares go. The
``[frozen]`` check does not count fillers, and the fillers of the spare
bases were not compared with the functional ECO's one by one (Run 027).

6.21 Column Inputs of the 1.2 GHz Grade Close by About 1 ps
------------------------------------------------------------

The column inputs' window between setup at ``SS`` and hold at ``FF`` is
215 ps less the derates on the top's insertion delay, which no common
path credits on a port path, and the hold cells that cover the ``FF`` side
cost about twice their delay at ``SS``. The grade closes it with SLVT
clock trees, the pin registers' gate one tree level early, SLVT flops and
cells and a routed repair that pads hold afresh and trims it where setup
is short. Sign-off reads +0.7 ps of setup and +1.0 ps of hold on
these paths (Runs 031 and 032). A change of the top's tree, of its
placement or of the tools can reopen them, and fourteen trials moved the
worst of them between -8.6 and +0.7 ps (Run 031).

6.22 The Layout Tool's Reading of Port Paths
--------------------------------------------

In one session with both corners, the layout tool takes one reference
register for the port delays of both corners, and it read the column
inputs' setup 13.7 ps below sign-off's. The grade's routed repair of the
top reads the port delays again from each corner's own reference
register and comes within 1 ps of sign-off. The stages before it, and
all stages of the 1.1 GHz designs, keep the single reference (Run 031).

6.23 The page_valid Trunk Rule Holds for One Repair
---------------------------------------------------

The hold repair of the grade's clock tree stage holds the ``page_valid``
trunk, as review G2 asks, but the repair of the global route stage does
not read that rule, and it sized the trunk's port buffer ``input328``
from ``BUFx6f`` SLVT to the delay cell ``HB1xp67`` LVT (58.6 ps at
``SS``). The entry gates still meet setup by 21.3 ps (Runs 031 and 032).

6.24 Spare Delay of the 1.2 GHz Grade
-------------------------------------

The spare delay was measured in the grade's tile (62.3 ps for the
``OAI22xp5`` spare with a 32.1 um detour), for one register, and the
router took about 10 um of the detour on M5, which a metal-only change
held to M2 to M4 cannot. The top's figure is still release 1.3's
112.5 ps, not measured on the grade's top (Engine Specification,
section 17.5).


6.25 A Slot Held by Hand in the Release Run
-------------------------------------------

In the release run of release 1.4 (Run 032), a top run's processes were
seen at 16 GB while four tile runs went, so a process outside the call
held the third top slot from 06:42 to 07:02 UTC, until every tile run
had its verdict, and two top runs went at once until then. The Makefile
after the release commit opens the third top slot only once every tile
run has its verdict, which that call did not yet do by itself.

6.26 Rate of Records Wider Than 32 Bits
---------------------------------------

The testbench measures the rate of records wider than 32 bits for one
case, 48-bit records whose keys rotate through the partitions, as 7.75
values per cycle. It counts the record bits that leave over a window of
200 pages, so lines that are partly filled at the window's ends bias the
figure. A probe on a scratch copy of the testbench, which the project
does not keep (Run 033), counted the records entering the packers. It
found 8.00 values per cycle at the widths from 33 to 45 bits that it ran,
7.76 with every 48-bit key in one partition, and down to 7.58 over the
first 50 pages after a reset with rotating keys (Interface Description,
section 6).

6.27 Power-Up Order of the Resets
---------------------------------

A request that the register port holds from power-up is cleared only by
``reg_rst_n``, which must be sampled low no later than edge L - 1 of
``rst_n`` (Interface Description, section 5.3). The engine does not check
the order, and the testbench starts from a known state. A probe on the
RTL with a scratch testbench, which the project does not keep (Run 033),
showed the stray access at edge L + 3 for every phase of ``reg_clk`` when
``reg_rst_n`` was first sampled low at edge L or later, and none when it
was sampled earlier. The simulation has no model of metastability, which
the rule's extra edge covers.

7 Results of Release 1.3
========================

The figures of release 1.3's frozen design and hand-off design are given
in the following table. The hand-off design's tile is the spare base
``cpart_tile_spare`` and its top the metal-only ECO ``cpart_metal``. The
frozen figures are those of Run 025 and the hand-off figures those of
Run 029 at commit ``2313f35``. Figures are the sign-off command's unless
the own check is named. Paths through the SRAM rest on its typical-only
timing view with a 10% derate, and its power is taken at the
specification's 3 mW, so those figures are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Frozen tile
     - Frozen top
     - Hand-off tile
     - Hand-off top
   * - Setup at ``SS``, ``func``
     - slack >= 0 at 909 ps
     - +19.2 ps
     - +29.2 ps
     - +8.1 ps
     - +18.3 ps
   * - Setup at ``SS``, ``shift``
     - slack >= 0 at 10 ns
     - +3.66 ns
     - +4.58 ns
     - +3.64 ns
     - +4.58 ns
   * - Hold at ``FF``, both modes
     - slack >= 0
     - +5.6 ps
     - +8.5 ps
     - +10.3 ps
     - +7.2 ps
   * - Flat timing across the hierarchy (own check)
     - slack >= 0
     -
     - setup +30.9 ps, hold +7.7 ps
     -
     - setup +5.6 ps, hold +5.9 ps
   * - Throughput, ``workload`` run
     - >= 7.6 values per cycle
     - 7.92
     - 7.92
     - 7.92
     - 7.92
   * - Static IR drop, VDD and VSS
     - tile <= 1.0%, top <= 2.0%
     - 0.30%, 0.32%
     - 1.60%, 1.76%
     - 0.30%, 0.31%
     - 1.61%, 1.77%
   * - IR drop of both levels (own check)
     - <= 3% per rail
     -
     - 2.08%
     -
     - 2.08%
   * - Power at ``TT``, workload
     - reported
     - 30.13 mW
     - 259.2 mW with the tiles
     - 30.40 mW
     - 262.3 mW with the tiles
   * - SLVT share of cells (own check)
     - <= 32% per level
     - 0.7%
     - 8.1%
     - 0.8%
     - 7.9%
   * - Port-register clock skew
     - within 45 ps of the mean
     - 5.9 ps
     - 10.2 ps
     - 6.4 ps
     - 12.0 ps
   * - Tile boundary clock arrival (own check)
     - within 45 ps of the mean
     -
     - 17.0 ps
     -
     - 17.6 ps
   * - Clock slew at ``TT``
     - <= 60 ps
     - 24.2 ps
     - 36.9 ps
     - 29.7 ps
     - 37.7 ps
   * - Die area (goal)
     - tile <= 13,710 um2, top <= 154,914 um2
     - 13,710 um2
     - 154,914 um2
     - 13,710 um2
     - 154,914 um2
   * - Placed cells
     - tile plan 24,000, top plan 16,000
     - 23,917
     - 33,461
     - 25,827
     - 34,385
   * - Banned cells of the kit update (own check)
     - 0 at both levels
     -
     -
     - 0
     - 0
   * - Outline, pins, SRAMs, top floorplan
     - equal to the frozen design
     -
     -
     - equal, LEF byte-equal
     - equal, LEF byte-equal
   * - Spare cells, share of placed cell area
     - 1% to 2%
     -
     -
     - 1.46%, 42 clusters
     - 1.20%, 36 clusters
   * - Cells moved or resized by the spare stage
     - 0
     -
     -
     - 0, 0
     - 0, 0
   * - Cells added, removed, moved or resized by the metal-only ECO
     - 0
     -
     -
     -
     - 0, 0, 0, 0
   * - Masks changed by the metal-only ECO
     - M1 to M4, V1 to V3
     -
     -
     -
     - M1 to M4, V1 to V3; V4 to M9 and base layers held
   * - Equivalence of the metal-only ECO
     - proved, failing against release 1.2
     -
     -
     -
     - proved; NOT-EQUIVALENT to release 1.2
   * - DRC, LVS
     - no marker beyond a stock block's
     - pass
     - pass
     - pass
     - pass
   * - Coverage, lines and branches
     - >= 90%
     - 99.6%, 99.5%
     - 99.7%, 99.7%
     - 99.6%, 99.5%
     - 99.7%, 99.7%
   * - Mutants caught, all and control
     - >= 85%, >= 70%
     - 100%, 100%
     - 93.3%, 95%
     - 100%, 100%
     - 93.3%, 95%
   * - Scan shift through every chain (own check)
     - all 40 chains
     - 4 chains
     - 40 chains
     - 4 chains
     - 40 chains
   * - Four-state reset run (own check)
     - no control output unknown
     -
     - pass
     -
     - pass
   * - Sign-off
     - SIGNOFF PASS
     - PASS
     - PASS
     - PASS
     - PASS

8 Release 1.4
=============

Release 1.4's commit, ``e11c02a``, is the one at which the clean ``make
signoff`` of Run 032 was made from an empty ``build/``. It built all six
designs and gave SIGNOFF PASS at all eleven configurations in that one
call, and every own check passed on the six designs. The nine final DEFs
of releases 1.1 to 1.3 came out byte for byte, and the grade's two DEFs
equal those of the last trial of Run 031. The commits after it change
documents, records, CI, the Makefile's slot rule and the grade's tile
boundary clock limit, none of the grade's layouts. Run 033 ran the
grade's own checks again with that limit, and they passed.

The release's own targets are given in the following table (Runs 030 to
032). The grade's figures against release 1.3's hand-off design are in
the README's targets table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.4
     - Met
   * - Setup at ``SS``, ``func``, 833 ps; shift at 10 ns; hold at ``FF``, both modes
     - slack >= 0 at tile, top and flat
     - tile +21.3 ps, +3.69 ns, +3.3 ps; top +0.7 ps, +4.65 ns, +1.0 ps;
       flat +3.6 ps and +3.6 ps
     - yes
   * - Port budgets
     - ``col_*`` 591 ps, ``line_*`` 410 ps, ``reg_*`` 2.0 ns, ``rst_n`` 454.5 ps
     - as locked, in ``cpart_fast``'s constraints, met
     - yes
   * - SLVT share
     - at most 32% per level
     - 2.9% tile, 10.6% top
     - yes
   * - Static IR drop per rail
     - tile <= 0.8%, top <= 2.2%, sum <= 3%
     - tile 0.31%, 0.33%; top 1.70%, 1.86%; sum 2.19%
     - yes
   * - Throughput, workload run
     - >= 7.6 values per cycle
     - 7.92
     - yes
   * - Banned cells of the kit update
     - 0 at both levels
     - 0, 0
     - yes
   * - Outline, top pins and order, tile sites, SRAMs, tile pins
     - equal to release 1.3, or each moved pin listed
     - 0 differences at both levels, pin orders equal, no pin moved
     - yes
   * - Spare cells
     - 1% to 2% per level
     - tile 1.50% (42 clusters), top 1.65% (49 clusters)
     - yes
   * - Power at ``TT``, workload
     - reported beside release 1.3's, with the leakage share
     - tile 31.90 mW (1.83%), top with tiles 277.2 mW (1.71%); release 1.3
       30.40 mW (1.85%) and 262.3 mW (1.74%)
     - yes
   * - Release 1.3's nine final DEFs
     - rebuilt byte for byte
     - ``fec47957ded5``, ``dd25303397d8``, ``97b1a287d2b1``,
       ``5429569e5f62``, ``c893d135b5cb``, ``a045a8594e78``,
       ``18f7da89e683``, ``48fea3d9b5b4``, ``3d9a11222349``
     - yes
   * - CI
     - within 20 minutes in a clean clone, with the lock and design checks
       of the two new configurations
     - 16 of 16 steps in 11.6 min at ``af188a3`` (13.0 min at ``46ff66f``)
     - yes
   * - One call of ``make signoff``
     - SIGNOFF PASS at all eleven configurations
     - all eleven, 191 min, peak 38.6 GB of the machine, with the slot
       held by hand of section 6.25
     - yes, with 6.25
