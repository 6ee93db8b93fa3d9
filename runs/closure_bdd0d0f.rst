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

Not finished when this record was written.
