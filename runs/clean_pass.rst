Clean-checkout pass of the base revision
========================================

One ``make signoff NUM_CORES=12`` on a fresh clone of commit e047cc1 (frozen RTL of a1abbee, flow of e047cc1), with an empty build folder, started on 2026-12-21 at 18:40 UTC. The target runs every flow stage from synthesis to GDS, the four-state reset simulation, the own scripts on the final database (clock report, cell mix, floorplan check, scan flush) and the whole ``signoff run signoff/qfm.toml -j 12 --record``. The stages to the route ran with 12 threads. The run finished detailed routing and was stopped in the final stage at the end of the working window; the same target, restarted in the same clone with 3 threads, ran the final stage, the own scripts and sign-off to the verdict SIGNOFF OPEN (below).

Stage times
-----------

Synthesis 227 s, floorplan 57 s, placement 486 s, tree 344 s, global route 2,043 s, detailed route and fill 16,396 s (12 threads); final stage 381 s and sign-off 2,525 s (3 threads, after the restart).

Synthesis to global route
-------------------------

Synthesis, placement and the tree stage gave the same figures as the incremental pass of runs/full_pass.rst, which ran them with 8 and 10 threads: 71,534 cells, placement setup -6.9 ps (TNS -90 ps) at SS with ideal clocks, and after the tree setup +0.8 ps at SS, hold -27.5 ps at SS and -106.5 ps at FF in the two-corner session. Before repair on the global routes the figures were again those of that pass (setup -282.0 ps, TNS -395.6 ns at SS).

The SRAM delay chains (3,442 BUFx2 on 541 inputs) now go in on placement estimates inside the incremental global route, and the stage took 2,043 s instead of 4,475 s. After them, in the flow's two-corner session:

::

    corner    setup wns      setup tns     hold wns       hold tns
    slow       -68.3 ps    -22744.7 ps    -113.4 ps     -3277.9 ps
    fast       137.1 ps         0.0 ps     -85.2 ps    -16539.8 ps

Setup at the end of the stage is 47 ps worse than the -21.2 ps of the incremental pass, where the chains went in on global-route parasitics. The setup repair's last row gave +0.03 ps at ``u_window.g_key[19].tag_q[7]``, and the same endpoint (from ``u_ingress.head_row_q[4]``) is the worst at -68.3 ps after the chains, their legalization and the incremental route, so that step cost the path 68 ps. Which part of it (the 3,442 buffers legalized at the SRAM pins, 1,907 of them within 30 um of the west edge, beside the FIFO column and the ingress logic, or the re-routing) was not measured.

Detailed route
--------------

The router ran with 12 threads and the cap of 15 passes that commit e047cc1 sets. Pass times and marker counts from its log:

=====  ========  ==========
Pass   Markers   Pass time
=====  ========  ==========
0      54,974    15.8 min
1      21,520    18.8 min
2      19,839    16.1 min
3      4,804     14.1 min
4      2,561     10.8 min
5      1,967     9.6 min
6      1,821     7.8 min
7      1,662     7.1 min
8      1,569     8.9 min
9      1,334     10.7 min
10     1,049     12.9 min
11     898       16.7 min
12     798       20.0 min
13     789       28.2 min
14     789       33.3 min
15     752       38.3 min
=====  ========  ==========

After pass 10, 986 of the 1,049 markers (the router's report ``5_route_drc.rpt-10.rpt``) lay in the square from 60 to 80 um and 80 to 100 um, the northwest corner of the scatter SRAM field, as in the incremental pass. The passes converge more slowly than in that pass (403 markers after pass 10 there, 1,049 here), from a global route whose SRAM chains were inserted the new way.

The stage ended after 16,396 s (4 h 33 min of detailed routing, fill included) with 752 markers, 703 of them in the square from 60 to 80 um and 80 to 100 um; the router's antenna check found no violation. Commit 99fe9de caps the router at pass 10, which in this run would have ended the stage 136 minutes earlier (passes 11 to 15), at 1,049 markers instead of 752.

Final stage, own scripts and sign-off
-------------------------------------

The working window ended at 00:07 UTC while the final stage ran, and the stop ended the run. On 2026-12-22 at 00:34 UTC ``make signoff NUM_CORES=3`` was started again in the same clone, on the same commit and build folder: every stage up to the route found its inputs unchanged and kept its results, and the target ran the final stage (381 s), the four-state reset simulation, the own scripts and ``signoff run signoff/qfm.toml -j 3 --record`` (2,525 s), ending at 01:30 UTC. Apart from that restart, this is a whole run from a clean checkout to GDS and a sign-off verdict. Its figures:

::

    clock report, SS   clk 9,747 sinks (20 SRAM pins)  insertion 475.7 ps (limit 350)  skew 135.7 ps (limit 80)  MISS
                       axi_clk 55 sinks                 insertion 339.0 ps (limit 420)  skew   5.1 ps                 ok
    clock report, FF   clk                              insertion 352.9 ps              skew 118.6 ps                  MISS
                       axi_clk                          insertion 199.4 ps              skew   4.5 ps                  ok
    cell mix           82,410 cells, 11,001.5 um2; SLVT 8.90% (limit 32); hold buffers 3.82% of cell area (limit 10)
    floorplan check    0 misses (utilization at placement 38.5%)
    scan flush         16 of 16 chains on 6_final.odb
    reset simulation   control outputs known in the 50 cycles after release

``make signoff`` ran the clock report and the cell mix in one make call, so the clock report's miss stopped it before the cell mix; the cell mix above was run by hand with ``make cell-mix CLOCK_STAGE=6_final`` in the same clone afterwards, and commit 3cb27d3 gives each script a make call of its own.

The sign-off verdict was SIGNOFF OPEN: 20 checks pass, seven are open under the rows of signoff/pending (routing, ir, drc, lvs, slack, clocks, electrical), none failed. Lock was not applicable there (the clone has no locked limits beside it to compare); ``signoff run signoff/qfm.toml --only lock`` in the project's own checkout passed. Excerpt:

::

    routing     752 markers: Lef58EolKeepOut 348, Short 185, Lef58SpacingEndOfLine 95, Metal Spacing 78,
                Lef58CutSpacingTable 38, Cut Short 8; 461 of them in the 10 um square at 70, 80 um
    lvs         34 shorts (VDD to _020369_ among them), at the routing markers
    drc         M5.S.2 twice at (80.17, 90.73) um, on the 77 windows that the deck ran
    ir          VDD 3.09% (limit 3), 21.6 mV at clock_feed_5 (122.4, 86.1) um
    slack       setup func SS -161.7 ps, u_pack.g_position[15].group_select_q[2] to u_pack.pack_slots[475],
                2,599 of 20,535 endpoints; setup TT and FF met
                hold func SS -64.3 ps (203 endpoints), TT -73.6 ps (599), FF -99.5 ps (1,418),
                u_clock_gen.u_ctl_reset_sync.u_stage1 to ctl_rst_core_n at FF, window key sequence SI pins otherwise;
                shift SS -64.3, TT -73.6, FF -76.7 ps
    clocks      port skew at SS 63.3 ps (limit 50, 290 of 897 port registers), clock slew at TT 152.6 ps on 66 pins
    electrical  data slew over 320 ps on 491 pins at SS (worst 430.6 ps), 159 at TT and FF

The markers, shorts and the DRC marker sit in one place: the pack crossbar's multiplexers (AO32x1 and AO221x1, 123 and 43 of the cells between 65 and 75 um and 83 and 92 um) are placed at the northwest corner of the scatter SRAM field, at a cell density of 43 to 55% in 5 um bins, and their select nets each reach 20 or more of them (``net16054``, ``net15929``); the nets with most markers are these select and data nets. That placement, read on the final database, is the cause as far as it was looked at; no change to it was tried.

Clock gates balanced on the global routes (commit c89b8ae)
----------------------------------------------------------

The pass's worst setup and hold paths run between the free register tree and the gated branches, and the tree stage balances the gates on placement estimates. A trial session on the tree database, with a global route of its own (other settings than the stage's, so that its figures differ from the stage's), listed the mean late arrival at SS of each branch on the global routes: the free tree (3,795 registers) 407.9 ps, the gate branches 336 to 393 ps (the ingress ports 336 and 338 ps, the window keys 359 to 393 ps, the pack branch 367 ps). Moving the gates again on these arrivals (``flow/clock_balance.tcl`` with the global routes' parasitics) overshot in the first round, where feed buffers were added (the ingress port 1 and fragment branches then arrived at 474 ps), and the second round brought the branches to 370 to 415 ps around a free tree at 397 ps. A third round moved the whole tree earlier (free tree mean 348 ps, latest register 393.5 ps against 455.1 ps before).

Commit c89b8ae runs three rounds in the global-route stage. ``make grt NUM_CORES=3`` on the same tree database (the tree stage gives the same figures as in the pass above) gave, in the flow's two-corner session:

::

    before the rounds      setup -282.0 ps (TNS -395.6 ns)   hold SS -106.7 ps   hold FF -94.8 ps
    after the rounds       setup -242.0 ps (TNS -299.4 ns)   hold SS  -81.4 ps   hold FF -100.8 ps
    end of stage           setup  -30.2 ps (TNS   -2.2 ns)   hold SS  -81.4 ps   hold FF -100.8 ps
    end of stage, e047cc1  setup  -68.3 ps (TNS  -22.7 ns)   hold SS -113.4 ps   hold FF  -85.2 ps

The stage took 3,172 s with 3 threads. Setup at the end of the stage is 38 ps better and TNS a tenth, hold at SS 32 ps better and at FF 16 ps worse (in the two-corner session, where ``axi_clk`` endpoints at FF carry the slow latency up to the divider). The change has not been taken through detailed routing or sign-off.

Hold on the routed database, measured one mode and corner a session (trial)
---------------------------------------------------------------------------

A session for each of func and shift at SS and FF, with the extraction read back and the mode's constraints read after it with the tree counted as built, lists every endpoint short of hold. On the previous pass's ``6_final.odb`` at FF in func it found 1,873 endpoints below +5 ps, and its worst three (``u_clock_gen.ctl_rst_core_n`` -97.3 ps, ``u_window.g_key[6].sequence_q[4]/SI`` -73.5 ps, ``u_unpack.outstanding_q[33]/SI`` -43.3 ps) equal the whole sign-off run's figures, with the session's own extraction or with sign-off's SPEF. On ``5_3_fillcell.odb`` of the same pass, before the final stage, the same session read the extraction with 1,001 warnings (STA-1652, pins of the ``clock_feed`` nets not found) and gave -129.0 ps on ``u_unpack.outstanding_q[33]/SI``, so a hold ECO must be measured on the final database. The warnings came from the clock feed nets, which carried their buffers' names (``clock_feed_4`` was both a net and a buffer in ``5_3_fillcell.odb``; in ``6_final.odb`` the net had another name). Commit 9842410 names the nets apart; the tree stage rerun with it gave the same figures and no net named as an instance.

An ECO round that inserts BUFx2 chains at those pins, legalizes them with every other cell locked and routes the changed nets was tried once, from a list made with the flow's constraints (7,024 buffers on 2,153 pins). Its detailed route needed 30 GB with 3 threads and stopped after 14 minutes with DRT-1231 on a pin with a chain (``u_window.g_key[12].tag_q[5]/SE``). The round is not in the flow.

Next steps
----------

- Run ``make signoff`` again from a clean checkout, now with the gate balance at global route (c89b8ae) and the router capped at pass 10 (99fe9de). From this pass's stage times, with 12 threads: about 15 minutes to the tree, 55 minutes of global route (its repairs run mostly on one thread), 135 minutes of detailed route, and 30 minutes for the final stage, the own scripts and sign-off: about four hours.
- Find what the new SRAM chain insertion costs setup at global route (68 ps on the worst path), for instance by placing each chain along its net rather than all at the SRAM pin.
- Keep logic out of the scatter field's northwest corner, where the router leaves nearly all of its markers, as the channel mouths already are.
- Hold ECO on the final database: measure there (the sessions above equal sign-off), retry the detailed route on DRT-1231, and run it alone, since its router needed 30 GB.
