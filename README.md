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

**The design is not signed off.** Both levels are routed to GDS and have had
a whole sign-off run, which ended SIGNOFF FAIL at each level. Every miss is
listed with its figure in `signoff/pending`, and the kit update ECO has not
been started.

## Targets and results

The table gives each target of the specification against the latest
measured figure. Runs are recorded in `runs/`, whose table also gives the
stage each run reached. Figures of Runs 010 and 011 are the sign-off
command's, on layouts built from the working tree on commit `69a5a3a`
before the layout stages were committed (the run records give the files
and their hashes). Figures that rest on the
SRAM's typical-only timing view or on an estimate are marked so.

| Target | Limit | Tile | Top | Run |
|---|---|---|---|---|
| Setup at `SS`, `func` | slack >= 0 at 909 ps | +45.5 ps | +15.3 ps | 010, 011 |
| Setup at `SS`, `shift` | slack >= 0 at 10 ns | +3.68 ns | +4.60 ns | 010, 011 |
| Hold at `FF`, both modes | slack >= 0 | +6.0 ps | +6.6 ps | 010, 011 |
| Flat timing across the hierarchy | slack >= 0 | setup +27.6 ps, hold +6.2 ps | | 009 |
| Throughput, `workload` run | >= 7.6 values per cycle | | 7.92 | 011 |
| Throughput, 48-bit records in rotating partitions | reported | | 7.75 | 011 |
| Static IR drop per rail | tile <= 1.0%, top <= 2.0% | 1.97% (missed) | not judged (see pending); own estimate 0.81% VDD, 1.25% VSS | 010, 011 |
| SLVT share of cells | <= 32% per level | 0.8% | 4.1% | 009 |
| Cells | tile plan 24,000, top plan 16,000 | 19,664 synthesized, 30,043 placed | 21,125 synthesized, 35,624 placed | 010, 011 |
| Port-register clock skew | within 5% of period | | 11.9 ps | 011 |
| DRC, LVS | no marker beyond a stock block's | pass | 1,550 markers of M4.W.3 in the tile's grid; LVS not traced | 010, 011 |
| Coverage, lines and branches | >= 90% | 100%, 99.5% | 99.7%, 99.7% | 010, 011 |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7%, 85% | 93.3%, 90% | 010, 011 |
| Scan shift through every chain | all 40 chains | 4 chains pass | 40 chains pass | 009 |
| Banned cells after the kit update | 0 at both levels | ECO not built | ECO not built | |
| Outline, pins and SRAMs after the kit update | unchanged | ECO not built | ECO not built | |
| Sign-off | SIGNOFF PASS | FAIL | FAIL | 010, 011 |

The SRAM has a typical timing view only, so paths through it carry a 10%
derate and its power is taken at the specification's 3 mW. The top's own
IR figure is the router's own analysis at the 113 bump points, because the
sign-off command stops its power and IR checks at the top (see the pending
list).

## State

Closed: the specification, the interface description, the design review
table with both reviews' cases, the reference model and the testbench (eleven
runs, all passing on the RTL at both levels, with coverage and mutants),
synthesis, floorplans, power grids, scan, placement, clock trees, routing
and GDS at both levels, and the project's own checks of scan shift,
four-state reset, flat timing, SLVT share and clock arrival.

Open, with their figures in `signoff/pending`:

- the tile's static IR drop, 1.97% against its 1.0% share;
- the tile's M5-to-SRAM vias, whose M4 pads break M4.W.3 in the top's DRC
  windows, and with it the top's DRC and LVS;
- the top's levels check, which needs a tile run on the same tile GDS;
- the top's power and IR checks, which the sign-off command stops because
  the locked limits give the SRAM's power at the top, where the SRAMs sit
  inside the tile;
- the record of the main figures (`runs/signoff.csv`);
- RTL freeze, the die outline derived from it, and the kit update ECO at
  both levels.

Full throughput holds for data pages of 1 to 8 beats. A longer page is
legal but holds the column stream while one tile drains it. The top's own
logic is 21,125 cells against the plan's 16,000, most of them in the four
two-entry merge stages of 532 bits, and no legal partition count brings the
tile to the planned 24,000 cells (Run 001).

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
| `make signoff` | both levels from synthesis to GDS, the whole sign-off of the tile and then of the top, and the project's own checks |
| `make synth` | synthesis of the tile and the top |
| `make tile-final`, `make top-final` | each level from synthesis to its final layout and GDS |
| `make tile-abstract` | the tile's LEF and Liberty at `SS`, `TT` and `FF` |
| `make checks` | scan shift, four-state reset, flat timing, targets and banned cells |
| `make kit-update` | banned cells, cell map and scaled RC of the kit update |
