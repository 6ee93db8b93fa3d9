Clean-checkout run of commit bdd0d0f
====================================

``make signoff-rev REV=base NUM_CORES=6`` on a fresh clone of commit bdd0d0f, started on 2026-12-22 at 22:23 UTC. A first start at 21:58 on commit 7d6dbbb stopped in detailed placement (below); its synthesis, of the same RTL and settings, was kept by the stage hash. The RTL is that of 2b755fc, with the ``warp_ready`` change of 041f485, which no earlier run had taken through the flow. The flow adds three changes to that of 33c16b0, each from that run's record (run record *Clean-checkout run of commit 33c16b0*):

- a gap of 1.08 um between the two scatter SRAM rows, for the five M4 spacing markers at the second row's first read-data pins;
- the crossbar-corner box of global routing 31.5 um deep in place of 15 um, for the 67 route-stage markers just north of it;
- a setup margin of 60 ps in place of 20 ps, for the 65 ps that the merge-way endpoints lost between global route and sign-off.

Trials of the final drop with four threads each shared the machine (run record *Final drop's global route at the field's west column*).

First start
-----------

With a hard placement blockage across the row gap, detailed placement stopped:

::

    [WARNING DPL-0004] Placed in rows check failed (30).
     PHY_EDGE_ROW_155_12_Left_2252
     ...
    [ERROR DPL-0033] detailed placement checks failed.

The endcaps of the pin-channel rows inside the gap lay under the blockage. Commit bdd0d0f drops the blockage, since the macros' 1 um halo already cuts every row in the gap outside the channels, and lets the first-row channels' soft blockages run on through the gap.

Synthesis to global route
-------------------------

Synthesis gave 69,959 cells and 9,038.0 um2 of cell area (9,811.1 um2 with scan flip-flops). Placement reached 38.6% utilization by the specification's definition, with ``check_floorplan: 0 misses``, and passed setup at SS:

::

    setup wns 21.6 ps
    worst path at slow: u_clock_gen.u_core_reset_sync.u_stage1/QN -> warp_valid, slack 21.6 ps
    worst register path at slow: u_ctrl.merge_enable_q$_SDFFE_PN1P_/QN -> u_window.g_key[28].position_q[16]$_DFF_P_/D, slack 36.8 ps

The ``warp_ready`` path that missed by 90.0 ps in the run of 33c16b0 no longer appears among the worst.

======================================  ==================  ==================
figure                                  SS                  FF
======================================  ==================  ==================
setup after the tree                    +55.0 ps            +150.8 ps
hold after the tree                     -26.4 ps            -110.1 ps
setup before repair at global route     -149.5 ps           +175.7 ps
hold before repair at global route      -160.1 ps           -186.3 ps
setup at the end of global route        +44.8 ps            +175.8 ps
hold at the end of global route         +11.3 ps            -97.4 ps (1 endpoint)
======================================  ==================  ==================

Global routing ended with no overflow, at 45.2% of M2 and 40.7% of M3, and 971,831 um of wire, with the deeper corner box. Setup repair worked on all 3,692 endpoints that missed the 60 ps margin and left 15 inside it, with the worst at +56.9 ps. The one hold miss at FF is ``scan_in[15]`` into ``u_ctrl.write_ready_q``, captured by ``axi_clk``: with both corners loaded, the flow gives the divided clock the slow corner's latency up to its divider at the fast corner too, so sign-off, one corner at a time, is the judge of it.

Stage times: synthesis 176 s, floorplan 53 s, placement 406 s, tree 309 s, global route 3,126 s.

Detailed route
--------------

The route stage took 6,881 s and ended at its cap of ten optimization passes with 47 markers. Markers after each pass:

::

    50793 15480 14217 1410 566 234 160 83 70 63 47

The five M4 spacing markers at the second-row SRAMs' first read-data pins are gone: no marker lies at the field. 46 of the 47 lie between x = 76 and 98 um and y = 111 and 123 um, at the top edge of the deeper corner box (which ends at y = 117.7 um) and just north of it, on anonymous nets of the crossbar logic (``5_route_drc.rpt``): M2 and M3 end-of-line keep-out (18), spacing and shorts on M3 (10), and M4 (8). The run of 33c16b0 had 73 markers at its cap, 67 of them from y = 106 to 116 um, north of the 15 um box. So the deeper box took a third of the markers away and moved the rest about 5 um north, with it: the cause is the density of pins in the crossbar corner, which holding back routing capacity does not remove.

Timing of the routed database
-----------------------------

The ECO stage first times the routed database on its extracted parasitics, one mode and corner a session (``eco_timing``):

::

    eco_timing: 5_route func fast: 711 endpoints below 10 ps of hold (21 below 0), 0 below 0 of setup, 28 pins over the slew limit
    eco_timing: 5_route shift fast: 753 endpoints below 10 ps of hold (21 below 0), 0 below 0 of setup, 28 pins over the slew limit
    eco_timing: 5_route func slow: 0 endpoints below 10 ps of hold (0 below 0), 12 below 0 of setup, 42 pins over the slew limit
    eco_timing: 5_route shift slow: 0 endpoints below 10 ps of hold (0 below 0), 0 below 0 of setup, 42 pins over the slew limit

The worst setup miss is -4.4 ps (``u_window.g_key[23].sequence_q[7]``) where the run of 33c16b0 had -45.1 ps on 352 endpoints at sign-off, and the worst hold miss -11.7 ps (a scan input in the window) where it had -37.9 ps. The 60 ps margin at global route thus covered most of what detailed routing took. Among the slew misses is a clock net of the pack's gated clock, 543.95 ps at the input of ``clkbuf_leaf_105_u_pack.pack_clk`` (func, fast), which the stage resizes.

ECO round
---------

The round (``make eco``, inside the same target) took 4,082 s. It added 21 delay cells, one on each hold endpoint below 0 ps at FF (the worst -11.7 ps), 14 of them ahead of SRAM write-data pins, and resized 6 cells: the pack's gated-clock buffer ``clkbuf_3_0_0_u_pack.pack_clk`` to BUFx16f for the 543.95 ps slew, two data buffers for slew and three cells on setup paths of -4.4 to -1.6 ps. It left three misses with no stronger cell (two slew pins of 377.8 and 367.8 ps at SS and a setup path of -2.2 ps). Its first route stopped with DRT-1231 on a net that it had not touched, whose wires it then took away as well; the second routed 62 nets:

::

    eco: 27 cells, 62 nets routed again, markers 47 before and 0 after, 0 of them on nets routed again
    eco_timing: 5_4_eco func fast: 685 endpoints below 10 ps of hold (0 below 0), 0 below 0 of setup, 27 pins over the slew limit
    eco_timing: 5_4_eco shift fast: 719 endpoints below 10 ps of hold (0 below 0), 0 below 0 of setup, 27 pins over the slew limit
    eco_timing: 5_4_eco func slow: 0 endpoints below 10 ps of hold (0 below 0), 6 below 0 of setup, 37 pins over the slew limit
    eco_timing: 5_4_eco shift slow: 0 endpoints below 10 ps of hold (0 below 0), 0 below 0 of setup, 37 pins over the slew limit

So the routed base revision has no router marker for the first time at the end of the flow, and the crossbar corner's 47 markers were cleared by the round's route, as in the run of 33c16b0. The round's setup and slew counts are the flow's own, on its extraction; sign-off's figures follow.

Own scripts on the final database
---------------------------------

::

    clk      slow    10576     20   548.7 ps 350 ps   209.7 ps  80 ps  MISS
      earliest u_pack.pack_scatter[528]$_SDFF_PP0_/CLK 339.0 ps, latest u_pack.pack_scatter[141]$_SDFF_PP0_/CLK 548.7 ps
    axi_clk  slow       55      0   378.6 ps 420 ps     3.7 ps  80 ps  ok
    clk      fast    10576     20   439.4 ps 350 ps   212.0 ps  80 ps  MISS
    axi_clk  fast       55      0   228.1 ps 420 ps     3.7 ps  80 ps  ok
    SLVT share of cells                9.47 % (limit 32 %, 7845 cells)  ok
    hold buffer share of cell area     5.49 % (limit 10 %, 8388 buffers, 611.5 um2)  ok
    check_floorplan: 0 misses
    BENCH_INTERNAL PASS
    SCAN_FLUSH PASS: 16 chains flushed over 832 shift cycles
    RESET_XCHECK PASS: control outputs known in the 50 cycles after release

The final database has 82,840 cells and 11,132.4 um2 of cell area. The clock tree is worse than in the run of 33c16b0 (432.7 ps and 124.8 ps at SS). Its latest sinks hang on the pack's gated clock: the tree builder put ``clkbuf_3_0_0_u_pack.pack_clk`` at (144.1, 67.8) um, inside the second pin channel, and it drives 15 leaf buffers between x = 58.9 and 77.5 um, west of the field, across the SRAMs (read from the final database). Sign-off's slew misses below are the inputs of those leaf buffers.

Sign-off
--------

``signoff run --record`` on the final database, in the same target:

::

    PASS  lvs          7 of 7 items passed, 277 s
    FAIL  electrical   7 of 13 items passed, 518 s
            fail slew/func/SS: 37 pins over; worst clkbuf_leaf_105_u_pack.pack_clk/A 0.5761 ns (at most 0.32), clkbuf_leaf_103_u_pack.pack_clk/A 0.5754 ns (at most 0.32)
            fail slew/func/FF: 27 pins over; worst clkbuf_leaf_105_u_pack.pack_clk/A 0.6071 ns (at most 0.32), clkbuf_leaf_103_u_pack.pack_clk/A 0.6063 ns (at most 0.32)
    OPEN  slack        41 of 42 items passed, 519 s
            fail setup/func/SS: -0.005684 ns (at least 0), u_ingress.head_row_q[3]$_DFFE_PP_/QN to u_window.g_key[23].coverage_q[10]$_DFF_P_/D; 6 of 22194 endpoints miss, by 0.01451 ns in all
    FAIL  routing      6 of 7 items passed, 1222 s
            fail pending/*: nothing fails under the pending row qfm:routing: remove the row
    OPEN  clocks       11 of 13 items passed, 1388 s
            fail slew/func/TT: 75.12 ps (at most 60), u_ingress.queue_row_q[0][182]$_DFFE_PP_/CLK; 18 of 10612 pins over

Routing is clean: the check failed only because the pending row no longer covered a failure, and the row is removed. Hold passes in every mode and corner (worst +0.13 ps, the figure that sign-off recorded). Setup misses by 5.7 ps on 6 endpoints, against -45.1 ps on 352 before the ECO round of 33c16b0 and -34.9 ps on 169 after it. The electrical check fails on the pack's clock net above, which the pending rows did not cover since the run of cbd85dd had met slew; it now has its row. Clock slew at TT misses on 18 pins (162 in the run of 33c16b0).

The verdict, recorded in runs/signoff.csv:

::

    PASS  ir           2 of 2 items passed, 1447 s
    PASS  drc          3 of 3 items passed, 1530 s
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1646 s
    SIGNOFF FAIL qfm (not signed off): 23 passed; failed: routing, electrical; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

IR drop is 1.77% on VDD and 1.65% on VSS (static, estimate), power 102.6 mW (estimate), DRC 0 in the windows drawn. Wire length at sign-off is 822,667 um.
