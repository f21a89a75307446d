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

**The design is not signed off.** The tile ends its whole sign-off run
with SIGNOFF PASS, both frozen (Run 012) and after the kit update ECO
(Run 014). The top passes every check that the sign-off command can make,
frozen (Run 013) and after the ECO, whose run ends SIGNOFF OPEN (Run 015).
The command cannot run its power and IR checks at the top, so those stay
open in `signoff/pending` with a `tool:` reason and an own estimate in
their place. Two own checks miss on the ECO top, as listed below.

## RTL freeze

RTL freeze is declared at commit `2af18a4`, the last commit that changed
`rtl/`. The die outline that follows from it is derived in section 9.2 of
the Thornbill-CPART Engine Specification (649.044 um by 238.680 um). From
freeze on, an RTL change needs a reason from a report, a review or a
failing test, and changes for the kit update are made as an ECO.

The last RTL question before freeze was the raw `rst_n` path to the
registers that clear `col_ready` and `line_valid` at the first sampled
edge, as section 5 of the Thornbill-CPART Interface Description asks. In
the first placements it was the top's tightest setup path. At sign-off
(Run 013) the worst setup path is the input `col_desc[46]` at +15.9 ps,
and the reset paths meet with more margin, so no report asked for a
change.

## Targets and results

The table gives each target of the specification against the latest
measured figure of the frozen design. Runs are recorded in `runs/`, whose
table also gives the stage each run reached. Figures of Runs 012 and 013
are the sign-off command's, on layouts that the committed files of commit
`d49d0d2` rebuild unchanged. Figures that rest on the SRAM's typical-only
timing view or on an estimate are marked so.

| Target | Limit | Tile | Top | Run |
|---|---|---|---|---|
| Setup at `SS`, `func` | slack >= 0 at 909 ps | +34.3 ps | +15.9 ps | 012, 013 |
| Setup at `SS`, `shift` | slack >= 0 at 10 ns | +3.67 ns | +4.59 ns | 012, 013 |
| Hold at `FF`, both modes | slack >= 0 | +6.5 ps | +8.1 ps | 012, 013 |
| Flat timing across the hierarchy | slack >= 0 between registers | setup +26.9 ps, hold +6.6 ps | | 013 |
| Throughput, `workload` run | >= 7.6 values per cycle | | 7.92 | 013 |
| Throughput, 48-bit records in rotating partitions | reported | | 7.75 | 013 |
| Static IR drop per rail | tile <= 1.0%, top <= 2.0% | 0.60% | not judged by sign-off; own estimate 1.09% VDD, 1.64% VSS | 012, 013 |
| SLVT share of cells | <= 32% per level | 0.6% | 8.0% | 013 |
| Cells | tile plan 24,000, top plan 16,000 | 19,975 synthesized, 30,142 placed | 21,143 synthesized, 36,618 placed | 012, 013 |
| Port-register clock skew | within 5% of period (45 ps) | 33.9 ps | 13.0 ps | 012, 013 |
| Clock slew at `TT` | <= 60 ps | 24.2 ps | 35.8 ps | 012, 013 |
| DRC, LVS | no marker beyond a stock block's | pass | pass | 012, 013 |
| Coverage, lines and branches | >= 90% | 100%, 99.5% | 99.7%, 99.7% | 012, 013 |
| Mutants caught, all and control | >= 85%, >= 70% | 100%, 95% | 93.3%, 95% | 012, 013 |
| Scan shift through every chain | all 40 chains | 4 chains pass | 40 chains pass | 013 |
| Sign-off | SIGNOFF PASS | PASS | FAIL (see pending) | 012, 013 |

The same targets after the kit update ECO, with the kit update's RC, are
given in the next table (Runs 014 and 015, on ECO layouts that the files
of commit `126a0fc` rebuild unchanged).

| Target | Limit | Tile ECO | Top ECO | Run |
|---|---|---|---|---|
| Setup at `SS`, `func` | slack >= 0 | +16.2 ps | +15.6 ps | 014, 015 |
| Hold at `FF`, both modes | slack >= 0 | +9.1 ps | +5.7 ps | 014, 015 |
| Flat timing across the hierarchy | slack >= 0 between registers | setup +5.4 ps, hold +8.2 ps | | 015 |
| Static IR drop per rail | tile <= 1.0%, top <= 2.0% | 0.57%, 0.60% | own estimate 1.68% VDD, 2.03% VSS (missed) | 014, 015 |
| Tile boundary clock arrival | within 45 ps of the edge's mean | | 46.3 ps at `u_tile1` (missed) | 015 |
| Port-register clock skew | within 45 ps | 35.8 ps | 16.1 ps | 014, 015 |
| Banned cells | 0 at both levels | 0 of 31,542 | 0 of 36,988 | 014, 015 |
| Outline, pins, SRAMs, top floorplan | unchanged | unchanged | unchanged | 014, 015 |
| Mutants caught, all and control | >= 85%, >= 70% | 100%, 95% | 93.3%, 95% | 014, 015 |
| Sign-off | SIGNOFF PASS | PASS | OPEN (power and IR, `tool:`) | 014, 015 |

The SRAM has a typical timing view only, so paths through it carry a 10%
derate and its power is taken at the specification's 3 mW. The top's IR
figure is the own check `check-top-ir`, the router's drop analysis at the
113 M9 feed points with each tile at its own run's power, because the
sign-off command stops its power and IR checks at the top (see the
pending list).

## State

Closed: the specification, the interface description, the design review
table with both reviews' cases, the reference model and the testbench (eleven
runs, all passing on the RTL at both levels, with coverage and mutants),
synthesis, floorplans, power grids, scan, placement, clock trees, routing
and GDS at both levels, the whole sign-off of both levels, the kit
update ECO of both levels with its sign-off, the project's
own checks of scan shift, four-state reset, flat timing, SLVT share, clock
arrival and the top's IR estimate, RTL freeze, and the hand-off views.

Open, with their figures in `signoff/pending`:

- the top's power and IR checks, frozen and ECO, which the sign-off
  command stops because the locked limits give the SRAM's power at the
  top, where the SRAMs sit inside the tile (a fault of the command's
  reading of the limits, listed with `tool:`; the own estimate
  `check-top-ir` stands in);
- the IR share of the top in `check-targets`, for the same reason;
- on the ECO top, the registers on the top side of `u_tile1` and
  `u_tile5`, clocked 46.3 ps from their edge's mean against 45 ps;
- on the ECO top, the own VSS drop estimate of 2.03% against 2.0%, at the
  dense spine cluster beside the west column.

CI (`make ci`) ran in a clean clone in 44 minutes at commit `158cd3b`, against an aim of 20,
with the two benches' mutant runs taking most of it.

Full throughput holds for data pages of 1 to 8 beats. A longer page is
legal but holds the column stream while one tile drains it. The top's own
logic is 21,143 cells against the plan's 16,000, most of them in the four
two-entry merge stages of 532 bits, and no legal partition count brings the
tile to the planned 24,000 cells (Run 001). The flat timing view misses
input hold at 263 column-port registers by up to 8.7 ps, because it does
not reference input delays to those registers' clock as the sign-off
command does (Run 013).

## Documents

| Document | File | Contents |
|---|---|---|
| Thornbill-CPART Engine Specification | doc/specification.rst | plan, pipelines, timing budgets, floorplan, power, ECO, verification |
| Thornbill-CPART Interface Description | doc/interface.rst | ports, page formats, records, lines, registers, resets |
| Thornbill-CPART Integration Notes | doc/integration.rst | hand-off views, clocks, port budgets, pin order, scan, power |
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
| `make` or `make views` | both levels to their final and ECO layouts and the hand-off views (GDS, LEF, Liberty by corner, routed netlist, SPEF, SDC) in `build/views/` and `build/views/eco/` |
| `make signoff` | both levels from synthesis to GDS and through the ECO, the whole sign-off of all four configurations, and the own checks on the frozen and ECO layouts |
| `make synth` | synthesis of the tile and the top |
| `make tile-final`, `make top-final` | each level from synthesis to its final layout and GDS |
| `make tile-abstract` | the tile's LEF and Liberty at `SS`, `TT` and `FF` |
| `make checks` | scan shift, four-state reset, flat timing, targets, the top's IR estimate and banned cells |
| `make tile-eco`, `make top-eco-final` | each level's kit update ECO on its frozen routed database, with `tile-eco-abstract`, `tile-eco-equiv`, `top-eco-abstract` and `top-eco-equiv` |
| `make checks-eco` | the own checks on the ECO layouts |
| `make kit-update` | banned cells, cell map and scaled RC of the kit update |
