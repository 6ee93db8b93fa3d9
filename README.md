# Otsego-QFM

Otsego-QFM is the quad fragment merging unit of a GPU pixel front end, one per graphics processing cluster between the rasterizer and the shader warp dispatcher. It takes two 2x2 quads per cycle, merges quads of one draw that cover disjoint samples of the same screen position, packs up to eight merged quads into a 32-lane warp, and on each warp's completion returns the original quads' fragment records to the output merger in API order. It is one flat ASAP7 block at 1.0 GHz (SS, 0.63 V, 100 C) with 16 SRAM macros, built in two revisions from one RTL: the base (two primitives per quad) and the final drop (three).

![placed base revision](runs/place_base.png)

The picture shows the base revision after detailed placement: the four FIFO SRAMs on the west edge, the twelve scatter SRAMs in mirrored pairs on the south-east, and the east pin strip.

## Status

The base revision is placed and meets 1.0 GHz at the slow corner with ideal clocks. A first clock tree and global route ran on an earlier placement; the block is not routed in detail and is not signed off. The RTL is not frozen yet. Figures below come from runs of `.ci/run` on clean clones of commits ef9f03f and 3bd6203, which gave the same placement, unless a row says otherwise. The run of 3bd6203 took 26 minutes with 8 threads and an empty home folder.

| Target | Limit | Measured | Run |
|---|---|---|---|
| input rate, workload | at least 2,000 quads per 1,000 cycles | 2,000 (final drop 2,000) | bench `test=workload`, RTL; final drop by signoff/qfm_final.toml at 3bd6203 |
| token to first record | at most 6 cycles | 4 | bench `test=workload`, RTL |
| warp spacing | at least 4 cycles | 4 | bench, every run |
| cells, base / final drop | about 50,000 (sign-off size 100,000) | 71,541 / 95,324 (final at 18:35 RTL) | `make synth`, runs/window_depth.rst |
| utilization at placement | final drop 48%, base near 44% | base 38.3%; final drop not placed | `make check-floorplan` |
| setup WNS at SS, placed, ideal clocks | at least 0 | +18.9 ps, TNS 0; window loop +197 ps | runs/placement.rst |
| insertion delay, skew at SS | 350 ps (420 ps on axi_clk), 80 ps | clk 365 ps, 68 ps; axi_clk 377 ps, 4 ps | `make clock-report` on the 18:35 RTL's placement, runs/clock_tree.rst |
| SLVT share, hold-buffer area | 32%, 10% | 8.6%, 3.6% | `make cell-mix`, same run |
| hold after the tree | met at SS and FF | -44.7 ps at SS, -117.9 ps at FF | same run, before routing |
| IR drop | 3% per rail | not measured | no routed database |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `make function` |
| scan flush | every chain shifts | 16 of 16 (placed netlist, zero delay) | `make cts grt`, `make clock-report cell-mix` | clock tree and global route, then insertion delay, skew, SLVT share and hold-buffer area |
| `make scan-flush` |
| no unknown control output after reset | 0 | 0 | `make xcheck` |
| sign-off | SIGNOFF PASS | not run beyond lock, design, bench, mutants and the early checks | signoff/pending |

Closed: the specification and interface (doc/), the review table with a test or run for every finding, the full-size RTL for both revisions, the testbench with its locked goals met on the RTL, constraints by mode, and the flow of the base revision through placement with 16 scan chains stitched.

Open:
- clock tree, hold repair, routing, GDS, abstracts and timing models, and the whole sign-off run (every check that needs a routed database stands in signoff/pending);
- the final drop's layout and the pin comparison of the two revisions (the final drop has its own configuration and passes the bench);
- RTL freeze, coverage in CI, IR drop, and the insertion delay, skew, SLVT and hold-buffer figures;
- the cell count is about 1.4 times the planned 50,000 (runs/window_depth.rst);
- the input rate meets 2,000 quads per 1,000 cycles with no margin, and the token-to-record bound rests on few samples in the workload run;
- the window depth stays at 32, not the depth nearest 50,000 cells (24), because 24 misses the input rate.

## Using it

Required tools: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Verilator 5, Icarus Verilog, KLayout, GNU make and Python 3.

The test command, which CI runs:

    make ci

It runs the bench and its mutants on the RTL, the four-state reset simulation, the flow of the base revision through placement, the floorplan and scan check, `signoff run --early` on the placed database, and the scan flush simulation through every chain. On this machine it takes about 30 minutes.

| Target | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make function` | the bench and its mutants |
| `make xcheck` | four-state reset simulation in Icarus (`scripts/reset_xcheck.sh`) |
| `make synth floorplan place` | the flow stages, `REV=base` (default) or `REV=final`, results in build/REV |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains and layers of the placed design |
| `make early` | constraints and taps on the placed database |
| `make cts grt`, `make clock-report cell-mix` | clock tree and global route, then insertion delay, skew, SLVT share and hold-buffer area |
| `make scan-flush` | shifts patterns through the 16 chains of the placed netlist (`scripts/scan_flush.sh`) |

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
