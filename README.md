# Thornbill-CPART

Thornbill-CPART is the compressed-column hash partitioner of the analytics
accelerator. It takes bit-packed column pages on a 256-bit valid/ready
stream, hashes each value's key by CRC-32C to one of 24 partitions in eight
identical tiles, and sends 64-byte lines of packed records on a 512-bit
stream, eight values per cycle at 1.1 GHz. It is written in SystemVerilog
and built on ASAP7 in two levels: the tile `cpart_tile`, hardened once with
four SRAMs, and the top `cpart`, which places it eight times around a spine
of its own logic.

![Routed engine, eight tiles around the spine](doc/img/cpart_routed.png)

![Spare clusters of the hand-off top (green) and the spares that its metal-only ECO uses (red)](doc/img/cpart_spares.png)

The second picture is made by `scripts/spare_picture.py` (`make spare-picture`).

The design is built frozen on the installed kit and then changed by
ECOs on its routed databases: the kit update ECO, the functional ECO of
release 1.2, and in release 1.3 the spare cells of both levels and a
metal-only ECO at the top. The design handed off for the chip is the
metal-only ECO at the top with the tile's spare base. Outline, pins, SRAM
placement and floorplan are those of release 1.0 at every step.

Release 1.3 is signed off at commit `2313f35` (Run 029): SIGNOFF PASS at
all nine configurations and every own check on the five designs, on one
clean build. The first, clean call of `make signoff` passed seven
configurations, as the out-of-memory killer ended the runs of `cpart` and
`cpart_fix`. A second call at the same commit reused the seven and made
those two. Release 1.2 stays signed off (Run 025).
Nothing stands in `signoff/pending`.

## Targets and results

The table gives each target of the specification for the frozen design
and for the hand-off design, whose tile is the spare base
`cpart_tile_spare` and whose top is the metal-only ECO `cpart_metal`.
The frozen figures are those of Run 025 and the hand-off figures those
of Run 029 at commit `2313f35`. Figures are the sign-off command's unless the own check is
named. Paths through the SRAM rest on its typical-only timing view with
a 10% derate, and its power is taken at the specification's 3 mW, so
those figures are estimates. The figures of the kit update ECO and the
functional ECO are kept in the Release History.

| Target | Limit | Frozen tile | Frozen top | Hand-off tile | Hand-off top |
|---|---|---|---|---|---|
| Setup at `SS`, `func` | slack >= 0 at 909 ps | +19.2 ps | +29.2 ps | +8.1 ps | +18.3 ps |
| Setup at `SS`, `shift` | slack >= 0 at 10 ns | +3.66 ns | +4.58 ns | +3.64 ns | +4.58 ns |
| Hold at `FF`, both modes | slack >= 0 | +5.6 ps | +8.5 ps | +10.3 ps | +7.2 ps |
| Flat timing across the hierarchy (own check) | slack >= 0 |  | setup +30.9 ps, hold +7.7 ps |  | setup +5.6 ps, hold +5.9 ps |
| Throughput, `workload` run | >= 7.6 values per cycle | 7.92 | 7.92 | 7.92 | 7.92 |
| Static IR drop, VDD and VSS | tile <= 1.0%, top <= 2.0% | 0.30%, 0.32% | 1.60%, 1.76% | 0.30%, 0.31% | 1.61%, 1.77% |
| IR drop of both levels (own check) | <= 3% per rail |  | 2.08% |  | 2.08% |
| Power at `TT`, workload | reported | 30.13 mW | 259.2 mW with the tiles | 30.40 mW | 262.3 mW with the tiles |
| SLVT share of cells (own check) | <= 32% per level | 0.7% | 8.1% | 0.8% | 7.9% |
| Port-register clock skew | within 45 ps of the mean | 5.9 ps | 10.2 ps | 6.4 ps | 12.0 ps |
| Tile boundary clock arrival (own check) | within 45 ps of the mean |  | 17.0 ps |  | 17.6 ps |
| Clock slew at `TT` | <= 60 ps | 24.2 ps | 36.9 ps | 29.7 ps | 37.7 ps |
| Die area (goal) | tile <= 13,710 um2, top <= 154,914 um2 | 13,710 um2 | 154,914 um2 | 13,710 um2 | 154,914 um2 |
| Placed cells | tile plan 24,000, top plan 16,000 | 23,917 | 33,461 | 25,827 | 34,385 |
| Banned cells of the kit update (own check) | 0 at both levels |  |  | 0 | 0 |
| Outline, pins, SRAMs, top floorplan | equal to the frozen design |  |  | equal, LEF byte-equal | equal, LEF byte-equal |
| Spare cells, share of placed cell area | 1% to 2% |  |  | 1.46%, 42 clusters | 1.20%, 36 clusters |
| Cells moved or resized by the spare stage | 0 |  |  | 0, 0 | 0, 0 |
| Cells added, removed, moved or resized by the metal-only ECO | 0 |  |  |  | 0, 0, 0, 0 |
| Masks changed by the metal-only ECO | M1 to M4, V1 to V3 |  |  |  | M1 to M4, V1 to V3; V4 to M9 and base layers held |
| Equivalence of the metal-only ECO | proved, failing against release 1.2 |  |  |  | proved; NOT-EQUIVALENT to release 1.2 |
| DRC, LVS | no marker beyond a stock block's | pass | pass | pass | pass |
| Coverage, lines and branches | >= 90% | 99.6%, 99.5% | 99.7%, 99.7% | 99.6%, 99.5% | 99.7%, 99.7% |
| Mutants caught, all and control | >= 85%, >= 70% | 100%, 100% | 93.3%, 95% | 100%, 100% | 93.3%, 95% |
| Scan shift through every chain (own check) | all 40 chains | 4 chains | 40 chains | 4 chains | 40 chains |
| Four-state reset run (own check) | no control output unknown |  | pass |  | pass |
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS |

## Releases

| Release | Commit | Run | What it is |
|---|---|---|---|
| 1.3 | `2313f35` | 029 | spare cells at both levels, metal-only ECO at the top: configuration beat ahead of every page of kind 0 to 3, `config_pending`, `REVISION` 2 |
| 1.2 | `20f5156` | 025 | functional ECO: dictionary size after a short load page, `PAGE_COUNT`, `STATUS.frame_error`, `REVISION` |
| 1.1 | `53c50b3` | 022 | hold buffers recovered in the layout scripts |
| 1.0 | `a7870dc` | 019 | first signed-off release |

Each release's commits, results and own targets, how to rebuild it, and
RTL freeze (commit `2af18a4`) are given in the Release History. What a
host sees of each release is given in section 7 of the Interface
Description and section 5 of the Integration Notes.

## State

Closed: the specification, the interface description with the outcome of
every request that can meet another, the design review table, the
reference model and the testbench, synthesis, floorplans, power grids,
scan, placement, clock trees, routing and GDS at both levels, the kit
update ECO, RTL freeze, the hand-off views with the stand-alone
constraints and pin orders, the hold buffer recovery of release 1.1 (Runs
020 to 022), the cause of the tile's setup loss (Run 023), and release
1.2 with its functional ECO, proofs and sign-off (Runs 024 and 025).

Also closed: release 1.3, with the findings on the reference netlist and
the clock slew (Run 026), the spare bases (Run 027), the metal-only ECO
(Run 028) and its sign-off (Run 029).

Open: one call of `make signoff` did not give all nine passes (Run 029,
two calls at one commit instead), and the weaknesses below.

CI (`make ci`) passed 15 of 15 steps in 18.4 minutes in a clean clone at
`fd33aa4`, whose sources are the release commit's, with the bench of the
twice-patched sources in place of release 1.2's (Run 029).

Known weaknesses, each given in full in the Release History, section 6:

- Hold buffers remain, 1,184 a tile and 2,890 at the top (Run 021).
- The kit update ECO pads narrow hold ends, 824 buffers a tile (Run 022).
- Release 1.1 saved little power, and the ECO designs draw slightly more than release 1.0's (Run 022).
- Part of the tile's IR drop is counted at both levels (Run 017, Integration Notes, section 7).
- The kit update's `XOR2x2` raised the top's power by 33% in its densest XOR cluster (Run 017).
- The flat timing check can pick another reference pin than sign-off, moving output slacks by up to 17 ps (Run 018).
- Each stand-alone SDC holds one reference pin per port delay (Integration Notes, section 8).
- Mutants 15, 22 and 106 survive at the top at every design (Runs 022 and 025).
- Review E1's bound of at most two effects of a held `reg_req` cannot be observed.
- Kept behaviours of the register port and resets, and `config_pending` after a page accepted before the write's acknowledge (Interface Description, sections 4.4 and 5).
- The tile's setup slack lost in release 1.1 stays in the released layouts (Run 023).
- The functional ECO finds its changes by random patterns and rests on its proofs (Run 024).
- The `[frozen]` check of the functional ECO counts only removed or moved start cells (Run 024).
- The functional ECO's repair left shift mode to sign-off, and one top hold slack fell to +6.9 ps (Runs 024 and 025).
- The top's own logic exceeds the plan and the tile falls short of it, and long pages hold the stream (Run 001).
- Paths with less slack than a spare gate costs, 256 endpoints of the tile and 457 of the top, are not repairable in metal (Engine Specification, section 14.4, Run 027).
- The configuration beat itself is not seen at the ports, so the bench judges it through `config_pending` and later records only (Release History, 6.17).
- No mutant falls on the new dispatch term, which faulty RTL copies alone show tested (Release History, 6.18).
- The metal-only ECO's change list is written by hand and rests on its proofs and the bench (Run 028).
- The spare stage places all fillers again, and they were not compared one by one (Run 027).

## Documents

| Document | File |
|---|---|
| Thornbill-CPART Engine Specification | doc/specification.rst |
| Thornbill-CPART Interface Description | doc/interface.rst |
| Thornbill-CPART Integration Notes | doc/integration.rst |
| Thornbill-CPART Design Review | doc/design_review.rst |
| Runs of Record | runs/README.rst |
| Release History | runs/release-history.rst |

## Tools

- `signoff`, the project's sign-off command, configured in `signoff/`
- the synthesis, place-and-route, simulation and equivalence tools, listed
  with their versions and the steps they run in tools/README.rst
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD
  and KLayout for pictures and the GDS merge
- Verilator, Python 3 and Tcl

## Building and testing

Everything is built into `build/`, which is never committed. The test
command is `make ci`, which `.ci/run` calls. CI needs about 2 GB free
for its build folder.

| Command | Result |
|---|---|
| `make ci` | the bench with coverage and mutants at both levels, the benches of the patched tile and the twice-patched top, the kit update check, both levels through placement with their checks, the equivalence of the placed tile, the Vt report and the early sign-off of both levels |
| `make signoff` | every level of the five designs from synthesis to GDS, the sign-off of all nine configurations and the own checks; a run whose inputs have not changed is reused, and the summary gives the commit each run was made at |
| `make` or `make views` | the layouts and hand-off views in `build/views/` (frozen), `eco/` (kit update ECO), `fix/` (functional ECO), `spare/` (spare bases) and `metal/` (the hand-off design of release 1.3) |
| `make handoff` | the stand-alone SDCs, checked against the source constraints, and the pin orders, checked equal between the frozen design and each ECO |
| `make synth` | synthesis of the tile and the top |
| `make tile-final`, `make top-final` | each level from synthesis to its final layout and GDS |
| `make tile-abstract`, `make tile-clock-view` | the tile's LEF and Liberty at `SS`, `TT` and `FF`, and the copy of its views that the top's clock tree reads |
| `make checks`, `make checks-eco`, `make checks-fix`, `make checks-spare`, `make checks-metal` | scan shift, four-state reset, flat timing, targets (SLVT share, clock arrival, IR share) and banned cells, on the layouts of each design |
| `make tile-eco`, `make top-eco-final` | each level's kit update ECO on its frozen routed database, with `tile-eco-abstract`, `tile-eco-equiv`, `top-eco-abstract` and `top-eco-equiv` |
| `make fix-sources` | the patched copies of the RTL and testbench in `build/fix/`, from `eco/rtl.patch` and `eco/tb.patch` |
| `make tile-fix`, `make top-fix-final` | each level's functional ECO on its kit update ECO database, with `synth-tile-fix`, `synth-top-fix`, `tile-fix-abstract`, `tile-fix-equiv`, `top-fix-sources`, `top-fix-abstract` and `top-fix-equiv`; the tile's call must end before the top's starts |
| `make bench-fix` | the bench of the patched sources at both levels |
| `make tile-spare`, `make tile-spare-abstract`, `make top-spare`, `make top-spare-abstract`, `make spare-report`, `make spare-paths` | each level's spare base on its functional ECO database, its spare report and the paths a spare cannot serve |
| `make top-metal`, `make top-metal-equiv`, `make top-metal-sources`, `make top-metal-abstract`, `make release13-floorplan` | the top's metal-only ECO on its spare base, its two proofs, feed points and views, and the floorplans of release 1.3 against release 1.2 |
| `make metal-sources`, `make synth-top-metal`, `make bench-metal-top` | the twice-patched copies in `build/metal/`, their synthesis on the tile's spare base views, and their bench at the top |
| `make kit-update` | banned cells, cell map and scaled RC of the kit update |
| `make hold-paths` | the hold paths and scan links of both routed levels by leaf driver and clock gate, in `build/*/reports/hold_paths.txt` |
| `python3 scripts/hold_buffers.py DEF` | the placed standard cells and the hold buffers of a DEF, and those on scan inputs |
| `python3 scripts/floorplan_diff.py A.def B.def` | the differences in die, rows, tracks, pins and macros of two DEFs of one level |
| `python3 scripts/spare_report.py` | the spare cells by master and region, the cluster pitch and the greatest distance from a register to a cluster, in `reports/spare.txt` of each spare stage |
