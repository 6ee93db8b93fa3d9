# Otsego-QFM

Otsego-QFM is the quad fragment merging unit of a GPU pixel front end, one per graphics processing cluster between the rasterizer and the shader warp dispatcher. It takes two 2x2 quads per cycle, merges quads of one draw that cover disjoint samples of the same screen position, packs up to eight merged quads into a 32-lane warp, and on each warp's completion returns the original quads' fragment records to the output merger in API order. It is one flat ASAP7 block at 1.0 GHz (SS, 0.63 V, 100 C) with 16 SRAM macros, built in two revisions from one RTL: the base (two primitives per quad) and the final drop (three).

![routed base revision](runs/final_base.png)

The picture shows the routed base revision on M4 to M7 after its two ECO rounds, from its run of the RTL of 9617b81 ([Window at draw changes, and AXI responses at a control reset](runs/window_draws.rst)), written by `make final-image`. The four FIFO SRAMs sit on the west edge, the twelve scatter SRAMs in mirrored pairs on the south-east, in two rows 1.08 um apart, and the logic above and between them.

![routed final drop](runs/final_drop.png)

The second picture shows the routed final drop in the same outline after its two ECO rounds, from its run of the RTL of 9617b81 with the ECO rounds of 9895464, written by `make final-image REV=final` (same record). The band of record-buffer registers stands over the field's top edge.

## Status

The block is not signed off, and release 1.0 is not declared. Neither revision has SIGNOFF PASS.

The RTL of this commit (last changed in 9617b81) holds two repairs beyond that of f522282. A control reset now drops a waiting AXI B or R response and a request taken at the gate's edge, since the bus master is reset with `axi_rst_n` (c1fc034). The window starts a new draw at the next group when the span has room, and its pressure close starts at `WINDOW_DEPTH` - 10, so that draw changes no longer cost input rate (9750bff to 9617b81, [Window at draw changes, and AXI responses at a control reset](runs/window_draws.rst)). The bench runs `ctl_reset_response` and `merge_draw_stream` fail on the RTL before and pass after. `make function NUM_CORES=2`, `make bench-internal` of both revisions, `make xcheck` and `make mutant-proofs` pass on 9617b81. `make bench-internal` now runs every bench run of the revision on its internal build and fails a cycle where the draw skip's `advance_sure` is high without a head advance, or where the pressure close differs from its span limit; both revisions pass it. The earlier pressure close lowers the workload's merge rate from 16.0% to 15.4% in the base revision and from 18.2% to 17.6% in the final drop (seed 1), and seed 38 of the base misses the bench's 15% floor (pending row bench_internal_seeds).

The base revision of the RTL of 9617b81 has gone through every stage to sign-off in one clone of that commit (`make signoff-rev REV=base`, NUM_CORES 7 to global route and 8 after it, [Window at draw changes, and AXI responses at a control reset](runs/window_draws.rst)). It placed at +9.3 ps (39.1%), ended the tree stage at +55.9 ps and global route at -8.0 ps with no overflow, and its route stage reached 0 markers by itself at pass 9, at -45.4 ps of setup on 1,708 endpoints. Its two ECO rounds met hold and slew everywhere and left 0 markers, but setup ended at -57.3 ps on 1,088 of 22,222 endpoints at SS (-59.8 ps after the first round, whose resized head-row buffer slowed the paths behind it). The sign-off verdict is SIGNOFF OPEN: 25 checks pass, among them routing, DRC, LVS, electrical, IR drop (VDD 2.33%, VSS 1.67%, estimates) and port skew, and slack (setup -57.3 ps, every miss in the window's key, merge and match registers) and clocks (clock slew 103.8 ps at TT on 35 pins) are open under pending rows; nothing fails outside them. The routed tree has 426.5 ps of insertion and 155.0 ps of skew at SS. The final drop of 9617b81 placed at +16.9 ps (49.6%), ended global route at +45.3 ps of setup with no overflow and 183 hold buffers, and its route stage, which needs about 37 GB and so ran after the base revision's router sessions, reached 0 markers by itself at pass 10, at -25.4 ps of setup on 27 endpoints (the unpack's output registers) and -23.9 ps of hold at FF.

The final drop's ECO rounds ran twice on that route. With the rounds of 0bf62ec hold was met and no data pin was over the slew limit, but the second round's larger buffer took `u_unpack.frag_data[26]` from -3.6 ps to -21.4 ps, and sign-off left setup at -21.4 ps on 3 endpoints and clock slew at 114.2 ps at TT on 28 pins, the worst on the unpack's skid registers, 72 um from their tree buffer. Since 1146250 the slow timing sessions try each setup resize on the extraction and keep it only where the total negative slack rises and the worst slack does not fall, and since 9895464 a tree buffer whose register clock pins over 50 ps of clock slew at SS lie more than 30 um from it is moved, with its dummy loads, to the centre of its register loads. With those rounds the final drop's sign-off gives SIGNOFF OPEN: 26 checks pass, among them routing, DRC, LVS, electrical (no data pin over a limit), the frozen pins and outline, IR drop (VDD 2.05%, VSS 1.71%, estimates) and port skew. Slack is open at -7.0 ps at SS on 11 endpoints, every one a sequence register of window key 22, whose tree buffer the first round moved 32 um, with hold -0.013 ps at FF on one scan input; clocks are open at 106.7 ps of clock slew at TT on 11 pins (28 before), the worst on a key register that a moved buffer left apart from the rest. Its tree has 407.8 ps of insertion and 106.8 ps of skew at SS. `make views` and `make check-views` pass on that database, and `make compare-pins PIN_STAGE=6_final` finds the 1,221 pins and the die of the two routed databases of 9617b81 equal.

Commit f522282 changes the RTL of both revisions in three places: a fire waits one cycle for a close that its snapshot does not show, `WARPS_ISSUED` drops an event at the second `clk` edge of a `COUNTER_CLEAR` like the other counters, and every handshake output is gated by registers, with each transfer decided from the gated output. The views now give only `clk` a source latency. The bench runs `merge_stream`, `counter_clear_edges`, `core_reset_edge` and `ctl_reset_edge` fail on the RTL before and pass after (specification, Verification), and `make function`, `make bench-internal`, `make xcheck` and `make mutant-proofs` pass on it.

Routing took 37.4 ps of setup from global route in the base run of 9617b81, against 88.8 ps in that of f522282, 72 ps in that of e028047 and 76 ps with the flow of 4ab24b5. The base run of f522282 ended its ECO rounds at -29.2 ps on 203 endpoints ([ECO rounds in sessions of their own, and the final drop's output registers](runs/eco_sessions_f522282.rst)), and the run of bdd0d0f still has the base revision's best setup (-5.7 ps on 6 endpoints, [Clean-checkout run of commit bdd0d0f](runs/closure_bdd0d0f.rst)). The base revision's ECO rounds of 9617b81 ran before 1146250: they sized the slowest cell of each failing path without timing the design, and the first round's larger head-row buffer took the worst path from -32.8 ps to -59.8 ps. On the base revision's route the resize trial of 1146250 keeps 148 of the 195 resizes it tries and finds none that gains on 1,026 of the 1,708 failing paths. The base revision's rounds were started again with the flow of f97f7aa: after the first, setup at SS was -67.6 ps on 1,317 endpoints (16.3 ns in all, against 25.6 ns after the route stage), the worst on `u_window.position_match0_q[20]`; the second round and sign-off were running at this commit and are not recorded ([Window at draw changes, and AXI responses at a control reset](runs/window_draws.rst)).

The unpack's five output registers are fixed at the middle of the fragment pins since 391f1c5; before that the placer drew them about 200 um from the pins, and the final drop of f522282 ended global route at -82.6 ps on `frag_ready` into the clock gate of the unpack's skid buffer ([ECO rounds in sessions of their own, and the final drop's output registers](runs/eco_sessions_f522282.rst)).

`make views` and `make check-views` have built every view of both revisions from their routed databases of 9617b81 (the final drop's after the ECO rounds of 9895464).

Each row of the table names the runs of its figures. Every figure of both revisions comes from the RTL of this commit (last changed in 9617b81); the final drop's figures after its route stage come from its ECO rounds of 9895464, and the base revision's from its rounds of 9617b81.

| Target | Limit | Base | Final drop | Run |
|---|---|---|---|---|
| input rate, workload | at least 2,000 quads per 1,000 cycles | 2,000 | 2,000 | `make function NUM_CORES=2` on a clone of 9617b81 |
| rate taken by the window, FIFO growth | 2,000, no growth | 2,000, none (workload seed 1, `merge_stream` 300,000 cycles, `merge_draw_stream` 600,000 cycles with 100 to 600 and 600 to 6,000 quads a draw) | 2,000, none (same runs) | `make bench-internal` builds of 9617b81 ([Window at draw changes, and AXI responses at a control reset](runs/window_draws.rst)) |
| token to first record | at most 6 cycles | 4 | 5 | `make function` on the clone of 9617b81 |
| warp spacing | at least 4 cycles | 4 | 4 | same run |
| coverage, lines and branches | 90% each | 99.3% and 99.1% | 100% and 100% | same run |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 29 of 30, 19 of 20 | same run, which now draws mutants for both revisions; every survivor (base 3, 29 and 107, final drop 3 and 108) is one of the three mechanisms that `make mutant-proofs` proves to change no output, at `MERGE_WAYS` = 2 |
| cells after synthesis | about 50,000 (sign-off size 100,000) | 69,968 | 88,381 | the layout runs of 9617b81 |
| standard-cell area and utilization at placement | final drop 48%, base near 44% | 10,215.1 um2, 39.1% | 12,956.2 um2, 49.6% | `make check-floorplan` in the layout runs of 9617b81, 0 misses |
| setup WNS at SS, placed | at least 0 | +9.3 ps | +16.9 ps | the layout runs of 9617b81 (+7.0 ps and +6.0 ps in the runs of f522282) |
| setup and hold at global route | at least 0 | setup -8.0 ps (SS), hold -24.1 ps (SS), -127.4 ps (FF, in the flow's two-corner session, which times `axi_clk` with the slow corner's divider latency), no overflow | setup +45.3 ps (SS), hold +13.3 ps (SS), -98.7 ps (FF, the same kind of path), no overflow | the layout runs of 9617b81 |
| router markers | 0 | 0 by itself at pass 9 of the route stage, 0 after each ECO round | 0 by itself at pass 10 of the route stage, 0 after each ECO round | the runs of 9617b81 ([Window at draw changes, and AXI responses at a control reset](runs/window_draws.rst)) |
| setup and hold at sign-off | at least 0 in every mode and corner | setup -57.3 ps (SS, 1,088 endpoints); hold met (+0.5 ps at FF) | setup -7.0 ps (SS, 11 endpoints); hold -0.013 ps at FF on one scan input | same runs (the base run of bdd0d0f had -5.7 ps on 6 endpoints) |
| insertion delay, skew at SS | 350 ps (420 ps on axi_clk), 80 ps | clk 426.5 ps, 155.0 ps; axi_clk 374.6 ps, 7.6 ps | clk 407.8 ps, 106.8 ps; axi_clk 375.9 ps, 3.8 ps | `make clock-report CLOCK_STAGE=6_final` in the same runs |
| insertion delay, skew at FF | as at SS | clk 320.4 ps, 135.4 ps; axi_clk 228.5 ps, 6.7 ps | clk 307.4 ps, 98.4 ps; axi_clk 233.3 ps, 3.8 ps | same runs |
| clock slew at TT | 60 ps | 103.8 ps on 35 register clock pins; port skew passes | 106.7 ps on 11 register clock pins; port skew passes | sign-off in the same runs |
| data slew | 320 ps | no pin over (24 at SS before the ECO rounds) | no pin over (worst 308.8 ps) | same runs |
| SLVT share, hold-buffer area | 32%, 10% | 7.82%, 6.75% (resizer hold buffers, SRAM delay chains and ECO delay cells) | 8.47%, 4.91% (the same kinds) | `make cell-mix CLOCK_STAGE=6_final` in the same runs |
| IR drop | 3% per rail | VDD 2.33%, VSS 1.67% (static, estimate) | VDD 2.05%, VSS 1.71% (static, estimate) | sign-off in the same runs |
| power |  | 103.3 mW (estimate) | 110.0 mW (estimate) | same runs |
| scan flush | every chain shifts | 16 of 16 on the final netlist | 16 of 16 on the final netlist | `scripts/scan_flush.sh` in the same runs |
| no unknown control output after reset | 0 | 0 | 0 | `make xcheck` in the same runs |
| pins of the two revisions | equal | 1,221 pins and the die equal on the routed databases of 9617b81; sign-off's frozen check finds 0 changes |  | `make compare-pins PIN_STAGE=6_final` on the two routed databases of 9617b81, and the final drop's sign-off in the same run |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN; open: slack, clocks; 25 checks pass, none fails | SIGNOFF OPEN; open: slack, clocks; 26 checks pass, none fails | sign-off in the same runs, runs/signoff.csv |

Power and IR drop rest on the typical-only SRAM views and are estimates, as is every path through an SRAM.

Closed:
- A control reset drops waiting AXI responses and a request at the gate's edge, as a bus master reset with `axi_rst_n` requires (c1fc034, bench run `ctl_reset_response`), and the window keeps two quads per cycle through draw changes on the merging stream (9617b81, bench run `merge_draw_stream`), in both revisions at RTL level.
- The base revision of the RTL of 9617b81 from synthesis to a sign-off verdict in one clone of that commit: the route stage reached 0 markers by itself, both ECO rounds left 0 and met hold and slew in every mode and corner, and sign-off gives SIGNOFF OPEN, with 25 checks passing (routing, DRC, LVS, equivalence, crossings, electrical, IR drop, the gate-level simulation among them) and none failing ([Window at draw changes, and AXI responses at a control reset](runs/window_draws.rst)).
- `make bench-internal` runs all 22 bench runs of a revision on the build that reads inside the design, and fails a cycle where the draw skip's `advance_sure` is high without a head advance or where the pressure close differs from its span limit; both revisions of 9617b81 pass, and the three RTL copies in tests/cases/ fail it.
- The specification, interface and integration notes (doc/), the full-size RTL of both revisions, the testbench, coverage, mutants and the mutant proofs, and the four-state reset simulation.
- The base revision's flow from RTL to GDS with 16 scan chains, run from a clean checkout to a whole sign-off verdict in both modes at every corner, with the RTL of that commit (run of bdd0d0f).
- Routing of both revisions: no router marker after the ECO rounds, and sign-off's routing, DRC and LVS checks find nothing (base: runs of bdd0d0f, e028047, f522282 and 9617b81, where the route stage reached 0 markers by itself at pass 16, 12 and 9; final drop: its run of 9617b81, at pass 10).
- ECO rounds whose route stops with DRT-1231 (a pin without access point) start again in a new session with that pin's net unrouted as well; in the same session the second route kept the first one's 804 markers, in a new one it ended at 0 (5f5bc16, [ECO rounds in sessions of their own, and the final drop's output registers](runs/eco_sessions_f522282.rst)).
- Static IR drop: VDD 2.33% and VSS 1.67% on the base revision, VDD 2.05% and VSS 1.71% on the final drop, in the runs of 9617b81 (estimates on the typical-only SRAM views).
- Port skew, hold and data slew of the base revision at sign-off (run of 9617b81, and before it f522282), and port skew and data slew of the final drop (run of 9617b81).
- Data slew of the base revision: no pin over 320 ps after the ECO rounds of e028047 and f522282, which sizes a driver by its slew ratio and gives far pins a repeater of their own ([Base revision with BUFx16f tree buffers](runs/base_3e92474.rst)).
- The final drop of 9617b81 from synthesis to a sign-off verdict in one clone, in the base revision's outline (its stages to the route at 0bf62ec, its ECO rounds and sign-off at 9895464): the route stage reached 0 markers by itself, both ECO rounds left 0, and sign-off gives SIGNOFF OPEN with 26 checks passing (electrical, the frozen pins, pin order and outline, DRC and LVS among them) and none failing; the own scripts' cell mix, floorplan check, scan flush and four-state simulation pass.
- ECO rounds that try each setup resize on the extraction before keeping it (1146250) and move a tree buffer to its registers where their clock slew is over 50 ps far from it (9895464): on the final drop's route they took the final setup from -21.4 ps to -7.0 ps and the TT clock slew misses from 28 pins to 11, the skid registers' 114.2 ps among those gone.
- The pin comparison of the two routed databases of 9617b81: 1,221 pins and the die equal.
- `make views` and `make check-views` for both revisions on their routed databases of 9617b81 (built, not committed); the Liberty models come from one corner a session.
- Hold at every corner and LVS on the base revision (run of bdd0d0f).
- The pack's long path (split into two stages, 5f06259) and the `warp_ready` path (041f485): placement passes setup with +21.6 ps.
- Setup repair on every failing endpoint with a 60 ps margin, slew repair with 20% margins and a 250 ps flow limit, hold repair after global routing, and the ECO stage on the routed database, which also takes output ports that miss hold and a path's next slowest cell where the slowest has no faster one (e028047).
- The final drop's global-route overflows, traced to the read data crossing the field's first SRAM column and removed by the record-buffer band (a9d2ab4).
- Settings given on make's command line (placement density, tree buffers and their distance, setup margin) and the trial switches `QFM_GATE_TREE` and `QFM_GATE_CLONE` enter the stage hashes (c455a07).

Open:
- The final drop of 9617b81 is not signed off ([Window at draw changes, and AXI responses at a control reset](runs/window_draws.rst)): setup -7.0 ps at SS on 11 sequence registers of window key 22, whose tree buffer the first ECO round moved 32 um (their worst was -0.1 ps after the route stage), and hold -0.013 ps at FF on one scan input; clock slew 106.7 ps at TT on 11 register clock pins, the worst (`u_window.g_key[10].coverage_q[13]`, 50.5 ps at SS before the rounds) left apart from the other registers of a buffer that the first round moved to the centre of its loads. A pin like that needs a buffer of its own, which the rounds do not add. So the repairs of the window, the counter clear, the registered gates, the views' `axi_clk` latency and the control reset have routed layouts in both revisions but no SIGNOFF PASS.
- The draw skip counts a head advance of its own cycle only when a register of the cycle before makes it certain (`head_free_q`, read as `advance_sure`). Every run of `make bench-internal`, which now also runs each design and extra bench run of the revision (22 runs), fails in a cycle where that register is high and the head does not advance; all 22 pass on 9617b81 in both revisions, and two RTL copies with one term of the register taken out fail (tests/cases/, [Window at draw changes, and AXI responses at a control reset](runs/window_draws.rst)). The same runs fail where the pressure close differs from its span limit (`WINDOW_DEPTH` - 10), which a copy with the close one slot earlier fails. Both are checks of the runs made, not proofs, and no run checks which entries the close reaches.
- The draw skip's span limits in `qfm_window` (24, 16, 31 and 23) are written as numbers for a window of 32 entries, the depth of both revisions, not from `WINDOW_DEPTH`, so the RTL built with another depth would skip on wrong limits. No run builds another depth.
- The base revision of 9617b81 is not signed off ([Window at draw changes, and AXI responses at a control reset](runs/window_draws.rst)): setup -57.3 ps at SS on 1,088 of 22,222 endpoints (11.1 ns in all), all in the window, worst `u_ingress.head_valid` into `u_window.position_match0_q[20]`; 177 of the misses lie behind `OR5x2`, `AND5x2` and `OR3x4` or `OA21x2` cells in SLVT that have no faster twin, on the key write enable and the head row's match paths. Clock slew is 103.8 ps at TT on 35 register clock pins (limit 60). Global route ended at -8.0 ps; the ECO rounds cannot recover a miss of this spread, and the first made it worse (-45.4 ps to -59.8 ps). They ran before 1146250 and 9895464; run again with the resize trial and the tree buffer moves, the first round ended at -67.6 ps on 1,317 endpoints, and the second round and sign-off were not finished at this commit. The worst path's clock skew is adverse by 63.6 ps after the reconvergence credit (launching leaf at 354.0 ps, capture at 271.6 ps), more than its miss, so the tree's 155.0 ps of skew is the larger cause. The run of bdd0d0f keeps the base revision's best setup (-5.7 ps).
- The tree stage's and global route's hold repair time the paths between `clk` and `axi_clk` with both corners loaded, which gives `axi_clk` the slow corner's divider latency at the fast corner too, so global route leaves those paths to the ECO rounds. In the base run of 9617b81 global route still added 3,414 hold buffers and left the crossings at -24.1 ps (SS); the first ECO round met them with 16 delay cells.
- The hand-off views of both revisions come from their routed databases of 9617b81 ([Window at draw changes, and AXI responses at a control reset](runs/window_draws.rst)), and `make check-views` passes on both: the written constraints give a source latency to `clk` alone. On the base revision's views, timing the view netlist, SPEF and functional constraints in OpenSTA at SS brings `axi_clk` through the divider to the mux output at 253.5 ps and to `u_ctrl.bvalid_q` at 300.3 ps. The timing models have arcs from `clk` on the eight AXI outputs that the `clk`-domain gates drive (the ready and valid flags and the response codes' upper bits) and none on the ports timed by `axi_clk` alone, so the AXI port's timing comes from the netlist, SPEF and constraints, not from the models. The fast model's clock-to-output is that of the fast corner (`warp_valid` 349 ps against 508 ps at SS), since each corner is written in a session of its own.
- Clock insertion delay and skew in both revisions (own clock report at SS: 426.5 ps and 155.0 ps on the base of 9617b81, 408.0 ps and 128.5 ps on that of f522282, 441.0 ps and 136.8 ps on that of e028047, 489.4 ps and 139.0 ps on that of 4ab24b5, 407.8 ps and 106.8 ps on the final drop of 9617b81, 425.3 ps and 96.6 ps on that of 4ab24b5). Five tree designs have gone through global route or further, listed with their records under "Attempts by class" in [Base revision with BUFx16f tree buffers](runs/base_3e92474.rst); none reached 350 ps or 80 ps. The routed trees come out 22 to 43 ps later than their global-route estimates, and the free tree reaches its root through a 108 ps wire from the clock port's buffer.
- Setup lost in detailed routing: 37.4 ps in the base run of 9617b81 (-8.0 ps at global route to -45.4 ps, and 1,708 endpoints below 0 against 5) and 70.7 ps in its final drop (+45.3 ps to -25.4 ps), 88.8 ps in that of f522282, about 72 ps in that of e028047 and 76 ps in that of 4ab24b5, more than the 60 ps margin of the setup repair. On the one path read at both stages of the run of f522282 the data path grew 85.1 ps, 65 ps of it on two long nets, while both clocks arrived earlier; the extracted wire capacitance of nets above 2 fF is 6 to 12% above the global route's estimate, so resistance is the likelier cause. On the base run of 9617b81 the two long nets of the worst path run 95.4 um and 43.9 um of their 126.5 um and 127.8 um on M2 and M3, with 5.77 kOhm and 5.93 kOhm of summed segment resistance in the SPEF; their global-route guides lie on the same layers, and their resistance at global route was not read.
- No single clean-checkout `make signoff` of both revisions with the current flow. The base run of 9617b81 ran in one clone of that commit, but in two sessions: the route stage was stopped with its session and started again from the saved global route. The final drop's ran in one clone, with its stages to the route at 0bf62ec and its ECO rounds, final stage and sign-off after a checkout of 9895464 in the same clone, which kept the earlier stages by their hashes; its sign-off ran a second time at 217dd01, whose pending rows give this run's figures and no longer hold the stale electrical row.
- Workload seeds 1 to 40 of both revisions of 9617b81 keep the window at 2,000 quads per 1,000 cycles with no FIFO growth, but seed 38 of the base revision merges 14.9% of its quads, under the workload run's 15% floor (pending row bench_internal_seeds).
- `duplicates` finds one pair in flow/record_band.tcl: the tap check of the output registers repeats that of the band (8 lines). It stays until the floorplan stage next runs, since any edit of the file reruns both revisions' layout runs from the floorplan.
- The cell count is about 1.4 times the planned 50,000 ([Window depth from the first synthesis](runs/window_depth.rst)).

## Using it

Required tools: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Verilator 5, Icarus Verilog, SymbiYosys with Yices, KLayout, GNU make and Python 3.

The test command, which CI runs:

    make ci

It runs the bench, coverage and mutants on the RTL of both revisions, the four-state reset simulation, the proofs of the mechanisms behind the surviving mutants, the flow of the base revision through placement, the floorplan and scan check, `signoff run --early` on the placed database, and the scan flush simulation through every chain. `.ci/run` on a clean clone of f97f7aa, whose RTL, bench, flow and checks are those of this commit, with an empty home folder and no other environment than `PATH` and `FLOW_HOME`, and 8 threads (`QFM_CI_CORES=8`) beside a layout job of 6 threads, ended with exit code 0 after 22 min.

| Target | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make function` | the bench, coverage and mutants for both revisions |
| `make xcheck` | four-state reset simulation in Icarus (`scripts/reset_xcheck.sh`) |
| `make mutant-proofs` | k-induction proofs that the mechanisms of the surviving mutants change no output (`scripts/formal/`) |
| `make synth floorplan place` | the flow stages, `REV=base` (default) or `REV=final`, results in build/REV |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains and layers of the placed design |
| `make early` | constraints and taps on the placed database |
| `make cts grt route final` | clock tree, global route, detailed route, fill, final database, netlist and GDS |
| `make eco eco2` | two ECO rounds on the routed database, the second on the first's database and timing; `make final` reads the second's. Hold, slew and setup misses, timed on extracted parasitics in each mode and corner, are fixed with at most `ECO_MAX_CELLS` (200) cells: delay cells ahead of register pins and output ports, drivers sized by their slew ratio or a repeater halfway to far pins, for setup the SLVT twin or a stronger cell for that one of a path's three slowest cells whose resize, tried on the extraction in the slow sessions, raises the total negative slack most without lowering the worst slack, and for a register clock pin over 50 ps of clock slew more than 30 um from its tree buffer, that buffer moved with its dummy loads to the centre of its register loads. Only the nets whose pins changed are routed again. A route that stops with DRT-1231 (a pin without access point) ends its session; `eco-retry` starts the round again in a new one, at most four attempts, with the wires of the named pins' nets taken off as well. The stage stops when more miss, or when the router leaves markers on those nets or more than the route stage left. Changes and slack before and after are listed in build/REV/reports/eco_changes.txt and eco_changes_2.txt |
| `make clock-report cell-mix CLOCK_STAGE=...` | insertion delay and skew at each corner (with `CLOCK_DETAIL=1`, arrivals by branch), SLVT share and hold-buffer area (resizer hold buffers, SRAM delay chains and ECO delay cells) of a stage's database |
| `make clock-estimate` | the tree stage's database routed globally, and the clock report on those parasitics, which the routed tree followed within 22 ps |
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
