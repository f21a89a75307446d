# Thornbill-CPART

Thornbill-CPART is the compressed-column hash partitioner of the analytics
accelerator. It takes bit-packed column pages on a 256-bit valid/ready
stream, hashes each value's key by CRC-32C to one of 24 partitions in eight
identical tiles, and sends 64-byte lines of packed records on a 512-bit
stream, eight values per cycle. It is written in SystemVerilog and built
on ASAP7 in two levels: the tile `cpart_tile`, hardened once with four
SRAMs, and the top `cpart`, which places it eight times around a spine of
its own logic. It comes in two speed grades of one function and one
floorplan: 1.1 GHz, handed off as release 1.3, and 1.2 GHz, added by
release 1.4.

![Routed engine, eight tiles around the spine](doc/img/cpart_routed.png)

The 1.1 GHz design was built frozen on the installed kit and then changed
by ECOs on its routed databases. Its hand-off design is release 1.3's
metal-only ECO at the top with the tile's spare base. The 1.2 GHz grade
(`cpart_tile_fast`, `cpart_fast`) lays the same function out afresh on
the updated kit at 833 ps, as a drop-in with the same outline, pins, pin
order, tile sites and SRAM placement (Engine Specification, section 17).

Release 1.4 is signed off at commit `e11c02a` (Run 032): one clean call
of `make signoff` gave SIGNOFF PASS at all eleven configurations and every
own check passed on the six designs. For twenty minutes of that call a
third top slot was held by hand, which the Makefile now does itself
(Release History, 6.25). Releases 1.0 to 1.3 stay signed off, and their
nine final DEFs were rebuilt byte for byte. Nothing stands in
`signoff/pending`.

## Targets and results

The following table gives each target of the specification for release
1.3's hand-off design (Run 029, commit `2313f35`) and for the 1.2 GHz
grade (Run 032, commit `e11c02a`). Figures are the sign-off command's
unless the own check is named. Paths through the SRAM rest on its
typical-only timing view with a 10% derate, and its power is taken at
the specification's 3 mW, so those figures are estimates. Release 1.3's
leakage shares come from Run 032, which rebuilt its layouts unchanged.
The figures of the frozen design and of the earlier ECOs are kept in the
Release History.

| Target | Limit, 1.1 GHz / 1.2 GHz | 1.3 tile | 1.3 top | 1.2 GHz tile | 1.2 GHz top |
|---|---|---|---|---|---|
| Setup at `SS`, `func` | slack >= 0 at 909 / 833 ps | +8.1 ps | +18.3 ps | +21.3 ps | +0.7 ps |
| Setup at `SS`, `shift` | slack >= 0 at 10 ns | +3.64 ns | +4.58 ns | +3.69 ns | +4.65 ns |
| Hold at `FF`, both modes | slack >= 0 | +10.3 ps | +7.2 ps | +3.3 ps | +1.0 ps |
| Flat timing across the hierarchy (own check) | slack >= 0 |  | setup +5.6 ps, hold +5.9 ps |  | setup +3.6 ps, hold +3.6 ps |
| Throughput, `workload` run | >= 7.6 values per cycle | 7.92 | 7.92 | 7.92 | 7.92 |
| Static IR drop, VDD and VSS | tile <= 1.0 / 0.8%, top <= 2.0 / 2.2% | 0.30%, 0.31% | 1.61%, 1.77% | 0.31%, 0.33% | 1.70%, 1.86% |
| IR drop of both levels (own check) | <= 3% per rail |  | 2.08% |  | 2.19% |
| Power at `TT`, workload | reported | 30.40 mW | 262.3 mW with the tiles | 31.90 mW | 277.2 mW with the tiles |
| Leakage share of that power | reported | 1.85% | 1.74% | 1.83% | 1.71% |
| SLVT share of cells (own check) | <= 32% per level | 0.8% | 7.9% | 2.9% | 10.6% |
| Port-register clock skew | within 5% of the period of the mean | 6.4 ps | 12.0 ps | 8.8 ps | 25.2 ps |
| Tile boundary clock arrival (own check) | within 45 / 41.65 ps of the mean |  | 17.6 ps |  | 29.5 ps |
| Clock slew at `TT` | <= 60 ps | 29.7 ps | 37.7 ps | 31.1 ps | 34.0 ps |
| Die area (goal) | tile <= 13,710 um2, top <= 154,914 um2 | 13,710 um2 | 154,914 um2 | 13,710 um2 | 154,914 um2 |
| Placed cells | tile plan 24,000, top plan 16,000 | 25,827 | 34,385 | 24,292 | 33,061 |
| Banned cells of the kit update (own check) | 0 at both levels | 0 | 0 | 0 | 0 |
| Outline, pins, pin order, SRAMs, top floorplan | equal to release 1.0 / 1.3 | equal | equal | equal, no pin moved | equal |
| Spare cells, share of placed cell area | 1% to 2% | 1.46%, 42 clusters | 1.20%, 36 clusters | 1.50%, 42 clusters | 1.65%, 49 clusters |
| DRC, LVS | no marker beyond a stock block's | pass | pass | pass | pass |
| Coverage, lines and branches | >= 90% | 99.6%, 99.5% | 99.7%, 99.7% | 99.6%, 99.5% | 99.7%, 99.7% |
| Mutants caught, all and control | >= 85%, >= 70% | 100%, 100% | 93.3%, 95% | 100%, 100% | 93.3%, 95% |
| Scan shift through every chain (own check) | all 40 chains | 4 chains | 40 chains | 4 chains | 40 chains |
| Four-state reset run (own check) | no control output unknown |  | pass |  | pass |
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS |

## Releases

| Release | Commit | Run | What it is |
|---|---|---|---|
| 1.4 | `e11c02a` | 032 | the 1.2 GHz grade of both levels, laid out afresh on the updated kit; earlier designs unchanged |
| 1.3 | `2313f35` | 029 | spare cells at both levels, metal-only ECO at the top: configuration beat ahead of every page of kind 0 to 3, `config_pending`, `REVISION` 2 |
| 1.2 | `20f5156` | 025 | functional ECO: dictionary size after a short load page, `PAGE_COUNT`, `STATUS.frame_error`, `REVISION` |
| 1.1 | `53c50b3` | 022 | hold buffers recovered in the layout scripts |
| 1.0 | `a7870dc` | 019 | first signed-off release |

Each release's commits, results and own targets, and how to rebuild it,
are given in the Release History. What a host sees of each release is
given in section 7 of the Interface Description and section 5 of the
Integration Notes, and how the chip takes the 1.2 GHz grade in section 13
of the Integration Notes.

## State

Closed: the specification, the interface description, the design review
with G1 to G4, the reference model and the testbench, both levels of the
1.1 GHz design with the kit update ECO, the functional ECO of release 1.2,
the spare bases and the metal-only ECO of release 1.3, and release 1.4:
the what-if at 833 ps (Run 030), the layout and closure of the 1.2 GHz
grade (Run 031) and its clean sign-off (Run 032), and, after the release,
the grade's own boundary clock limit of 41.65 ps and the port behaviours
that the Interface Description and the Engine Specification left to be
guessed (Run 033). `make views` collects
the grade's views under `build/views/fast/`; its grade part, the top's
views and the stand-alone SDCs of both levels, was run and checked on the
same layouts, and the whole target was not run for this release.

Open: the weaknesses below. The figures of this README come from Run 032
at `e11c02a`, and those of release 1.3 from Run 029 at `2313f35`. Run 033
at `427a6bb` rebuilt the same layouts, passed the sign-off of the grade and
of release 1.3's hand-off design again, and ran both designs' own checks,
the grade's boundary clock check at 41.65 ps.

CI (`make ci`) passed 16 of 16 steps in 13.2 minutes in a clean clone at
`35cffaf`, whose layout sources are the release commit's.

Known weaknesses, each in full in the Release History, section 6:

- The 1.2 GHz column inputs close by about 1 ps at `SS` and `FF` (6.21).
- The layout tool reads port paths from one reference register for both corners, 14 ps off sign-off, except in the grade's routed repair (6.22).
- The `page_valid` trunk rule of review G2 holds in the clock tree stage's repair only (6.23).
- The spare delay is measured in the grade's tile for one register, partly on M5, and not at its top (6.24).
- A top slot was held by hand for twenty minutes of the release run (6.25).
- The rate of records wider than 32 bits is measured for one case, and the power-up order of the resets by a probe that is not kept (6.26, 6.27).
- Release 1.3's spare delay is not a bound, and paths below it are not repairable in metal (6.16).
- Hold buffers remain, and the kit update ECO pads narrow hold ends (6.1, 6.2).
- The configuration beat is not seen at the ports, and no mutant falls on its dispatch term; top mutants 15, 22 and 106 survive (6.17, 6.18, 6.8).
- The metal-only ECO's change list is written by hand, and the spare stage places all fillers again (6.19, 6.20).
- The rest of section 6: power, IR counted at both levels, reference pins of the flat check and the SDCs, kept behaviours, random patterns of the functional ECO (6.3 to 6.7, 6.9 to 6.15).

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
  and KLayout for pictures, timing what-ifs and the GDS merge
- Verilator, Python 3 and Tcl

## Building and testing

Everything is built into `build/`, which is never committed. The test
command is `make ci`, which `.ci/run` calls. CI needs about 2 GB free
for its build folder.

| Command | Result |
|---|---|
| `make ci` | the bench with coverage and mutants at both levels, the benches of the patched tile and the twice-patched top, the lock and design checks of the 1.2 GHz grade, the kit update check, both levels through placement with their checks, the equivalence of the placed tile, the Vt report and the early sign-off of both levels |
| `make signoff` | every level of the six designs from synthesis to GDS, the sign-off of all eleven configurations, four runs at once and three top runs at most, with each run's peak memory, and the own checks; a run whose inputs have not changed is reused |
| `make` or `make views` | the layouts and hand-off views in `build/views/` (frozen), `eco/`, `fix/`, `spare/`, `metal/` (the hand-off design of release 1.3) and `fast/` (the 1.2 GHz grade) |
| `make tile-fast`, `make top-fast`, `make tile-fast-abstract`, `make top-fast-abstract` | the 1.2 GHz grade of each level from synthesis to GDS, and its views |
| `make fast-whatif`, `make fast-report`, `make fast-spare-delay`, `make fast-spare-paths`, `make fast-hold-paths` | release 1.3 retimed at 833 ps; spares, floorplan and pin order of the grade against release 1.3; the spare gate delay in the grade's tile and the paths too fast for it; the tile's hold paths |
| `make checks`, `make checks-eco`, `make checks-fix`, `make checks-spare`, `make checks-metal`, `make checks-fast` | scan shift, four-state reset, flat timing, targets (SLVT share, clock arrival, IR share) and banned cells, on the layouts of each design |
| `make tile-final`, `make top-final`, `make tile-eco`, `make top-eco-final`, `make tile-fix`, `make top-fix-final`, `make tile-spare`, `make top-spare`, `make top-metal` | the layouts of the 1.1 GHz designs, each on the database before it (Release History) |
| `make handoff` | the stand-alone SDCs, checked against the source constraints, and the pin orders, checked equal between the frozen design and every later design |
| `make kit-update` | banned cells, cell map and scaled RC of the kit update |
| `python3 scripts/floorplan_diff.py A.def B.def` | the differences in die, rows, tracks, pins and macros of two DEFs of one level |
