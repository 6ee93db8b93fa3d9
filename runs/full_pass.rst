Full pass of the base revision
==============================

The base revision went from synthesis to GDS in build/base with 8 threads up to placement, 10 for the clock tree and global route and 14 for detailed routing and the final stage, on the RTL of commit a1abbee (the frozen RTL with the unpack head fix). The flow is that of commit 084ec43, with the channel-mouth blockages of the first pass's trials. The stage stamps of synthesis to the clock tree were written again after commit 84909ea, which takes design.json out of the synthesis hash, because the file changed only in its bench run list.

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

Detailed route
--------------

Detailed routing ran with 14 threads from the second global route, with the router capped at its fifteenth optimization pass (passes 0 to 15), and took 9,384 s with fill. Pass times and the router's marker counts:

=====  ========  ==========
Pass   Markers   Pass time
=====  ========  ==========
0      54,027    12.0 min
1      20,229    13.7 min
2      19,132    12.3 min
3      3,894     8.3 min
4      2,197     5.6 min
5      1,311     4.3 min
6      1,105     3.0 min
7      970       4.2 min
8      805       4.7 min
9      723       6.8 min
10     403       7.0 min
11     346       not read
12     285       not read
13     277       not read
14     268       about 12 min
15     243       about 14 min
=====  ========  ==========

The first three passes used about 30 GB. After pass 5 the router's report (5_route_drc.rpt-5.rpt) places 884 of the 1,311 markers in the 10 um squares at (70, 80) and (70, 90) um, the northwest corner of the scatter SRAM field, which the first pass's trials had found unchanged by the channel-mouth blockages, and 117 at (110, 90). They are end-of-line keep-out (602), short (347), end-of-line spacing (136) and metal spacing (126) markers. Those squares hold 339 to 426 cells each in the globally routed database, none of them SRAM delay chains, against about 260 in the mouth square at (90, 90) that the blockages had emptied.

The router's antenna check found no violation. The final stage (fill, final report with extraction, GDS) took 253 s.

Final database
--------------

``make clock-report CLOCK_STAGE=6_final`` reads the final report's SPEF, one corner a session:

::

    clock    corner  sinks  srams  insertion  limit       skew  limit
    clk      slow     9747     20   473.5 ps 350 ps   133.9 ps  80 ps  MISS
      earliest u_unpack.frag_data[55]$_DFF_P_/CLK 339.6 ps, latest u_window.g_key[6].coverage_q[6]$_DFF_P_/CLK 473.5 ps
    axi_clk  slow       55      0   337.1 ps 420 ps     4.9 ps  80 ps  ok
    clk      fast     9747     20   350.2 ps 350 ps   116.5 ps  80 ps  MISS
    axi_clk  fast       55      0   197.9 ps 420 ps     4.3 ps  80 ps  ok

The routed tree is 86 ps slower at SS than its estimate after the tree stage (387.3 ps), as global routing had shown. ``make cell-mix CLOCK_STAGE=6_final``: 82,410 cells, SLVT 8.90%, hold buffers 3.82% of cell area (5,771 buffers; the 3,442 SRAM delay chains are counted as ordinary buffers). ``scripts/scan_flush.sh`` on the final netlist flushed all 16 chains over 777 shift cycles with no error, and ``make xcheck`` passed. ``make views`` wrote both timing models and the abstract.

Sign-off
--------

The whole run (``signoff run signoff/qfm.toml -j 12 --record``) took about 20 minutes. Its first run, with the pending list as it stood before the pass, ended SIGNOFF FAIL only because 16 rows of that list named checks that now pass (gatesim, equiv, rtl, structure, crossings, placement, macros, grid, antenna, power, corners, parasitics, sdc, constrained, exceptions, record). The open items:

===========  ==============================================================================================
Check        Result
===========  ==============================================================================================
routing      243 markers, 225 of them at the northwest corner of the scatter field (60 to 80, 80 to 95 um)
drc          1 V5 spacing marker at (67.00, 87.63) um, on the 77 of 384 windows that the deck ran
lvs          29 shorts, at the routing markers
slack        setup -128.9 ps at SS, 1,846 of 20,535 endpoints, 44.1 ns in all
             hold -60.8 ps (SS), -70.4 ps (TT), -97.3 ps (FF, 1,295 endpoints, 18.0 ns)
clocks       port registers 60.8 ps from the mean at SS (limit 50), clock slew 147 ps at TT on 60 pins
electrical   slew over 320 ps on 445 pins at SS
ir           VDD 3.10% (limit 3%) at ``clock_feed_5``
===========  ==============================================================================================

Power at SS from the workload's activity was 102.5 mW, an estimate since the SRAM views are typical only. The worst setup path runs from ``u_window.count_q[1][15]`` to ``u_pack.pack_slots[475]``. The worst hold path at SS and TT runs between window sequence registers on two gated branches, and at FF from the control reset synchronizer (``axi_clk``) to ``u_clock_gen.ctl_rst_core_n``. The second run, with the pending list rewritten to these items and the same results, ended SIGNOFF OPEN (21 checks pass, the seven above open, antenna not applicable since the kit has no antenna rules) and is recorded in runs/signoff.csv. The project's own scripts were run beside it on the same database rather than through ``make signoff``, and the build was the incremental one of this record, not a clean checkout.

Causes and next steps
---------------------

Setup and hold both come mostly from the clock tree. Its routed insertion delay is 124 ps over the limit at SS and its skew 54 ps over, with the free register tree late and the gated branches early, so paths from free-tree registers into gated ones lose setup and paths the other way lose hold. The tree is estimated with M5 wires while it is built and then routed on M4 to M7, so each stage comes out slower than planned. Hold was repaired only at the tree stage in this pass, and the repair after global routing, which ran unbounded in the first attempt, was replaced by the SRAM delay chains alone. The router's markers sit in the one hot spot that the first pass had already shown and that the mouth blockages did not reach.

For the next pass: build the tree with the routed layers' RC, feed the gated branches later or the free tree earlier, repair hold on the routed database in the ECO round (a draft inserts delay chains ahead of every endpoint short of hold with 100 ps of setup kept), estimate parasitics from placement while the SRAM chains go in, keep logic out of the scatter field's northwest corner as was done at the mouths, and repair more than the worst fifth of setup endpoints at global route.

Not run
-------

The ECO round on the routed database, the final drop's clock tree and routing, and the pin comparison at the final stage. The ECO script was written and its endpoint search tried on the tree database, where it found 1,703 endpoints short of hold, but it was not run on the routed one.
