Design review
=============

The plan was reviewed against the requirements before design work, and again later from the requirements and the plan alone. Each row below is a fault shown with a concrete case, the fix now in the specification, and the test or run that covers it. Bench runs are named by their plusargs (``test=NAME``) in the testbench ``qfm_tb``. A row that names a run or script which does not exist yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Quads of two draws at one position. A youngest flag kept per draw and position let the second draw's closed entry leave in an earlier warp than the first draw's open one, so one sample's records left out of API order.
     - high
     - One youngest entry per position, whatever the draw. A quad that does not merge closes the open entry at its position, and the draw only gates the merge.
     - ``test=draws``, per-sample order scoreboard
   * - 2
     - Tokens required in issue order. Token 5 arriving before token 4 was dropped, warp 5 never retired, and issue stopped for good at 256 warps in flight.
     - high
     - Tokens in any order. An outstanding flag per warp ID, the early token's discard mask in the status word of the twelfth scatter SRAM, retire in issue order. Stray and repeated tokens are dropped and counted.
     - ``test=tokens``
   * - 3
     - A record read given priority over the scatter write delayed the next warp by a cycle that is never made up at two quads per cycle.
     - high
     - The issue write goes first on the first eleven SRAMs. A read then waits at most one cycle, inside the 6-cycle token-to-record bound.
     - ``test=workload`` (goals ``bench_quads_per_kcycle`` and ``bench_token_to_record_max_cycles``), and ``make bench-internal``, whose ``test=token_write`` counts tokens whose record read meets an issue write and whose workload measures the rate at which the window takes quads, which misses (run record Window take at the ingress FIFO)
   * - 4
     - Rows of one full and one partial quad. Warps took the full entries, the partial ones stayed open in the head groups, and allocation stopped with free slots until the flush timeout.
     - high
     - Occupancy is the span from head to tail, holes included, and the pressure close shuts the open entries of the oldest groups when the tail enters the last free group.
     - ``test=holes`` with the flush timeout at 255
   * - 5
     - A ready flag set when a synchronous reset arrived stayed high for one more edge and accepted a transfer that the reset then dropped. The AXI outputs were unknown at power-on.
     - high
     - Every handshake output is a flip-flop ANDed with a gate register of its domain, which falls one edge before the control flip-flops take reset, and the block decides its side of each transfer from the gated output. A clk register cleared under both resets also holds the AXI outputs low until the control reset register is clocked.
     - ``test=core_reset``, ``test=ctl_reset``, ``test=ctl_reset_traffic``, and the four-state reset simulation ``scripts/reset_xcheck.sh``
   * - 6
     - The divider was cleared by the core reset, so a core reset alone stopped the control clock, and at power-on the core could leave reset with unknown control settings.
     - high
     - The divider is held only while both resets are asserted, and the core uses the register defaults while the control domain is in reset.
     - ``test=ctl_reset``, ``test=ctl_reset_traffic``, ``test=core_reset``, ``scripts/reset_xcheck.sh``
   * - 7
     - A core reset alone restarted the warp ID counter. A late token for the old warp 0 then retired the new warp 0 with the wrong discard mask.
     - high
     - A core reset alone retires every warp in flight and keeps the warp ID counter. Only both resets clear it. See also the second review, case 4.
     - ``test=core_reset``
   * - 8
     - The final drop grows each window entry from about 145 to 190 bits, about 14% more logic, so an outline sized from the base at 44% with 8% growth placed the final drop near 49 to 53%.
     - high
     - The RTL carries ``MERGE_WAYS`` from the start, and the outline is fixed from a synthesis of the final drop with scan flip-flops counted, at 48%.
     - outline derivation in the specification (Floorplan), and the utilization at placement from ``make check-floorplan``, which is 47.5% for the final drop and 38.5% for the base in the same outline (run records *Placement of the final drop and pin comparison* and *Clean-checkout passes of the base revision*)
   * - 9
     - The window loop has about 815 ps at SS after setup, clock-to-output and derate, about 27 loaded LVT levels, and the head-row broadcast costs about 120 ps of it.
     - medium
     - The key compare of the next row is made one cycle ahead and registered. The loop corrects only for the entries allocated in the current cycle.
     - placed timing at SS with the worst window loop path, +197.0 ps in the fifth placement of the base (run record *Placement of the base revision*) and +61.8 ps in the final drop (*Placement of the final drop and pin comparison*)
   * - 10
     - Twelve SRAMs flush with the south and east edges left too little of the east edge for the 652 east pins.
     - medium
     - The SRAM field stays flush with the south edge but clear of a 20 um strip along the east edge, and the output merger pins and the unpack sit west of it.
     - ``scripts/check_floorplan.tcl`` (pin sides, keep-outs), with no miss in either revision. The east strip is 24.0 um clear of macros and every east pin lies on M4 or M6 (run records *Placement of the final drop and pin comparison* and *Clean-checkout passes of the base revision*). No global-route congestion map was recorded. The global routes of the later passes ended without overflow (*Full pass of the base revision*, Global route).
   * - 11
     - A crossbar in the east centre pulled sixteen wide inputs across the SRAM field.
     - medium
     - The group rotation and the crossbar sit at the window's east face, so only the eight selected slots travel east.
     - Closed. No global-route congestion map was recorded. The ac559bf pass routed without global overflow, but 511 of its 524 routing-check items lie between 60 and 85 um x 80 and 100 um, at the pack crossbar beside the scatter field's northwest corner (run record *Clean-checkout passes of the base revision*, Pass of commit ac559bf). In the clean-checkout run of 33c16b0, with 30% of M2 to M4 held back at global route in a box over that corner, the router ended with 73 markers, 67 of them between x 77 and 88 um and y 106 and 116 um, just north of the box (run record *Clean-checkout run of commit 33c16b0*, Detailed route). In the run of bdd0d0f, with the box 31.5 um deep, the route stage ended with 47 markers, 46 of them between x 76 and 98 um and y 111 and 123 um, at the box's top edge and just north of it, and the ECO round's route cleared them (run record *Clean-checkout run of commit bdd0d0f*). With the flow of 4ab24b5 the route stage reached 0 markers by itself at pass 9, and the ECO round and sign-off that followed kept routing, DRC and LVS clean (run records *Lowest tree buffers by their loads, and the final drop routed* and *Routed base revision of 4ab24b5 and its clock tree*).
   * - 12
     - Registers about 300 um from the south-west clock entry add about 60 ps to a tree near 300 ps, against a 350 ps limit.
     - medium
     - A trunk on M6 and M7 at double width and spacing to the centre of the register mass, with SLVT clock buffers counted in the SLVT share.
     - ``scripts/clock_report.tcl`` after the tree and on the final database. The ac559bf pass still misses the limits with an insertion delay of 446.1 ps and a skew of 142.7 ps at SS (*Clean-checkout passes of the base revision*). See also L4.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Group 0 gets 5 full and 3 partial quads, group 1 gets 3 full and 5 partial. After the first warp, closing only the head group at the pressure point leaves 3 ready entries among the oldest 16, and input stops until the flush timeout.
     - high
     - The pressure close shuts the open entries of both oldest groups, and a warp with fewer than eight slots issues when the window cannot take the head row.
     - ``test=holes``
   * - 2
     - A quad of draw 7 and one of draw 8 with equal primitive tags share a warp, and no field tells the dispatcher which draw's shader applies.
     - high
     - One draw per warp, carried in the warp's draw field. Helper lanes are lane code 3, which frees the helper mask bits.
     - ``test=draws``
   * - 3
     - ``axi_rst_n`` falling alone just before a ``clk`` edge switched the core's settings asynchronously, so some window flip-flops could take "merge" and others "no merge".
     - high
     - The settings mux is selected by a fully synchronous copy of the control reset in the ``clk`` domain, and the control registers and the port gates take the reset from registered copies.
     - No bench run shows the case, because in a zero-delay simulation every flip-flop samples the reset at the same edge. ``test=ctl_reset`` only checks the default settings ten cycles after ``axi_rst_n`` falls, and ``test=reset_overlap`` drops ``axi_rst_n`` a quarter cycle before a ``clk`` edge but checks the resets' outcome, not the settings. The synchronous select is a property of ``qfm_clock_gen``, read from its RTL.
   * - 4
     - All 256 warp IDs in flight, core reset alone, and the first new warp takes ID 0. The old warp 0's late token then retires the new warp before it is shaded.
     - high
     - The outstanding flags survive a core reset alone. A late token for an ID from before the reset is dropped and clears its flag, and issue does not reuse an ID whose flag is set.
     - ``test=core_reset``
   * - 5
     - ``axi_phase`` was timed as a 2 ns AXI output, so a master sampling it with ``clk`` could infer opposite phases at the slow and fast corners.
     - medium
     - The port is now ``ctl_phase``, a ``clk`` flip-flop output timed against ``clk`` with a one-cycle budget, outside the ``axi_*`` budgets.
     - ``test=registers``; ``ctl_phase`` output budget in the functional SDC
   * - 6
     - A burst of early tokens writing status words into the single-port twelfth SRAM ahead of reads delayed the oldest warp's records for many cycles.
     - medium
     - On the twelfth SRAM a record read goes before a status word write. A token waiting for its write holds ``cmpl_ready`` low, and its flag clears only when the word is written.
     - ``test=tokens``

Later changes
-------------

These changes were made after the workload run, the first placements and the first full layout pass showed a fault. Each was checked against the cases above.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - At a draw change the old draw's open entries waited for their timeout while its ready ones left in short warps, and about 97 of 36,000 cycles of input were lost (1,993 quads per 1,000 cycles).
     - high
     - Draw change close: a quad of another draw closes every open entry before it is judged.
     - ``test=workload``, ``test=draws``, ``test=merge_matrix``, and ``make bench-internal``, which still finds window cycles lost to a full span (run record Window take at the ingress FIFO)
   * - L2
     - With the draw change close the input rate met 2,000 with no margin, because the head group still held only one or two ready entries when the span filled.
     - medium
     - A warp also fires while the pressure close is in force. Cycles in which the window cannot take a row fell from 98 to 10 in the workload run.
     - ``test=workload``, ``test=holes``, ``make bench-internal``
   * - L3
     - ``warp_ready`` reached the outstanding flag array and the head-flag lookup in the same cycle and missed the 420 ps inside budget by 193 ps at placement.
     - medium
     - The outstanding flag is set when a warp is issued and cleared if a core reset withdraws it before its transfer.
     - ``test=core_reset``, ``test=tokens``; placed timing in the run record *Placement of the base revision*
   * - L4
     - The plan's trunk on M6 and M7 at double width and spacing was tried as a rule on the 244 clock nets above the leaves, with the global router's clock layer range set to M6 and M7. Global routing still overflowed after 30 extra iterations and began to drop the rule net by net (GRT-0273), on a run that had routed without overflow before.
     - medium
     - The tree is routed with the default rules on M4 to M7. The builder's root buffer already carries the clock from the south-west entry to the centre of the register mass in one segment of about 50 ps at SS. Insertion delay stays over its limit (run record *First full pass of the base revision*) and is worked on with larger clock buffers and the gate balance instead.
     - ``make clock-report`` on the tree and on the final database
   * - L5
     - ``axi_rst_n`` fell in the cycle before the core reset synchronizer released. The joint reset then lasted one cycle, the issue stage cleared its warp ID counter, and the unpack head loaded the counter's old value (84), so records were read for a warp that had not retired. Found after RTL freeze by a bench run written for the case.
     - high
     - The specification says when two resets count as applied together, and the unpack head loads 0 whenever the joint reset is applied (commit a1abbee).
     - ``test=reset_overlap``

Review of the two-cycle pack (commit 5f06259)
---------------------------------------------

The split of the pack stage into two register stages was reviewed from the requirements and the specification alone, and every case was then worked through the RTL. None of them is a fault of the RTL. Six came from rules that the text left open and one from figures that the split made out of date, and the specification now covers them. The timing case stays open until the placed and routed run of the split RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The fire rule asked for 4 cycles after the previous transfer. With 3 cycles from fire to ``warp_valid``, warps would leave 7 cycles apart, and with merging disabled the block would take at most about 1,143 quads per 1,000 cycles.
     - high
     - None in the RTL, which fires on a hold count and the issue stage's registered ready flag (``hold_q`` in ``qfm_select``, ``issue_ready`` in ``qfm_issue``) and lets warps leave every 4 cycles while the dispatcher is ready. The specification now states that rule and the cycles from fire to transfer.
     - ``test=workload`` (``bench_quads_per_kcycle`` 2000, ``bench_warp_gap_min_cycles`` 4) and the gap check on every warp transfer of every run. Full rate with merging disabled is not a bench run.
   * - P2
     - After an idle period the oldest 16 hold 16 ready entries of one draw. The text allowed a second fire one cycle after the first, so two issue writes a cycle apart would delay a record read by two cycles (7 from token to record) and leave the second warp no place.
     - high
     - None in the RTL. A fire needs the hold count at zero, and a fire loads it with 3, so fires and issue writes are at least 4 cycles apart. The specification now defines the ready flag and the hold count instead of "the issue stage can take it".
     - The gap check on every warp transfer of every run, seen failing with the hold term removed from ``fire``, and ``bench_token_to_record_max_cycles`` (4) in ``test=workload``
   * - P3
     - A fire with no candidate, at ``FLUSH_TIMEOUT`` = 0 with an empty window or at a pressure close that the snapshot does not show yet, would leave the crossed register's clock gate off and issue its stale contents under a new warp ID.
     - high
     - None in the RTL. Every trigger is qualified by the snapshot's candidate flag (``candidates_q``), the pressure trigger is taken a cycle late (``pressure_snapshot_q`` in ``qfm_window``), and the gate's enable (``candidates_q`` with ``hold_q`` at zero) is high in every fire cycle. The specification now states all three. No assertion checks that a fire has a candidate.
     - ``test=timeout``, which holds an empty window at ``FLUSH_TIMEOUT`` = 0 and fails on a warp with an empty slot valid mask, seen failing with the candidate term removed from the trigger. The pressure case is not reached by any run.
   * - P4
     - In cycle c the crossbar follows the selector's decision. The fanout of the select terms to 116 or 160 bits and the 16-to-1 mux add about 180 to 240 ps before the crossed register, so the split may move the violation instead of removing it. The prefix sum, the draw compare and the rank decode stay in the snapshot stage, so cycle c holds only the stop over 16 registered flags ahead of that fanout.
     - high
     - Open. The worst path ending at the crossed register is reported in the run record of that run, which has not finished, so no figure is given here.
     - placed and routed timing of the split RTL
   * - P5
     - The crossed register holds no draw ID. A draw read from the window in c+1 or c+2, after draw 5's entries were freed, would be draw 6, and draw 5's quads would be shaded with draw 6's state.
     - medium
     - None in the RTL. The draw comes from the snapshot (``warp_draw_q``) and is registered at the end of c (``select_draw``) and in the pack output register (``pack_draw``). Both registers predate the split, so the counts of 828 and 1,180 added flip-flops stand. The specification now says where the draw is held.
     - ``test=draws`` and the check in every run that each quad of a warp has the warp's draw
   * - P6
     - Group copies captured only at a fire would steer the next warp's rotation by the group of the previous fire after the head had moved, so freed entries would be issued and chosen ones lost.
     - medium
     - None in the RTL. The copies load from the head group at every edge with the snapshot (``group_select_q`` in ``qfm_select``), without enable or reset, and the head moves only in the hold cycles after a fire. The specification now states the load rule. No assertion compares the copies with the snapshot group.
     - ``test=workload``, ``test=holes``, ``test=timeout`` and ``test=draws``, which fail on a slot of quads never accepted at its position, seen failing with the copies loaded only at a fire
   * - P7
     - ``rst_n`` falls in c+2 of a fire. If the issue edge advanced the warp ID and set the outstanding flag while the output valid was cleared, the flag would never clear, and issue would stop when the counter came back to that ID.
     - medium
     - None in the RTL. The control flip-flops reset from ``core_rst_q`` in ``qfm_clock_gen`` and a local copy in each unit (``reset_q``), so the counter and the output valid switch at one edge, and the unpack withdraws the warp still in the output register (``warp_valid_q``) with its flag cleared. The specification now states what happens at the issue edge under a core reset (Resets).
     - ``test=core_reset`` (resets in traffic, then 260 warps through every warp ID). A reset in each cycle of a fire is not a bench run, because the bench cannot see ``fire``, and the assertion edge is not simulated at gate level. The mutant run of ``make function`` keeps one survivor in the withdrawal term of the unpack's head flag lookup.
   * - P8
     - With 800 and 1,152 scan flip-flops added at about 0.38 um2 each, the final drop would place near 48.6% and reach about 50% after the clock tree, so the 46.9% and the reason for keeping the outline were out of date.
     - low
     - The specification gives the synthesis of the split (final drop 12,265.7 um2 with scan flip-flops, 1.4% more, since the slot build now covers 8 entries instead of 16) and estimates about 47.5% at placement and 49% after the clock tree. The outline is kept.
     - not covered, because neither revision has been placed with the split. The utilization figure of ``scripts/check_floorplan.tcl`` on those placements will cover it.

Faults found after layout
-------------------------

These faults were found after both revisions had been laid out, by runs longer or finer than the bench's. Each fix changed the specification as well as the RTL or the flow, and each test was seen failing on the RTL or flow before the fix. The changed mechanisms have not been reviewed afresh from the requirements and the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Both ports offered every cycle with about one quad in seven merging. A fire in the first cycle of a pressure close decided on a snapshot that still showed the head group's last entries open, took eight younger entries and left those entries in the head group, so the span reached 31 and the window refused the head row. The ports took 1,999.4 quads per 1,000 cycles and the ingress FIFO filled. The draw change close, the disable close and the closes of single entries leave the same gap.
     - high
     - A fire waits one cycle when a close at its edge has made ready a head group entry that the snapshot shows open with a candidate behind it (specification, Selection and issue).
     - ``test=merge_stream`` in ``make bench-internal``, 300,000 cycles, which fails on a port rate below 2,000 per 1,000 cycles or on FIFO growth
   * - L2
     - An event at the second ``clk`` edge of a ``COUNTER_CLEAR`` was dropped by four counters and counted by ``WARPS_ISSUED``, which took its registered event straight into the adder.
     - low
     - ``WARPS_ISSUED`` masks its event in the cycle after a clear edge. The interface gives the edges.
     - ``test=counter_clear_edges``
   * - L3
     - ``rst_n`` falls a few hundred ps before a ``clk`` edge while a token is presented with ``cmpl_ready`` high. The dispatcher, behind its outside delay, still samples ready high and delivers the token, while the block decided the transfer from the asynchronously gated ready and did not take it. The warp's outstanding flag never cleared and issue stopped at that warp ID. The warp port and the AXI port (a B response that never came) had the same window.
     - high
     - Every handshake output is gated by registers and the block decides its side of each transfer from the gated output, so a reset is taken at a clock edge on both sides. A transfer at that edge completes or is accounted for (specification, Handshakes and Resets).
     - ``test=core_reset_edge`` and ``test=ctl_reset_edge``, whose neighbours sample the outputs half a cycle before the edge with the reset falling in between
   * - L4
     - The written constraints and timing models of the views gave ``axi_clk`` a source latency of zero, which replaced its path from ``clk`` through the tree, the divider and the mux, so chip-level timing saw the control clock about 200 ps early.
     - medium
     - Only ``clk`` gets a source latency in the views (integration notes, Views).
     - ``make check-views``, which fails on a source latency given to another clock
   * - L5
     - A control reset alone kept a waiting B or R response, whose flags reset only under both resets, and presented it after the release. The bus master, reset by the same ``axi_rst_n`` as AXI4-Lite requires, had no request outstanding, and a master that raised ``axi_arvalid`` in the first cycle after the release took the old read data as its own.
     - high
     - The response flags reset with the control domain (``ctl_rst_q``), so a control reset drops a waiting response and a request taken at the gate's edge (specification, Handshakes and Resets).
     - ``test=ctl_reset_response``, which fails when a response appears before a new request has been taken
   * - L6
     - Both ports offered every cycle on the band stream with a draw change every 100 to 600 quads. A draw boundary inside the head group left the new draw's first entries there after the old draw's last warp, which kept the head for another warp interval, and a draw change that found more than 24 entries of the old draw needed four warps before the first warp of the new draw. The window refused rows and the ingress FIFO filled after 370,000 to 570,000 cycles.
     - high
     - A quad of a new draw starts the next group when the span has room, and the pressure close starts at ``WINDOW_DEPTH`` - 10 (specification, Window).
     - ``test=merge_draw_stream`` in ``make bench-internal``, 600,000 cycles, which fails on a port rate below 2,000 per 1,000 cycles or on FIFO growth; every run of that build also fails where ``advance_sure`` is high without a head advance, or where the pressure close differs from its span limit
