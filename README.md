# Thornbill-CPART

Thornbill-CPART is the compressed-column hash partitioner of the analytics
accelerator. It takes bit-packed column pages on a 256-bit valid/ready
stream, hashes each value's key by CRC-32C to one of 24 partitions in eight
identical tiles, and sends 64-byte lines of packed records on a 512-bit
stream, eight values per cycle at 1.1 GHz. It is written in SystemVerilog
and built on ASAP7 in two levels: the tile `cpart_tile`, hardened once with
four SRAMs, and the top `cpart`, which places it eight times around a spine
of its own logic. The design is delivered frozen on the installed kit,
after the kit update ECO, and after the functional ECO of release 1.2,
which is made on the kit update ECO's routed databases. The functional
ECO after the kit update is the design handed off for the chip.

![Routed engine, eight tiles around the spine](doc/img/cpart_routed.png)

**The design is signed off as release 1.2.** One clean `make signoff`
(Run 025) gave SIGNOFF PASS for the tile and the top at all three
designs: frozen, after the kit update ECO, and after the functional ECO
of release 1.2 (`cpart_tile_fix`, `cpart_fix`), and every own check
passed on the three designs. Release 1.2 changes the dictionary size
after a load page that ends early, counts `PAGE_COUNT` at the column
port, flags stray beats in `STATUS.frame_error` and adds `REVISION`, by a
functional ECO on release 1.1's kit update databases, which keeps their
outline, pins, SRAM placement and floorplan, and rebuilds release 1.1's
layouts unchanged. The design handed off for the chip is the functional
ECO after the kit update. Nothing stands in `signoff/pending`. The tools
this needs are listed below and in tools/README.rst.

## Targets and results

The table gives each target of the specification against the figures of
the clean `make signoff` run of Run 025, made at commit `20f5156`, for the
frozen design, the kit update ECO and the functional ECO (Fix), which is
the hand-off design. Figures are the sign-off command's unless the own
check is named. Paths through the SRAM rest on its typical-only timing
view with a 10% derate, and its power is taken at the specification's
3 mW, so those figures are estimates.

| Target | Limit | Tile | Top | Tile ECO | Top ECO | Tile fix | Top fix |
|---|---|---|---|---|---|---|---|
| Setup at `SS`, `func` | slack >= 0 at 909 ps | +19.2 ps | +29.2 ps | +7.6 ps | +18.3 ps | +8.8 ps | +18.3 ps |
| Setup at `SS`, `shift` | slack >= 0 at 10 ns | +3.66 ns | +4.58 ns | +3.64 ns | +4.58 ns | +3.65 ns | +4.58 ns |
| Hold at `FF`, both modes | slack >= 0 | +5.6 ps | +8.5 ps | +10.4 ps | +9.0 ps | +10.4 ps | +6.9 ps |
| Flat timing across the hierarchy (own check) | slack >= 0 | | setup +30.9 ps, hold +7.7 ps, ports judged | | setup +5.7 ps, hold +9.2 ps, ports judged | | setup +5.6 ps, hold +6.4 ps, ports judged |
| Throughput, `workload` run | >= 7.6 values per cycle | 7.92 | 7.92 | 7.92 | 7.92 | 7.92 | 7.92 |
| Throughput, 48-bit records in rotating partitions | reported | 7.75 | 7.75 | 7.75 | 7.75 | 7.75 | 7.75 |
| Static IR drop, VDD and VSS | tile <= 1.0%, top <= 2.0% | 0.30%, 0.32% | 1.60%, 1.76% | 0.30%, 0.31% | 1.61%, 1.77% | 0.30%, 0.31% | 1.61%, 1.77% |
| IR drop of both levels (own check) | <= 3% per rail | | 2.08% | | 2.08% | | 2.08% |
| Power at `TT`, workload | reported | 30.13 mW | 259.2 mW with the tiles | 30.38 mW | 262.2 mW with the tiles | 30.39 mW | 262.3 mW with the tiles |
| SLVT share of cells (own check) | <= 32% per level | 0.7% | 8.1% | 0.7% | 8.0% | 0.8% | 8.1% |
| Port-register clock skew | within 45 ps of the mean | 5.9 ps | 10.2 ps | 6.3 ps | 12.9 ps | 6.3 ps | 12.0 ps |
| Tile boundary clock arrival (own check) | within 45 ps of the mean | | 17.0 ps | | 17.5 ps | | 17.6 ps |
| Clock slew at `TT` | <= 60 ps | 24.2 ps | 36.9 ps | 25.1 ps | 37.7 ps | 29.7 ps | 37.7 ps |
| Die area (goal) | tile <= 13,710 um2, top <= 154,914 um2 | 13,710 um2 | 154,914 um2 | 13,710 um2 | 154,914 um2 | 13,710 um2 | 154,914 um2 |
| Cells | tile plan 24,000, top plan 16,000 | 19,975 synthesized, 23,917 placed | 21,106 synthesized, 33,461 placed | 25,188 placed | 33,847 placed | 19,931 synthesized, 25,239 placed | 21,145 synthesized, 33,881 placed |
| Banned cells of the kit update (own check) | 0 at both levels | | | 0 of 25,188 | 0 of 33,847 | 0 of 25,239 | 0 of 33,881 |
| Outline, pins, SRAMs, top floorplan | unchanged by the ECO | | | unchanged | unchanged | unchanged | unchanged |
| DRC, LVS | no marker beyond a stock block's | pass | pass | pass | pass | pass | pass |
| Coverage, lines and branches | >= 90% | 99.6%, 99.5% | 99.7%, 99.7% | 99.6%, 99.5% | 99.7%, 99.7% | 99.6%, 99.5% | 99.7%, 99.7% |
| Mutants caught, all and control | >= 85%, >= 70% | 100%, 100% | 93.3%, 95% | 100%, 100% | 93.3%, 95% | 100%, 100% | 93.3%, 95% |
| Scan shift through every chain (own check) | all 40 chains | 4 chains | 40 chains | 4 chains | 40 chains | 4 chains | 40 chains |
| Four-state reset run (own check) | no control output unknown | | pass | | pass | | pass |
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS |

The tile's IR figures are its own run's, fed where the top's M7 straps
cross its M6 pins, and the top's include the eight tiles at the power of
the tile's own run. The ECO columns are timed with the kit update's wire
capacitance, and so are the functional ECO's. The kit update ECO's scan
chains and reset logic are those of the frozen layouts. The functional
ECO adds one flop to each tile's chain 1 and to the top's chains 33 and
34, and its scan shift check reads the chains from its netlists. The own
checks run on all three designs.

### Release 1.2 targets

The release's own targets are given in the following table (Runs 024
and 025).

| Figure | Target | Release 1.2 | Met |
|---|---|---|---|
| Sign-off | SIGNOFF PASS for the six configurations from one clean `make signoff` | PASS at `cpart_tile`, `cpart`, `cpart_tile_eco`, `cpart_eco`, `cpart_tile_fix` and `cpart_fix` (Run 025) | yes |
| Own checks | pass on the frozen, kit update and functional ECO designs | 18 of 18 passed; scan chains traced from each netlist, the functional ECO's tile chain 1 and top chains 33 and 34 one flop longer and inverting | yes |
| Release 1.1's layouts | rebuilt unchanged | final DEFs `fec47957ded5`, `97b1a287d2b1`, `dd25303397d8`, `5429569e5f62` | yes |
| Outline, pins and pin order, SRAMs, top floorplan of the functional ECO | equal to release 1.1 | `scripts/floorplan_diff.py`: 0 differences at both levels; LEFs and pin order files byte-equal | yes |
| Existing standard cells | none moved or renamed, changes counted | none moved or renamed; tile 83 added, 32 removed, 10 resized; top 49 added, 15 removed, 3 resized (Run 024) | yes |
| Equivalence of the ECO netlists | proved against the patched design, failing against the unpatched one | tile against the patched RTL, top against the patched synthesis; both fail against the unpatched sources | yes |
| Mutants of the patched RTL | at least the limits, survivors listed | tile 100%, 100%; top 93.3%, 95%, survivors 15, 22 and 106 (below) | yes |
| Mutants that survived release 1.1 | each caught by a test of specified behaviour | 97 caught; 15, 22 and 106 still survive (below) | no |
| CI | the bench of the patched RTL at both levels, within 20 minutes | 15 of 15 steps in 19.5 minutes at `48dab92`, beside the sign-off run | yes |
| Tile setup slack lost in release 1.1 | cause given, recovered if possible | cause found (Run 023): the hold repair sizes down `input328`; not recovered after the kit update | listed |

### Release 1.1 targets

The release's own targets are given in the following table against
release 1.0 (Run 019). Hold buffers and placed cells are counted in the
final DEFs by `scripts/hold_buffers.py`, which gives Run 019's figures
exactly on release 1.0's DEFs (Run 020). A hold buffer is on a scan input
when its chain of hold buffers ends on one.

| Figure | Release 1.0 (Run 019) | Target | Release 1.1 (Run 022) | Met |
|---|---|---|---|---|
| Hold buffers on scan inputs, per tile | 6,066 | at most 1,500 | 78 | yes |
| Hold buffers on scan inputs, top | 1,807 | at most 450 | 39 | yes |
| Hold buffers in all, top | 6,043 | at most 3,000 | 2,890 (2,890 after the ECO) | yes |
| Hold buffers in all, per tile | 7,509 | | 1,184 (2,008 after the ECO) | |
| Placed cells of the engine (8 tiles and the top) | 278,221 | at most 240,000 | 224,797 (235,351 after the ECO) | yes |
| Power at `TT`, workload, tile | 30.143 mW | lower | 30.128 mW, 0.015 mW saved | yes |
| Power at `TT`, workload, top with the tiles | 259.29 mW | lower | 259.20 mW, 0.09 mW saved | yes |
| The same after the ECO, tile and top | 30.375 mW, 262.05 mW | | 30.378 mW, 262.17 mW, 0.003 and 0.12 mW more | no |
| Outline, pins and pin order, SRAM placement, top floorplan | | equal to release 1.0 | equal: pin order files and LEFs of both designs, die, rows, tracks, pins and macros of both DEFs (`scripts/floorplan_diff.py`) | yes |

## Releases

| Release | Commit | Run | What it is |
|---|---|---|---|
| 1.2 | `20f5156` | 025 | functional ECO on the kit update's routed databases: dictionary size after an early-ending load page, `PAGE_COUNT` at the column port, `STATUS.frame_error`, `REVISION`; frozen design and kit update ECO unchanged |
| 1.1 | `53c50b3` | 022 | hold buffers recovered in the layout scripts, RTL and ECO unchanged |
| 1.0 | `a7870dc` | 019 | first signed-off release |

Each release is named by its commit; the repository holds no tag.
Release 1.2's commit, `20f5156`, is the one at which the clean `make
signoff` of Run 025 was made from an empty `build/`. The commits after it
change documents and records only, none of the sign-off's inputs, and a
call of `make signoff` at `b538534` reused all six runs by content.
Release 1.2's figures are those of Run 025, recorded in
`runs/025-release-1-2.rst`, and its functional ECO is recorded in Run 024.
The same run rebuilt release 1.1's four layouts byte for byte. Releases
1.1 and 1.0 are rebuilt unchanged by their own commits: check out
`53c50b3` or `a7870dc` into a clone with an empty `build/` and run `make
signoff` or `make views` there. The hand-off views of the three designs
are built by `make views` into `build/views/` (frozen), `build/views/eco/`
(kit update ECO) and `build/views/fix/` (functional ECO, the hand-off
design): GDS, LEF, Liberty at `SS`, `TT` and `FF`, routed netlist, SPEF,
stand-alone SDC per mode, and the pin order of each level, with a
`SHA256SUMS` list. The LEFs and pin order files of all three designs are
byte for byte those of release 1.0. The Thornbill-CPART Integration Notes
describe the views, the register changes of release 1.2 and how a host
reads `REVISION`.

## State

Closed: the specification, the interface description with the outcome of
every request that can meet another, the design review table, the
reference model and the testbench, synthesis, floorplans, power grids,
scan, placement, clock trees, routing and GDS at both levels, the kit
update ECO of both levels, RTL freeze, the hand-off views with the
stand-alone constraints and the pin orders, the hold buffer recovery of
release 1.1 (Runs 020 to 022), the cause of the tile's setup loss in
release 1.1 (Run 023), and release 1.2: the testbench's exact reset
edges, accesses across a core reset and the held request of review E1,
the RTL and testbench patches, the functional ECO of both levels with
its proofs (Run 024), the whole sign-off of all six configurations and
the own checks on the three designs (Run 025).

Open: three of the four mutants that survived release 1.1 still survive
at the top, as no test of specified behaviour can see them; the tile's
setup loss of release 1.1 stays in the released layouts; and the ECO
designs draw slightly more power than release 1.0's. Each is listed with
its reason below.

CI (`make ci`) ran in a clean clone at commit `48dab92` with an empty
`HOME` and passed 15 of 15 steps in 19.5 minutes (1,171 s), beside the
clean sign-off run of Run 025, which slowed it. The longest lane was the
top's bench (994 s) followed by the bench of the patched sources (176 s).
CI needs about 2 GB free for its build folder.

## Known weaknesses

- Hold buffers that remain: each tile carries 1,184 (78 on scan inputs)
  and the top 2,890 (39 on scan inputs). In the tile most lie before the
  SRAM inputs, whose typical-only model asks 50 ps of hold. At the top the
  column inputs need about 60 ps each: their port delays count from a
  reference register that shares no clock path with the capturing
  registers, so the 5% derate of both latencies counts in full, and those
  registers sit behind `u_col_in`'s clock gate. The top keeps the
  router's padding of narrow hold ends, which holds about 1,900 more
  buffers than the tile's setting would, because without it the kit
  update ECO missed setup on those inputs by up to 8 ps (Run 021).
- The kit update ECO is the one of release 1.0, unchanged, and its tile
  repair pads narrow hold ends: it adds 824 hold buffers to each tile
  (Run 022).
- The power saved is small, since the hold buffers, mostly on shift paths
  and SRAM inputs, switch little in the workload: the frozen tile draws
  0.015 mW less than in release 1.0 and the frozen top with its tiles
  0.09 mW less, while the ECO tile draws 0.003 mW more and the ECO top
  0.12 mW more (Run 022).
- The top's drop analysis draws each tile's current from the middle of its
  M6 supply pins, while the tile's own run judges the drop along those
  pins, so part of the tile's drop is counted at both levels (Run 017).
- The kit update's cell map takes the smallest legal cell, so the ECO
  swaps `XOR2xp5` for `XOR2x2`, which raised the top's power at default
  activity by 33% in its densest XOR cluster (Run 017).
- The flat timing check picks the top's reference pins as sign-off does,
  but near-ties among registers within 0.01 ps of the mean can give
  another pin than the sign-off's own extraction does, which moved output
  slacks by up to 17 ps in Run 018.
- Each stand-alone SDC holds one reference pin per port delay, while the
  source constraints take one per corner, so hold at `SS` and setup at
  `FF` can differ from the source constraints. An endpoint moves by up to
  38.1 ps on the frozen top, 14.7 ps on the ECO top, 20.4 ps on the
  frozen tile and 11.8 ps on the ECO tile, while the worst hold slack at
  `SS` moves by at most 0.6 ps and the worst setup slack at `FF` by at
  most 6.2 ps (views of Run 022's layouts). The top's file carries no
  SRAM derate, as the top reads the tile by its timing view.
- Mutants that survive at the top, at every design (Runs 022 and 025):
  15 (`rtl/cpart_reg_port.sv:89`, `ack_seen` stuck at 1), 22
  (`rtl/cpart_pack.sv:248`, a constant bit of the `line_busy` hazard
  select) and 106 (`rtl/cpart_record.sv:87`, `u_data_gate.enable` stuck at
  1). Release 1.2's testbench was written to catch them and does not. 15
  changes the port only when `reg_req` falls before `reg_ack`, which the
  handshake forbids, and a sweep of 128 such hosts passed on it. 22 marks
  a partition above 23 busy, and no partition above 23 exists. 106 loads
  a record register whose value is read only when it is valid, so only
  power sees it. The tile's mutant 97 is now caught by the load rate check
  of the `dictionary` run.
- Review E1's bound of at most two effects for a `reg_req` held through
  `reg_rst_n` cannot be observed: every write of the register map is
  idempotent, so the `port_reset` run checks at least one effect and none
  after `reg_ack`.
- Behaviours kept in release 1.2, each with its reason in the
  Thornbill-CPART Interface Description: a `reg_req` held through
  `reg_rst_n` is taken again, and a host that still holds it when the
  reset ends must keep it until the next `reg_ack`; the register port
  needs `reg_rst_n` at power-up with `clk` running; a write acknowledged
  just before a core reset is undone; `config_pending` can stay set with
  no data page.
- The tile's setup slack is +19.2 ps frozen and +7.6 ps after the kit
  update, against +34.3 and +16.2 ps in release 1.0. The global route
  stage's hold repair sizes down the `page_valid` port buffer `input328`,
  which also feeds the FIFO entry clock gates (Run 023). A rebuild that
  forbids sizing down wins 8.0 ps on the frozen tile and nothing after
  the kit update, so the released layouts were kept.
- The functional ECO finds its changed points and reuses nets by 65,536
  random patterns, so a change that shows only on rare patterns rests on
  the equivalence proof, which caught one such net during the work (Run
  024). The top's ECO netlist is proved against its patched synthesis,
  and the step from the patched RTL to that netlist rests on the sign-off
  command's equivalence check.
- The `[frozen]` check of the functional ECO counts only removed or moved
  start cells and rejects any exception that matches no change, so its
  table lists the removed cells alone. The prefix of the ECO's cells is
  kept by the ECO stage and `scripts/fix_frozen.py`, not by the sign-off
  command (Run 024).
- The functional ECO's repair ran with `scan_en` free and did not repair
  shift mode on its own. The top's hold slack on `col_first` to
  `page_event` fell from +9.0 to +6.9 ps at sign-off, as the flow read it
  at 8.9 ps, above its 8 ps margin, and added no buffer (Runs 024 and
  025).
- The top's own logic is 21,143 cells against the plan's 16,000, most of
  them in the four two-entry merge stages of 532 bits, and no legal
  partition count brings the tile to the planned 24,000 cells (Run 001).
  Full throughput holds for data pages of 1 to 8 beats; a longer page is
  legal but holds the column stream while one tile drains it.

## RTL freeze

RTL freeze is declared at commit `2af18a4`, the last commit that changed
`rtl/`. The die outline that follows from it is derived in section 9.2 of
the Thornbill-CPART Engine Specification (649.044 um by 238.680 um), and
the locked limits hold it as a goal on the die area. From freeze on, an
RTL change needs a reason from a report, a review or a failing test, and
changes for the kit update are made as an ECO. No report since has asked
for one.

## Documents

| Document | File | Contents |
|---|---|---|
| Thornbill-CPART Engine Specification | doc/specification.rst | plan, pipelines, timing budgets, floorplan, power, ECO, verification |
| Thornbill-CPART Interface Description | doc/interface.rst | ports, page formats, records, lines, registers, resets |
| Thornbill-CPART Integration Notes | doc/integration.rst | hand-off views, outline, pins, clocks, scan, power |
| Thornbill-CPART Design Review | doc/design_review.rst | review findings and the tests that check them |
| Runs of Record | runs/README.rst | the table of runs and a record of each |

## Tools

- `signoff`, the project's sign-off command, configured in `signoff/`
- the synthesis, place-and-route, simulation and equivalence tools, listed
  with their versions and the steps they run in tools/README.rst
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD
  and KLayout for pictures and the GDS merge
- Verilator, Python 3 and Tcl

## Building and testing

Everything is built into `build/`, which is never committed. The test
command is `make ci`, which `.ci/run` calls.

| Command | Result |
|---|---|
| `make ci` | the bench with coverage and mutants at both levels, the bench of the patched RTL and testbench at both levels, the kit update check, both levels through placement with their checks, the equivalence of the placed tile, the Vt report and the early sign-off of both levels; it ends on a count of passed and failed steps |
| `make signoff` | both levels from synthesis to GDS, through the kit update ECO and through the functional ECO, the whole sign-off of all six configurations, the three chains side by side, and the own checks on the three designs; a run whose inputs have not changed is reused, and the summary gives the commit each run was made at |
| `make` or `make views` | both levels to their final and ECO layouts and the hand-off views in `build/views/` (frozen), `build/views/eco/` (kit update ECO) and `build/views/fix/` (functional ECO, the hand-off design) |
| `make handoff` | the stand-alone SDCs, checked against the source constraints, and the pin orders, checked equal between the frozen design and each ECO |
| `make synth` | synthesis of the tile and the top |
| `make tile-final`, `make top-final` | each level from synthesis to its final layout and GDS |
| `make tile-abstract`, `make tile-clock-view` | the tile's LEF and Liberty at `SS`, `TT` and `FF`, and the copy of its views that the top's clock tree reads |
| `make checks` | scan shift, four-state reset, flat timing, targets (SLVT share, clock arrival, IR share) and banned cells |
| `make tile-eco`, `make top-eco-final` | each level's kit update ECO on its frozen routed database, with `tile-eco-abstract`, `tile-eco-equiv`, `top-eco-abstract` and `top-eco-equiv` |
| `make checks-eco` | the own checks on the ECO layouts |
| `make fix-sources` | the patched copies of the RTL and testbench in `build/fix/`, from `eco/rtl.patch` and `eco/tb.patch` |
| `make tile-fix`, `make top-fix-final` | each level's functional ECO on its kit update ECO database, with `synth-tile-fix`, `synth-top-fix`, `tile-fix-abstract`, `tile-fix-equiv`, `top-fix-sources`, `top-fix-abstract` and `top-fix-equiv`; the tile's call must end before the top's starts |
| `make checks-fix`, `make bench-fix` | the own checks on the functional ECO's layouts, and the bench of the patched sources at both levels |
| `make kit-update` | banned cells, cell map and scaled RC of the kit update |
| `make hold-paths` | the hold paths and scan links of both routed levels by leaf driver and clock gate, in `build/*/reports/hold_paths.txt` |
| `python3 scripts/hold_buffers.py DEF` | the placed standard cells and the hold buffers of a DEF, and those on scan inputs |
| `python3 scripts/floorplan_diff.py A.def B.def` | the differences in die, rows, tracks, pins and macros of two DEFs of one level |
