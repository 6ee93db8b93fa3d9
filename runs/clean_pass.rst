Clean-checkout pass of the base revision
========================================

One ``make signoff NUM_CORES=12`` on a fresh clone of commit e047cc1 (frozen RTL of a1abbee, flow of e047cc1), with an empty build folder, from 2026-12-21 18:40 UTC. It ran every flow stage from synthesis to GDS, the four-state reset simulation, the own scripts on the final database (clock report, cell mix, floorplan check, scan flush) and the whole ``signoff run signoff/qfm.toml -j 12 --record``. All stages ran with 12 threads.

Stage times
-----------

Synthesis 227 s, floorplan 57 s, placement 486 s, tree 344 s, global route 2,043 s. The detailed route was still running when this record was written.

Synthesis to global route
-------------------------

Synthesis, placement and the tree stage gave the same figures as the incremental pass of runs/full_pass.rst, which ran them with 8 and 10 threads: 71,534 cells, placement setup -6.9 ps (TNS -90 ps) at SS with ideal clocks, and after the tree setup +0.8 ps at SS, hold -27.5 ps at SS and -106.5 ps at FF in the two-corner session. Before repair on the global routes the figures were again those of that pass (setup -282.0 ps, TNS -395.6 ns at SS).

The SRAM delay chains (3,442 BUFx2 on 541 inputs) now go in on placement estimates inside the incremental global route, and the stage took 2,043 s instead of 4,475 s. After them, in the flow's two-corner session:

::

    corner    setup wns      setup tns     hold wns       hold tns
    slow       -68.3 ps    -22744.7 ps    -113.4 ps     -3277.9 ps
    fast       137.1 ps         0.0 ps     -85.2 ps    -16539.8 ps

Setup at the end of the stage is 47 ps worse than the -21.2 ps of the incremental pass, where the chains went in on global-route parasitics. The setup repair's last row gave +0.03 ps at ``u_window.g_key[19].tag_q[7]``, and the same endpoint (from ``u_ingress.head_row_q[4]``) is the worst at -68.3 ps after the chains, their legalization and the incremental route, so that step cost the path 68 ps. Which part of it (the 3,442 buffers legalized at the SRAM pins, 1,907 of them within 30 um of the west edge, beside the FIFO column and the ingress logic, or the re-routing) was not measured.

Detailed route, final stage and sign-off
----------------------------------------

Not ended when this record was written.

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
--------------------------------------------------------------------------

A session for each of func and shift at SS and FF, with the extraction read back and the mode's constraints read after it with the tree counted as built, lists every endpoint short of hold. On the previous pass's ``6_final.odb`` at FF in func it found 1,873 endpoints below +5 ps, and its worst three (``u_clock_gen.ctl_rst_core_n`` -97.3 ps, ``u_window.g_key[6].sequence_q[4]/SI`` -73.5 ps, ``u_unpack.outstanding_q[33]/SI`` -43.3 ps) equal the whole sign-off run's figures, with the session's own extraction or with sign-off's SPEF. On ``5_3_fillcell.odb`` of the same pass, before the final stage, the same session read the extraction with 1,001 warnings (STA-1652, pins of the ``clock_feed`` nets not found) and gave -129.0 ps on ``u_unpack.outstanding_q[33]/SI``, so a hold ECO must be measured on the final database; the cause of the warnings was not found.

An ECO round that inserts BUFx2 chains at those pins, legalizes them with every other cell locked and routes the changed nets was tried once, from a list made with the flow's constraints (7,024 buffers on 2,153 pins). Its detailed route needed 30 GB with 3 threads and stopped after 14 minutes with DRT-1231 on a pin with a chain (``u_window.g_key[12].tag_q[5]/SE``). The round is not in the flow.
