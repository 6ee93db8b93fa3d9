Full pass of the base revision
==============================

The base revision went from synthesis to GDS in build/base with 8 threads up to placement and 10 from the clock tree on, on the RTL of commit a1abbee (the frozen RTL with the unpack head fix). The flow is that of commit 084ec43, with the channel-mouth blockages of the first pass's trials. The stage stamps of synthesis to the clock tree were written again after commit 84909ea, which takes design.json out of the synthesis hash, because the file changed only in its bench run list.

Synthesis and placement
-----------------------

Synthesis gave 71,534 cells (63,456 logic cells, 8,076 buffers) and 9,776 flip-flops to be swapped for scan flip-flops. The placement took 531 s, placed at 38.5% by the plan's utilization, and gave setup WNS -6.9 ps (TNS -90 ps) at SS with ideal clocks. The worst path runs from ``u_ingress.head_row_q[7]`` to ``u_window.g_key[25].position_q[16]``. The mouth trial of the first pass, on the frozen RTL, had placed at +45.6 ps; the unpack change moves every cell, and no other setting changed.

Clock tree
----------

The tree stage took 343 s. Its hold repair found 11,838 endpoints, inserted 5,771 hold buffers and stopped with RSZ-0064 after 140 s, with the worst endpoint at ``u_ctrl.bvalid_q/SI`` (-107.1 ps at FF) for its last 10,800 iterations. A session with the fast corner alone shows that endpoint at +15.6 ps: the miss exists only in the two-corner session, where ``axi_clk`` takes the slow latency up to its divider at FF too. The real worst misses at FF were the data inputs of the first FIFO SRAM (``u_ingress.u_fifo_ram_0``, -55.6 ps), whose view asks 50 ps of hold, with 797 ps of setup slack at SS.

::

    corner    setup wns      setup tns     hold wns       hold tns
    slow         0.8 ps         0.0 ps     -27.5 ps     -2078.7 ps
    fast       175.4 ps         0.0 ps    -106.5 ps    -14597.6 ps

``make clock-report CLOCK_STAGE=4_cts`` (placement parasitics, clock wires on M5, one corner a session):

::

    clock    corner  sinks  srams  insertion  limit       skew  limit
    clk      slow     9747     20   387.3 ps 350 ps   101.5 ps  80 ps  MISS
    axi_clk  slow       55      0   354.6 ps 420 ps     4.1 ps  80 ps  ok
    clk      fast     9747     20   265.9 ps 350 ps    73.9 ps  80 ps  ok
    axi_clk  fast       55      0   212.1 ps 420 ps     3.5 ps  80 ps  ok

``make cell-mix CLOCK_STAGE=4_cts``: 78,691 cells, SLVT 8.77% (limit 32%), hold buffers 3.93% of cell area (limit 10%).

Global route
------------

Global routing ended with no overflow (all layers 31.36%, M4 40.88%). Before repair on the global routes setup WNS was -282.0 ps at SS with TNS -395.6 ns, against +0.8 ps after the tree. Most of the loss is in the clock tree, whose global routes on M4 to M7 are slower than the M5 estimate it was built with. The worst path starts at ``u_pack.g_position[9].group_select_q[3]``, clocked at 408 ps from the free register tree, and ends at ``u_pack.pack_scatter[68]``, clocked at 354 ps from the pack gate's branch. Paths from ``u_clock_gen.ctl_rst_core_n`` (450 ps) to the window tags (337 ps) lose 113 ps the same way. The first stage repeater from the clock pin (``clkbuf_regs_0_clk``) alone takes 112 ps.

The repair covered the worst fifth of the 3,838 violating endpoints, as the flow sets it, in 1,371 s.

The stage's hold repair, capped at 2,500 iterations by commit 30e9953, did not stop there. At its 3,100th iteration it had not moved the worst FIFO SRAM data pin (-64.9 ps at FF) since its 250th, and TNS had stopped at -12.4 ns, so the run was stopped. Commit 084ec43 replaces that repair with delay chains on the SRAM inputs short of hold (``flow/sram_hold.tcl``), and global routing was run again from the tree.

The second global route (commit 084ec43) took 4,475 s. Routing and the setup repair repeated the first run exactly (the same 3,838 violating endpoints, 1,381 s). The delay chains then put 3,442 BUFx2 on 541 SRAM inputs, but each insertion re-routed its nets globally, because the parasitics came from the global routes at that point, so the chains took about 40 minutes. Estimating them from placement for the insertions would avoid that. The stage ended with no overflow (all layers 31.36%) and, in the flow's session with both corners loaded:

::

    corner    setup wns      setup tns     hold wns       hold tns
    slow       -21.2 ps      -603.1 ps    -113.4 ps     -3230.9 ps
    fast       137.1 ps         0.0 ps     -85.2 ps    -16698.9 ps

With no general hold repair at this stage, the hold misses of the global routes stay. The worst at SS is the control reset's crossing from ``u_clock_gen.u_ctl_reset_sync.u_stage1`` (``axi_clk``) to ``u_clock_gen.ctl_rst_core_n`` (``clk``, a late leaf, -113.4 ps), then window sequence registers between gated branches (-61.2 ps). At FF the worst are ``u_ctrl.bvalid_q/SI`` (-64.0 ps) and the counter read-back into ``u_ctrl.axi_rdata`` (-28.2 ps), both into ``axi_clk`` registers, where the two-corner session is pessimistic.
