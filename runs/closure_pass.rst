Clean-checkout run of commit 33c16b0
====================================

``make signoff NUM_CORES=10`` on a fresh clone of commit 33c16b0 with an empty build folder, started on 2026-12-22 at 15:07 UTC. The RTL is that of the two-cycle pack and the window take fix (70de923), and the flow that of c6940bb with the crossbar-corner adjustment at global route. The base revision went from synthesis to GDS with no restart, and its own scripts and the whole ``signoff run --record`` ran on the final database. The final drop's half of the target was stopped before its flow started, because its global route had already failed in the same clone (below). Beside it, ``make grt REV=final NUM_CORES=4`` ran in the same clone until 17:04 UTC, and other jobs with two to six threads shared the machine.

Stage times
-----------

Synthesis 260 s, floorplan 80 s, placement 633 s, tree 381 s, global route 4,115 s, detailed route and fill 6,242 s, final stage 308 s. The global-route stage spent 2,809 s in the hold repair after the SRAM delay chains, which worked through 2,325 endpoints one at a time.

Synthesis to global route
-------------------------

Synthesis gave 70,253 cells and 9,066.4 um2 of cell area. Placement reached 38.8% utilization by the specification's definition, with one failing path at SS:

::

    setup wns -90.0 ps, tns -152.9 ps
    worst path at slow: warp_ready -> u_window.take_room_q$_SDFF_PN0_/D, slack -90.0 ps
    worst path into the crossed entries at slow: ... slack 182.3 ps
    worst path into the pack outputs at slow: ... slack 320.4 ps

The input ``warp_ready`` has 550 ps of its cycle outside, and synthesis had put it 14 cells deep, through the issue stage's ready flag, the select's head-drain term and the window's room compare. Commit 041f485, after this run, splits the ready flag on ``warp_ready`` and takes it in the room flag's last gate, with kept terms ahead of it. The pack split of 5f06259 holds: the paths into the crossbar register and the pack outputs pass with 182 and 320 ps.

======================================  ==================  ==================
Figure                                  SS                  FF
======================================  ==================  ==================
setup after the tree                    -52.9 ps (1 path)   +117.3 ps
hold after the tree                     -26.2 ps            -100.7 ps
clk insertion and skew, tree estimate   379.4 ps, 83.9 ps   263.7 ps, 71.8 ps
setup before repair at global route     -127.6 ps           +102.5 ps
hold before repair at global route      -93.5 ps            -108.9 ps
setup at the end of global route        +19.3 ps            +172.5 ps
hold at the end of global route         +13.1 ps            -32.5 ps
======================================  ==================  ==================

Global routing ended with no overflow, at 46.4% of M2 and 40.9% of M3. Setup repair worked on all 3,362 failing endpoints and left only the ``warp_ready`` path inside its 20 ps margin. The clock figures after the tree come from ``make clock-report CLOCK_STAGE=4_cts`` on placement parasitics.

Detailed route
--------------

=====  ========  ==========
Pass   Markers   Pass time
=====  ========  ==========
0      52,920    19.0 min
1      17,405    22.3 min
2      15,321    18.1 min
3      1,850     9.4 min
4      733       2.8 min
5      384       1.8 min
6      246       1.5 min
7      124       1.2 min
8      117       2.1 min
9      94        3.1 min
10     73        16.0 min
=====  ========  ==========

The router stopped at its cap with 73 markers (peak 32.7 GB), against 523 in the run of ac559bf: 27 end-of-line keep-outs, 22 shorts, 18 metal spacings and 6 end-of-line spacings, 36 on M2, 19 on M3, 16 on M4 and 2 on M1. 67 of them lie between x 77 and 88 um and y 106 and 116 um. That is north of the corner box that global routing holds back, which ends 16.5 um above the field's top edge, so the hot spot moved north with the box rather than going away.

Own scripts on the final database
---------------------------------

::

    clock report, SS   clk 10,576 sinks (20 SRAM pins)   insertion 432.7 ps (limit 350)  skew 124.8 ps (limit 80)  MISS
                       axi_clk 55 sinks                   insertion 325.9 ps (limit 420)  skew   3.9 ps               ok
    clock report, FF   clk                                insertion 311.8 ps              skew 103.0 ps              MISS
                       axi_clk                            insertion 193.1 ps              skew   3.7 ps               ok
    cell mix           82,978 cells, 11,169.4 um2; SLVT 9.14% (limit 32); hold buffers 5.42% of cell area (limit 10)
    floorplan check    pass, utilization at placement 38.8%
    bench-internal     pass: 2,000 quads per 1,000 cycles taken by the window, no FIFO growth; 167 token samples on issue writes
    scan flush         16 of 16 chains, 832 shift cycles
    reset simulation   pass, control outputs known in the 50 cycles after release

The bench-internal figures are of the bench at 33c16b0, before the token-write run was retimed.

Sign-off
--------

``signoff run signoff/qfm.toml -j 10 --record`` took 1,280 s and gave SIGNOFF FAIL, only because nothing failed any more under the pending row for DRC: the deck found no marker in the 77 windows it ran on. Without that row the verdict is SIGNOFF OPEN, with routing, lvs, slack, clocks and electrical open and 21 checks passing. Its figures are in runs/signoff.csv.

::

    OPEN  slack        setup/func/SS -45.1 ps, 352 of 22,194 endpoints; hold/func/FF -37.9 ps, 48 endpoints; hold TT -24.7 ps, 3
    OPEN  electrical   slew over 320 ps on 22 pins at SS (worst 353.5 ps), 15 at TT and FF
    OPEN  clocks       clock slew at TT 95.8 ps (limit 60) on 162 of 10,612 register clock pins
    OPEN  lvs          13 shorts, at the router markers
    OPEN  routing      4 of 18 items: the router's 73 markers
    FAIL  drc          nothing under its pending row (removed since)
    PASS  placement, size, structure, grid, design, bench, coverage, crossings, equiv, macros, parasitics,
          corners, gatesim, power, ir, exceptions, constrained, sdc, rtl, mutants, goals

The worst setup path starts at ``u_clock_gen.ctl_rst_core_n`` and runs through the merge-enable terms of the window into 17-load buffer trees that reach the merge-way registers, 918 ps of data path at SS. At global route the same endpoints passed with their 20 ps margin, so about 65 ps were lost to detailed routing, in the window's merge-way fan-out.

Final drop in the same clone
----------------------------

``make grt REV=final NUM_CORES=4`` took the final drop of 33c16b0 to global route. It placed at 49.6% utilization with setup -253.3 ps at SS (TNS -44.3 ns, worst ``u_ingress.head_valid`` to ``u_window.same_draw_q``), reached -8.9 ps after the tree, and its global route ended with 292 overflows, 208 of them on M6, 64 on M4 and 18 on M2, all horizontal, at 54.5% of all tracks and 1.81 m of wire (the base revision: 0.98 m). The congested cells lie along the scatter field's west edge (x 60 to 100 um, y 0 to 60 um) and east edge (x 180 to 220 um), where the scatter read data and anonymous logic nets cross. The stock incremental route after power recovery then stopped with GRT-0116, so the stage failed.

A second trial placed the final drop at a target density of 0.56 (commit 4c08d7b, with the ``warp_ready`` change): setup at placement rose to -16.2 ps and after the tree to +19.9 ps, but global routing ended with 587 overflows (375 on M6, 129 on M4, 81 on M2), now along the whole vertical cut at x = 80 um from the bottom to the top of the core. The flow went back to 0.62 for both revisions. Which nets cross that cut, and why the final drop needs nearly twice the base revision's wire, was not found.

ECO round on the routed database
--------------------------------

``make eco NUM_CORES=6`` ran in the same clone on the routed database after sign-off. A first start, beside the sign-off run, was stopped by the kernel when memory ran out in the router's first pass (28 GB for the round, on 47 GB). The second ran alone. Timing came from extracted parasitics, one mode and corner a session, before and after the round. The round added 49 hold delay cells on 48 endpoints (mostly scan-in pins between window keys and in the pack outputs) and resized 9 cells, 2 for slew and 7 on setup paths, and routed 128 nets again with their wires removed. Its detailed route ended at pass 3 (``ECO_ROUTE_ITERATIONS`` 3): 598 markers after pass 0, 103 after pass 2 and 58 after pass 3.

::

    mode   corner setup wns        setup tns            setup misses  hold wns       hold misses  slew misses
    func   slow   -45.1 to -34.8   -2586.4 to -1243.7   352 to 172    2.2 to 14.8    0 to 0       22 to 0
    func   fast   179.4 to 179.1   0.0 to 0.0           0 to 0        -37.9 to -0.1  48 to 1      15 to 0
    shift  fast   980.7 to 980.7   0.0 to 0.0           0 to 0        -37.9 to -0.1  48 to 1      15 to 0

    markers before: 73   markers after: 58   markers on nets routed again: 3

The stage failed on its own rule, because 3 of the 58 markers lie on nets that it routed again, so the final stage kept the routed database and the sign-off above has no ECO in it. Setup at SS stays short on 172 endpoints, where most paths share the resized cells or have none stronger (``OR3x4`` on the worst). Commit cbd85dd lets the round's route run to pass 8 and makes the final stage start from the ECO's database.

Second ECO round
----------------

With commit cbd85dd checked out in the same clone (the same RTL and flow as 33c16b0, with the round's route ending at pass 8 and the final stage starting from the ECO's database), ``make eco NUM_CORES=8`` ran the round again on the same routed database. It planned the same 49 delay cells and 9 resizes and routed the same 128 nets again. The router's markers after passes 0 to 8 were 598, 106, 103, 58, 53, 53, 5, 5 and 5, and the stage passed its own rule.

::

    mode   corner setup wns        setup tns            setup misses  hold wns       hold misses  slew misses
    func   slow   -45.1 to -34.9   -2586.4 to -1239.4   352 to 169    2.2 to 14.8    0 to 0       22 to 0
    func   fast   179.4 to 179.1   0.0 to 0.0           0 to 0        -37.9 to -0.1  48 to 1      15 to 0
    shift  fast   980.7 to 980.7   0.0 to 0.0           0 to 0        -37.9 to -0.1  48 to 1      15 to 0

    markers before: 73   markers after: 5   markers on nets routed again: 0

Besides the hold and slew fixes, the round's route cleared 68 of the 73 markers in the hot spot, which the route stage had left at its cap. 53 misses stay listed as left in the round's record, all setup endpoints whose slowest cell was already resized or has no stronger cell (``NOR2x2`` on ``u_pack.crossed_q[1][102]`` at -35.3 ps, ``OR3x4`` on ``u_window.first_slot[7]`` at -18.6 ps).

Sign-off after the ECO round
----------------------------

``make signoff-rev NUM_CORES=12`` in the same clone on cbd85dd then ran the final stage from the ECO's database, the own scripts and ``signoff run signoff/qfm.toml -j 12 --record``. Sign-off gave SIGNOFF FAIL, only because nothing failed any more under the pending rows for DRC, LVS and electrical, which have since been removed. Three checks stay open and 21 pass.

::

    OPEN  routing      5 markers, M4 spacing between read_data[0] of ram_7 to ram_11 and the obstruction of the SRAM beside it, at y 43.1 um
    OPEN  slack        setup/func/SS -34.9 ps, 169 of 22,194 endpoints; hold/FF -0.13 ps on one SRAM write-data pin (estimate)
    OPEN  clocks       clock slew at TT 95.8 ps on 162 of 10,612 register clock pins (limit 60)
    PASS  lvs, electrical, drc (77 of 384 windows), slack at TT, gatesim, power (102.8 mW, estimate), ir (VDD 1.54%, VSS 1.64%, estimate)

    clock report, SS   clk insertion 433.2 ps, skew 125.3 ps  MISS;  FF 312.2 ps, 103.4 ps  MISS;  axi_clk ok
    cell mix           83,027 cells, 11,173.3 um2; SLVT 9.14%; hold buffers 5.42% of cell area

The five routing markers were among the six that the route stage left outside the hot spot. They sit at the first read-data pin of the second-row SRAMs, where a pin wire on M4 meets the obstruction of the neighbouring macro. The setup misses are the window's merge-way fan-out and the pack's crossed register, where the round had no stronger cell left to use.

Not run
-------

The final drop's detailed route, sign-off and pin comparison on routed databases were not run.
