Base revision with BUFx16f tree buffers
=======================================

The base revision taken from RTL to a sign-off verdict with the tree of commit 3e92474 (``BUFx16f`` tree buffers, and global-route balance rounds that only correct), then its ECO stage run again with the ECO round of e028047, and the final drop's global route on the same tree. Run on 2026-12-24.

How the run was made
--------------------

A fresh clone of 8804a18 ran ``make place REV=base NUM_CORES=14`` (synthesis 156 s, floorplan 48 s, placement 354 s). Its build folder was copied into a second clone of 8804a18, whose flow/cts.mk and flow/clock_balance.tcl were then edited to the content that commit 3e92474 holds, and ``make grt REV=base NUM_CORES=4`` ran the tree (379 s) and the global route (2,554 s) there. That clone was then checked out at 3e92474 (the same files for every stage up to the global route, which kept their results by their hashes; 3e92474 adds the ECO round's slew sizing of 9e01c04) and ran ``make signoff-rev REV=base NUM_CORES=14``: the route stage (2,714 s), the ECO round (1,394 s), the final stage (205 s), the four-state simulation, the own scripts and ``signoff run signoff/qfm.toml -j 14 --record`` (632 s). The first clone, with the flow of 8804a18, ran its own ``make grt REV=base NUM_CORES=11`` on the same placement (tree 252 s, global route 2,008 s) for the comparison below. Commit c455a07 changes only how make's command-line settings enter the stage hashes, and leaves every hash of this run as it was.

Global route: two trees on one placement
----------------------------------------

The flow's two-corner session (setup and hold at SS, hold at FF), from the stage's timing summaries:

=================================  ==========================  ==========================
Point in the stage                 Flow of 8804a18 (BUFx12)    3e92474 (BUFx16f)
=================================  ==========================  ==========================
before the balance rounds          -161.0 ps, TNS -196.8 ns    -153.7 ps, TNS -107.6 ns
after the rounds, before repair    -133.5 ps, TNS -148.0 ns    -132.3 ps, TNS -49.7 ns
end of stage, setup SS             -18.3 ps, TNS -0.18 ns      +23.0 ps, TNS 0
end of stage, hold SS / FF         -27.2 ps / -95.6 ps         +19.0 ps / -51.2 ps
overflow                           0                           0
=================================  ==========================  ==========================

The flow of 8804a18 repeats the run of d0c4acc to the tenth of a picosecond (tree 3 row). With 3e92474 the rounds left the ``axi_clk`` divider where the tree stage put it in every round (``clock_balance: u_clock_gen.divider_q$_SDFF_PN0_ stays, wanted 181.5 ps, arrival 142.7 ps`` in the first), where the BUFx16f run of 653958c had moved it behind three feed buffers in the third round. ``make clock-estimate`` on this tree stage gave 398.0 ps of insertion and 117.7 ps of skew at SS (299.0 ps and 116.6 ps at FF), as in the BUFx16f trial.

Route stage
-----------

The router ended by itself at pass 16 with no marker (cap 24), in 2,714 s with 14 threads and a peak of 34.7 GB:

::

    pass      0      1      2     3    4    5    6    7    8    9  10  11  12  13  14  15  16
    markers 51149  16092  14392  1545  453  209  144  125  123  103  81  10   3   2   2   2   0

ECO round of 3e92474
--------------------

The stage's one-corner sessions before and after the round:

===========================  ==================  ==================
Figure                       Route stage         After the round
===========================  ==================  ==================
setup, func SS               -49.3 ps, 253       -31.6 ps, 130
setup TNS, func SS           -2.61 ns            -1.26 ns
hold, func FF                -25.2 ps, 83        -2.5 ps, 69
hold, shift FF               -25.2 ps, 147       -15.5 ps, 116
pins over the slew limit     17 (SS)             8
router markers               0                   0
===========================  ==================  ==================

The round placed 35 delay cells on 34 hold endpoints, resized 16 cells (3 for slew, 13 for setup) and routed 130 nets again, one of them freed after DRT-1231 on ``u_window.open_q[0]/SE``. It left 168 misses: 109 output ports that miss hold, which the round did not handle, and 59 setup endpoints whose slowest cell, an SLVT ``OR4x2``, ``AND4x2``, ``OA211x2`` or ``OA22x2``, has no faster cell. Its one resize for the 8 slew pins, ``place18402`` from BUFx5 to BUFx8, took them from 351.7 ps to 348.7 ps only: the pins sit 70 um west of the driver, at (44 to 49, 101 to 107) um, so the wire, not the drive, sets their slew.

Where setup went between global route and the routed database
--------------------------------------------------------------

All 253 setup misses of the routed database end in the window (64 on ``g_key[].sequence_q``, 39 and 38 on the merge ways' tags and coverage, 33 on key tags, 31 on ``key_match0_q`` and ``key_match1_q``). The worst, read with ``report_checks -format full_clock_expanded`` on the route stage's extraction, runs from ``u_ingress.head_valid`` to ``u_window.quads_merged[0]``: launched at 375.9 ps through the free tree's branch ``clkbuf_1_0_0``, ``clkbuf_2_1_0``, ``clkbuf_4_4_0``, ``clkbuf_leaf_57`` (57.4, 43.7 and 58.8 ps), captured at 304.8 ps through ``clkbuf_1_1_0`` to ``clkbuf_leaf_103``, so 71 ps of skew between two leaves of the free tree work against it; its last cell, an ``AND3x1``, drives 19.1 fF with a 242 ps slew (122.5 ps). The root wire from the clock port's buffer ``wire19366`` to the tree root ``clkbuf_regs_0_clk`` takes 108 ps on its own. The global route stage ended at +23.0 ps, so routing cost about 72 ps on this path group, as it cost 76 ps in the run of 4ab24b5.

One path was read at both stages: ``u_ingress.head_valid`` into ``u_window.key_match0_q[17]``, +23.0 ps in the global route stage's own report (its last timing, two-corner session) and -22.4 ps on the routed database with the ECO stage's extraction (``report_checks -from ... -to ... -format full_clock_expanded``). Its clocks moved in its favour: launch 386.8 to 375.9 ps, capture 326.9 to 320.7 ps. Its data path grew 47.5 ps, from 892.1 to 939.6 ps, most of it on cells that drive long nets: the ``BUFx4`` ``clone24472`` from 144.6 to 164.0 ps, the ``OR4x2`` ``_121258_`` from 101.2 to 111.5 ps, ``place17401`` from 57.2 to 61.0 ps. On this path the loss is in the data wires, whose extracted parasitics exceed the global router's estimate, not in the tree. Other paths were not read this way.

Sign-off of 3e92474
-------------------

SIGNOFF FAIL, 23 checks passed. Routing, DRC and LVS pass with no marker. Failed and open:

- ir (failed, no pending row): static drop on VDD 3.05% (limit 3%), 21.3 mV at the tree root ``clkbuf_regs_0_clk`` (122.5, 87.2) um; VSS 1.66% (estimates, on the typical-only SRAM views). The run of ac559bf had 2.34% at the same buffer with BUFx12 tree buffers.
- slack (open): setup -31.6 ps at SS on 130 of 22,194 endpoints (1.26 ns in all), worst from ``u_ingress.head_valid`` into ``u_window.key_match0_q[15]``; hold -0.4 ps at FF on 3 scan inputs; output hold at FF on 66 ports in func (worst ``warp_data[127]``, -2.6 ps) and 113 in shift (worst ``axi_rdata[17]``, -15.5 ps).
- clocks (open): port skew 55.5 ps at SS (limit 50) on 43 of 897 port registers, worst ``u_issue.warp_data[123]`` at 283.5 ps against a mean of 339.0 ps; clock slew 93.5 ps at TT on 6 of 10,612 register clock pins, worst ``u_window.g_key[23].coverage_q[0]``.
- electrical (open): 8 pins over 320 ps of slew at every corner, worst ``_076299_/B1`` at 348.7 ps (SS), the pins 70 um from their driver named above.

Own scripts on the final database: clock report at SS 440.8 ps of insertion and 136.6 ps of skew for ``clk`` (334.3 ps and 127.2 ps at FF), ``axi_clk`` 333.3 ps and 3.8 ps (197.0 ps and 3.8 ps at FF), a miss; cell mix PASS (83,118 cells, 11,202.0 um2, SLVT 9.06%, hold buffers 5.28%); floorplan check 0 misses; bench-internal PASS; scan flush PASS (16 chains, 832 shift cycles); four-state simulation PASS. Power 102.4 mW (estimate).

The routed tree is 43 ps later than its estimate at the tree stage (398.0 ps), where the tree of 4ab24b5 came 22 ps later than its global-route estimate. It is the lowest insertion delay of any routed base tree (489.4 ps with the flow of 4ab24b5, 548.7 ps in the run of bdd0d0f), and still 91 ps over the limit.

ECO round of e028047 on the same route
--------------------------------------

The round of 3e92474 left the misses above because it had no way to fix them: output ports, setup paths whose slowest cell has no faster one, and slew set by a long wire. Commit e028047 gives the round a delay cell between an output port and its driver, the next of a path's three slowest cells, and a repeater halfway between a driver and its far pins over the limit. In a copy of the same build folder, checked out at e028047, ``make signoff-rev REV=base NUM_CORES=14`` kept every stage up to the route by its hash and ran the ECO round again from the route stage's database (1,750 s), then the final stage (208 s) and the rest of the target. A first start at d0da8ad stopped while the round planned its changes, on a method that an instance's box does not have; e028047 fixed that, and a copy of the round cut off after its planning, run on the same timing files, listed the plan below before the stage ran.

The round placed 144 delay cells on 143 hold endpoints (109 of them output ports), 3 repeaters (``BUFx4f``, for 8 pins 73 um from ``place18402``, 8 pins 57 um from ``place17289`` and 1 pin 93 um from ``place16979``) and resized 19 cells, and left no miss on its list. It routed 372 nets again, one freed after the same DRT-1231, with no marker before or after:

===========================  ==================  ==================
Figure                       Route stage         After the round
===========================  ==================  ==================
setup, func SS               -49.3 ps, 253       -29.6 ps, 94
setup TNS, func SS           -2.61 ns            -0.87 ns
hold, func FF                -25.2 ps, 83        -0.7 ps, 13
hold, shift FF               -25.2 ps, 147       -0.5 ps, 9
pins over the slew limit     17 (SS)             0
router markers               0                   0
===========================  ==================  ==================

The 13 hold misses left are endpoints whose delay cells gave a little less than the round's table counts for them; the round runs once and does not look again.

Sign-off of e028047
-------------------

The target's own ``signoff run --record`` gave SIGNOFF FAIL: electrical failed only because nothing failed under its pending row any more, and ir had no pending row. With signoff/pending moved to this run's figures (commit dea8da3: electrical removed, ir added), ``signoff run signoff/qfm.toml -j 14 --record`` on the same databases gave SIGNOFF OPEN, 24 checks passed, with runs/signoff.csv as its record. Open:

- slack: setup -29.6 ps at SS on 94 of 22,194 endpoints (0.87 ns in all), worst from ``u_ingress.head_valid`` into ``u_window.g_merge[10].g_way[1].tag_q[7]``; hold -0.4 ps at FF on 3 scan inputs (``u_window.g_key[21].coverage_q[2]`` the worst); output hold -0.7 ps at FF on 10 ports in func and 6 in shift (``warp_data[261]`` the worst).
- clocks: port skew 55.7 ps at SS on 50 of 897 port registers (``u_issue.warp_data[123]`` at 283.5 ps against a mean of 339.1 ps); clock slew 93.6 ps at TT on 6 register clock pins.
- ir: VDD 3.05% at ``clkbuf_regs_0_clk``, VSS 1.66% (estimates).

Routing, DRC, LVS, electrical and every other check pass. Own scripts: clock report 441.0 ps and 136.8 ps at SS, 334.5 ps and 127.3 ps at FF for ``clk`` (``axi_clk`` 333.3 ps and 3.8 ps, 197.1 ps and 3.8 ps), a miss; cell mix PASS (83,230 cells, 11,210.3 um2, SLVT 9.05%, hold buffers 7.18% with the SRAM delay chains and the ECO delay cells counted, as commit dea8da3 counts them: 11,039 cells, 805.2 um2; the script of e028047 counted the resizer's 8,119 alone, 5.28%); floorplan check 0 misses; bench-internal PASS; scan flush PASS (16 chains, 832 shift cycles); four-state simulation PASS. Power 102.4 mW (estimate). The layout picture runs/final_base.png comes from this database (``make final-image``).

Final drop on the tree of 3e92474
---------------------------------

A clone of 3e92474 ran ``make grt REV=final NUM_CORES=1`` beside the base run (synthesis 199 s, floorplan 74 s, placement 687 s, tree 1,100 s, global route 4,597 s). Global route ended with no overflow, setup -0.8 ps at SS (TNS -0.8 ps), hold +11.7 ps at SS and -81.2 ps at FF in the two-corner session, where the flow of 4ab24b5 had ended at +32.8 ps, +16.6 ps and -75.1 ps. ``make clock-estimate REV=final NUM_CORES=4`` on its tree stage gave 417.0 ps of insertion and 127.7 ps of skew at SS (311.8 ps and 129.4 ps at FF), where the final drop's routed tree of 4ab24b5 had 425.3 ps and 96.6 ps.

The same clone, moved to cb65f51 (no stage hash changed up to the global route), then ran ``make signoff-rev REV=final NUM_CORES=14`` with build/base linked to the base revision's build folder of e028047 for the frozen pins. The route stage ended by itself at pass 8 with no marker (2,880 s):

::

    pass      0      1      2     3    4   5   6   7  8
    markers 64126  18215  16541  1142  165  44  13  13  0

The ECO stage's one-corner sessions on the routed database: setup -50.5 ps at SS on 24 endpoints (TNS -0.51 ns; 12 on ``g_merge[].g_way[].sequence_q`` behind the BUFx4 ``clone33037``, 10 on ``u_unpack.frag_data``), hold -7.2 ps at FF on 8 endpoints, no pin over the slew limit. The round placed 8 delay cells on 8 hold endpoints and resized 10 cells, routed 47 nets again with no marker before or after, and left no miss on its list. After it: setup -33.9 ps at SS on 16 endpoints (TNS -0.23 ns), hold +0.3 ps at FF in both modes, no pin over the slew limit. The final stage and the sign-off had not finished when this record was written, and are not recorded here.

Attempts by class
-----------------

The base revision's open classes and the attempts that went through global route or further, each with its record:

- Clock tree (insertion delay, skew, clock slew at TT, port skew). (1) A trunk to the centre of the register mass, the builder below it and the clock gates moved by the flow's own balance (*Clock tree trials on the placed base revision*; routed 446.1 ps and 142.7 ps in the run of ac559bf, 548.7 ps and 209.7 ps in that of bdd0d0f). (2) The lowest tree buffers moved to their loads and a clock buffer for each SRAM (*Lowest tree buffers by their loads, and the final drop routed*; routed 489.4 ps and 139.0 ps on the base, 425.3 ps and 96.6 ps on the final drop). (3) A buffer every 40 um (*Routed base revision of 4ab24b5 and its clock tree*; 438.8 ps and 125.8 ps on global routes, route stopped at -18.3 ps). (4) Clock gates cloned by location (*Final drop with the flow of 4ab24b5, and clock gates cloned by location*; 448.4 ps and 103.3 ps on global routes, setup -57.8 ps there, not adopted). (5) BUFx16f tree buffers with correcting balance rounds (this record; routed 440.8 ps and 136.6 ps). None reached 350 ps or 80 ps. The routed trees come out 22 to 43 ps later than their global-route estimates, and the free tree alone reaches its root through a 108 ps wire from the clock port's buffer.
- Setup. (1) The pack split into two stages and the ``warp_ready`` path (5f06259, 041f485; placement +21.6 ps). (2) Setup repair on every failing endpoint with a 60 ps margin (run of bdd0d0f: -5.7 ps on 6 endpoints at sign-off). (3) The ECO round's resizes on the routed database (runs of 33c16b0, bdd0d0f, 4ab24b5 and this one), with the fallback to a path's next slowest cell in e028047. Routing cost 76 ps and 72 ps on the window's paths from the ingress head registers (runs of 4ab24b5 and 3e92474), more than the 60 ps margin.
- Hold. Met at every corner in the run of bdd0d0f after the ECO round's delay cells; open in the runs of 4ab24b5 and 3e92474 on output ports, which the ECO round did not handle before e028047.
- Slew (electrical). (1) Repair with 20% margins and a 250 ps flow limit (405 pins to 37 in the run of bdd0d0f). (2) The pack's gated-clock leaf buffers by their loads (4ab24b5: those 37 gone, 26 data pins left). (3) The ECO round: one step up (4ab24b5, 3e92474), sized by the slew ratio (9e01c04), and a repeater for far pins (e028047).
- IR drop. First met in this run; no attempt yet. In sign-off's voltage map (``VDD.voltage.csv`` of the ir check) only two instances lie below 97% of the 700 mV supply, side by side on the row at y = 87.2 um: the tree root ``clkbuf_regs_0_clk`` (``BUFx16f``, 678.7 mV) and ``clock_feed_1`` (``BUFx12``, 678.9 mV), the first buffer of the feed chain that flow/clock_balance.tcl hangs on the root's output for the ingress port gates. The balance places a chain's first buffer at its driver's location, so the two clock buffers share one stretch of the row's rail; moving that buffer along its chain is the first fix to try.
