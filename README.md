# Otsego-QFM

Otsego-QFM is the quad fragment merging unit of a GPU pixel front end, one per graphics processing cluster between the rasterizer and the shader warp dispatcher. It takes two 2x2 quads per cycle, merges quads of one draw that cover disjoint samples of the same screen position, packs up to eight merged quads into a 32-lane warp, and on each warp's completion returns the original quads' fragment records to the output merger in API order. It is one flat ASAP7 block at 1.0 GHz (SS, 0.63 V, 100 C) with 16 SRAM macros, built in two revisions from one RTL: the base (two primitives per quad) and the final drop (three).

![routed base revision](runs/final_base.png)

The picture shows the routed base revision on M4 to M7: the four FIFO SRAMs on the west edge, the twelve scatter SRAMs in mirrored pairs on the south-east, and the logic above and between them (runs/full_pass.rst).

## Status

The RTL of both revisions was frozen at commit 75a4c17 and changed once since, in commit a1abbee, because the bench run `reset_overlap` failed on it (doc/design_review.rst, L5). The base revision has been taken from synthesis through placement, clock tree, global and detailed routing, fill and GDS on that RTL, with the flow of commit 084ec43, and given a whole sign-off verdict (SIGNOFF OPEN) from that incremental build (runs/full_pass.rst). A single `make signoff NUM_CORES=12` from a clean clone of commit e047cc1 reproduced that pass's figures up to the tree, finished detailed routing after five and a half hours (752 markers), was stopped in the final stage at the end of a working window, and, restarted in the same clone with 3 threads, ran the final stage, the own scripts and the whole sign-off run to SIGNOFF OPEN (20 checks pass; routing, ir, drc, lvs, slack, clocks and electrical open under their pending rows; setup -161.7 ps at SS, hold -99.5 ps at FF; runs/clean_pass.rst, runs/signoff.csv). Commits after it balance the clock gates again at global route (c89b8ae, measured through global route only), cap the router at pass 10 (99fe9de) and name the clock feed nets apart from their buffers (9842410, tree stage rerun with the same figures). The block is not signed off. Figures below come from this machine's runs of commits a1abbee to 084ec43, the flow stages with 8 threads to placement, 10 for the clock tree and global route and 14 from detailed routing on, in build/base, unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| input rate, workload | at least 2,000 quads per 1,000 cycles | 2,000 (final drop 2,000) | `make function` on a1abbee, bench `test=workload` |
| token to first record | at most 6 cycles | 4 (final drop 5) | same run |
| warp spacing | at least 4 cycles | 4 | bench, every run |
| coverage, lines and branches | 90% each | 99.5% and 99.3% (final drop 100% and 100%) | `make function` on a1abbee |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; both survivors proved to change no output | `make function` with 3 threads on a1abbee; `make mutant-proofs` |
| cells, base / final drop | about 50,000 (sign-off size 100,000) | 71,534 / 88,019 (final drop on 75a4c17) | `make synth` |
| utilization at placement | final drop 48%, base near 44% | final drop 47.5%, base 38.5% | `make check-floorplan` |
| setup WNS at SS, placed, ideal clocks | at least 0 | base -6.9 ps (TNS -0.09 ns), final drop -302.0 ps | `make place` |
| insertion delay, skew at SS | 350 ps (420 ps on axi_clk), 80 ps | clk 473.5 ps, 133.9 ps; axi_clk 337.1 ps, 4.9 ps (after the tree stage 387.3 ps, 101.5 ps) | `make clock-report CLOCK_STAGE=6_final` |
| insertion delay, skew at FF | as at SS | clk 350.2 ps, 116.5 ps; axi_clk 197.9 ps, 4.3 ps | same run |
| setup and hold at global route | at least 0 at SS and FF | setup -21.2 ps (SS), hold -113.4 ps (SS) and -85.2 ps (FF), both corners in one session; on e047cc1 (clean clone) setup -68.3 ps; with the gate balance of c89b8ae setup -30.2 ps (TNS -2.2 ns), hold -81.4 ps (SS) and -100.8 ps (FF) | runs/full_pass.rst, runs/clean_pass.rst |
| setup and hold at sign-off | at least 0 in every mode and corner | setup -128.9 ps (SS, 1,846 endpoints), hold -60.8 ps (SS), -97.3 ps (FF) | whole sign-off run |
| SLVT share, hold-buffer area | 32%, 10% | 8.90%, 3.82% | `make cell-mix CLOCK_STAGE=6_final` |
| pins of the two revisions | equal | 1,221 pins and the die equal | `make compare-pins` at placement |
| IR drop | 3% per rail | VDD 3.10% (static) | whole sign-off run |
| scan flush | every chain shifts | 16 of 16 on the final netlist (zero delay) | `scripts/scan_flush.sh` on 6_final.odb |
| no unknown control output after reset | 0 | 0 | `make xcheck` |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: routing, drc, lvs, slack, clocks, electrical and ir open, 21 checks pass | signoff/pending, runs/signoff.csv |

Closed: the specification and interface (doc/), the review table with a test or run for every finding, the full-size RTL for both revisions, the testbench with its locked goals met on the RTL, coverage and the mutant proofs in CI, constraints by mode, the flow of the base revision from RTL to GDS with 16 scan chains stitched, the pin comparison of the two revisions at placement, and the outline derivation at freeze (doc/spec.rst, Floorplan).

Open:
- one `make signoff` from a clean checkout to GDS and a whole verdict without a restart, on the flow of the current commit: the run of e047cc1 needed a restart for its last 56 minutes (runs/clean_pass.rst). With the router capped at pass 10 a whole run is expected to take about four hours;
- setup and hold at sign-off (signoff/pending, qfm:slack). Both come mostly from the clock tree, whose routed insertion delay (473.5 ps at SS) and skew (133.9 ps) miss their limits by 124 and 54 ps: the tree is built against M5 wire estimates and routed on M4 to M7, the free register tree arrives late and the gated branches early. Commit c89b8ae balances the gates again on the global routes, which took setup at the end of global route from -68.3 to -30.2 ps; it has not been routed. The flow repairs only the worst fifth of setup endpoints at global route, and after the tree only the SRAM inputs get hold fixes (delay chains). A hold ECO round on the routed database was tried once and stopped in detailed routing (DRT-1231); it is not in the flow (runs/clean_pass.rst);
- the SRAM delay chains, inserted on placement estimates since e047cc1 (40 s instead of 40 minutes), left setup at -68.3 ps at the end of global route in the clean-checkout run, where the repair before them had reached +0.03 ps on the same endpoint, against -21.2 ps after the older insertion; which part of the insertion costs it was not measured;
- 243 router markers in the incremental pass (752 after the clean-checkout run's last pass), with the one DRC marker and the 29 LVS shorts among them, at the northwest corner of the scatter SRAM field, where the first pass had already found them and the channel-mouth blockages do not reach;
- clock port skew, clock slew at TT, data slew on 445 pins at SS, and IR drop on VDD 3.10% against 3%;
- the typical-only SRAM views make every path through an SRAM, the power (102.5 mW at SS) and the IR drop estimates;
- the final drop's clock tree, routing and sign-off. With the channel-mouth blockages it places at 47.5% with setup -302.0 ps at SS (ideal clocks), against +18.3 ps without them; its bench, coverage and the pin comparison at placement pass;
- the cell count is about 1.4 times the planned 50,000 (runs/window_depth.rst), and the window depth stays at 32, not the depth nearest 50,000 cells (24), because 24 misses the input rate;
- the input rate meets 2,000 quads per 1,000 cycles with no margin, and the token-to-record bound rests on few samples in the workload run;
- two mutants survive the bench (the entry age's bit 4 and the inverted withdraw term in the unpack's head-flag load). Both are proved to change no output by k-induction (`make mutant-proofs`); the proofs leave registers behind clock gates free and assume that the joint reset implies the core reset, which the clock generator's registers give. Which signals read the age, expiry and head flag was checked by reading the RTL;
- `reset_overlap` shows the head fault only with `rst_n` falling first, runs one seed with an idle control bus, and measures the divider's lag once and accepts 0 or 1 edge, so it does not hold the RTL to the exact latency that the specification now states.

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
| `make views` | hand-off views in build/REV/views: timing models at SS and FF, each from a session of its own, the abstract LEF, netlist, SPEF, GDS and the constraints by mode |
| `make signoff` | the base revision to GDS, the own scripts on its final database, and the whole `signoff run`, recorded in runs/signoff.csv; from a clean checkout it takes hours (runs/clean_pass.rst, Next steps) |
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
