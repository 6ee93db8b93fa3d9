# Otsego-QFM

Otsego-QFM is the quad fragment merging unit of a GPU pixel front end, one per graphics processing cluster between the rasterizer and the shader warp dispatcher. It takes two 2x2 quads per cycle, merges quads of one draw that cover disjoint samples of the same screen position, packs up to eight merged quads into a 32-lane warp, and on each warp's completion returns the original quads' fragment records to the output merger in API order. It is one flat ASAP7 block at 1.0 GHz (SS, 0.63 V, 100 C) with 16 SRAM macros, built in two revisions from one RTL: the base (two primitives per quad) and the final drop (three).

![routed base revision](runs/final_base.png)

The picture shows the routed base revision on M4 to M7 from the clean-checkout run of commit ac559bf ([Clean-checkout passes of the base revision](runs/clean_pass.rst)). The four FIFO SRAMs sit on the west edge, the twelve scatter SRAMs in mirrored pairs on the south-east, and the logic above and between them.

## Status

The RTL of both revisions was frozen at commit 75a4c17 and changed once since, in commit a1abbee, because the bench run `reset_overlap` failed on it (design review, L5). Commit 921e64a later split the window's open-flag expression into named signals, with the same logic, proved equivalent by Yosys at `MERGE_WAYS` 2 and 3. The layout figures below were made from the RTL before that commit, and the flow has not been run on it.

One `make signoff NUM_CORES=12` on a fresh clone of commit ac559bf, with an empty build folder, took the base revision from synthesis to GDS. It ran the own scripts on the final database and the whole sign-off run, in 2 h 20 min with no restart ([Clean-checkout passes of the base revision](runs/clean_pass.rst)).

That run's verdict was SIGNOFF FAIL only because nothing failed any more under the pending row for IR drop. With that row removed and the other rows given the run's figures (commit fd0da86), the sign-off run repeated on the same databases gave SIGNOFF OPEN. So did `make signoff` run again in that clone on commit d32492d, with every stage kept by its input hashes and every own script run.

21 checks pass, and routing, drc, lvs, slack, clocks and electrical are open under their rows in signoff/pending. The block is not signed off.

Figures below come from that run of ac559bf unless a row names another. The bench, coverage and mutant figures come from `make function` on a1abbee, whose RTL ac559bf keeps, and again on 72d7516 ([Bench, coverage and mutants](runs/function.rst)). The final drop's placement and the pin comparison come from one placement of each revision on a1abbee ([Placement of the final drop and pin comparison](runs/final_place.rst)). An earlier clean-checkout run of e047cc1 and the incremental pass of 084ec43 are recorded in [Clean-checkout passes of the base revision](runs/clean_pass.rst) and [Full pass of the base revision](runs/full_pass.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| input rate, workload | at least 2,000 quads per 1,000 cycles | 2,000 (final drop 2,000) | `make function NUM_CORES=3` on a1abbee, bench `test=workload`; the same figures from `make function NUM_CORES=2` on 72d7516 |
| token to first record | at most 6 cycles | 4 (final drop 5) | same runs |
| warp spacing | at least 4 cycles | 4 (final drop 4) | same runs, least over every bench run that prints it |
| coverage, lines and branches | 90% each | 99.5% and 99.3% on a1abbee, 99.5% and 99.0% on 72d7516 (final drop 100% and 100%) | same runs |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (base); both survivors proved to change no output; no mutant run on the final drop | `make function` and `make mutant-proofs` on a1abbee (proofs of 39b9ddf) and on 72d7516 |
| cells, base / final drop | about 50,000 (sign-off size 100,000) | 71,534 / 88,376 (both on a1abbee) | `make synth`, run of ac559bf and the final drop's placement run |
| utilization at placement | final drop 48%, base near 44% | final drop 47.5%, base 38.5% | `make check-floorplan` on the placements of a1abbee |
| setup WNS at SS, placed, ideal clocks | at least 0 | base -6.9 ps (TNS -0.09 ns), final drop -302.0 ps (TNS -125.6 ns) | `make place` on a1abbee |
| insertion delay, skew at SS | 350 ps (420 ps on axi_clk), 80 ps | clk 446.1 ps, 142.7 ps; axi_clk 370.2 ps, 5.1 ps | `make clock-report CLOCK_STAGE=6_final` in the run of ac559bf |
| insertion delay, skew at FF | as at SS | clk 325.7 ps, 130.2 ps; axi_clk 219.9 ps, 4.4 ps | same run |
| setup and hold at global route | at least 0 at SS and FF | setup -30.2 ps (SS, TNS -2.2 ns), hold -81.4 ps (SS) and -100.8 ps (FF), both corners in the flow's one session | run of ac559bf |
| setup and hold at sign-off | at least 0 in every mode and corner | setup -154.8 ps (func, SS, 2,046 endpoints; met at TT and FF and in shift), hold -94.1 ps (SS), -103.1 ps (TT), -105.1 ps (FF, 1,104 endpoints in func) | whole sign-off run of ac559bf |
| SLVT share, hold-buffer area | 32%, 10% | 8.98%, 3.88% | `make cell-mix CLOCK_STAGE=6_final`, inside `make signoff` repeated in the clone of ac559bf on d32492d |
| pins of the two revisions | equal | 1,221 pins and the die equal at placement | `make compare-pins` on the placements of a1abbee |
| IR drop | 3% per rail | VDD 2.34%, VSS 1.64% (static) | whole sign-off run of ac559bf |
| scan flush | every chain shifts | 16 of 16 on the final netlist (zero delay) | `scripts/scan_flush.sh` on 6_final.odb in the run of ac559bf |
| no unknown control output after reset | 0 | 0 | `make xcheck` in the run of ac559bf |
| router markers | 0 | 523 after pass 10 (the cap), 511 of the 524 routing-check items between 60 and 85 um x 80 and 100 um | run of ac559bf |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: routing, drc, lvs, slack, clocks and electrical open, 21 checks pass | signoff/pending, runs/signoff.csv (sign-off repeated on the ac559bf clone's databases) |

Closed: the specification and interface (doc/), the full-size RTL for both revisions, the testbench with its locked goals met on the RTL, coverage and the mutant proofs in CI, constraints by mode, the flow of the base revision from RTL to GDS with 16 scan chains stitched, one `make signoff` from a clean checkout to GDS and a whole verdict in both modes at every corner (ac559bf), the pin comparison of the two revisions at placement, and the outline derivation at freeze (specification, Floorplan). The review table names a test or run for every finding, and its first review's row 11 (the crossbar beside the scatter field) is open again.

Open:
- Setup and hold at sign-off (signoff/pending, qfm:slack): setup -154.8 ps at SS, hold down to -105.1 ps at FF. The worst setup path's data path through the pack crossbar takes 1.07 ns at SS, more than the period by itself, and its capture register on the pack's gated branch is clocked 37 ps before the launch.
- The clock tree's routed insertion delay (446.1 ps at SS) and skew (142.7 ps) miss their limits by 96 and 63 ps (pending rows clock_insertion_clk, clock_skew_clk), even after the gates are balanced again on the global routes (c89b8ae).
- The flow repairs only the worst fifth of setup endpoints at global route, and after the tree only the SRAM inputs get hold fixes (delay chains). The worst hold paths are scan shifts between window keys. A hold ECO round on the routed database is not in the flow. A trial with draft scripts outside the repository (3,156 delay buffers) took hold to -9.3 ps at FF but left 1,628 router markers and a supply short.
- 523 router markers, with the four DRC markers and the 57 LVS shorts among them (pending rows routing, drc, lvs). 511 of the 524 routing-check items lie between 60 and 85 um x 80 and 100 um, where the pack crossbar's multiplexers sit beside the northwest corner of the scatter SRAM field and the channel-mouth blockages do not reach. What makes that spot fail while global routing shows no overflow there was not found. The design review's first-review row 11 stays open until this area has no marker.
- Clock slew at TT on 60 register clock pins (155.4 ps against 60), and data slew over 320 ps on 405 pins at SS (worst 454.6 ps, in the crossbar), 135 at TT and 121 at FF. The flow repairs slew with no margin before routing.
- The SRAM delay chains, inserted on placement estimates since e047cc1 (the global-route stage took 2,043 s instead of 4,475 s), cost setup at global route in the e047cc1 run (-68.3 ps where the repair before them had reached +0.03 ps on the same endpoint). Which part of the insertion costs it was not measured.
- The clean-checkout `make signoff` gave SIGNOFF FAIL in its own run only because a pending row had gone stale. Its cell mix did not run, since the clock report's miss ended the make call that held both (fixed in 3cb27d3). The verdict SIGNOFF OPEN comes from sign-off and `make signoff` repeated in the same clone on the same databases.
- The typical-only SRAM views make every path through an SRAM, the power (102.2 mW in the run of ac559bf, runs/signoff.csv) and the IR drop estimates.
- The final drop's clock tree, routing and sign-off. On a1abbee with the channel-mouth blockages it places at 47.5% with setup -302.0 ps at SS (ideal clocks), in the unpack's record build, against +18.3 ps on 75a4c17 without the blockages. Which of the two changes cost the slack was not measured. Its bench and coverage pass, and its pins equal the base's at placement. The record choice and the write data of primitive C start from registers since 26abbdb, which has not been placed. Its mutant run catches 28 of 30 and 19 of 20, with three survivors ([Worst placed paths of the final drop](runs/final_paths.rst)).
- The cell count is about 1.4 times the planned 50,000 ([Window depth from the first synthesis](runs/window_depth.rst)). The window depth stays at 32, not the depth nearest 50,000 cells (24), because 24 misses the input rate.
- The input rate meets 2,000 quads per 1,000 cycles with no margin, and the token-to-record bound rests on few samples in the workload run.
- Two mutants survive the bench (the entry age's bit 4 and the inverted withdraw term in the unpack's head-flag load). Both are proved to change no output by k-induction (`make mutant-proofs`). The proofs leave registers behind clock gates free and assume that the joint reset implies the core reset, which the clock generator's registers give. Which signals read the age, expiry and head flag was checked by reading the RTL.
- `reset_overlap` shows the head fault only with `rst_n` falling first, runs one seed with an idle control bus, and measures the divider's lag once and accepts 0 or 1 edge. It does not hold the RTL to the exact latency that the specification now states.
- No bench run shows the second review's case 3 (a control reset just before a `clk` edge splitting the core's settings), since zero-delay simulation cannot. The synchronous select that fixes it was checked by reading `qfm_clock_gen`.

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
