# Otsego-QFM

Otsego-QFM is the quad fragment merging unit of a GPU pixel front end, one per graphics processing cluster between the rasterizer and the shader warp dispatcher. It takes two 2x2 quads per cycle, merges quads of one draw that cover disjoint samples of the same screen position, packs up to eight merged quads into a 32-lane warp, and on each warp's completion returns the original quads' fragment records to the output merger in API order. It is one flat ASAP7 block at 1.0 GHz (SS, 0.63 V, 100 C) with 16 SRAM macros, built in two revisions from one RTL: the base (two primitives per quad) and the final drop (three).

![placed base revision](runs/place_base.png)

The picture shows the base revision after detailed placement: the four FIFO SRAMs on the west edge, the twelve scatter SRAMs in mirrored pairs on the south-east, and the east pin strip.

## Status

The RTL of both revisions is frozen at commit 75a4c17. The base revision is placed, has its clock tree and a global route with no overflow, and meets setup and hold at global route in both corners. Its detailed route has been run twice from that global route. The second run repeated the first marker for marker and had 156 router markers left after 14 passes, with each pass taking up to 20 minutes, when these figures were recorded. The markers gather at the north mouths of two SRAM pin channels, where the placer packs the pack crossbar (runs/first_pass.rst). So there is no GDS and no whole sign-off run yet, and the block is not signed off. The first pass ran the flow as it stood before the channel-mouth blockages (commit 1298bb3), from which the next pass starts. Figures below come from this machine's runs of commits cd60b36 to aeb9a98, the flow stages with 8 threads in build/base and build/final, unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| input rate, workload | at least 2,000 quads per 1,000 cycles | 2,000 (final drop 2,000) | `make function`, bench `test=workload` on the RTL |
| token to first record | at most 6 cycles | 4 (final drop 5) | same run |
| warp spacing | at least 4 cycles | 4 | bench, every run |
| coverage, lines and branches | 90% each | 99.5% and 99.3% (final drop 100% and 100%) | `make function` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `signoff run --only mutants` with 3 threads on aeb9a98 |
| cells, base / final drop | about 50,000 (sign-off size 100,000) | 71,541 / 88,019 | `make synth` |
| utilization at placement | final drop 48%, base near 44% | final drop 46.9%, base 38.3% | `make check-floorplan` |
| setup WNS at SS, placed, ideal clocks | at least 0 | base +45.6 ps with the channel-mouth blockages (first pass +18.9 ps), final drop +18.3 ps before them, TNS 0 | `.ci/run` on a clean clone of 899937d with 8 threads; runs/placement.rst |
| insertion delay, skew at SS | 350 ps (420 ps on axi_clk), 80 ps | clk 372.3 ps, 91.0 ps; axi_clk 349.7 ps, 3.6 ps | `make clock-report`, tree before repair |
| insertion delay, skew at FF | as at SS | clk 248.2 ps, 64.5 ps; axi_clk 209.4 ps | same run |
| setup and hold at global route | at least 0 at SS and FF | setup +0.1 ps (SS), hold +1.3 ps (FF), both corners in one session | runs/first_pass.rst |
| SLVT share, hold-buffer area | 32%, 10% | 8.1%, 6.8% (10,249 hold buffers) | `make cell-mix` at global route |
| IR drop | 3% per rail | not measured | no routed database |
| scan flush | every chain shifts | 16 of 16 (placed netlist, zero delay) | `make scan-flush` in `.ci/run` of 3bd6203 |
| no unknown control output after reset | 0 | 0 | `make xcheck` in `.ci/run` of 3bd6203 |
| sign-off | SIGNOFF PASS | not run as a whole; size, equiv, gatesim, rtl, structure and crossings passed on the clock tree database; the early checks pass on the placed one | signoff/pending |

Closed: the specification and interface (doc/), the review table with a test or run for every finding, the full-size RTL for both revisions, frozen, the testbench with its locked goals met on the RTL, coverage in CI, constraints by mode, the flow of the base revision through global routing with 16 scan chains stitched, and the outline derivation at freeze (doc/spec.rst, Floorplan).

Open:
- detailed routing, fill, GDS, the final database and netlist, abstracts and timing models, and the whole sign-off run (every check that needs a routed database stands in signoff/pending);
- clock insertion delay (372.3 ps) and skew (91.0 ps) at SS miss their limits. The free register tree is rooted at the clock pin in the southwest and arrives about 27 ps later in the east than in the west, and most gated branches arrive up to 57 ps before its mean (`make clock-report CLOCK_DETAIL=1`, runs/first_pass.rst). Larger clock buffers took 21 ps off in a trial, and the plan's M6-M7 trunk rule congested global routing (doc/design_review.rst, L4);
- detailed routing converges slowly at the north mouths of the channels between scatter SRAMs 6 and 7 and between 8 and 9, where the pack crossbar was placed. The flow blocks those mouths from commit 1298bb3 on. A placement with the blockages took most of the logic out of them and placed at +45.6 ps, with 3 threads in a trial and again with 8 in `.ci/run` of 899937d, but it is not routed yet (runs/first_pass.rst);
- hold at sign-off, with one corner a session, is not known yet. The flow repairs both corners in one session, where `axi_clk` gets the slow latency up to its divider at FF too, so some of its 10,249 hold buffers serve misses that sign-off does not see;
- the final drop's layout and the pin comparison of the two revisions;
- the final drop places at 46.9% rather than 48%, because the frozen RTL is 3.6% smaller than the synthesis that set the outline; the outline was kept (doc/spec.rst, Floorplan);
- three mutants survive: the reset synchronizer clocked on the wrong edge, bit 4 of the entry age, and, in control logic, the inverted clear of an outstanding flag by a withdrawn warp in the unpack's head-flag load. The `core_reset` run now withdraws a presented warp and runs every warp ID again, and the last mutant still survives. The reasons that follow come from reading the RTL and from port traces of a scratch build, not from a proof. The inverted term is false in every reachable state, because a waiting warp's ID is always the next ID less one. The age bit only changes when an entry at age 255 wraps instead of saturating, and the timeout closes every open entry before then. The wrong synchronizer edge restarts `axi_clk` one `clk` cycle early, which the specification leaves free;
- the cell count is about 1.4 times the planned 50,000 (runs/window_depth.rst);
- the input rate meets 2,000 quads per 1,000 cycles with no margin, and the token-to-record bound rests on few samples in the workload run;
- the window depth stays at 32, not the depth nearest 50,000 cells (24), because 24 misses the input rate.

## Using it

Required tools: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Verilator 5, Icarus Verilog, SymbiYosys with Yices, KLayout, GNU make and Python 3.

The test command, which CI runs:

    make ci

It runs the bench, its mutants and coverage on the RTL of both revisions, the four-state reset simulation, the proofs for the two surviving mutants, the flow of the base revision through placement, the floorplan and scan check, `signoff run --early` on the placed database, and the scan flush simulation through every chain. On this machine it takes about 30 minutes.

| Target | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make function` | the bench, its mutants and coverage, for both revisions |
| `make xcheck` | four-state reset simulation in Icarus (`scripts/reset_xcheck.sh`) |
| `make mutant-proofs` | k-induction proofs that the two surviving mutants change no output (`scripts/formal/`) |
| `make synth floorplan place` | the flow stages, `REV=base` (default) or `REV=final`, results in build/REV |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains and layers of the placed design |
| `make early` | constraints and taps on the placed database |
| `make cts grt route final` | clock tree, global route, detailed route, fill, final database, netlist and GDS |
| `make clock-report cell-mix CLOCK_STAGE=...` | insertion delay and skew at each corner (with `CLOCK_DETAIL=1`, arrivals by branch), SLVT share and hold-buffer area of a stage's database |
| `make final-image` | the routed layout picture |
| `make signoff` | the base revision to GDS, the own scripts on its final database, and the whole `signoff run`, recorded in runs/signoff.csv |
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
| doc/ | specification, interface, design review |
| runs/ | run table, run records and the layout picture |
