# Otsego-QFM

Otsego-QFM is the quad fragment merging unit of a GPU pixel front end, one per graphics processing cluster between the rasterizer and the shader warp dispatcher. It takes two 2x2 quads per cycle, merges quads of one draw that cover disjoint samples of the same screen position, packs up to eight merged quads into a 32-lane warp, and on each warp's completion returns the original quads' fragment records to the output merger in API order. It is one flat ASAP7 block at 1.0 GHz (SS, 0.63 V, 100 C) with 16 SRAM macros, built in two revisions from one RTL: the base (two primitives per quad) and the final drop (three).

![routed base revision](runs/final_base.png)

The picture shows the routed base revision on M4 to M7 after the ECO round on cbd85dd, from the clean-checkout run of commit 33c16b0 ([Clean-checkout run of commit 33c16b0](runs/closure_pass.rst)). The four FIFO SRAMs sit on the west edge, the twelve scatter SRAMs in mirrored pairs on the south-east, and the logic above and between them.

## Status

The block is not signed off, and release 1.0 is not declared. Neither revision has SIGNOFF PASS.

One `make signoff NUM_CORES=10` on a fresh clone of commit 33c16b0 took the base revision from synthesis to GDS, its own scripts and the whole sign-off run in 3 h 49 min, beside other jobs. Sign-off gave SIGNOFF FAIL only because the pending row for DRC no longer covered a failure, with routing, lvs, slack, clocks and electrical open. The final drop's half of that target was stopped, since its global route had already failed in the same clone with 292 overflows.

In the same clone, commit cbd85dd (the same RTL and flow, with the ECO round's route to pass 8 and the final stage starting from its database) then ran `make eco` and `make signoff-rev` on that routed database. The round took the router's markers from 73 to 5, cleared the slew misses and left one hold miss of 0.13 ps. Sign-off gave SIGNOFF FAIL only because the rows for DRC, LVS and electrical no longer covered a failure, and they have since been removed. Routing (5 markers), slack and clocks stay open, and 21 checks pass. The base revision's layout figures below name their run.

The RTL has changed twice since 33c16b0, and neither change has been through the flow. Commit 041f485 takes `warp_ready` in the last gate of the window's room flag, where 33c16b0 placed it 14 cells deep (-90.0 ps at placement). Commits fdea052 and 26abbdb register the final drop's record choice and primitive C's write data. `scripts/base_equiv.sh` proves the base revision's logic the same as that of 33c16b0 at `MERGE_WAYS` = 2, and the bench, coverage and mutants pass on both revisions.

Commits 7d6dbbb to a9d2ab4 change the flow after those runs: a 1.08 um gap between the two SRAM rows, the crossbar-corner box of global routing 31.5 um deep, a setup margin of 60 ps, and, in the final drop only, the unpack's record buffers in a band north of the SRAM field. A fresh-clone run of bdd0d0f took the base revision with the current RTL to global route with no overflow and setup +44.8 ps at SS ([Clean-checkout run of commit bdd0d0f](runs/closure_bdd0d0f.rst)). The final drop's overflows lay along the field's first SRAM column, which every scatter read bit crossed on M6; with the record buffers north of the field, a trial's global route ended with no overflow ([Final drop's global route at the field's west column](runs/final_cut.rst)). The table's figures come from the earlier runs that it names.

| Target | Limit | Base | Final drop | Run |
|---|---|---|---|---|
| input rate, workload | at least 2,000 quads per 1,000 cycles | 2,000 | 2,000 | `make function NUM_CORES=2` on ceaa125 |
| rate taken by the window, FIFO growth | 2,000, no growth | 2,000, none | 2,000, none (seed 1) | `make bench-internal` in the run of 33c16b0; final drop on f706987 ([Bench, coverage and mutants](runs/function.rst)) |
| token to first record | at most 6 cycles | 4 | 4 | `make function` on ceaa125 |
| warp spacing | at least 4 cycles | 4 | 4 | same run |
| coverage, lines and branches | 90% each | 99.2% and 99.0% | 100% and 100% | same run |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 28 of 30, 19 of 20 | same run; the base revision's survivors 3 and 105 are proved to change no output by `make mutant-proofs`, the final drop's (3, 28 and 106) only at `MERGE_WAYS` = 2 |
| cells after synthesis | about 50,000 (sign-off size 100,000) | 70,253 | 87,475 | run of 33c16b0 |
| utilization at placement | final drop 48%, base near 44% | 38.8% | 49.6% | `make check-floorplan` in the run of 33c16b0 |
| setup WNS at SS, placed | at least 0 | -90.0 ps (`warp_ready`, changed since) | -253.3 ps | run of 33c16b0 |
| setup and hold at global route | at least 0 | setup +19.3 ps (SS), hold +13.1 ps (SS), -32.5 ps (FF) | global route failed, 292 overflows | run of 33c16b0 |
| router markers | 0 | 5 after the ECO round, at SRAM read-data pins (73 after the route stage's pass 10) | not routed | `make eco` on cbd85dd, on the routed database of 33c16b0 |
| setup and hold at sign-off | at least 0 in every mode and corner | setup -34.9 ps (SS, 169 endpoints), hold -0.13 ps (FF, one SRAM input, estimate); before the ECO -45.1 ps and -37.9 ps | not routed | sign-off on cbd85dd after the ECO round |
| insertion delay, skew at SS | 350 ps (420 ps on axi_clk), 80 ps | clk 433.2 ps, 125.3 ps; axi_clk 325.9 ps, 3.9 ps | not routed | `make clock-report CLOCK_STAGE=6_final` on cbd85dd after the ECO round |
| insertion delay, skew at FF | as at SS | clk 312.2 ps, 103.4 ps; axi_clk 193.1 ps, 3.7 ps | not routed | same run |
| clock slew at TT | 60 ps | 95.8 ps on 162 register clock pins | not routed | sign-off on cbd85dd after the ECO round |
| data slew | 320 ps | met (22 pins over at SS before the ECO round) | not routed | same run |
| SLVT share, hold-buffer area | 32%, 10% | 9.14%, 5.42% | not routed | `make cell-mix CLOCK_STAGE=6_final` on cbd85dd after the ECO round |
| IR drop | 3% per rail | VDD 1.54%, VSS 1.64% (static, estimate) | not routed | sign-off on cbd85dd after the ECO round |
| power | | 102.8 mW (estimate) | not routed | same run |
| scan flush | every chain shifts | 16 of 16 on the final netlist | not routed | `scripts/scan_flush.sh` in the run of 33c16b0 |
| no unknown control output after reset | 0 | 0 | | `make xcheck` in the run of 33c16b0 |
| pins of the two revisions | equal | 1,221 pins and the die equal at placement | | `make compare-pins` on the placements of a1abbee ([Placement of the final drop and pin comparison](runs/final_place.rst)) |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL, only from the stale DRC, LVS and electrical rows; open: routing, slack, clocks | not run | sign-off on cbd85dd after the ECO round, runs/signoff.csv |

Power and IR drop rest on the typical-only SRAM views and are estimates, as is every path through an SRAM.

Closed:
- The specification, interface and integration notes (doc/), the full-size RTL of both revisions, the testbench, coverage, mutants and the mutant proofs, and the four-state reset simulation.
- The base revision's flow from RTL to GDS with 16 scan chains, run from a clean checkout to a whole sign-off verdict in both modes at every corner.
- The pack's long path (split into two stages, 5f06259): it passes with 182 ps at placement.
- DRC, LVS and electrical on the base revision after the ECO round (DRC in the 77 of 384 windows that the deck drew).
- The ECO stage on the routed database: 49 delay cells and 9 resizes, hold at FF from -37.9 ps to -0.1 ps, slew misses from 22 to 0, and 73 router markers down to 5, none on the nets it routed again.
- Setup repair on every failing endpoint with a 20 ps margin, slew repair with 20% margins and a 250 ps flow limit, and hold repair after global routing.

Open:
- Routing: 5 markers after the ECO round, M4 spacing at the first read-data pin of the second-row scatter SRAMs. The route stage alone still ends at its cap with 73, 67 of them just north of the crossbar-corner box, which only the ECO round's route clears. The design review's first-review row 11 stays open.
- Setup at sign-off: -34.9 ps on 169 endpoints after the ECO round, lost in detailed routing on the window's merge-way fan-out and the pack's crossed register. Hold at FF misses by 0.13 ps on one SRAM write-data pin.
- The clock tree misses its insertion delay and skew (432.7 ps and 124.8 ps at SS) and the clock slew at TT. The trunk of the specification is not built, because the trials at placement were worse than the flow's own balance ([Clock tree trials on the placed base revision](runs/clock_trials.rst)).
- The final drop's global route overflows at both placement densities tried (292 at 0.62, 587 at 0.56), along the scatter field's edges and the x = 80 um cut. So it has no tree report, route, sign-off, views or routed pin comparison.
- `make bench-internal` seeds 21 to 23 still lose one window cycle (pending row bench_internal_seeds).
- The cell count is about 1.4 times the planned 50,000 ([Window depth from the first synthesis](runs/window_depth.rst)).
- No bench run shows the second review's case 3 (a control reset just before a `clk` edge), since zero-delay simulation cannot.

## Using it

Required tools: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Verilator 5, Icarus Verilog, SymbiYosys with Yices, KLayout, GNU make and Python 3.

The test command, which CI runs:

    make ci

It runs the bench and coverage on the RTL of both revisions and the mutants on the base, the four-state reset simulation, the proofs for the two surviving mutants, the flow of the base revision through placement, the floorplan and scan check, `signoff run --early` on the placed database, and the scan flush simulation through every chain. `.ci/run` on a clean clone of ef9f03f, before the proofs and the scan flush were added, took 25 minutes with 6 threads ([Placement of the base revision](runs/placement.rst), Fifth placement). The whole target has not been timed since.

| Target | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make function` | the bench, coverage and mutants for both revisions |
| `make xcheck` | four-state reset simulation in Icarus (`scripts/reset_xcheck.sh`) |
| `make mutant-proofs` | k-induction proofs that the two surviving mutants change no output (`scripts/formal/`) |
| `make synth floorplan place` | the flow stages, `REV=base` (default) or `REV=final`, results in build/REV |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains and layers of the placed design |
| `make early` | constraints and taps on the placed database |
| `make cts grt route final` | clock tree, global route, detailed route, fill, final database, netlist and GDS |
| `make eco` | one ECO round on the routed database, which `make final` reads. Hold, slew and setup misses, timed on extracted parasitics in each mode and corner, are fixed with at most `ECO_MAX_CELLS` (200) delay cells and resizes, and only the nets whose pins changed are routed again. The stage stops when more miss, or when the router leaves markers on those nets or more than the route stage left. Changes and slack before and after are listed in build/REV/reports/eco_changes.txt |
| `make clock-report cell-mix CLOCK_STAGE=...` | insertion delay and skew at each corner (with `CLOCK_DETAIL=1`, arrivals by branch), SLVT share and hold-buffer area of a stage's database |
| `make final-image` | the routed layout picture |
| `make views` | hand-off views in build/REV/views: timing models at SS and FF, each from a session of its own, the abstract LEF, netlist, SPEF, GDS and the constraints by mode |
| `make signoff` | both revisions to GDS, the base first, each with the own scripts on its final database and the whole `signoff run`, recorded in runs/signoff.csv, then `make compare-pins` on the two final databases. The base alone took 2 h 20 min from a clean checkout with 12 threads and 35 GB of memory (run of ac559bf) |
| `make scan-flush` | shifts patterns through the 16 chains of the placed netlist (`scripts/scan_flush.sh`) |
| `make compare-pins PIN_STAGE=...` | pins and die outline of both revisions at one stage (default `3_place`), which must be equal (`scripts/compare_pins.sh`) |

Stages rerun when the content of their inputs changes, so build/ may be kept between checkouts.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, and rtl/models/ with the SRAM simulation models |
| tb/, model/ | the self-checking testbench and the reference model |
| flow/ | the Tcl flow, its make rules and the constraints by mode |
| scripts/, tests/cases/ | the project's own checks and their bad inputs |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records and the layout picture |
