.. ====================================================================
.. design_review.rst
.. Findings of the plan reviews and their tests
.. ====================================================================

=============================
Thornbill-CPART Design Review
=============================

The plan of the engine was reviewed before design work, and again after
the changes that the first review brought. Each finding was shown by a
concrete failing case, and the plan was changed to remove it unless the
requirements left no room. Findings R1 to R13 come from the first review
and S1 to S5 from the second. The functional ECO of release 1.2 was
reviewed on its own against the requirements, the plan and the
Thornbill-CPART Interface Description, and gave findings E1 to E5. That
review found no failing case in the new dictionary size or in timing on
the paths that the ECO touches.

The spare cells and the metal-only ECO of release 1.3 were reviewed in
the same way, against the Thornbill-CPART Interface Description as built,
and gave the findings of section 2. They are numbered S1 to S5 within
that section, and are cited with their release (release 1.3 review, S5)
to keep them apart from the plan review's S1 to S5 of section 1. That
review found no failing case in a ``CONFIG`` write at the edge at which a
load or flush starts, which keeps the flag set and sends a second
configuration beat, in a core reset while the configuration beat waits
for credit, in reserved pages, which carry no beat, or in the tile, which
needs no change.

The 1.2 GHz speed grade of release 1.4 was reviewed against the
requirements, the plan of section 17 of the Thornbill-CPART Engine
Specification and the release 1.3 layouts as built, and gave findings G1
to G4 of section 3. That review found no failing case in the budget
arithmetic at 833 ps, in the absolute column and line delays, in the
credit round trip with or without added stages, in the SLVT share, in the
IR sum under the new split, in the SRAM read path or in the crossings.

1 Findings
==========

The following table gives each finding's failing case, its severity, the
fix and the test or run that checks it. Results are kept in the run
records in ``runs/``, not here.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Eight-beat pages of 32-bit values with every tile busy. An 8-beat
       FIFO takes the next page only after the last pop, so each tile idles
       for the credit round trip once a page and the engine reaches 7.53
       values per cycle.
     - high
     - 10-beat FIFO and a credit round trip of at most 6 cycles.
     - ``workload`` run, ``bench_values_per_cycle`` at least 7.6
   * - R2
     - A 64-beat page of 8-bit values holds the column stream for about
       1,790 cycles while one tile drains it, and the engine falls to about
       1.9 values per cycle.
     - high
     - None within the requirements, because pages are steered whole and a
       tile buffers 10 beats. Full rate is specified for data pages of up to
       8 beats, and longer pages stay legal.
     - ``long_pages`` run, bound stated in the README and in section 6 of
       the Thornbill-CPART Interface Description
   * - R3
     - With 48-bit records a line read holds both packing SRAMs for four
       cycles while the line's eighth word waits in the write queue, so the
       read returns a stale word.
     - high
     - A line is queued for read-out when its eighth word has been written
       into the SRAM.
     - ``wide_records`` run with hot partitions and ``line_ready`` slowed,
       assertion that no read meets a waiting word
   * - R4
     - Line 0 of a partition is unread under backpressure. Value n completes
       word 15 and value n+1 completes word 0 through the bypass before the
       registered stall acts, overwriting the unread line.
     - medium
     - The packer holds a record at its read-ahead stage while the target
       line is unread. The registered stall comes from a four-entry skid
       FIFO that takes the record still in flight.
     - ``backpressure`` run, one partition, ``line_ready`` low
   * - R5
     - Which tile takes a page depends on credit timing and stalls, and
       16-bit row offsets repeat within a long run, so the testbench cannot
       predict the line order.
     - medium
     - Per partition between flushes, the records of all tiles equal the
       model's as a multiset, offsets rise within each tile, and the
       workload flushes every 2\ :sup:`row_bits` rows or sooner.
     - scoreboard of every run
   * - R6
     - A plain page of width 32 and count 16 (2 beats) carries its last flag
       on beat 3. The tile overflows its FIFO or never pops the extra beat,
       and the next broadcast beat stops the stream.
     - high
     - A page ends on its last flag, extra or missing values set
       ``length_error``, and dispatch spends a credit for every beat.
     - ``errors`` run, followed by normal traffic
   * - R7
     - ``col_ready`` and ``line_valid`` clear two edges after ``rst_n`` is
       sampled, so transfers complete into logic in reset. A short reset can
       also cut a register acknowledge below what the synchronizer sees, or
       let a read complete on the old acknowledge.
     - high
     - Port behaviour is specified in edges after the reset is sampled, both
       ready and valid clear from the first reset stage, an acknowledged
       access completes, both resets have minimum lengths, and a transfer
       starts only on a low synchronized acknowledge.
     - ``core_reset``, ``port_reset`` and ``resets`` runs, each with an
       access in the first cycle after the reset
   * - R8
     - The FIFO write pointer is clock gated by push, which is low during
       reset, so the pointer keeps a stale value and the tile replays old
       beats after reset.
     - high
     - ``cpart_clock_gate`` enables the clock while its local reset is
       active.
     - ``resets`` run, gate-level runs of sign-off from random starts,
       four-state reset run
   * - R9
     - A seed is written while page B waits in tile 3 and page C starts at
       once in idle tile 4. B gets the new seed and C, sent later, the old
       one.
     - medium
     - Writes go to shadow registers and reach every tile as a configuration
       beat ahead of the next decoded data page.
     - ``registers`` run, writes in mid-traffic
   * - R10
     - At 48-bit records the last merge stage must pass 0.75 lines per
       cycle, but one register with a registered ready takes a line every
       other cycle, and the engine falls to about 5.3 values per cycle.
     - medium
     - Each merge stage holds two lines.
     - ``workload`` run at 48-bit records
   * - R11
     - Eighteen functions exist only as xp33 and several others only in
       wider legal sizes, so a swap in place leaves banned instances after
       the kit update.
     - high
     - A table from the Liberty functions maps each banned master to one or
       two legal cells, followed by incremental legalization in the frozen
       outline, timing repair, reroute and an equivalence proof. The frozen
       tile keeps placement headroom.
     - ECO run at both levels with its banned-instance check and equivalence
       proof
   * - R12
     - One page-bus stage in the middle of the spine sends the bus east and
       back west, so about 1,250 wires cross x = 200 um against about 1,165
       usable tracks in a 45 um spine.
     - medium
     - Two spine stages, between tile columns 0 and 1 and between 2 and 3,
       so the bus only runs east, and a spine of about 50 um.
     - global route overflow and congestion map of the top
   * - R13
     - The tile's IR run feeds along its whole M6 pins while the top joins
       them only where M7 straps cross, so the drop along M6 between straps
       (about 0.7% at a 40 um pitch) is in neither run.
     - medium
     - M7 straps at a 10 um pitch over the tiles, the tile's run fed at the
       crossings, and the top counting each tile at its own run's power.
       A 20 um pitch left 16 mV along M6 in the top's run (Run 017).
     - sign-off ir at both levels with the crossing sources
   * - S1
     - A flush queues a partial line while ``line_ready`` is low, and the
       data that follows at once refills a packing-buffer line that has not
       been read, because the registered stall looks only at the last two
       word indices.
     - high
     - Each step of the flush, like each word write, waits at the read-ahead
       stage until its line has been read, and later records queue behind
       it.
     - ``backpressure`` run, flush followed at once by data with
       ``line_ready`` low
   * - S2
     - The line stream does not show where a flush falls, so row offsets are
       ambiguous across a flush and the end of a flush cannot be seen.
     - medium
     - On a flush each tile sends exactly one closing line per partition,
       with ``line_bits`` from 0 to 511 (Thornbill-CPART Interface
       Description, section 2.6).
     - ``flush_lines`` run
   * - S3
     - A core reset in mid-page leaves the remaining beats of the page
       without a descriptor.
     - high
     - After ``rst_n``, dispatch accepts and discards beats until one has
       ``col_first`` (Thornbill-CPART Interface Description, section 5.1).
     - ``core_reset`` run, reset in each beat of a page with the source
       continuing the page
   * - S4
     - 48-bit records rotating through partitions 0 to 15 fill all
       partitions in step, and a shared write queue gives 0.89 values per
       cycle per tile, 7.1 for the engine.
     - high
     - One write register per SRAM with writes first and line reads in idle
       cycles, and a FIFO of landed lines that holds every line of the
       buffer.
     - ``wide_records`` run, rotating-key pages of the ``workload`` run
   * - S5
     - A ``line_ready`` registered at the pin tells the output register one
       cycle late whether its line was taken, so lines are lost or sent
       twice.
     - high
     - The unregistered ``line_ready`` advances the output register through
       its clock-gate enable, a 472 ps path, and only the upstream ready is
       registered.
     - ``backpressure`` run with ``line_ready`` toggling, port timing of the
       top (Thornbill-CPART Engine Specification, section 8.1)
   * - E1
     - A host raises ``reg_req`` for a write and holds it until ``reg_ack``,
       as the handshake requires, and ``reg_rst_n`` is applied for 8 edges
       before the acknowledge. The first plan took a request only after
       ``reg_req`` had been seen low since the reset, so this host waits
       forever, and a host that times out and retries can still write
       twice.
     - high
     - The change was dropped. A held ``reg_req`` is taken again after the
       reset, as in release 1.1, and a host that needs one effect lowers
       ``reg_req`` while ``reg_rst_n`` is low (Thornbill-CPART Interface
       Description, section 5.2).
     - ``port_reset`` run, a ``SEED`` write and a ``BEAT_COUNT`` clear under
       traffic held through ``reg_rst_n``, each acknowledged after it and
       taking effect at least once and never after its ``reg_ack``
   * - E2
     - A page with a second beat with ``col_first`` adds 2 to
       ``PAGE_COUNT`` in release 1.1 and 1 in release 1.2, and after a core
       reset in mid-page ``STATUS`` reads 0x00 in one and 0x10 in the other.
       A check of either in one testbench fails on one of the designs.
     - medium
     - The main testbench holds only checks whose outcome is the same in
       both releases, the exact reset edges and the mutant tests among
       them. Checks of the new behaviour, and the changes to existing checks
       that it calls for, are in the testbench patch in ``eco/``.
     - bench of the frozen and kit update configurations on the main
       testbench, and of ``cpart_tile_fix`` and ``cpart_fix`` on the
       patched one, in one sign-off (Run 025)
   * - E3
     - A new ``frame_error`` flop named with the ECO's prefix cannot be
       matched by name to the register of the patched synthesis, and named
       as synthesis names it, it falls outside a ``[frozen]`` exception that
       names only the prefix.
     - medium
     - New registers keep the names of the patched synthesis and are listed
       by name in the ``[frozen]`` exceptions, or the equivalence proof gets
       a register map. The ECO's combinational cells and repair buffers
       carry its prefix.
     - sign-off equivalence and frozen checks of ``cpart_tile_fix`` and
       ``cpart_fix``, and the equivalence proofs of the tile's ECO netlist
       against the patched RTL and of the top's against the patched
       synthesis (Runs 024 and 025)
   * - E4
     - With ``line_ready`` low, data page P0 waits in the head register of
       dispatch while the first beat of P1 is accepted at the column port.
       A ``PAGE_COUNT`` counted at dispatch counts neither page for as long
       as ``line_ready`` stays low, although a read is bounded by the
       events before the rise of ``reg_req``.
     - medium
     - Pages are counted, and beats outside a page flagged, at the column
       port's accepting edge, from a page flag that an accepted
       ``col_first`` sets and an accepted ``col_last`` clears
       (Thornbill-CPART Interface Description, sections 1.1 and 4.1).
     - ``backpressure`` run of the patched testbench, ``line_ready`` held
       low with pages waiting, ``PAGE_COUNT`` and ``BEAT_COUNT`` read
       against the model and within the bounds of a read
   * - E5
     - ``ID`` has no free field, so a host cannot tell whether
       ``PAGE_COUNT`` and ``STATUS`` bit 4 have their release 1.1 or their
       release 1.2 meaning.
     - low
     - A read-only ``REVISION`` register at 0x01C reads 1 in release 1.2,
       where release 1.1 reads 0 at an address that it does not list
       (Thornbill-CPART Interface Description, section 4.5). The testbench
       patch moves 0x01C out of the main testbench's reads of unlisted
       addresses.
     - ``registers`` run of the patched testbench, reads and writes of
       ``REVISION`` at byte addresses 0x01C to 0x01F

2 Spare Cells and Metal-Only ECO
================================

The following table gives the findings of the release 1.3 review in the
same form as section 1.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The first plan set the spare pitch from the delay of one spare gate
       and its wire on the level's most critical path against that path's
       slack after the kit update. The tile's ``page_valid`` branches have
       +7.6 ps, and one LVT gate on them alone takes 18 to 28 ps at
       ``SS``, so no pitch exists. At the top, +18.3 ps leaves a pitch of a
       few um, which needs about 1,300 clusters, 37% of the top's own cell
       area instead of 1% to 2%.
     - high
     - The pitch follows from a spare area of 1% to 2% of the level's
       placed standard-cell area. The worst delay that a spare adds at that
       pitch is given, and the paths with less slack are listed as not
       repairable in metal, the tile's ``page_valid`` branches and the top's
       column inputs among them (Thornbill-CPART Engine Specification,
       section 14).
     - spare report ``scripts/spare_report.py`` (``reports/spare.txt`` of
       both spare stages), its pitch and greatest register-to-cluster
       distance (Run 027), and the list in the Engine Specification,
       section 14.4, and the Integration Notes, section 11
   * - S2
     - The top's 10 um channels carry a placement blockage with no sites,
       and the edge columns are the fences of the column input and line
       output registers, so a cluster there cannot be legalized. The top's
       worst path (``col_data`` into ``u_col_in``) would then have no spare
       near it.
     - medium
     - Clusters stand in the spine outside the register port's fence and
       in the edge columns, where each joins its column's fence group. No
       cluster stands in a channel.
     - spare report's clusters by region (Run 027), ``[frozen]`` placement
       check of ``cpart_spare``
   * - S3
     - The ``placement`` key of the ``[frozen]`` check counts only moved
       or removed start cells, and the router moves neighbouring wires and
       clock trunks when the spare tie nets are routed, so the spare base
       could change timing unseen.
     - medium
     - The tie nets are routed with every other net held as special
       wiring. The spare bases hold goals of zero on ``cells_moved`` and
       ``cells_resized`` and set ``nets_rerouted`` to the number of spare
       tie nets. The metal-only ECO holds goals of zero on
       ``cells_added``, ``cells_removed``, ``cells_moved`` and
       ``cells_resized``.
     - frozen check figures of ``cpart_tile_spare`` and ``cpart_spare``
       (Run 027) and of ``cpart_metal`` (Run 028), all three again in the
       clean sign-off of Run 029
   * - S4
     - The top's lane of CI already takes about 1,170 s of its 1,200 s with
       the release 1.2 bench, and the bench of the twice-patched sources
       adds about 176 s.
     - low
     - CI runs the top's bench of the twice-patched sources in place of the
       release 1.2 bench, which it contains. ``make signoff`` still runs the
       release 1.2 configurations.
     - CI time of a clean clone at the release commit (Run 029)
   * - S5
     - A flush accepted before the write's ``reg_ack`` can start in
       dispatch before the write is taken. It carries no configuration beat
       and leaves ``config_pending`` set, so a host that waits for the flag
       with no further page waits forever. A host that follows the release
       rules has no meaning for ``REVISION`` 2.
     - medium
     - The flag clears at the first page of kind 0 to 3 accepted after the
       write's ``reg_ack``, or earlier, and the Interface Description says
       so. ``REVISION`` is a release number: 1 or more has release 1.2's
       meanings, and 2 or more adds the new rule. The release table gains
       a release 1.3 column (Thornbill-CPART Interface Description,
       sections 4.4, 4.5 and 7).
     - ``flush_lines`` run of the twice-patched testbench
       (``eco/tb_metal.patch``): a write followed by a flush accepted after
       its acknowledge, and a flush accepted before the acknowledge
       followed by no page (Run 028, and the release run, Run 029)

3 Speed Grade of 1.2 GHz
========================

The following table gives the findings of the release 1.4 review in the
same form as section 1.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - On the updated kit the hand-off top's column inputs have +18.3 ps
       at 909 ps, and the engine's share of the port falls from 291 to
       215 ps, so up to 327 endpoints start near -58 ps. The input
       registers already stand in the edge fence and the budget counts
       from the mean clock arrival, so placement and skew alone cannot
       close them.
     - high
     - The what-if times the group first. It shows that 71 ps of the
       215 ps go to the derates on the top's insertion delay, with no
       common path credited on a port path, and that each pin already
       reaches only a D pin, so the planned RTL fallback does not apply.
       The grade builds both trees of SLVT buffers from a strong root,
       clocks the pin registers' gate one tree level early, and takes the
       column flops and their input cells to SLVT, with hold padded in
       SLVT (Thornbill-CPART Engine Specification, section 17.4).
     - column input group of the what-if (Run 030), setup and hold of
       ``cpart_fast`` with the port budgets (Run 031 and the release run,
       Run 032)
   * - G2
     - The plan quoted the frozen tile's +19.2 ps, but the hand-off tile
       has +8.1 ps on the updated kit, so the entry gates start near
       -22 ps. The trunk also feeds the hold-critical write pointer, and
       the hold repair once sized its port buffer down (Run 023).
     - medium
     - The baseline is restated from the updated kit (-22.3 ps, Run 030).
       While hold is repaired, the trunk's nets and buffers from the port
       to its first branch are held, so hold cells go on the branches
       only. No RTL stage was needed.
     - tile group of the what-if (Run 030), the ``page_valid`` entry gate
       paths and the hold paths of ``cpart_tile_fast`` (Run 031), and the
       throughput of the workload run
   * - G3
     - The plan kept the port delays absolute but scaled ``rst_n`` with the
       period, from 454.5 to 416.5 ps, which breaks a chip that keeps its
       reset net.
     - medium
     - ``rst_n`` keeps an input delay of 454.5 ps in ``func``, in the
       grade's top limits and constraints, and the raw reset paths to the
       column and line ports close in 351.5 ps.
     - port budget check of ``rst_n`` in ``cpart_fast`` (Run 031, Run 032)
   * - G4
     - The plan let tile pins move while promising the same tile sites
       and a floorplan comparison with release 1.3, which compares pins.
     - low
     - The tile pins stay as released. A pin moves only where a timing
       report needs it, and is then the comparison's only listed
       exception. No pin moved.
     - ``scripts/floorplan_diff.py`` and the pin order comparison of both
       levels against release 1.3 (``make fast-report``), and the
       ``[frozen]`` pins and pin order of both grade configurations
