Both revisions after the window, counter and reset repairs
==========================================================

Commit f522282 changes the RTL of both revisions (a fire waits one cycle for a close that its snapshot does not show, ``WARPS_ISSUED`` at a ``COUNTER_CLEAR``, registered gates on every handshake output), the constraints (reset comments, a false path from ``clk`` to the AXI outputs for ``ctl_started_q``), the views (source latency on ``clk`` only), the tree stage (a feed chain's first buffer half a stage from its driver) and the ECO stage (a second round). Both revisions were started from fresh clones of commit 0d96f0b, whose RTL, constraints and flow are those of f522282, in empty build folders: ``make signoff-rev REV=base NUM_CORES=8`` and ``make grt REV=final NUM_CORES=6``, side by side. The test and document commits up to f522282 were pulled into the base clone before its sign-off step, since no stage reads them.

Base revision
-------------

==========================  ==============================  ==============================
Stage                       Run of e028047                  This run
==========================  ==============================  ==============================
synthesis                   69,959 cells                    69,673 cells, 9,004.0 um2 (9,778.1 um2 with scan flip-flops), 229 s
placement, setup at SS      +21.6 ps                        +7.0 ps, 713 s
tree stage, setup at SS     not kept                        +53.9 ps, hold -60.9 ps (SS), -114.2 ps (FF), 713 s
global route, setup at SS   +23.0 ps                        +13.2 ps, no overflow, 3,661 s
global route, hold          +19.0 ps (SS), -51.2 ps (FF)    -36.0 ps (SS), -146.8 ps (FF), one endpoint each
route stage                 0 markers at pass 16            0 markers, 5,286 s at 8 threads
routed setup at SS          -49.3 ps, 253 endpoints         -75.6 ps, 339 endpoints, TNS -2.43 ns
routed hold                 -25.2 ps (FF)                   -34.1 ps (SS, 1 endpoint), -18.5 ps (FF, 8)
routed slew pins            17 (SS)                         33 (SS), 19 (FF)
after the first ECO round    -29.6 ps (94), hold -0.7 ps     setup -39.5 ps (223 endpoints, TNS -1.61 ns), hold +0.3 ps (FF), +16.8 ps (SS), no slew pin, 804 markers
==========================  ==============================  ==============================

The worst placed path is still the merge loop from the ingress head row into an entry's sequence number (``u_ingress.head_valid`` to ``u_window.g_key[10].sequence_q[10]``, +7.0 ps). The new fire condition does not show among the worst paths: the selector's paths into the crossed entries keep +181.6 ps and the window loop's worst path +145.9 ps. Placement has 14.6 ps less slack than in the run of e028047, and routing then took 88.8 ps from global route's +13.2 ps, against 72 ps in that run, so setup misses on more endpoints than before.

Global route's hold repair inserted 2,186 hold buffers and stopped at one scan input, ``u_ctrl.write_ready_q/SI``, at -146.8 ps at FF. That figure comes from the flow's session with both corners loaded, which gives ``axi_clk`` the slow corner's latency up to its divider at the fast corner as well. The ECO stage's sessions, one corner each, time the same input at -18.5 ps at FF and -34.1 ps at SS on the routed database. It is a shift path from a ``clk`` register into an ``axi_clk`` register, whose clock arrives later through the divider.

The first ECO round (``make signoff-rev`` went on to it by itself) gave 8 endpoints a delay cell each, the scan input above among them (an ``HB4xp67`` for 44 ps at SS), put a repeater on 8 nets over the slew limit and resized 22 cells, 38 cells in all, and routed 104 nets again. Its timing sessions after the round read setup -39.5 ps at SS on 223 endpoints, hold met in both modes and corners, and no pin over the slew limit. The router, however, ended its 8 passes at 804 markers, all on nets that the round routed again (383 shorts, 277 end-of-line keep-outs, then spacing), after its first attempt had stopped with DRT-1231 on ``u_select.g_cross_group[5].group_select_q[1]/SE`` and that pin's net had lost its wires too. The count stood at 804 from the fourth pass on, and the markers are spread over many nets, with no cluster. ``eco_record.tcl`` failed the stage on them, as it must, so ``make signoff-rev`` stopped before the second round, the final stage and the sign-off.

The stage was run again on the same route with ``make eco NUM_CORES=14 ECO_ROUTE_ITERATIONS=20``. It chose the same 38 cells, stopped at the same DRT-1231, and its router stood at 804 markers from the fourth pass to the twentieth, so more passes do not clear them.

::

  eco: 38 cells, 104 nets routed again, markers 0 before and 804 after, 804 of them on nets routed again
  eco_record: FAIL the router left 804 markers on nets that the ECO routed again

Final drop
----------

==========================  ==============================  ==============================
Stage                       Run of 3e92474 and cb65f51      This run
==========================  ==============================  ==============================
synthesis                   88,247 cells                    87,426 cells, 11,361.8 um2 (12,317.1 um2 with scan flip-flops), 310 s
placement, setup at SS      -40.6 ps (port path)            +6.0 ps, 1,098 s
tree stage, setup at SS     not kept                        -53.7 ps, hold -31.8 ps (SS), -133.5 ps (FF), 1,676 s
global route, setup at SS   -0.8 ps                         -82.6 ps, TNS -2.41 ns, no overflow, 8,903 s at 6 threads
global route, hold          +11.7 ps (SS), -81.2 ps (FF)    -35.1 ps (SS), -130.6 ps (FF), 296 hold buffers
==========================  ==============================  ==============================

The final drop places with +6.0 ps, its first placement without a miss (the worst path runs from the ingress head row into a window tag). After the tree the worst setup paths start at ports and end at clock gate enables: ``frag_ready`` into ``u_unpack.u_skid_gate`` (-53.7 ps after the tree, -82.6 ps after global route) and ``scan_en`` into the window's key gates (-70.7 ps). ``scan_en`` is left free in the flow, so that shift paths get hold repair, and sign-off holds it at 0 in mode func, so the second kind is a miss of the flow's constraints only. The first is a functional path of the output merger's ready into the clock gate of the unpack's skid buffer, which the flow's repair did not close. On global-route parasitics the worst slack was -156.2 ps before the balance rounds, -124.7 ps after them and -82.6 ps after the repairs (build/final/reports/grt_timing*.txt). The final drop was not routed in this run.

Views
-----

The views' change was tried before these runs, in sessions of flow/views.tcl at SS on the tree-stage database of a clone of f6064ea (placement parasitics, mode func). With a zero source latency on every clock, the written constraints carry ``set_clock_latency -source 0.0000 [get_clocks {axi_clk}]`` and ``axi_clk`` reaches ``u_clock_gen.u_axi_clk_mux.u_select/Y`` at 0.0 ps. With the latency on ``clk`` only, that line is gone and ``axi_clk`` reaches the mux output at 199.9 ps, through the tree and the divider. ``scripts/check_view_sdc.sh`` fails the first file and passes the second. The timing models of the two sessions are the same file, and neither has a timing arc on any AXI port, since ``axi_clk`` is generated inside the block (integration notes, Views).

Open
----

- The base revision's first ECO round left 804 router markers, so its second round, final stage and sign-off did not run. Why the ECO's route did not converge here, when the round of e028047 reached 0 markers, was not traced.
- The final drop's global route spent most of its 8,903 s in setup repair and in hold repair on scan inputs of ``axi_clk`` registers (worst ``u_ctrl.flush_timeout_q[5]/SI``), the same two-corner effect as in the base revision. Its route, ECO rounds and sign-off were not run.
- Views of neither revision were rebuilt on this RTL.
