# Thornbill-CPART

Thornbill-CPART is the compressed-column hash partitioner of the analytics
accelerator. It takes bit-packed column pages on a 256-bit valid/ready
stream, hashes each value's key by CRC-32C to one of 24 partitions in eight
identical tiles, and sends 64-byte lines of packed records on a 512-bit
stream, eight values per cycle at 1.1 GHz. It is written in SystemVerilog
and built on ASAP7 in two levels: the tile `cpart_tile`, hardened once with
four SRAMs, and the top `cpart`, which places it eight times around a spine
of its own logic. The design is delivered frozen on the installed kit and
after the kit update ECO.

![Routed engine, eight tiles around the spine](doc/img/cpart_routed.png)

**The design is signed off.** One clean `make signoff` (Run 019) gave
SIGNOFF PASS for the tile and the top, frozen and after the kit update
ECO, and every own check passed on both designs. Nothing stands in
`signoff/pending`. The tools this needs are listed below and in
tools/README.rst.

## Targets and results

The table gives each target of the specification against the figures of
the clean `make signoff` run of Run 019, made at commits `69290f8` and
`54f0ff6` and reused unchanged at the release commit `a7870dc`. Figures
are the sign-off command's unless the own check is named. Paths through
the SRAM rest on its typical-only timing view with a 10% derate, and its
power is taken at the specification's 3 mW, so those figures are
estimates.

| Target | Limit | Tile | Top | Tile ECO | Top ECO |
|---|---|---|---|---|---|
| Setup at `SS`, `func` | slack >= 0 at 909 ps | +34.3 ps | +16.8 ps | +16.2 ps | +15.1 ps |
| Setup at `SS`, `shift` | slack >= 0 at 10 ns | +3.67 ns | +4.60 ns | +3.67 ns | +4.60 ns |
| Hold at `FF`, both modes | slack >= 0 | +6.5 ps | +3.3 ps | +9.1 ps | +7.3 ps |
| Flat timing across the hierarchy (own check) | slack >= 0 | | setup +31.6 ps, hold +3.4 ps, ports judged | | setup +5.4 ps, hold +7.9 ps, ports judged |
| Throughput, `workload` run | >= 7.6 values per cycle | 7.92 | 7.92 | 7.92 | 7.92 |
| Throughput, 48-bit records in rotating partitions | reported | 7.75 | 7.75 | 7.75 | 7.75 |
| Static IR drop, VDD and VSS | tile <= 1.0%, top <= 2.0% | 0.31%, 0.29% | 1.60%, 1.76% | 0.31%, 0.29% | 1.61%, 1.77% |
| IR drop of both levels (own check) | <= 3% per rail | | 2.06% | | 2.08% |
| Power at `TT`, workload | reported | 30.1 mW | 259.3 mW with the tiles | 30.4 mW | 262.1 mW with the tiles |
| SLVT share of cells (own check) | <= 32% per level | 0.6% | 4.3% | 0.6% | 4.3% |
| Port-register clock skew | within 45 ps of the mean | 33.9 ps | 11.2 ps | 35.8 ps | 11.6 ps |
| Tile boundary clock arrival (own check) | within 45 ps of the mean | | 35.1 ps | | 36.8 ps |
| Clock slew at `TT` | <= 60 ps | 24.2 ps | 35.3 ps | 24.9 ps | 39.2 ps |
| Die area (goal) | tile <= 13,710 um2, top <= 154,914 um2 | 13,710 um2 | 154,914 um2 | 13,710 um2 | 154,914 um2 |
| Cells | tile plan 24,000, top plan 16,000 | 19,975 synthesized, 30,142 placed | 21,143 synthesized, 37,085 placed | 31,542 placed | 37,464 placed |
| Banned cells of the kit update (own check) | 0 at both levels | | | 0 of 31,542 | 0 of 37,464 |
| Outline, pins, SRAMs, top floorplan | unchanged by the ECO | | | unchanged | unchanged |
| DRC, LVS | no marker beyond a stock block's | pass | pass | pass | pass |
| Coverage, lines and branches | >= 90% | 99.6%, 99.5% | 99.7%, 99.7% | 99.6%, 99.5% | 99.7%, 99.7% |
| Mutants caught, all and control | >= 85%, >= 70% | 100%, 95% | 93.3%, 95% | 100%, 95% | 93.3%, 95% |
| Scan shift through every chain (own check) | all 40 chains | 4 chains | 40 chains | | 40 chains |
| Four-state reset run (own check) | no control output unknown | | pass | | |
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS |

The tile's IR figures are its own run's, fed where the top's M7 straps
cross its M6 pins, and the top's include the eight tiles at 30.14 mW
each. The ECO columns are timed with the kit update's wire capacitance.
The ECO's scan chains and reset logic are those of the frozen layouts,
which the ECO keeps, and the own checks run on both layouts.

## Release 1.0

Release 1.0 is commit `a7870dc`, tagged `v1.0`.
Its figures are those of Run 019,
the clean `make signoff` run recorded in `runs/019-clean-signoff.rst`,
which lists each stage and run it made and the ones it reused. The
hand-off views of both designs are built by `make views` into
`build/views/` (frozen) and `build/views/eco/` (kit update ECO): GDS,
LEF, Liberty at `SS`, `TT` and `FF`, routed netlist, SPEF, stand-alone
SDC per mode, and the pin order of each level, with a `SHA256SUMS` list.
The Thornbill-CPART Integration Notes describe them.

## State

Closed: the specification, the interface description with the outcome of
every request that can meet another, the design review table, the
reference model and the testbench, synthesis, floorplans, power grids,
scan, placement, clock trees, routing and GDS at both levels, the kit
update ECO of both levels, the whole sign-off of all four configurations,
the own checks on the frozen and ECO layouts, RTL freeze, and the
hand-off views with the stand-alone constraints and the pin orders.

Open: nothing against a target. The known weaknesses below are listed for
the work after the release.

CI (`make ci`) ran in a clean clone at commit `79ecc13` in
12.1 minutes (725 s), 13 steps passed, against an aim of 20 minutes (beside one sign-off run of six threads; the longest lane was the top's bench at 723 s, after the bench was split into one compiled function a test).

## Known weaknesses

- Hold buffers are the first area and power to recover after the
  release. Each tile carries 7,509 of its 30,142 placed cells as hold
  buffers, 6,066 of them on paths into scan inputs, and the top carries
  6,043 of 37,085, 1,807 of them on scan inputs (Run 019, counted in the
  final DEFs as buffers whose output reaches a scan input through hold
  buffers alone). The chains are stitched by location after the first
  placement, not by the clock tree's leaves, so the tree's spread falls
  on shift paths with no logic. With the denser grid over the tiles the
  top's hold buffers rose from 4,132 to 6,043 (Runs 016 and 019), 3,720
  of them added by the repair after global routing. The cause of that
  rise has not been found.
- The worst tile boundary register lies within the tile's own clock
  spread of 37 ps above its mean, which the top cannot reduce (Run 016).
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
  34.4 ps on the frozen top, 41.6 ps on the ECO top, 6.9 ps on the frozen
  tile and 24.9 ps on the ECO tile, while the worst hold slack at `SS`
  stays the same (Run 019). The top's file carries no SRAM derate, as the
  top reads the tile by its timing view.
- The RTL behaves as the Thornbill-CPART Interface Description states, but
  some of it is weak for a host: `PAGE_COUNT` counts a `col_first` inside
  a page; a short dictionary load still sets the full size, so codes of
  entries it did not deliver pass the range check; a `reg_req` held
  through `reg_rst_n` repeats its access; the register port needs
  `reg_rst_n` at power-up with `clk` running; a write acknowledged just
  before a core reset is undone; a stray beat outside a page is dropped
  with no flag; and `config_pending` can stay set with no data page.
- The testbench bounds the rise of `col_ready` after a core reset at 16
  edges rather than the exact three, and does not check the exact edges
  at which a register access that waits out a core reset is performed.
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
| `make ci` | the bench with coverage and mutants at both levels, the kit update check, both levels through placement with their checks, the equivalence of the placed tile, the Vt report and the early sign-off of both levels; it ends on a count of passed and failed steps |
| `make signoff` | both levels from synthesis to GDS and through the ECO, the whole sign-off of all four configurations, the frozen and ECO chains side by side, and the own checks on the frozen and ECO layouts; a run whose inputs have not changed is reused, and the summary gives the commit each run was made at |
| `make` or `make views` | both levels to their final and ECO layouts and the hand-off views in `build/views/` and `build/views/eco/` |
| `make handoff` | the stand-alone SDCs, checked against the source constraints, and the pin orders, checked equal between the frozen design and the ECO |
| `make synth` | synthesis of the tile and the top |
| `make tile-final`, `make top-final` | each level from synthesis to its final layout and GDS |
| `make tile-abstract`, `make tile-clock-view` | the tile's LEF and Liberty at `SS`, `TT` and `FF`, and the copy of its views that the top's clock tree reads |
| `make checks` | scan shift, four-state reset, flat timing, targets (SLVT share, clock arrival, IR share) and banned cells |
| `make tile-eco`, `make top-eco-final` | each level's kit update ECO on its frozen routed database, with `tile-eco-abstract`, `tile-eco-equiv`, `top-eco-abstract` and `top-eco-equiv` |
| `make checks-eco` | the own checks on the ECO layouts |
| `make kit-update` | banned cells, cell map and scaled RC of the kit update |
