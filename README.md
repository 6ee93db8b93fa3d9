# Otsego-QFM

Otsego-QFM is the quad fragment merging unit of a GPU pixel front end, one per graphics processing cluster between the rasterizer and the shader warp dispatcher. It takes two 2x2 quads per cycle, merges quads of one draw that cover disjoint samples of the same screen position, packs up to eight merged quads into a 32-lane warp, and on each warp's completion returns the original quads' fragment records to the output merger in API order. It is one flat ASAP7 block at 1.0 GHz (SS, 0.63 V, 100 C) with 16 SRAM macros, built in two revisions from one RTL: the base (two primitives per quad) and the final drop (three).

![routed base revision](runs/final_base.png)

The picture shows the routed base revision on M4 to M7 after the ECO round, from the clean-checkout run of commit bdd0d0f ([Clean-checkout run of commit bdd0d0f](runs/closure_bdd0d0f.rst)), written by `make final-image`. The four FIFO SRAMs sit on the west edge, the twelve scatter SRAMs in mirrored pairs on the south-east, in two rows 1.08 um apart, and the logic above and between them.

## Status

The block is not signed off, and release 1.0 is not declared. Neither revision has SIGNOFF PASS.

A fresh-clone `make signoff-rev REV=base NUM_CORES=6` of commit bdd0d0f took the base revision with the current RTL from synthesis through the ECO round to GDS, its own scripts and the whole sign-off run ([Clean-checkout run of commit bdd0d0f](runs/closure_bdd0d0f.rst)). The flow of bdd0d0f adds a 1.08 um gap between the two SRAM rows, a crossbar-corner box of global routing 31.5 um deep and a 60 ps setup margin to that of 33c16b0. The route stage ended at its cap with 47 markers, and the ECO round left none. Sign-off gave SIGNOFF FAIL: routing failed only because its pending row no longer covered a failure (the row is removed), and electrical failed on a new miss, 37 slew pins on the pack's gated clock, which now has its row. Slack (setup -5.7 ps at SS on 6 endpoints) and clocks stay open; hold, DRC, LVS, IR drop and 19 more checks pass. The block is therefore still not signed off.

The final drop's global route used to overflow along the field's first SRAM column, which every scatter read bit crossed on M6 on its way to the unpack's record buffers south-west of the field. Commit a9d2ab4 places those buffers' registers in a band north of the field in the final drop, and its global route then ended with no overflow and setup +56.9 ps at SS ([Final drop's global route at the field's west column](runs/final_cut.rst)). Its detailed route was started and stopped to leave the base revision's sign-off the memory, so the final drop has no route, sign-off, views or routed pin comparison yet, and a9d2ab4 has not been run as one `make signoff`.

| Target | Limit | Base | Final drop | Run |
|---|---|---|---|---|
| input rate, workload | at least 2,000 quads per 1,000 cycles | 2,000 | 2,000 | `make function NUM_CORES=2` on ceaa125 |
| rate taken by the window, FIFO growth | 2,000, no growth | 2,000, none | 2,000, none (seed 1) | `make bench-internal` in the run of 33c16b0; final drop on f706987 ([Bench, coverage and mutants](runs/function.rst)) |
| token to first record | at most 6 cycles | 4 | 4 | `make function` on ceaa125 |
| warp spacing | at least 4 cycles | 4 | 4 | same run |
| coverage, lines and branches | 90% each | 99.2% and 99.0% | 100% and 100% | same run |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 28 of 30, 19 of 20 | same run; the base revision's survivors 3 and 105 are proved to change no output by `make mutant-proofs`, the final drop's (3, 28 and 106) only at `MERGE_WAYS` = 2 |
| cells after synthesis | about 50,000 (sign-off size 100,000) | 69,959 | 88,247 | base: run of bdd0d0f; final drop: run of a9d2ab4 |
| utilization at placement | final drop 48%, base near 44% | 38.6% | 49.3% | `make check-floorplan` in the same runs |
| setup WNS at SS, placed | at least 0 | +21.6 ps | -40.6 ps (port path to `warp_valid`; registers -13.6 ps) | same runs |
| setup and hold at global route | at least 0 | setup +44.8 ps (SS), hold +11.3 ps (SS), -97.4 ps (FF, one scan input into `axi_clk`, which the flow times with the slow corner's divider latency) | setup +56.9 ps (SS), hold +11.2 ps (SS), -71.0 ps (FF, the same kind of path), no overflow | same runs |
| router markers | 0 | 0 after the ECO round (47 at the route stage's cap) | not routed | run of bdd0d0f |
| setup and hold at sign-off | at least 0 in every mode and corner | setup -5.7 ps (SS, 6 endpoints), hold met | not routed | sign-off in the run of bdd0d0f |
| insertion delay, skew at SS | 350 ps (420 ps on axi_clk), 80 ps | clk 548.7 ps, 209.7 ps; axi_clk 378.6 ps, 3.7 ps | not routed | `make clock-report CLOCK_STAGE=6_final` in the run of bdd0d0f |
| insertion delay, skew at FF | as at SS | clk 439.4 ps, 212.0 ps; axi_clk 228.1 ps, 3.7 ps | not routed | same run |
| clock slew at TT | 60 ps | 75.1 ps on 18 register clock pins | not routed | sign-off in the run of bdd0d0f |
| data slew | 320 ps | 37 pins over at SS, worst 576.1 ps at two leaf buffers of the pack's gated clock | not routed | same run |
| SLVT share, hold-buffer area | 32%, 10% | 9.47%, 5.49% | not routed | `make cell-mix CLOCK_STAGE=6_final` in the run of bdd0d0f |
| IR drop | 3% per rail | VDD 1.77%, VSS 1.65% (static, estimate) | not routed | sign-off in the run of bdd0d0f |
| power | | 102.6 mW (estimate) | not routed | same run |
| scan flush | every chain shifts | 16 of 16 on the final netlist | not routed | `scripts/scan_flush.sh` in the run of bdd0d0f |
| no unknown control output after reset | 0 | 0 | | `make xcheck` in the run of bdd0d0f |
| pins of the two revisions | equal | 1,221 pins and the die equal at placement | | `make compare-pins` on the placements of a1abbee ([Placement of the final drop and pin comparison](runs/final_place.rst)) |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL; failed: routing (stale pending row, removed), electrical; open: slack, clocks | not run | sign-off in the run of bdd0d0f, runs/signoff.csv |

Power and IR drop rest on the typical-only SRAM views and are estimates, as is every path through an SRAM.

Closed:
- The specification, interface and integration notes (doc/), the full-size RTL of both revisions, the testbench, coverage, mutants and the mutant proofs, and the four-state reset simulation.
- The base revision's flow from RTL to GDS with 16 scan chains, run from a clean checkout to a whole sign-off verdict in both modes at every corner, with the current RTL (run of bdd0d0f).
- Routing of the base revision: no router marker after the ECO round, and sign-off's routing check finds nothing (run of bdd0d0f). The five SRAM-pin markers of 33c16b0 are gone with the row gap.
- Hold at every corner and LVS on the base revision (run of bdd0d0f).
- The pack's long path (split into two stages, 5f06259) and the `warp_ready` path (041f485): placement passes setup with +21.6 ps.
- Setup repair on every failing endpoint with a 60 ps margin, slew repair with 20% margins and a 250 ps flow limit, hold repair after global routing, and the ECO stage on the routed database.
- The final drop's global-route overflows, traced to the read data crossing the field's first SRAM column and removed by the record-buffer band (a9d2ab4).

Open:
- Setup at sign-off: -5.7 ps on 6 endpoints at SS (14.5 ps in all), the worst into `u_window.g_key[23].coverage_q[10]`, after the ECO round, which resized three cells on setup paths and found no stronger cell for a fourth.
- The pack's gated clock: the tree builder put a buffer of its third level in a pin channel, 70 to 85 um from its 15 leaf buffers west of the field, so their inputs see 576 ps of slew (37 data-slew misses at SS, 27 at FF, electrical check), and the clock report misses insertion delay and skew (548.7 ps and 209.7 ps at SS). The trunk of the specification is not built, because the trials at placement were worse than the flow's own balance ([Clock tree trials on the placed base revision](runs/clock_trials.rst)). Clock slew at TT misses on 18 pins (75.1 ps).
- The route stage alone still ends at its cap (47 markers at the crossbar corner, moved north with the deeper box); only the ECO round's route clears them. The design review's first-review row 11 stays open.
- The final drop: routed database, sign-off, views and routed pin comparison. Its global route with the band is clean, and its detailed route has not run to the end.
- `make bench-internal` seeds 21 to 23 still lose one window cycle (pending row bench_internal_seeds).
- The cell count is about 1.4 times the planned 50,000 ([Window depth from the first synthesis](runs/window_depth.rst)).
- No bench run shows the second review's case 3 (a control reset just before a `clk` edge), since zero-delay simulation cannot.
- A placement density given on make's command line does not enter the stage hash, so a stage can keep results made at another density; the trials of the final drop's density met it once and were rerun.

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
| `make views` | hand-off views in build/REV/views: timing models at SS and FF, each from a session of its own, the abstract LEF, netlist, SPEF for each corner (one extraction, since the kit has one set of rules), GDS and the constraints by mode |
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
