ECO rounds in sessions of their own, and the final drop's output registers
==========================================================================

This record continues *Both revisions after the window, counter and reset repairs*. The base revision's route of the RTL of f522282 (clone of 0d96f0b) went through both ECO rounds and the sign-off with the ECO stage of 5f5bc16, and the final drop's tree stage was tried with three changes of the flow, of which two stay. The machine ran the base revision's rounds and sign-off (8 threads), the final drop's trials (6 threads) and the base revision again with the current flow (8 threads) side by side. That base run started at 15c7d76 and was stopped in its tree stage when 7e2f179 took the later clocking of gates out; it started again at 391f1c5.

Base revision: ECO rounds and sign-off
--------------------------------------

In the run of f522282 the first ECO round's route stopped with DRT-1231 on ``u_select.g_cross_group[5].group_select_q[1]/SE``, that pin's net lost its wires, and a second ``detailed_route`` in the same session started from the first attempt's 804 markers and ended with them, through 8 and through 20 passes. Commit 5f5bc16 ends the session instead: the pins that DRT-1231 names go to ``<round>_free_pins.txt``, and ``eco-retry`` (flow/eco.mk) starts the round again in a new session, which takes the wires off those pins' nets as well before routing, at most four attempts.

The clone's sources were brought to 5f5bc16, which changes only the ECO stage, and ``make signoff-rev REV=base NUM_CORES=8`` kept every stage up to the route by its hash.

==========================  ==============================================================================
Step                        Result
==========================  ==============================================================================
first round, attempt 1      the same 38 cells as before; the route stopped with DRT-1231 on the same pin at 80% of pass 0
first round, attempt 2      net18719 (that pin's net) unrouted as well, 104 nets routed again; pass 0 ended at 1,026 markers, pass 1 at 41, then 2, 2, 0
after the first round       setup -39.3 ps at SS (223 endpoints, TNS -1.60 ns), hold met in both modes and corners, no pin over the slew limit, 0 markers; 3,382 s for the stage
second round                12 cells resized to their SLVT twin or one size up, 44 nets routed again, 0 markers in one attempt; 194 setup misses left; 2,434 s
after the second round      setup -29.2 ps at SS (203 endpoints, TNS -1.47 ns), hold met, no pin over the slew limit
final stage                 426 s
==========================  ==============================================================================

Every one of the 194 misses that the second round left passes through the same two SLVT cells, an ``OR5x2`` and an ``OR3x4`` that no faster or stronger cell replaces, on the window keys' paths from the ingress head row. On the worst of them, read on the first round's database, the capturing key register is clocked 48.1 ps before the launching head-row register (282.7 ps against 330.8 ps at SS), and the path misses by 28.7 ps.

The own scripts on the final database: ``make clock-report CLOCK_STAGE=6_final`` gives ``clk`` 408.0 ps of insertion and 128.5 ps of skew at SS (302.1 ps and 110.4 ps at FF), ``axi_clk`` 390.0 ps and 4.9 ps; ``make cell-mix`` 8.34% SLVT cells and 6.49% hold-buffer area (9,925 buffers, 723.5 um2) of 11,148.0 um2; ``make check-floorplan`` 0 misses; ``make bench-internal`` passes (``merge_stream``: 2,000 quads per 1,000 cycles, the FIFO at 3 rows from start to end); the scan flush shifts all 16 chains; ``make xcheck`` passes.

``signoff run signoff/qfm.toml -j 8 --record``::

  OPEN  slack        41 of 42 items passed, 550 s
        fail setup/func/SS: -0.029193 ns (at least 0), u_ingress.head_row_q[14]$_DFFE_PP_/QN to
        u_window.g_merge[21].g_way[1].sequence_q[3]$_DFFE_PP_/D; 203 of 22222 endpoints miss, by 1.468 ns in all
  FAIL  ir           2 of 3 items passed, 1415 s
        fail pending/*: nothing fails under the pending row qfm:ir: remove the row
  OPEN  clocks       11 of 13 items passed, 1612 s
        fail slew/func/TT: 76.792 ps (at most 60), u_pack.pack_scatter[27]$_SDFF_PP0_/CLK; 6 of 10626 pins over
  SIGNOFF FAIL qfm (not signed off): 24 passed; failed: ir; open: slack, clocks

Static IR drop is now 2.69% on VDD and 1.64% on VSS (limit 3%), so the pending row for it, written for the 3.05% of e028047 at the tree root and the first feed buffer beside it, fails the check until it is taken out; the feed chains' buffers have stood half a stage from each end since f522282. Hold passes in every mode and corner, and so do port skew, electrical (no pin over the slew limit), DRC, LVS, routing, equivalence and the rest of the 24 checks. The pending rows now give this run's figures, without the IR row. The layout picture in the README is this run's (``make final-image``).

The route's setup loss
----------------------

One path was read on the global-route database (estimates from the global routes) and on the routed one (extracted): ``u_ingress.head_row_q[14]`` into ``u_window.g_merge[21].g_way[1].sequence_q[3]``, +49.2 ps and -45.5 ps. Both clocks came out earlier when routed (launch 340.9 to 330.7 ps, capture 1,292.4 to 1,274.3 ps), and the data path grew 85.1 ps, 65 ps of it on two nets: the wire into ``place18371`` (79.4 to 109.9 ps with the cell) and the one from ``place13616`` into ``_104944_`` (162.9 to 197.8 ps). The wire capacitance of 8,149 sampled signal nets, estimate against extraction, was 1.02 times in all, 0.64 times on nets under 1 fF, and 1.06 to 1.12 times on nets above 2 fF, so the long nets' delay grew more than their capacitance, which points at resistance; it was not measured. The flow's estimates were not changed.

Trials on the final drop's tree stage
-------------------------------------

Each trial ran ``make grt REV=final NUM_CORES=6`` in the final drop's clone of f522282, with the sources of the commit named.

- e5725f6, before the tree each clock gate's clock pin arrives 200 ps early in the flow's constraints and its output at the ideal time (the lead that the built tree gives a gate over its registers). On the old placement this turns ``frag_ready`` into ``u_unpack.u_skid_gate`` from +150.7 ps into the worst path, -49.3 ps. The new placement took it to -19.4 ps but moved the gate next to the unpack's output registers north-east of the field, 300 um from the pin, and put the register paths at -17.6 ps (+6.0 ps before). The tree stage then stopped in flow/clock_balance.tcl on an empty arrival, since the gates' ideal latencies were still set; since 975947b the tree stage reads the built-tree constraints, which take them off, before the gates are moved. The lead stays.
- 975947b to 15c7d76, a gate whose enable has less than the setup margin is clocked later, as far as its registers' launch paths keep the margin, except where its registers are on port paths. The tree stage put the skid buffer's registers 265.8 ps after the median (enable -91.1 ps, launch paths +533.9 ps), and its hold repair then reported their scan inputs at -308.5 ps against their chain neighbours, with 917 buffers inserted and still running. The tree stages of four commits in this range ran side by side in one build folder, since stopping make had left its OpenROAD processes running, so no figure of these runs is kept in the run table; all were stopped, and 7e2f179 took the change out.
- 5468850, the unpack's five output registers (``skid_valid_q``, ``skid_second_q``, ``frag_valid_q``, ``frag_gate_q``) FIRM in the two lowest rows beside ``frag_ready``'s pin, where they stand in the base revision. Placement missed by 244.5 ps (TNS -7.98 ns) on the record path from the band into the output data registers (``u_unpack.g_buffer[1].first[10]`` into ``u_unpack.frag_data[83]``), which the registers at the west end had drawn away from the record data.
- 391f1c5, the same registers at the middle of the fragment pins (x 46.46 um). Placement passes with +6.9 ps (TNS 0, 1,119 s), worst from the ingress head row into a window key; ``make check-floorplan`` finds 0 misses at 12,875.6 um2 and 49.2% utilization. The skid buffer's gate stands at (50.2, 2.7) um beside the registers, and ``frag_ready`` reaches it through its input buffer at (25.8, 1.1) um and one NOR and one AND; the gate's other enable term comes from the buffers' state north-east of the field, through four buffers. The tree stage ended at +60.3 ps of setup at SS with no failing endpoint (-53.7 ps in the run of f522282), hold -38.1 ps at SS and -122.7 ps at FF before global route's repair, in 1,238 s.
  Global route ended with no overflow at +29.4 ps of setup at SS (-52.9 ps before its repairs; -82.6 ps in the run of f522282), in 3,244 s (8,903 s in the run of f522282). Its hold repair inserted 1,894 buffers. Hold reads -28.2 ps at SS on one path from the control reset synchronizer into ``u_clock_gen.ctl_rst_core_n`` (``axi_clk`` into ``clk``), which the repair left to the ECO rounds, and -113.1 ps at FF on ``scan_in[15]`` into ``u_ctrl.write_ready_q`` and -84.8 ps on counter registers into ``u_ctrl.axi_rdata`` (``clk`` into ``axi_clk``), in the stage's two-corner session; one-corner figures come with the ECO rounds. The final drop was not routed in this session, since the base revision's route held the memory.

Global route: hold between the clocks
-------------------------------------

Commit 5595db5 leaves hold between ``clk`` and ``axi_clk`` to the ECO rounds, whose sessions load one corner each: during global route's hold repair the crossing paths are false for hold, and the exceptions are taken off after it. On the final drop's tree-stage database of f522282, ``u_ctrl.flush_timeout_q[5]/SI`` read -116.5 ps of hold before, no path while the exceptions stood, and -116.5 ps after. The tree stage's own hold repair still times these paths with both corners.

Base revision with the flow of 391f1c5
--------------------------------------

``make signoff-rev REV=base NUM_CORES=8`` in a fresh clone at 391f1c5: placement +53.3 ps (649 s; +7.0 ps with the flow of f522282), worst from ``u_ingress.head_valid`` into a merge way's sequence number; tree stage +52.7 ps, hold +14.5 ps at SS and -103.8 ps at FF on one endpoint (1,077 s); global route +5.6 ps at SS with no overflow (-120.7 ps, TNS -87.3 ns, before its repairs), hold +18.4 ps at SS and -99.8 ps at FF on ``scan_in[15]`` into ``u_ctrl.write_ready_q`` in its two-corner session, after 175 hold buffers (2,186 with the flow of f522282), in 5,817 s (3,661 s). Its route stage started at 03:41 UTC and had not ended when this record was written.

Views and pins
--------------

``make views REV=base NUM_CORES=2`` on the signed-off database above built every view, and ``make check-views`` passed: the written constraints give ``set_clock_latency -source 0`` to ``clk`` alone and define ``axi_clk`` as a generated clock on ``u_clock_gen.u_axi_clk_mux.u_select/Y``, propagated. OpenSTA with the view netlist, the view SPEF and ``qfm_func.sdc`` (slow Liberty) times ``axi_clk`` from the ``clk`` port through two feed buffers, the divider and the mux, which it reaches at 275.2 ps, and the control register ``u_ctrl.axi_rdata[11]`` at 317.1 ps. The slow timing model has 1,135 arcs, all related to ``clk``; no AXI port has an arc, as the integration notes say. The final drop's views were not built, since it has no routed database of this RTL.

``scripts/compare_pins.sh`` on the placed databases of 391f1c5 (base revision and final drop): 1,221 pins and the die outline equal.

Open
----

- The base revision of f522282 is not signed off: setup -29.2 ps at SS on 203 endpoints, all behind one ``OR5x2`` and one ``OR3x4`` that have no faster cell, with the capturing key registers clocked about 48 ps before the launching head-row registers; clock slew 76.8 ps at TT on 6 pins.
- The final drop of the current RTL is through global route (+29.4 ps, no overflow) but has no routed database, so its views of this RTL were not built. How many hold misses between ``clk`` and ``axi_clk`` its ECO rounds must take is not known yet.
