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
