Window at draw changes, and AXI responses at a control reset
============================================================

Two faults of the RTL of b0c2f95 and their repairs, with the bench runs that show them. The layout of the repaired RTL is recorded at the end.

Draw changes on a merging stream
--------------------------------

``test=merge_draw_stream`` offers both ports a quad in every cycle for 600,000 cycles on the band stream of ``test=merge_stream``, with the draw going up by one after every 100 to 600 quads. On the RTL of c1fc034 the ports kept 2,000 quads per 1,000 cycles, but the window took 1,999 and the ingress FIFO grew::

  FIGURE merge_draw_stream_quads_per_kcycle 2000
  FIGURE window_quads_per_kcycle 1999
  FIGURE fifo_growth_rows 51

A scratch build of the bench, not kept, printed the span, the head group, the entry flags and every fire at each refused row. Two causes showed. When a draw boundary fell inside the head group, the old draw's last warp took the head group's old entries and left the new draw's first entries there, so the head stayed for another warp interval and the span reached 31. When a draw change found 25 or more entries of the old draw, they needed four warps, and the new draw's quads of those 17 cycles did not fit in the rest of the window::

  REFUSAL cycle 1192: 12 after change at span 23, span now 31, head 2, fires since: f2:8 f6:8 f10:1
  REFUSAL cycle 42471: 16 after change at span 25, span now 31, head 0, fires since: f1:8 f5:8 f9:8 f13:2

The repair has two parts (specification, Window). A quad of a new draw starts the next group when the span leaves room for the skipped slots, the row and the next row, so the old draw's last warp empties its group. The pressure close starts at ``WINDOW_DEPTH`` - 10, two slots before the last free group, so a draw change seldom finds more than 24 entries of the old draw. The span of the skip counts a head advance of the same cycle only when a register of the cycle before (``head_free_q``, read as ``advance_sure``) makes it certain. Every run of ``make bench-internal`` fails in a cycle where ``advance_sure`` is high and the head does not advance (section below); this is checked on the runs made, not proved.

Forms tried on the same stream in the scratch build (refused rows in 600,000 cycles, seeds 18 to 21 unless noted):

======================================================================  ================  ================
Form                                                                    Base              Final drop
======================================================================  ================  ================
RTL of c1fc034 (seeds 18 and 19)                                        32 and 47         not run
skip with room for its own row only, close at ``WINDOW_DEPTH`` - 8      2 to 7            not run
pressure close at ``WINDOW_DEPTH`` - 10 only                            1 to 8            not run
both, the skip without the head advance of its cycle (seeds 18 to 29)   0 (7 seeds)       1 or 2 in 5 of 12
both, as committed (seeds 18 to 29)                                     0                 0
======================================================================  ================  ================

With the committed bench, ``make bench-internal`` of both revisions:

==========================================  ===========  ==========  ==========  ==========
Run                                         Revision     RTL         Window      FIFO growth
==========================================  ===========  ==========  ==========  ==========
``merge_draw_stream``, seed 20              base         c1fc034     1,999       51 rows
``merge_draw_stream``, seed 20              final drop   c1fc034     1,999       66 rows
600 to 6,000 quads per draw, seed 21        both         c1fc034     1,999       7 rows
``merge_draw_stream``, seed 20              both         784c2d2     2,000       0
600 to 6,000 quads per draw, seed 21        both         784c2d2     2,000       0
``merge_stream``, ``workload`` seed 1       both         784c2d2     2,000       0
==========================================  ===========  ==========  ==========  ==========

Seeds 22 to 29 of ``merge_draw_stream`` grew by 27 to 64 rows (base) and 60 to 81 rows (final drop) on c1fc034. Workload seeds 1 to 40 now pass the window take in both revisions with no growth, which also removes the loss of seed 25 (base) and seed 3 (final drop), whose head group held two draws (run record "Window take at the ingress FIFO").

The earlier close costs merges. On workload seeds 1 to 4 the base revision merges 15.31% to 15.56% of the quads (16.00% to 16.05% before) and the final drop 17.60% to 18.08% (18.15% to 18.91%). The floors of ``test=workload`` stay at 15% and 17%, and seed 38 of the base revision misses at 14.88% (pending row ``bench_internal_seeds``).

The bench's own model of the window needed two changes (commits b01a9ff and 13cddb5). The pressure guard, the number of slots the tail must pass an entry before a pressure close can reach it, is now 7 (it was 9), and the bench counts the slots that the skip leaves free when it follows the tail of an idle window. On the new RTL the old ``test=timeout`` had put all 146 selector trials at the wrong tail, and seed 7 passed by chance while seeds 1 and 2 failed. The reworked run checks every trial's tail and each open entry directly, and seeds 1 to 24 pass in both revisions.

Timing of the skip
------------------

The skip decides the allocation slots, which steer the clock gates of the key registers and the select of their data. Four earlier forms failed placement in the base revision (``make signoff-rev REV=base``, each stopped after placement):

===========  ================================================================  ==========  ==========
RTL          Skip room                                                         WNS         TNS
===========  ================================================================  ==========  ==========
acc3d72      span after the head advance of the cycle                          -44.0 ps    -4.0 ns
18cf54b      both advance cases from registers, the advance selecting last     -54.7 ps    -30.4 ns
2e1738c      the advance when the fire of the cycle is certain                 -99.3 ps    -180.6 ns
be496e5      the same certainty registered a cycle ahead                       -110.3 ps   -164.9 ns
784c2d2      room checks as compares of ``span_q`` with constants              -3.5 ps     -6.7 ps
===========  ================================================================  ==========  ==========

In the first two the worst paths ran from the merge enable (``u_ctrl.merge_enable_q`` and ``u_clock_gen.ctl_rst_core_n``) through the open flags, the held fire and the head advance into the window's merge and key data, and in the third from the snapshot's draw flags (``u_select.other_draw_q``) through the chosen entries into the key data. Registering the certainty a cycle ahead (``head_free_q``) left the skip's own adders on the tail offset and the room compares behind them, from ``head_group_q`` into the merge data. Since the head group starts at a multiple of eight, the tail's place in its group is the span's low three bits, and from 784c2d2 on each room check is a compare of ``span_q`` with a constant. Its worst path at placement is again the merge path from ``u_ingress.head_valid`` (-3.5 ps on 2 endpoints), where the base revision of the RTL of b0c2f95 placed at +53.3 ps with the same flow.

AXI responses at a control reset
--------------------------------

``test=ctl_reset_response`` takes a write or a read with its ready held low and drops ``axi_rst_n`` 100 ps or 750 ps ahead of each ``clk`` edge from the take to six cycles after it, with the bus master reset by the same signal. On b0c2f95 the run failed in both revisions, and each of its 28 trials failed alone in the base revision::

  BENCH FAIL test=ctl_reset_response cycle=470: B response presented at the third rising axi_clk edge after axi_rst_n rose, before the bus master, reset with the block, had a request taken

The response flags were reset only when both resets applied. They now reset with the control domain's register (``ctl_rst_q``, commit c1fc034), and the run passes in both revisions. The bench's bus master is reset with ``axi_rst_n`` and forgets what it had outstanding, and ``test=ctl_reset`` and ``test=ctl_reset_edge`` now expect the waiting responses to be dropped.

Every design and extra bench run and ``make bench-internal`` pass in both revisions on 784c2d2, and so do the three proofs of ``make mutant-proofs`` (bench builds with ``QFM_TB_INTERNAL``, ``scripts/bench_internal.sh`` and the plain runs on its executable).

The head advance that the skip foresees
---------------------------------------

``make bench-internal`` reads ``u_window.advance_sure`` and ``u_window.advance`` and fails any cycle in which the first is high and the second low. It runs the five runs above and every run of the revision's design bench and extra bench, 22 in all, on the internal build. On the RTL of 9617b81 all 22 pass in both revisions; ``advance_sure`` is high in 104,105 cycles of the draw-change stream (base) and in every run but ``test=counter_clear_edges``, which offers no quad stream long enough to fill a group.

Two copies of the RTL, each with one term taken out of ``head_free_q``, are the check's bad inputs (tests/cases/head_free_without_pressure.patch and tests/cases/head_free_without_warp_ready.patch, applied with ``git apply`` in a scratch clone of 9617b81, then ``make bench-internal``). Without ``pressure_q`` on the candidate term, 21 of the 22 runs fail, the first at cycle 79 of the workload::

  BENCH FAIL test=workload cycle=79: advance_sure high in a cycle without a head advance

Without ``warp_ready`` on the drain term, the five runs above pass, since their dispatcher is always ready, and 11 of the 17 design and extra runs, with a stalling dispatcher or resets, fail, the first at cycle 57 of ``test=backpressure``. Before the design and extra runs were added to ``make bench-internal``, that copy passed it.

The same build also fails a cycle in which ``u_window.pressure_q`` differs from ``u_window.span_q`` >= ``WINDOW_DEPTH`` - 10, the pressure close's boundary in the specification. At the ports an RTL copy with the close one slot earlier passes ``test=timeout``, and a later close does not show at all. That copy (tests/cases/pressure_close_one_slot_early.patch) fails 20 of the 22 runs, the first at cycle 91 of the workload::

  BENCH FAIL test=workload cycle=91: pressure close 1 at a span of 21

The check compares two registers of the window with the limit that the specification gives; it does not check which entries the close reaches, and the bench's merge rules fail a missed merge only where the close cannot have reached the entry yet (specification, Verification).

Open
----

- After a draw change behind waiting entries the bench no longer knows the tail. Only the selector trials need it, and they run from an idle window.
- ``test=ctl_reset_traffic`` raises its write and read during the reset, which a bus master reset with the block does not do. It still checks that the slave takes nothing in reset.

Layout of the repaired RTL
--------------------------

The layout runs of 9617b81 run in clones of that commit (``make signoff-rev REV=base NUM_CORES=7``, ``make grt REV=final NUM_CORES=6``). Before that commit the final drop of 784c2d2 placed at -11.8 ps, from ``head_group_q`` through the head group's own empty flag into the merge data, so the skip counts ``head_free_q`` alone, and the draw-change stream still refuses no row in 24 seeds.

===========  ===================  ================  ===============  ============================================
Revision     Stage                Setup WNS (SS)    Hold (SS, FF)    Other
===========  ===================  ================  ===============  ============================================
base         place                +9.3 ps           none yet         39.1%, 0 floorplan misses
base         cts                  +55.9 ps          -38.1, -140.8    hold left to global route
base         grt, before repair   -137.4 ps         -34.5, -127.4    ``u_ingress.head_valid`` into the merge data
base         grt                  -8.0 ps           -24.1, -127.4    no overflow, 3,414 hold buffers, 4,864 s
base         route                -45.4 ps          -19.3, -9.7      0 markers at pass 9, 5,666 s, 32.2 GB
base         eco                  -59.8 ps          met              101 cells, 0 markers
base         eco2                 -57.3 ps          met              41 cells, 0 markers
base         sign-off             -57.3 ps          +18.9, +0.5      SIGNOFF OPEN, 25 checks pass
final drop   place                +16.9 ps          none yet         49.6%, 0 floorplan misses
final drop   cts                  +33.1 ps          +5.1, -90.3      hold left to global route
final drop   grt, before repair   -73.0 ps          -35.6, -101.3
final drop   grt                  +45.3 ps          +13.3, -98.7     no overflow, 183 hold buffers, 3,601 s
final drop   route                -25.4 ps          +8.6, -23.9      0 markers at pass 10, 5,852 s, 37.3 GB
final drop   eco (0bf62ec)        -14.5 ps          met              48 cells, 0 markers
final drop   eco2 (0bf62ec)       -21.4 ps          met              3 cells, 0 markers
final drop   sign-off (0bf62ec)   -21.4 ps          +12.2, +0.2      SIGNOFF FAIL on a stale pending row
final drop   eco (9895464)        -10.1 ps          -12.2, -33.6     73 cells (24 tree buffers moved), 0 markers
final drop   eco2 (9895464)       -7.0 ps           +12.2, -0.0      18 cells (8 tree buffers moved), 0 markers
final drop   sign-off (9895464)   -7.0 ps           +12.2, -0.013    SIGNOFF OPEN, 26 checks pass
===========  ===================  ================  ===============  ============================================

``scripts/compare_pins.sh`` on the two placed databases finds the 1,221 pins and the die equal. Synthesis gives 69,968 cells in the base revision and 88,381 in the final drop. The base revision's global route ended at -8.0 ps of setup on 5 endpoints (20.6 ps in all) with no overflow and 3,414 hold buffers. The hold it leaves is on paths between ``clk`` and ``axi_clk``, which global route leaves to the ECO rounds' one-corner sessions (worst at SS: ``scan_in[15]`` into ``u_ctrl.bvalid_q``, -24.1 ps). The final drop's global route ended at +45.3 ps of setup with no overflow and 183 hold buffers; its hold at FF (-98.7 ps, ``scan_in[15]`` into ``u_ctrl.flush_timeout_q[6]``) is also a ``clk``/``axi_clk`` crossing left to the ECO rounds. Its route waits for the base revision's, since the router needs about 32 GB at these sizes and the machine has 47 GB. The base revision's worst path before repair is the merge path from the ingress head row that has led every base run, with 156 ps on one ``OR4x2`` driving a long wire.

Hold in the table is at SS and FF in the flow's sessions: at the tree stage and global route both corners are loaded, which gives ``axi_clk`` the slow corner's divider latency at the fast corner too; from the route on, each mode and corner is timed in a session of its own on extracted parasitics, and "met" means no endpoint below 0 in any of them.

Base revision to sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

The stages after global route ran in one session of ``make signoff-rev REV=base NUM_CORES=8`` in the clone of 9617b81, restarted from the saved global route. The route stage reached 0 markers at pass 9 (42,578 after pass 1) in 1 h 34 min with a peak of 32.2 GB. Timed on its extraction, setup at SS was -45.4 ps on 1,708 of 22,222 endpoints (25.6 ns in all), against -8.0 ps on 5 at global route, so routing took 37.4 ps from the worst path. Nearly every miss ends in the window: the key registers (``g_key[*].position_q``, ``draw_q``, ``tag_q``), the merge registers and the match flags (``key_match0_q``, ``position_match0_q``), behind the write enable's ``OR5x1``/``AND5x2`` pair and the head row's buffers. Hold missed on 14 endpoints at FF in the functional mode and 15 in shift (worst -9.7 ps, into ``u_clock_gen.ctl_rst_core_n``), and on one at SS, the scan input of ``u_ctrl.bvalid_q`` at -19.3 ps; 24 pins were over the slew limit at SS.

The first ECO round added 16 delay cells for hold and 3 repeaters for slew, and resized 82 cells for setup; the router ended at 0 markers. Hold and slew were then met everywhere, but setup was worse: -59.8 ps on 1,859 endpoints (31.4 ns). The round resizes the slowest cell of each path without timing the other paths through it, and a larger buffer at the head row (``place16433``, ``BUFx6f`` to ``BUFx8``) loads its driver, which slowed ``u_ingress.head_valid`` into ``position_match0_q`` from -32.8 ps to -59.8 ps. The second round resized 41 cells (0 markers) and ended at -57.3 ps on 1,088 endpoints (11.1 ns), with 177 misses on paths whose three slowest cells (``OR5x2``, ``AND5x2``, ``OR3x4`` or ``OA21x2`` in SLVT) have no faster twin.

The worst path after the rounds, read in an OpenSTA session on the view netlist and slow SPEF with the final database's constraints, runs from ``u_ingress.head_valid`` through the head row's valid logic and the position compare into ``u_window.position_match0_q[20]``. Its clock skew is adverse by 82.4 ps: the launching register's leaf buffer (``clkbuf_leaf_65_clk_regs``, 81.7 ps including its input wire) brings the clock at 354.0 ps, while the capturing register's clock arrives at 271.6 ps; less the reconvergence credit of 18.8 ps that is still 63.6 ps, more than the whole miss of 57.3 ps. Of the 940.0 ps from the launching clock pin to the data pin, two long wires take most of the growth: ``place16433`` (``BUFx10``, 7 loads) at 143.3 ps, and ``_122835_`` (``NAND2x1``) at 133.9 ps behind the ``BUFx5`` that fans the compare result out to 15 loads.

``signoff run signoff/qfm.toml --record`` on the final database: SIGNOFF OPEN, 25 checks pass, slack and clocks open under their pending rows, lock, frozen, antenna, rebuilt, levels, faults and record not applicable. Setup at SS -57.3 ps on 1,088 endpoints (worst ``u_ingress.head_valid`` into ``u_window.position_match0_q[20]``); hold +18.9 ps at SS and +0.5 ps at FF; setup at TT +149.6 ps and at FF +192.9 ps. Clock slew at TT is 103.8 ps on 35 of 10,626 register clock pins (limit 60 ps); port skew passes for both clocks at every corner (``clk`` 34.8 ps at SS, limit 50). Routing, DRC (0 violations), LVS, electrical (worst data slew 314.9 ps against 320), IR drop (VDD 2.33%, VSS 1.67%, static, estimates on the typical-only SRAM views), power (103.3 mW, estimate), crossings, equivalence, the gate-level simulation and the bench, coverage and mutant checks pass.

The own scripts on the final database, in the same session: ``make clock-report CLOCK_STAGE=6_final`` gives ``clk`` 426.5 ps of insertion and 155.0 ps of skew at SS (320.4 ps and 135.4 ps at FF), the earliest sink ``u_pack.crossed_q[1][328]`` and the latest ``u_pack.pack_scatter[29]``, and ``axi_clk`` 374.6 ps and 7.6 ps (228.5 ps and 6.7 ps at FF); ``make cell-mix`` gives 7.82% SLVT cells and 6.75% hold-buffer area (10,464 buffers, 763.0 um2); ``scripts/scan_flush.sh`` flushes all 16 chains over 833 shift cycles; ``make xcheck`` passes.

``make views NUM_CORES=4`` then built the base revision's hand-off views from the final database, each corner and mode in a session of its own, and ``make check-views`` passes: the written constraints give a source latency to ``clk`` alone (one latency line and one generated clock in ``qfm_func.sdc``). An OpenSTA session with the view netlist, the slow SPEF and ``qfm_func.sdc`` on the SS libraries, not kept in the repository, traced ``axi_clk`` from ``clk`` through ``u_clock_gen.divider_q`` to the mux output at 253.5 ps and to ``u_ctrl.bvalid_q`` at 300.3 ps. The timing models have arcs from ``clk`` on ``axi_arready``, ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_rvalid``, ``axi_bresp[1]`` and ``axi_rresp[1]`` (clock to output) and on ``axi_rst_n`` (setup), and none on the other AXI ports; ``warp_valid``'s clock-to-output starts at 507.8 ps in the slow model and 349.0 ps in the fast one. The layout picture ``runs/final_base.png`` comes from ``make final-image`` on the same database.

The base revision's tree and long wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read after sign-off on the same final database (``6_final.odb`` with ``6_final.spef``, SS, mode ``func``): ``make clock-report CLOCK_STAGE=6_final CLOCK_DETAIL=1``, and OpenSTA and odb sessions not kept in the repository.

- By branch, the pack's gated branch (``u_pack.pack_clk``, 1,048 sinks) arrives at 329.4 to 426.5 ps (mean 355.3 ps), the crossed-entry branch (``u_pack.cross_clk``, 928 sinks) at 271.5 to 362.4 ps, the registers on the free tree (3,713) at 285.3 to 369.8 ps, and the 32 key branches at means of 321.8 to 343.2 ps. Of the 740 leaf nets, 530 have their latest sink between 300 and 340 ps, 124 between 350 and 380 ps, and four above 380 ps, all four in the pack branch. Both ends of the skew therefore lie in the pack's two branches.
- The latest sink (``u_pack.pack_scatter[29]``) has a late arrival of 426.5 ps, which is the clock report's figure; its early arrival, which a setup check uses at the capturing end, is 366.3 ps. On the late path the clock reaches the root wire buffer at 62.4 ps, the gate's tree root (``clkbuf_0_clk``) at 121.2 ps and the pack's gate output at 191.2 ps, and two of the five buffer levels below the gate take 57.8 ps and 88.7 ps with their input wires (45.0 ps of wire and 150.6 ps of slew into ``clkbuf_leaf_58_u_pack.pack_clk`` on the early path).
- 16 clock nets reach a load more than 60 um from their driver, and 7 more than 80 um: ``clknet_2_2_0_clk_regs`` (108.7 um), ``clknet_1_0__leaf_clk`` (106.9 um), ``clock_feed_33_net`` (101.6 um) and the root wire buffer's net (96.4 um) are the longest. The 40 um buffer distance of the tree stage does not bound the levels above the leaves.
- The 35 register clock pins over the TT slew limit are sequence bits of the keys 4, 7, 15, 31, 12 and 23 and tag bits of key 6; the leaf nets that drive them span 45.1 to 91.5 um (half perimeter of their pins), and the sequence bits among them stand in one band at y = 86 to 89 um.
- On the worst data path, the two long nets behind ``place16438`` (14 loads) and ``place13915`` (15 loads) are 126.5 um and 127.8 um long, with 95.4 um and 43.9 um of it on M2 and M3. The SPEF gives them 5.77 kOhm and 5.93 kOhm of summed segment resistance and 23.9 fF and 27.7 fF of wire capacitance, about 240 Ohm per fF, the ratio of M2 and M3 (M4 and M5 have about 110). Their global-route guides lie on M2 and M3 as well (134 of 171 um and 82 of 144 um), so these two nets did not move to lower layers in detailed routing. Their resistance at global route was not read: an OpenSTA session on ``5_1_grt.odb`` with the saved guides read back gave them no wire capacitance, so it did not rebuild the global routes.

Final drop to sign-off
~~~~~~~~~~~~~~~~~~~~~~

The final drop's route started at 13:37 UTC, while the base revision's final stage and sign-off ran beside it. The kernel's memory guard stopped the router 22 minutes in, at 30.1 GB, when the sign-off checks took the rest of the memory (the router had been marked as the process to stop first). It started again at 14:09 UTC with ``make signoff-rev REV=final NUM_CORES=8`` from the saved global route.

The route stage reached 0 markers by itself at pass 10 (53,488 after pass 1) in 1 h 38 min, with a peak of 37.3 GB. Timed on its extraction, setup at SS was -25.4 ps on 27 of the endpoints (164.6 ps in all), against +45.3 ps at global route, so routing took 70.7 ps. The worst endpoints are the unpack's output registers (``u_unpack.frag_valid_q[1]`` at -25.4 ps, ``frag_data[26]`` and ``frag_data[90]`` at -18.0 ps and -17.9 ps), behind chains of placement buffers. Hold missed at FF on 24 endpoints in the functional mode and 39 in shift (worst -23.9 ps), and no pin was over the slew limit. The first ECO round planned 41 delay cells on 39 hold endpoints and 7 resized cells, leaving no miss in its plan. Its router stopped on DRT-1231 in the first attempt (``u_pack.pack_scatter[617]`` and ``u_window.g_merge[16].g_way[1].tag_q[9]``, scan enable pins on nets the round had not touched), and the second attempt, with those two nets freed as well, routed 102 nets to 0 markers; the round had been started once before and was stopped with the session that started it. Hold was then met in every mode and corner and no pin was over the slew limit, with 4 setup endpoints at SS below 0 (worst ``u_unpack.frag_data[90]`` at -14.5 ps). The second round resized three buffers on those paths (``place24984`` BUFx4 to BUFx5, ``place22443`` BUFx3 to BUFx4, ``place24903`` BUFx6f to BUFx8) and routed 8 nets to 0 markers, but left 3 endpoints below 0, and ``u_unpack.frag_data[26]`` went from -3.6 ps to -21.4 ps behind the larger ``place24903``.

``signoff run signoff/qfm_final.toml --record`` on that database: SIGNOFF FAIL, 25 checks pass. Electrical fails only because its pending row (4 data pins over the slew limit, from the final drop's run with the flow of 4ab24b5) has nothing under it any more: no pin is over the slew or capacitance limit at any corner (worst data slew 308.8 ps against 320). Slack is open at -21.4 ps at SS on 3 of 27,352 endpoints (26.1 ps in all; TT +137.5 ps, FF +181.8 ps; hold +12.2 ps at SS and +0.2 ps at FF), and clocks at a clock slew of 114.2 ps at TT on 28 of 13,111 register clock pins, worst ``u_unpack.skid_data_q[38]``. DRC (0), LVS, frozen pins and outline against the routed base revision of 9617b81, IR drop (VDD 2.05%, VSS 1.71%, estimates), power (110.0 mW, estimate), crossings, equivalence and the gate-level simulation pass. Own scripts: ``clk`` 407.9 ps of insertion and 106.8 ps of skew at SS (307.4 ps and 98.4 ps at FF), ``axi_clk`` 375.9 ps and 3.8 ps; 102,108 cells, 8.47% SLVT, 4.91% hold-buffer area (9,457 buffers, 689.8 um2); ``scripts/scan_flush.sh`` flushes all 16 chains over 999 shift cycles; ``make xcheck`` passes.

The clock slew pins at TT are the unpack's skid registers (18 pins from 76.4 to 114.2 ps), two crossed-entry registers of the pack and eight key registers. The six worst hang on ``clkbuf_4_12_0_u_unpack.skid_clk``, which stood at (146.8, 3.5) um beside its dummy load, 72 um east of its registers. The ECO rounds were therefore changed in two ways and run again on this route (commits 1146250 and 9895464): each setup resize is tried on the extraction in the slow timing sessions and kept only where the total negative slack rises and the worst slack does not fall (the trial drops ``place24903`` to BUFx8 and ``place22443`` to BUFx4), and a tree buffer whose register clock pins over 50 ps at SS lie more than 30 um from it is moved to the centre of its register loads (24 buffers planned on the first round's database).

Both rounds ran again from the same route in a new session of ``make signoff-rev REV=final NUM_CORES=8`` (the stages up to the route kept by their hashes). The first round planned the same 41 delay cells on 39 hold endpoints, 8 resized cells (the trial kept ``_085560_`` AND3x4 and ``_087912_`` OA211x2 in SLVT for the unpack's outputs in place of their buffers) and 24 moved tree buffers. Its router stopped on DRT-1231 at the same two scan enable pins, and the second attempt routed 148 nets to 0 markers. Then setup at SS was -10.1 ps on 12 endpoints (57.3 ps in all), hold -33.6 ps at FF on 8 endpoints and -12.2 ps at SS on 2, and 49 register clock pins were over 50 ps at SS (155 before). The four skid-register buffers were among those moved, and none of their pins is among the 49. But ``clkbuf_3_7_0_u_window.g_key[10].key_clk``, moved to the centre of its loads, left ``u_window.g_key[10].coverage_q[13]`` at 110.6 ps, and the sequence registers of key 22, whose buffer ``clkbuf_3_0_0_u_window.g_key[22].key_clk`` moved 32 um, missed setup by up to 7.0 ps (``sequence_q[3]`` was at -0.1 ps after the route stage). The second round added 9 delay cells on 7 hold endpoints, resized one cell, moved 8 more tree buffers and routed 20 nets to 0 markers: setup -7.0 ps on 11 endpoints at SS (47.0 ps in all, all of them sequence registers of key 22, for which the first round's trial had found no gaining resize), hold met at SS and below 0 by less than 0.05 ps at FF on one endpoint, and still 49 register clock pins over 50 ps at SS (19 over 58 ps, worst ``g_key[10].coverage_q[13]`` at 110.9 ps). A driver moved to the centre of all its loads helps where its registers form one group away from it, as at the skid registers, and not where one register stands apart from the rest; such a pin needs a buffer of its own.

``signoff run signoff/qfm_final.toml --record`` on the second round's database, first at 9895464: SIGNOFF FAIL on the stale electrical row alone, as before. Again at 217dd01, whose pending rows give this run's figures: SIGNOFF OPEN, 26 checks pass, slack and clocks open under their rows, lock, antenna, rebuilt, levels, faults and record not applicable. Setup at SS is -7.0 ps on 11 of 27,352 endpoints (47.0 ps in all; worst ``u_clock_gen.ctl_rst_core_n`` into ``u_window.g_key[22].sequence_q[7]``), +137.0 ps at TT and +182.2 ps at FF, and met in shift. Hold is +12.2 ps at SS, +7.5 ps at TT and -0.013 ps at FF on one endpoint in both modes (``u_window.g_key[6].sequence_q[2]`` into the scan input of ``u_window.g_key[26].sequence_q[4]``). Clock slew at TT is 106.7 ps on 11 of 13,111 register clock pins (worst ``u_window.g_key[10].coverage_q[13]``); port skew passes (``clk`` 43.6 ps at SS, limit 50). No data pin is over the slew or capacitance limit (worst slew 308.8 ps). DRC (0), LVS, the frozen pins and outline against the base revision's routed database of 9617b81, IR drop (VDD 2.05%, 14.3 mV; VSS 1.71%, 12.0 mV), power (110.0 mW; both estimates), crossings, equivalence, the gate-level simulation, and the bench, coverage and mutant checks pass.

The own scripts on the same database: ``make clock-report CLOCK_STAGE=6_final`` gives ``clk`` 407.8 ps of insertion and 106.8 ps of skew at SS (307.4 ps and 98.4 ps at FF), the latest sink ``u_window.g_key[19].sequence_q[12]``, and ``axi_clk`` 375.9 ps and 3.8 ps (233.3 ps and 3.8 ps at FF); ``make cell-mix`` gives 102,117 cells (14,054.9 um2), 8.47% SLVT and 4.91% hold-buffer area (9,466 buffers, 690.4 um2); ``scripts/scan_flush.sh`` flushes all 16 chains over 999 shift cycles; ``make xcheck`` passes. ``make views NUM_CORES=4`` built the final drop's views from this database, each corner and mode in a session of its own, and ``make check-views`` passes (one latency line and one generated clock in ``qfm_func.sdc``). ``make final-image REV=final`` wrote ``runs/final_drop.png``, and ``make compare-pins PIN_STAGE=6_final`` in the same clone, with the base revision's build linked in, finds the 1,221 pins and the die outline of the two routed databases of 9617b81 equal.

Base revision with the ECO rounds of 9895464
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base revision's two ECO rounds ran again from its saved route in its clone, checked out at f97f7aa (``make signoff-rev REV=base NUM_CORES=6``, the stages up to the route kept by their hashes), from 22:11 UTC. The first round planned 16 delay cells on 16 hold endpoints, 67 resized cells, 3 repeaters and 7 moved tree buffers (all on key branches), left 1,031 misses and routed 282 nets to 0 markers. After it, setup at SS was -67.6 ps on 1,317 endpoints (16.29 ns in all), against -45.4 ps on 1,708 endpoints (25.63 ns) after the route stage: the total fell by a third, but the worst endpoint is now ``u_window.position_match0_q[20]`` at -67.6 ps, which was not traced. Hold was -42.1 ps at FF on 16 endpoints and -13.3 ps at SS on one, and the register clock pins over 58 ps at SS went from 38 to 14. The second round (20 delay cells, 35 resized cells, 3 moved tree buffers, 148 nets routed to 0 markers), its timing sessions and the sign-off were still running when this record was written, and none of their figures is recorded here.
