Otsego-QFM specification
========================

Otsego-QFM is the quad fragment merging unit of a GPU pixel front end. It sits between the rasterizer and the shader warp dispatcher of one graphics processing cluster. It accepts up to two 2x2 pixel quads per cycle, merges quads of one draw that land on the same screen position with disjoint sample coverage, packs up to eight merged quads into a 32-lane warp, and on each warp's completion sends one fragment record per original quad to the output merger, in API order for every sample position.

The block is one flat ASAP7 layout with 16 SRAM macros, signed off at 1.0 GHz in the slow corner (SS, 0.63 V, 100 C). It is built in two revisions from one RTL: the base revision merges up to two primitives per quad (``MERGE_WAYS`` = 2) and the final drop up to three (``MERGE_WAYS`` = 3). Both revisions have the same ports, the same formats and the same outline. Ports and registers are listed in :doc:`interface`. The RTL of both revisions was frozen at commit 75a4c17. A later change to it needs a reason from a report, a review or a failing test, given in its commit message. Ten such changes have been made.

- Commit a1abbee restarts the unpack head at 0 when both resets apply, because the bench run ``reset_overlap`` failed on the frozen RTL.
- Commit 5f06259 splits the pack stage into two register stages, because its data path took longer than the period in the routed run of commit ac559bf (see Selection and issue).
- Commit 70de923 lets the window take a row in the cycle whose warp drains the head group, because the window took quads from the ingress FIFO below the input rate.
- Commit 041f485 takes ``warp_ready`` in the last gate of the window's room flag, because its input path was 14 cells deep and failed setup at placement. The logic is unchanged.
- Commits fdea052 and 26abbdb register the final drop's record choice and primitive C's write data, because those paths failed setup in the placed final drop. The base revision's logic is unchanged.
- Commit ec5899a holds a fire back for one cycle when a close at its edge has made ready a head group entry in front of its candidates, because the bench run ``merge_stream`` lost input rate and filled the ingress FIFO (see Selection and issue).
- Commit 53634b4 makes ``WARPS_ISSUED`` drop an event at the second ``clk`` edge of a ``COUNTER_CLEAR`` like the other counters, because the bench run ``counter_clear_edges`` failed.
- Commit 14a499a gates every handshake output with registers and decides each transfer from the gated output, because the bench runs ``core_reset_edge`` and ``ctl_reset_edge`` showed a reset just before a ``clk`` edge taking a transfer on one side of a port only (see Handshakes and Resets).
- Commit c1fc034 resets the B and R response flags with the control domain, because the bench run ``ctl_reset_response`` showed a response from before a control reset presented to a bus master that was reset with the block (see Resets).
- Commits 9750bff to 9617b81 start a new draw at the next group and move the pressure close to ``WINDOW_DEPTH`` - 10, because the bench run ``merge_draw_stream`` lost input rate at draw changes (see Window).

Terms
-----

A *quad* is a 2x2 block of pixels with 4x MSAA coverage. Pixel ``p`` of a quad lies at offset ``(p % 2, p / 2)``, so pixel 1 is the horizontal neighbor of pixel 0, pixel 2 its vertical neighbor and pixel 3 its diagonal neighbor. Sample ``s`` of pixel ``p`` is coverage bit ``4p + s``. A *position* is the pair (quad x, quad y). A *window entry* holds one merged quad. A *warp* holds up to eight merged quads in *slots*, and lane ``4s + p`` of a warp is pixel ``p`` of slot ``s``.

Formats
-------

All fields are little-endian bit ranges. Reserved fields are ignored on input and driven to zero on output.

Input quad (``rast0_quad``, ``rast1_quad``)

========  =====  ===========================================================
Bits      Width  Field
========  =====  ===========================================================
15:0      16     sample coverage, bit ``4p + s``
28:16     13     quad x
41:29     13     quad y
57:42     16     draw ID
89:58     32     primitive ID
127:90    38     reserved
========  =====  ===========================================================

Warp slot (70 bits, slot ``s`` at ``warp_data[70s+69:70s]``)

========  =====  ===========================================================
Bits      Width  Field
========  =====  ===========================================================
12:0      13     quad x
25:13     13     quad y
33:26     8      lane code of pixel ``p`` at bits ``26+2p``: 0, 1 or 2 when primitive A, B or C owns the lane, 3 for a helper lane
45:34     12     tag A, primitive ID bits 11:0 of primitive A
57:46     12     tag B, zero when the slot has no primitive B
69:58     12     tag C, zero when the slot has no primitive C
========  =====  ===========================================================

Warp (``warp_data``, 608 bits)

========  =====  ===========================================================
Bits      Width  Field
========  =====  ===========================================================
559:0     560    slots 0 to 7
567:560   8      warp ID
575:568   8      slot valid mask, bit ``s`` for slot ``s``; valid slots are always slots 0 to n-1
591:576   16     draw ID, shared by every slot of the warp
607:592   16     primitive count of slot ``s`` at bits ``592+2s`` (1 to ``MERGE_WAYS``; 0 for an empty slot)
========  =====  ===========================================================

An empty slot is all zeros. Earlier layouts of this block had a 4-bit helper mask in each slot and no draw ID. The helper lanes are now lane code 3, and the dispatcher finds their owner by the neighbor rule below, so the 32 bits carry the draw ID and the primitive counts.

Completion token (``cmpl_token``, 40 bits)

========  =====  ===========================================================
Bits      Width  Field
========  =====  ===========================================================
7:0       8      warp ID
39:8      32     discard mask, bit ``l`` set when lane ``l`` is discarded
========  =====  ===========================================================

Fragment record (80 bits, two per transfer on ``frag_data``)

========  =====  ===========================================================
Bits      Width  Field
========  =====  ===========================================================
15:0      16     source sequence number of the original quad
23:16     8      warp ID
26:24     3      slot
28:27     2      primitive index in the slot (0 A, 1 B, 2 C)
44:29     16     kept sample mask, bit ``4p + s``
52:45     8      owning primitive of pixel ``p`` at bits ``45+2p``, helper lanes included
56:53     4      helper mask, bit ``p`` set for a helper lane
79:57     23     reserved
========  =====  ===========================================================

``frag_data[79:0]`` carries the older record of a pair and ``frag_data[159:80]`` the younger. ``frag_valid[1]`` is set only together with ``frag_valid[0]``.

Slot scatter record (88 bits, internal)

==========  =====  ==========================================================
Bits        Width  Field
==========  =====  ==========================================================
15:0        16     sequence number of primitive A
31:16       16     sequence number of primitive B
47:32       16     sequence number of primitive C
48+10p+1:   2      owning primitive of pixel ``p``
48+10p
48+10p+9:   8      owner code of sample ``s`` of pixel ``p`` at ``2+2s`` within the lane field: 0 to 2 for primitive A to C, 3 when uncovered
48+10p+2
==========  =====  ==========================================================

The scatter record of a warp is 768 bits at the address of its warp ID. Slot ``s`` occupies bits ``88s+87:88s`` of the first 704 bits, which the first eleven scatter SRAMs hold 64 bits each. The twelfth SRAM holds the status word, whose bits 31:0 are the discard mask of an early token and whose bits 63:32 are reserved. An empty slot's record has every sample owner code at 3, so it yields no fragment record.

Data flow
---------

Ingress
~~~~~~~

Both rasterizer ports share one ready flag, so a quad is accepted on a port when its valid and the shared ready are high at a rising edge of ``clk``. Both ports can transfer in the same cycle. Each accepted quad takes the next 16-bit sequence number, which counts from zero after a core reset and wraps. When both ports transfer in one cycle, port 0's quad is older and takes the lower number.

The quads accepted in one cycle form a row of the ingress FIFO. Port 0's quad is stored in one pair of 128x64 two-port SRAMs and port 1's in the other pair, at the same address, with one valid bit per half in flip-flops. The FIFO holds 128 rows, and rows leave in the order written. The SRAM read takes one cycle and its output is registered, and a two-row prefetch buffer in front of the window delivers one row per cycle. The shared ready is a registered credit flag. It falls only when 128 accepted rows wait to be read from the FIFO, so no accepted quad is lost, and it rises again as rows drain.

Window
~~~~~~

The window holds ``WINDOW_DEPTH`` entries (32 in both revisions) in groups of eight, used as a circular buffer. An entry holds a valid flag, an open flag, a youngest flag, a primitive count, the draw ID, the position, an age, and for each primitive its coverage, its tag and its sequence number. At most one valid entry per position carries the youngest flag, whatever its draw.

Each cycle the window takes at most one row. Quad 0 of the row is judged first, then quad 1 on the state that quad 0 leaves. A quad *merges* into the youngest entry at its position when all of the following hold.

- Merging is enabled (``CONTROL.MERGE_ENABLE``).
- The entry is open.
- The entry has the quad's draw ID.
- The entry's coverage and the quad's coverage have no sample in common.
- The entry holds fewer than ``MERGE_WAYS`` primitives.

A merge adds the quad as the entry's next primitive (B, then C) with its coverage, tag and sequence number. A quad that does not merge allocates a new entry at the tail, which becomes the youngest at its position, and the entry that was youngest there loses the flag and closes. A quad 1 at the same position as quad 0 of its row sees quad 0's merge or allocation. Because only the youngest entry at a position can take a merge and every older entry there is closed, the quads that cover any one sample position enter entries in arrival order, across draws too.

An entry closes when any of these holds. A closed entry never changes again.

- It holds ``MERGE_WAYS`` primitives.
- Its coverage is full (all 16 samples).
- It loses the youngest flag.
- Its age has reached ``FLUSH_TIMEOUT``. The age is zero in the cycle after the allocation and counts up by one each cycle, saturating at 255, so an entry can take merges from the rows of at most ``FLUSH_TIMEOUT`` cycles after the one that allocated it. With ``FLUSH_TIMEOUT`` = 0 only quad 1 of the allocating row can merge into it.
- Merging is disabled. Every open entry then closes, and while merging stays disabled every new entry closes in the cycle after its allocation, with no merge.
- The span has reached ``WINDOW_DEPTH`` - 10, two slots before the last free group (pressure close). Every open entry in the two oldest groups then closes. The close acts from the cycle after the allocation that brings the span there, so quad 1 of that row can still merge into an entry of the two oldest groups.
- The window takes a quad whose draw differs from the draw of the quad taken before it (draw change close). Every open entry then closes before that quad is judged, so the new quad cannot merge into an entry of the old draw and the old draw's entries are ready together.

The tail allocates slots in order. A quad whose draw differs from the draw of the quad taken before it starts the next group instead (draw skip), when the span leaves room for the skipped slots, both quads of the row and the next row. That span counts the head advance of the same cycle only when a register shows that this cycle's fire will take every valid head group entry. The register is set when, in the cycle before, the flags of the row take on a draining warp are high, the snapshot gives the fire a trigger that holds for certain (eight candidates, another draw, or the pressure close), and the tail stands past the head group. The skipped slots stay free. When quad 1 starts the new draw, quad 0 keeps its slot even if it merges. Occupancy is the span from the head group to the tail, holes included, because slots freed out of order or skipped are only reused once the head has passed them. The head advances past every group that holds no valid entry. A row is taken only when the span leaves room for both of its quads, or when the warp issued in the same cycle frees every valid entry of the head group. The head then advances in that cycle, and the row's quads are written into the old head group's free slots at the edge that frees the rest. The window knows this a cycle ahead from registers. While it cannot take the head row, a warp is issued in the first cycle that the spacing and the issue stage allow, and that warp takes the whole head group when every valid entry in it is ready and none is of another draw than the oldest. The pressure close keeps the two oldest groups draining, so allocation never waits on an open entry with free slots behind it.

A draw change makes every entry of the old draw ready at once. They leave at one warp per 4 cycles, and no warp can take an entry of the new draw before the old draw is gone, while the new draw's quads keep arriving at two per cycle. The window holds both draws at the full input rate when the old draw fits in three warps and its last warp empties its group. The draw skip gives the old draw's last warp a group of its own, since a warp never takes two draws and a group shared by both would stay at the head for another warp interval. The pressure close two slots before the last free group keeps the window's occupancy low enough that a draw change seldom finds more than 24 entries of the old draw. Neither change alone keeps the band stream with a draw change every 100 to 600 quads (``test=merge_draw_stream``) at the full input rate. The earlier close costs about one point of the merge rate on the workload. The close takes effect at an edge before the snapshot shows it. A warp due in the cycle that this edge begins therefore waits one cycle whenever the close has made ready a head group entry in front of its candidates, and it then takes that entry in age order (see Selection and issue).

Selection and issue
~~~~~~~~~~~~~~~~~~~

The oldest 16 entries are the two groups from the head group. An entry is *ready* when it is valid and closed. The draw of a warp is the draw of the oldest ready entry. The *candidates* are the ready entries among the oldest 16, taken in age order, up to the first ready entry of another draw. The selector ranks the candidates by prefix sum and takes the first eight. Stopping at the first ready entry of another draw keeps two entries of one position in age order across warps, because an older entry at a position is always ready before a younger one exists.

The selector decides from a *snapshot*, which it registers at every edge from the window state of the cycle before: whether candidates exist, the rank of every ready entry among the oldest 16, which of them are of another draw than the oldest ready entry, that entry's draw, the head group, and which open entries of the head group have a candidate behind them. The prefix sum, the draw compare and the rank decode are therefore made in the cycle before the decision. In cycle c the selector finds the first ready entry of another draw among the 16 registered flags, keeps the ranks before it, and decides whether a warp fires (``fire``). A warp fires in cycle c when all of the following hold.

- The snapshot holds at least one candidate. Every trigger below counts only then, so a fire never has an empty warp.
- No warp fired in cycles c-3 to c-1. A hold count is loaded with 3 at a fire and counts down to zero, and a fire needs it at zero, so fires are at least 4 cycles apart.
- The issue stage's ready flag (``issue_ready``) is high. It is a register, high in cycle c when in cycle c-1 the next warp ID was free, no warp was issued, and the warp output register was empty or transferred its warp.
- No head group entry that the snapshot shows open with a candidate behind it is ready in cycle c.
- One of these triggers holds.

  - There are eight candidates.
  - A ready entry of another draw stops the candidates.
  - The window cannot take the head row.
  - The pressure close has been in force since the cycle before. This trigger is taken one cycle late, so that the snapshot already shows the entries that the close has closed.
  - The issue timer has reached ``FLUSH_TIMEOUT``. The timer counts cycles in which candidates exist, except the two cycles after a fire, and restarts at each fire.

Every close rule of the Window section takes effect at an edge, and the snapshot registered at that edge was made before it. A warp fired on that snapshot would take the candidates behind a head group entry that the close has just made ready and leave the entry in the head group until the next warp. The fourth condition holds the fire back for one cycle instead, so that the next warp ranks the entry from a snapshot that shows the close. Every entry behind an open entry has the open entry's draw, because a draw change closes every open entry. An open entry therefore has a candidate behind it when a ready entry follows it, its draw is the draw of the oldest ready entry, and no ready entry of another draw comes before it. In cycle c the condition needs only the registered flags and the entries' open flags, which the window derives from registers and the merge enable.

The condition never holds back a fire that the window's row take counts on, since the window takes a row on a draining warp only when the head group held no open entry in the cycle before. It never holds back a fire while the window cannot take the head row either. The window is blocked only after the pressure close has been in force for at least three cycles, or, behind a draw skip, which leaves room for one more row, at least one cycle after a draw change closed every entry of the old draw, so the snapshot shows no open entry in the two oldest groups. Each head group entry holds back at most one fire.

The pack stage builds each slot from its entry. A pixel is covered when any primitive of the slot covers one of its samples. The *owner* of a covered pixel is the first primitive (A, then B, then C) that covers a sample of it. An uncovered pixel is a *helper lane*, and its owner is the owner of its horizontal neighbor if that pixel is covered, else of its vertical neighbor, else of its diagonal neighbor. Every slot has at least one covered pixel unless all its quads had empty coverage, in which case every lane of the slot is a helper lane owned by primitive A.

A warp that fires in cycle c is packed in two register stages and issued in c+2.

==========  ==================================================================================================
Cycle       Step
==========  ==================================================================================================
c           group rotation of the oldest 16 entries, then the crossbar, which moves the entry of rank s to slot s by the ranks of cycle c
end of c    the eight crossed entries are registered (count, position, and each primitive's coverage, tag and sequence number), and beside them the warp's draw and slot valid mask from the snapshot. The chosen entries are freed.
c+1         slot build (owners, helper lanes, warp slot, scatter record) on the eight crossed entries
end of c+1  pack output registers
c+2         issue: warp ID, scatter write, warp output register loaded at the end of the cycle
c+3         ``warp_valid`` high, the earliest transfer at the end of the cycle
==========  ==================================================================================================

With the dispatcher ready, a warp transfers at the end of c+3, the ready flag is high in c+4, and the next warp can fire in c+4. Warps can therefore leave every 4 cycles with eight quads each, which carries two quads per cycle without any merge. When the dispatcher holds a warp, the ready flag stays low until the cycle after the transfer, so ``warp_valid`` rises no sooner than 4 cycles after the previous transfer. The hold count covers the pack stages and the ready flag covers the output register, so at most one warp lies between a fire and the dispatcher, and issue writes are at least 4 cycles apart.

An empty slot crosses as a zero entry, and its slot build gives a zero warp slot (no helper lanes), zero sequence numbers and lane owners, and sample owner code 3 for every sample.

The warp's draw is the snapshot's draw of the oldest ready entry. It is registered at the end of c with the crossed entries and again in the pack output registers, and is never read from the window after the snapshot. The entries of the next draw can be the oldest ready ones from c+1 on, and they do not reach this warp's draw field.

The pack was split because its long path did not fit the period. With rotation, slot build and crossbar in one cycle, the worst setup path of the routed run of commit ac559bf (Clean-checkout passes of the base revision, worst paths) ran from a group select register through all three into the pack output register, and its data path alone took 1.07 ns at SS. The split costs no rate. The latency from ``fire`` to ``pack_valid`` is still two cycles, and the next ``fire`` comes 4 cycles later at the earliest, so the crossed register never holds two warps at once. The chosen entries are closed in cycle c and freed at the end of it, and the crossed register takes their contents at that edge, so a slot that the window writes again at the same edge still gives the warp its old contents.

The rotation is steered by 16 one-hot copies of the head group, one per rotated position, registered in the selector. They load from the head group register at every edge, together with the snapshot, and have no enable and no reset. In every cycle they therefore equal the group from which the snapshot was ranked. The head group advances at the edge that frees a fire's entries and, when that fire emptied both oldest groups, at the next edge as well. The hold count blocks a fire in those cycles. The one other advance passes a group that the draw skip left with no entry (when quad 1 starts a new draw at a group start and quad 0 merges), at the edge after the head reaches it. A fire in the cycle after that edge still ranks from the empty group, with the copies that steered the snapshot, so it takes entries of the next group only and frees the slots it ranked. Every other fire sees the head group from which its snapshot was ranked.

The chosen entries are ready in the snapshot, so they were closed before cycle c and cannot change in it. They are freed at the end of c, and a freed slot can be written again at the end of c+1 at the earliest, so the crossbar in cycle c reads the contents that the selector ranked.

The crossed register holds 8 x 116 flip-flops in the base revision and 8 x 160 in the final drop (928 and 1,280), behind one clock gate. The gate's enable is the snapshot's candidate flag with the hold count at zero. Both are registers, which keeps the enable early, and both are conditions of a fire, so every fire captures. A capture without a fire is never read. The draw and slot valid registers beside it (16 and 8 flip-flops) were already there before the split. The selector's registered copy of the rank is gone. It had 128 bits, but the 28 bits that would give an entry a rank above its own place among the oldest 16 are always zero and were removed by synthesis, so 100 flip-flops go. The 16 group copies (64 flip-flops) moved from the pack stage to the selector. The split therefore adds 828 flip-flops to the base revision and 1,180 to the final drop.

The issue stage gives the warp the next warp ID, writes its scatter record into the first eleven scatter SRAMs at that address, and presents the warp on the dispatch port in the next cycle. Warp IDs are issued in order and wrap at 256. Issue stops while 256 warps are in flight, and while the next warp ID is still waiting for a token from before a core reset (see Resets). A warp is *in flight* from its issue until it retires.

Return
~~~~~~

Completion tokens may arrive in any order. Each warp ID has an *outstanding* flag, set when the warp is issued and cleared when its token has been handled or when a core reset withdraws the warp before its transfer. A legal dispatcher returns tokens only for warps that it has accepted. A token is handled as follows.

======================================================  =====================================================================
Token                                                   Action
======================================================  =====================================================================
warp ID not outstanding (stray or repeated)              dropped and counted in ``TOKENS_DROPPED``
outstanding, but not in flight (issued before a core     dropped, the flag cleared, and counted in ``TOKENS_DROPPED``
reset)
outstanding and the oldest warp in flight                discard mask kept in a register, flag cleared, the warp retires
outstanding and a younger warp in flight                 discard mask written into the status word, then the flag cleared
======================================================  =====================================================================

``cmpl_ready`` stays low while a token is waiting for its status word write. The oldest warp in flight retires as soon as its flag is clear. Retiring reads the warp's 768-bit scatter record, expands it and releases the warp ID.

The twelve scatter SRAMs are single-port. In one cycle the first eleven serve the issue write ahead of a record read. The twelfth serves a record read ahead of a status word write, and issue never writes it. Issue writes at most once in 4 cycles, so a record read waits at most one cycle, and a token waits for its status word write only while records are being read.

The unpack stage expands each slot into one record per primitive, in slot order and primitive order. A record's kept sample mask holds the samples that the primitive owns in lanes that the discard mask does not discard. A record with no kept sample is dropped. Records leave two per cycle, and a pair may hold the last record of one warp and the first of the next. Each of the two record buffers takes its records in that order from the set of records still to send. In the final drop a buffer holds its next two records in one-hot registers beside that set (96 flip-flops in both buffers). They are loaded at every edge at which the set changes, on a transfer from the records behind the two being sent, so no output cycle changes. Warps retire in issue order, so the records of one sample position leave in API order. When the token is for the oldest warp in flight, the output is free and no earlier warp is still unpacking, ``frag_valid[0]`` is high with the warp's first record in the cycle that ends at the sixth ``clk`` edge after the edge at which the token transfers, or earlier. One of those cycles is a possible wait behind an issue write.

Handshakes
~~~~~~~~~~

Every port uses valid/ready. An output's valid, once high, stays high with its data unchanged until the transfer or a reset of its domain. ``frag_valid`` and both records on ``frag_data`` hold until the transfer, so a single record is never joined by a second before it transfers. An input's ready may fall without a transfer. Every handshake output (``rast0_ready``, ``rast1_ready``, ``warp_valid``, ``cmpl_ready``, ``frag_valid``, the AXI ready and valid outputs) is a flip-flop output ANDed with a gate made of registers, and the block decides its own side of each transfer from the gated output. The outputs therefore change only at clock edges, and a transfer happens on both sides of a port or on neither.

A reset closes the gates of its domain at one clock edge (see Resets). Every transfer before that edge counts, and no port transfers after it until the domain has left reset. The table gives that edge and the outcome of a transfer at it. The bus master is reset with ``axi_rst_n``, since AXI4-Lite has one reset for both ends of an interface, so a request or response at the control domain's edge is dropped on both sides.

=================================  =====================================  ========================================================================
Port                               Last edge that transfers               Transfer at that edge
=================================  =====================================  ========================================================================
``rast0_ready``, ``rast1_ready``   second rising ``clk`` edge after       The quads are accepted, and the core reset then clears them with the FIFO.
                                   ``rst_n`` falls
``warp_valid``                     as above                               The warp is transferred and keeps its outstanding flag until its token is handled.
``cmpl_ready``                     as above                               The token is taken, and the core reset clears its warp's outstanding flag, as for every token it holds.
``frag_valid``                     as above                               The records are transferred.
``axi_awready``, ``axi_wready``    first rising ``axi_clk`` edge after    The write is dropped. It changes no setting, clears no counter and gets no B response.
                                   ``axi_rst_n`` falls
``axi_arready``                    as above                               The read is dropped and gets no R response.
``axi_bvalid``, ``axi_rvalid``     as above                               The response is dropped, and one that has not transferred is not presented again.
=================================  =====================================  ========================================================================

Control
-------

The control slave is AXI4-Lite with 32-bit data and 12-bit addresses, in the ``axi_clk`` domain at 500 MHz. ``axi_clk`` is ``clk`` divided by two in the block, so the bus master must run on the same divided phase. ``ctl_phase`` is a ``clk`` flip-flop output that equals ``axi_clk``: it is high in every ``clk`` cycle that begins with a rising edge of ``axi_clk``. A master that samples ``ctl_phase`` high at a ``clk`` edge knows that the next ``clk`` edge is an ``axi_clk`` rising edge. The registers, their defaults and the outcome of requests that meet are listed in :doc:`interface`.

The core reads ``CONTROL`` and ``FLUSH_TIMEOUT`` as ordinary timed paths, since both clocks come from one source. While the control domain is in reset the core uses the defaults, through a mux whose select is a fully synchronous copy of the control reset in the ``clk`` domain. A control reset therefore changes the core's settings only at a ``clk`` edge, and every flip-flop of the core sees the same value.

Resets
------

Both resets are active low and asserted asynchronously. Each is held for at least 8 ``clk`` cycles.

====================  ===============================================================================================
Reset                 Effect
====================  ===============================================================================================
``rst_n`` alone       The window, the FIFO, the pipelines, the event counters and the in-flight state are cleared. Every warp in flight is retired without records, and a warp waiting in the output register is withdrawn. The warp ID counter and the outstanding flags keep their values, so a late token for a warp from before the reset is dropped, and its ID is not issued again until that token arrives. The control domain keeps running and its registers keep their values.
``axi_rst_n`` alone   The control registers return to their defaults, the AXI ports take no request, and a waiting B or R response is dropped. While it is asserted the core uses the default settings. The core keeps running, and the counters keep their values.
both                  Everything above, and the warp ID counter and the outstanding flags are cleared. The ``axi_clk`` divider is held only in this case, so a reset of either domain alone leaves ``axi_clk`` running.
====================  ===============================================================================================

Each reset reaches the ``clk`` domain through a two-stage synchronizer, whose output rises at the second rising ``clk`` edge after the reset input rises. Both resets count as applied when one falls while the other is low, or before the second rising ``clk`` edge after the other rose; a reset that falls after that edge acts alone. When both apply, the warp ID counter, the outstanding flags and the unpack head restart at warp ID 0, and the ``axi_clk`` divider is cleared. The two synchronized copies are registered once more, and while that register reads both low the divider is cleared to 0 at each rising ``clk`` edge, so ``axi_clk`` and ``ctl_phase`` stay low. This can last a single ``clk`` cycle.

The dispatcher must return one token for every warp it has accepted, unless both resets are applied. A warp ID that never gets its token back after a core reset alone stops issue when the warp ID counter reaches it.

The ready outputs stay low until at least two cycles of the domain's clock after its reset input rises. A request presented in the first cycle after a reset ends waits until ready rises and is then accepted normally.

The datapath flip-flops have no reset. Control flip-flops use a synchronous reset from their domain's synchronizer, because ASAP7's scan flip-flops have no asynchronous reset. The synchronizers themselves use flip-flops with an asynchronous clear.

The synchronizers' outputs drive only registers. In the core a register behind the synchronizer (``core_rst_q``) reads low from the first rising ``clk`` edge after ``rst_n`` falls. Its copies, a local reset copy in each unit and a gate register beside each port, read low from the second edge, and the control flip-flops take their reset values at the third. Every step follows ``core_rst_q``, so when ``rst_n`` falls so close to an edge that ``core_rst_q`` takes it one edge later, all of them move by that edge. The units are still out of reset at the second edge, and the transfers there count as Handshakes lists. A warp issued at the first edge is presented for one cycle and can transfer at the second. A warp issued at the second edge is issued in full, although ``warp_valid`` is already gated low. Its scatter record is written, its warp ID is spent and its outstanding flag is set. At the third edge the reset withdraws the warp still in the output register, clearing its flag with the register's valid, and clears the flag of a token that it holds. No warp is issued at a later edge until the core reset ends. A warp that has fired but has not reached the issue stage by then is lost with the window's contents and takes no warp ID.

In the control domain the register behind the synchronizer (``ctl_rst_q``) reads low from the first rising ``axi_clk`` edge after ``axi_rst_n`` falls. It gates the AXI handshake outputs and resets the control flip-flops, the B and R response flags among them, which take their reset values at the next ``axi_clk`` edge. A response that is waiting when ``axi_rst_n`` falls, or that answers a request taken at the first edge, is therefore dropped, and after the reset no response comes before the master has made a new request.

While the divider is held, ``ctl_rst_q`` is not clocked. A ``clk`` register that is cleared under both resets, and set at the ``clk`` edge after the first ``axi_clk`` edge that follows them, therefore also gates the AXI handshake outputs, so that they are low under both resets and after them until ``ctl_rst_q`` has taken the reset. It never changes at a rising ``axi_clk`` edge. After both resets the response registers are cleared at every ``axi_clk`` edge from the second one after the divider restarts up to the edge at which ``ctl_rst_q`` rises.

Clocks
------

====================  ===========  ===================================================================
Clock                 Period       Source
====================  ===========  ===================================================================
``clk``               1.0 ns       port ``clk``, entering at the south-west corner
``axi_clk``           2.0 ns       ``clk`` divided by two, generated on the output of the test clock mux
``clk`` (shift)       10 ns        port ``clk``; the mux gives the control domain ``clk`` itself
====================  ===========  ===================================================================

The two domains are synchronous. Paths between them are timed as ordinary paths, so no data crossing needs a synchronizer. Insertion delay is at most 350 ps on ``clk`` and 420 ps on ``axi_clk``, with at most 80 ps of skew.

Test
----

Every flip-flop except the reset synchronizers and the clock divider is a scan flip-flop on one of 16 chains, stitched by placement and shifted at 100 MHz in mode ``shift`` (``test_mode`` = 1, ``scan_en`` = 1). ASAP7's scan flip-flop has only an inverted output, so a chain inverts at every stage. Clock gates take ``scan_en`` on their test enable, so every register shifts.

Throughput and latency
----------------------

=============================================  ==================  ==============================================
Figure                                         Requirement         How it is measured
=============================================  ==================  ==============================================
quads accepted per 1,000 cycles                at least 2,000      workload run, both ports offered every cycle
warp spacing                                   at least 4 cycles   every warp transfer in every run
token to first fragment record                 at most 6 cycles    workload run, output free
=============================================  ==================  ==============================================

Verification
------------

The testbench ``qfm_tb`` checks both revisions at the ports against the rules of this page. The revision it expects comes from its build, from the defines ``QFM_MERGE_WAYS`` and ``QFM_WINDOW_DEPTH`` that each revision's sign-off configuration sets (2 and 32 when they are absent), and the plusargs ``+merge_ways`` and ``+window_depth`` override them. Every run reads ``ID`` first and fails when its fields differ from that revision.

Every entry that leaves in a warp is checked against the merge rules of the Window section, in both directions. A merge fails when a draw change lies between the entry's first quad and the merged quad, or when the entry's coverage was already full. While the settings have not changed since 8 cycles before the entry's first quad was accepted, a merge also fails with merging disabled or when its row was taken more than ``FLUSH_TIMEOUT`` cycles after the entry's row. A quad that opens a new entry fails when the rules required it to merge into the entry before it at its position. That is decided only where every close rule is known to have left the entry open, so the quad must be at most ``WINDOW_DEPTH`` - 26 quads after the entry's first quad. The pressure close starts at the edge that brings the span to ``WINDOW_DEPTH`` - 10 and reaches no further than the last slot of the second group, so it reaches an entry only once the tail stands ``WINDOW_DEPTH`` - 25 slots past it. The slots that a new draw leaves free when it starts the next group never lie between the two, because the draw change closes the entry. From the ports alone the age of an entry is known only for two quads of one row.

The selector is checked from an idle window, whose tail the bench knows from the entries that have left in warps and the slots that new draws have left free. In an idle window a quad of a new draw always takes the first slot of a group. Behind waiting entries the span decides, which the ports do not show, so a trial after such a draw change fails, and ``test=timeout`` runs its random traffic after the trials. ``test=timeout`` fills the oldest 16 entries with ready entries among open ones, for every number of ready entries in each of the two groups, some of them closed by the merge that brings them to ``MERGE_WAYS`` primitives. With eight or more ready, the first warp must take exactly eight entries and leave within 20 cycles of the quad that completed the eighth. With fewer, no warp may leave within ``FLUSH_TIMEOUT`` cycles of the first quad. A trial keeps the span below the pressure close, so no open entry may leave within ``FLUSH_TIMEOUT`` cycles of its quad. Every window slot must once hold an entry closed by its last merge among exactly eight ready ones.

The same bench built with ``QFM_TB_INTERNAL`` also reads signals inside the design: the row take between the ingress and the window (``row_take`` with ``head_quad_valid``), the ingress FIFO count (``u_ingress.fifo_count_q``), the issue write and record read request at the scatter store (``ram_write``, ``read_request``), the selector's fire (``u_select.fire``), the window's head advance and the register that foresees it (``u_window.advance``, ``u_window.advance_sure``), and its span and pressure close (``u_window.span_q``, ``u_window.pressure_q``). With them it decides the age of every entry exactly, measures the rate at which the window takes quads, and finds the tokens whose record read meets an issue write. The draw skip counts the head advance of its own cycle whenever ``advance_sure`` is high (Window), so every run of this build fails in a cycle where ``advance_sure`` is high and the head does not advance, and in a cycle where the pressure close is in force and the span is under ``WINDOW_DEPTH`` - 10, or the other way round. These are checks of the runs made, not proofs. The gate-level and mutant runs of the sign-off see a flat netlist, so this build stays out of the sign-off configuration and runs as ``make bench-internal`` (``REV=final`` for the final drop), with the workload, ``test=token_write``, the two stream tests below, and every run of the design's bench and of the extra bench of that revision's configuration. Its figures are printed in its logs and are not sign-off figures. The design's bench holds twelve runs, the most that the sign-off takes, so ``test=ctl_reset_traffic``, ``test=counter_clear_edges``, ``test=core_reset_edge``, ``test=ctl_reset_edge`` and ``test=ctl_reset_response``, which need no internal signal, run as an extra bench of each configuration and count for coverage and mutants.

==============================================  =========================================  ==========================
Check                                           Limit                                      Run
==============================================  =========================================  ==========================
quads taken by the window per 1,000 cycles      the input rate above                       ``make bench-internal``
quads accepted on a merging stream per 1,000    the input rate above                       ``test=merge_stream``
ingress FIFO growth on that stream              at most 2 rows                             ``test=merge_stream``
quads accepted with changing draws per 1,000    the input rate above                       ``test=merge_draw_stream``
ingress FIFO growth on that stream              at most 2 rows                             ``test=merge_draw_stream``
ingress FIFO growth over the same span          at most 2 rows                             ``make bench-internal``
quads merged in the workload                    at least 15% (base), 17% (final drop)      ``test=workload``
oldest-warp tokens that meet an issue write     at least 100                               ``test=token_write``
first record after such a token                 the token-to-record bound above            ``test=token_write``
==============================================  =========================================  ==========================

The window take is counted over the same span as the input rate, from 2,000 to 36,000 cycles after the workload's stream starts. The window takes at most one row per cycle and the ports deliver one, so when the window keeps up, the occupancy at the two ends of the span differs by at most the two rows between the port register and the SRAM read. A larger growth means that the window lost cycles which the 128-row FIFO hid from the port figure, and a long enough run would stall the input.

The merge rate floors lie one point under the rates that the RTL had with the pressure close at ``WINDOW_DEPTH`` - 8 (16% for the base and 18% for the final drop, ``make function`` on commit 76fd0c1). The current RTL merges 15.3% to 15.6% of the workload's quads in the base revision and 17.6% to 18.1% in the final drop (seeds 1 to 4, ``make bench-internal`` builds of commit 784c2d2), so the base revision passes by 0.3 points, and of seeds 1 to 40 seed 38 misses it at 14.9%. A change that keeps the input rate but closes entries before their neighbours arrive fails it, as a window of 24 entries did at 7%.

``test=token_write`` holds every token, and sends the oldest warp's token while the unpack is idle, in the cycle after a fire, so that its record read falls in the cycle of that warp's issue write. The spacing of issue writes varies from 4 to 11 cycles under full input, so a token timed from the last write would often miss. A token counts when its record read and an issue write fall in the cycle after its transfer, so that the read waits behind the write.

``test=merge_stream`` runs in ``make bench-internal``. Both ports are offered a quad in every cycle for 300,000 cycles, all of draw 7 with the default settings. Quad n lies at quad x = (n/4 + r) mod 8192, with r drawn from 0 to 23, and quad y = n/32768, so the positions form a band that moves on and about one quad in five merges. The dispatcher and the output merger are always ready, and each warp's token returns 40 cycles after its transfer. The run fails when the ports take fewer than 2,000 quads per 1,000 cycles after the first 1,000 cycles, or when the ingress FIFO grows by more than 2 rows over that span. A stream this long fills the FIFO when the window loses one row in a thousand.

``test=merge_draw_stream`` offers the same stream for 600,000 cycles, except that the draw starts at 7 and goes up by one after every 100 to 600 quads, drawn uniformly, so that draw boundaries often fall inside the head group. The plusargs ``+draw_quads_min`` and ``+draw_quads_max`` set that range, and ``make bench-internal`` also runs the test with 600 to 6,000 quads per draw. It fails under the same two conditions as ``test=merge_stream``.

``test=ctl_reset_traffic`` resets the control domain alone four times while the core streams, with a write and a read of ``FLUSH_TIMEOUT`` raised just after the edge at which each reset closes the AXI gates. The control port must take neither until the release, the read in the first ``axi_clk`` cycle after the release must return the default, the write must land, and every record and counter must match the bench's model.

``test=counter_clear_edges`` places one event of each counter at every ``clk`` edge from C-4 to C+4 around a ``COUNTER_CLEAR`` write taken at the ``axi_clk`` edge C, and checks the edges given in :doc:`interface`. ``test=core_reset_edge`` and ``test=ctl_reset_edge`` let the dispatcher, the output merger and the bus master sample the block's outputs half a ``clk`` cycle before each edge, as a neighbour behind its outside delay does, and drop a reset between that sample and the edge. A token, a warp, quads and records, or an AXI write and read, are presented across the edge at which the reset closes the gates. After a core reset 300 more warps must pass, past a wrap of the warp IDs. AXI4-Lite has one reset for both ends (AMBA AXI protocol specification, section Reset), so the bench's bus master is reset with the control domain. It drops its valids after the edge at which the gates close and forgets every request, taken or not, and after a control reset no B or R response may appear until it has had a new request taken.

``test=ctl_reset_response`` takes a write or a read of ``FLUSH_TIMEOUT`` at an ``axi_clk`` edge while the core streams, with ``axi_bready`` or ``axi_rready`` held low so that the response waits. ``axi_rst_n`` then falls 100 ps or 750 ps ahead of one of the ``clk`` edges from the take to six cycles after it, and rises 12 cycles later. When it falls ahead of the take's own edge, that edge is the one at which the gates close, and the request is taken and dropped on both sides. The run fails when ``axi_bvalid`` or ``axi_rvalid`` is high after the release before the master has had a new request taken. A new read must then return the default, and a new write must land.

Floorplan
---------

The block is a 1.5:1 wide rectangle whose outline is the same for both revisions. Utilization means the standard-cell area at placement (logic, buffers, clock tree and taps) over the core area less the macro area. The outline is set from a synthesis of the final drop with its flip-flops counted as scan flip-flops, at 48%.

==============================================  ===================
Figure                                          Value
==============================================  ===================
final drop cell area with scan flip-flops       12,543 um2
macro area (12 x 702.2 um2 and 4 x 280.9 um2)   9,550 um2
core area at 48%                                35,694 um2
die                                             234.09 x 156.06 um
core (1.08 um margin)                           231.93 x 153.90 um
==============================================  ===================

The outline was set from a synthesis of ``MERGE_WAYS`` = 3 at 32 entries in the flow's synthesis step at the slow corner (RTL of about 18:35, between commits e980c3c and 92ab03e). It is fixed at RTL freeze with the figures below, all from the frozen RTL (commit 75a4c17) and the flow of commit cd60b36.

================================================  ==============  ==============
Figure                                            Base            Final drop
================================================  ==============  ==============
cells after synthesis                             71,541          88,019
cell area with scan flip-flops after synthesis    9,852.0 um2     12,094.6 um2
core area less macros for 48% after synthesis     20,525 um2      25,197 um2
standard-cell area at placement                   10,000.3 um2    12,257.9 um2
utilization at placement in this outline          38.3%           46.9%
================================================  ==============  ==============

The frozen final drop is 3.6% smaller than the synthesis that set the outline, so it places at 46.9%, not 48%. An outline derived afresh at 48% would have a core of 34,748 um2 instead of 35,694 um2 (about 1% less in each direction). The outline is kept, because the difference lies within what the clock tree and hold repair add after placement (hold buffers alone added 1.5 points to the base revision at the clock tree stage), and because a smaller outline would move every pin of a first pass that is already laid out. The base revision places at 38.3%, below the 42 to 44% of the plan, because the final drop is 23% larger than the base in cell area with scan flip-flops, not 14%.

The two-cycle pack (see Selection and issue) changes the synthesis figures as follows. They come from ``make synth REV=base NUM_CORES=3`` and ``make synth REV=final NUM_CORES=3`` on commit 5f06259, against the same commands on commit a25bec3, the RTL before the split. Flip-flops include clock gates.

================================================  ========  ========  ===========  ===========
Figure                                            Base      Base      Final drop   Final drop
                                                  before    after     before       after
================================================  ========  ========  ===========  ===========
cells after synthesis                             71,534    68,282    88,376       87,683
flip-flops                                        9,823     10,652    11,860       13,041
cell area with scan flip-flops, um2               9,845.1   9,691.8   12,090.7     12,265.7
================================================  ========  ========  ===========  ===========

The slot build now covers eight entries instead of sixteen, which more than pays for the crossed register in the base revision. The final drop's wider entries make the register cost more, and its cell area with scan flip-flops grows by 1.4%. Scaled from its placement above, the final drop would place near 47.5% in this outline, and would come to about 49% once the clock tree and hold buffers are added, if they add as much as in the base revision. Both figures are estimates, because neither revision has been placed with the split. The outline is kept, since the final drop now places closer to the 48% for which the outline was set.

Both revisions have since been placed with the two-cycle pack and the current flow, and ``make check-floorplan`` gives:

==============================================  ==============  ==============
Figure                                          Base            Final drop
==============================================  ==============  ==============
standard-cell area at placement                 10,078.9 um2    12,886.1 um2
core area less macros                           26,143.6 um2    26,143.6 um2
utilization at placement in this outline        38.6%           49.3%
==============================================  ==============  ==============

The base figures come from the clean-checkout run of commit bdd0d0f (run record *Clean-checkout run of commit bdd0d0f*), and the final drop's from its run of commit a9d2ab4 with the record-buffer band (run record *Final drop's global route at the field's west column*). The final drop places 1.3 points above the 48% for which the outline was set, and its global and detailed routes in this outline finished with no overflow and with 2 router markers at the route stage's cap, both gone after the ECO round (run record *Lowest tree buffers by their loads, and the final drop routed*).

==============================  ================================================================================
Region                          Contents
==============================  ================================================================================
west edge                       rasterizer pins (port 0 in the north half, port 1 in the south half), the four FIFO SRAMs mirrored so that their pins face east
west centre                     window, its compare and update logic, with the group rotation and crossbar at its east face
east strip (24 um)              pack, warp register and completion registers, with the warp and completion pins on M4 and M6
south, east half                the twelve scatter SRAMs in six mirrored pairs with shared pin channels open to the north, flush with the south edge, the two rows 1.08 um apart
south, west of the SRAMs        unpack and the output merger pins; in the final drop the unpack's record buffers stand north of the field
north                           AXI and test pins, control slave and counters
south-west corner               clock entry, clock generation and reset synchronizers
==============================  ================================================================================

Macro pins lie on M4 and their obstructions cover M1 to M4, so signals pass over them on M5 and above. The pin channels between the scatter SRAMs carry soft placement blockages, as do their north mouths, 10 um deep and 4 um wider than the channel on each side, so that the SRAM wires leave the field clear of logic. Signals use M1 to M7. The power grid has M1 and M2 rails, M5 and M6 straps, and M8 straps as the block's supply pins, with an M5 grid over each SRAM.

The read data do not leave the channels at their north ends. In the routed run of ac559bf they rise to M6 inside the channels and cross the field's west edge over the SRAMs (563 of 576 crossings south of the field's top edge), and only 35 of the 608 read bits with a load passed the corner north-west of the field (run record *Router hot spot at the scatter field's northwest corner*). The router's last markers in that run lay in that corner, on the pack crossbar's multiplexers between the window and the field, where global routing had filled M2 to M6 to about 90% of their tracks without an overflow. The unpack therefore stays south-west of the field, and global routing keeps 30% of M2 to M4 back in a box from 25 um west to 15 um east of the field's north-west corner and from 1.5 um to 31.5 um above its top edge, so that a clean global route leaves the detailed router room there. The box was 15 um deep until the route stage of 33c16b0 left 67 of its last 73 markers just north of it (run record *Clean-checkout run of commit 33c16b0*).

The two SRAM rows stand 1.08 um apart: abutted, the first read-data pin of each second-row SRAM touched the first row's M4 obstruction, which left five spacing markers after the ECO round of that run.

The final drop reads all 64 bits of each scatter SRAM, and with the unpack's record buffers south-west of the field its global route overflowed along the field's first SRAM column, where only M6 runs horizontally (run record *Final drop's global route at the field's west column*). In the final drop, the flow therefore places the buffers' 1,634 registers in a band 16 um deep from 11 um above the field's top, each over the SRAM that feeds it (``flow/record_band.tcl``), so that the read data rise in the channels and only the fragment pair runs south-west. The unpack's five output registers (``skid_valid_q``, ``skid_second_q``, ``frag_valid_q`` and ``frag_gate_q``) then stand fixed in the two lowest rows at the middle of the fragment pins, since ``frag_ready`` reaches the skid and output clock gates through their logic within its port budget: left to the placer they followed the buffers north of the field, and that path missed setup by 82.6 ps at global route (run record *ECO rounds in sessions of their own, and the final drop's output registers*). The base revision keeps its buffers south-west of the field, as routed.

Area by unit
~~~~~~~~~~~~

The table gives the standard-cell area of each top-level unit in both revisions, in um2. Registers, clock gates and macros keep the name of their unit. Every other cell is counted in the unit that takes most of its loads, and a cell that drives only ports goes to the unit that drives it, so the split of shared logic is approximate. The rest holds the taps, the tie cells and the buffers from them to the tied outputs. The figures come from ``scripts/unit_area.tcl`` of commit 94ee593 on the synthesized and placed databases of the base revision from the clean-checkout run of commit ac559bf, and of the final drop placed from the RTL of commit a1abbee with the channel-mouth blockages (47.5% at placement). Synthesized flip-flops are not yet scan flip-flops.

====================  ==========  ==========  ==========  ==========  ==========  ==========
Unit                  Base,       Final,      Growth,     Share of    Base,       Final,
                      synthesis   synthesis   synthesis   the growth  placed      placed
====================  ==========  ==========  ==========  ==========  ==========  ==========
``u_window``          3,864.8     5,035.5     +30.3%      55.8%       4,250.5     5,514.2
``u_pack``            2,449.6     3,164.2     +29.2%      34.1%       2,515.4     3,229.4
``u_unpack``          1,407.8     1,627.3     +15.6%      10.5%       1,519.0     1,834.8
``u_issue``           200.1       236.4       +18.1%      1.7%        218.6       264.8
``u_select``          520.5       479.2       -7.9%       -2.0%       526.4       486.1
``u_ingress``         502.4       499.6       -0.6%       -0.1%       589.6       599.0
``u_scatter_store``   28.2        35.4        +25.5%      0.3%        54.7        80.2
``u_counters``        97.9        97.6        -0.3%       0.0%        110.9       111.0
``u_ctrl``            44.1        44.4        +0.7%       0.0%        47.5        48.2
``u_clock_gen``       4.7         4.7         0.0%        0.0%        5.7         5.9
rest                  12.3        5.2                     -0.3%       234.5       242.5
total                 9,132.5     11,229.5    +23.0%      100%        10,072.7    12,416.0
====================  ==========  ==========  ==========  ==========  ==========  ==========

The final drop is 23.0% larger after synthesis and 23.3% larger at placement, where the requirements expected about 8%. Nine tenths of the growth lies in the window and the pack stage, which together hold 69% of the base revision's area and both scale with the width of an entry. A third primitive adds 44 bits (coverage 16, tag 12, sequence number 16) to each of the 32 entries, 1,408 flip-flops in all, and the window's merge terms, write enables and write data grow with them, so the window grows by 30%. The group rotation and the 16-to-8 crossbar move whole entries, 160 bits wide instead of 116, so the pack stage grows by 29%. The unpack grows by 16%, since each record buffer now chooses among 24 records instead of 16 and keeps sequence number C of every slot (128 bits a buffer), which the base revision drops as unused. The warp register and the pack output registers hold tag C and sequence number C, which the base revision ties to zero or drops. The units that do not depend on ``MERGE_WAYS`` (ingress, select, control, counters, clock generation) hold only 13% of the base revision's area, so little of the block is left to dilute the growth.

Timing budgets
--------------

Each external delay applies to both directions of its interface. The inside budget is the period less the outside delay and the 30 ps setup uncertainty.

=================================  ======  =======  =======
Path                               Period  Outside  Inside
=================================  ======  =======  =======
rasterizer port to register        1000    400      570
completion port to register        1000    500      470
register to warp port              1000    550      420
register to output merger port     1000    450      520
``ctl_phase`` to the bus master    1000    500      470
AXI port to register and back      2000    900      1070
=================================  ======  =======  =======

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives 4 fF. In mode ``shift`` every port has 3 ns outside of the 10 ns period. In mode ``func`` the scan ports are held by case analysis and given 500 ps against ``clk``.

The window update loop is the longest internal path. At SS, after clock-to-output, setup and the 5% derate, about 815 ps remain, about 27 loaded LVT gate levels. The key compare of the next row is made a cycle ahead, so the loop holds the coverage test, the youngest and count tests, the quad 1 correction and the next-state mux.

The pack is split over two cycles (see Selection and issue). At placement with ideal clocks at SS, the same placement runs as in Floorplan give these slacks.

=====================================  ======================================  ======================================
Path                                   Before the split (a25bec3)              After the split (5f06259)
=====================================  ======================================  ======================================
worst path into the pack outputs       +61.8 ps, from a group select copy      +210.9 ps, from the crossed register
worst path into the crossed register                                           +123.1 ps, from the draw stop through the rank
worst path of the block                -6.9 ps, ingress head row to a window   -30.5 ps, ``merge_enable_q`` to a window
                                       key                                     sequence number
total negative slack                   -90.1 ps                                -1,286.1 ps
=====================================  ======================================  ======================================

The pack paths now have margin, but the block's worst slack at placement is lower, on the control path from ``merge_enable_q`` into the window entries. Neither the clock tree nor routing has been run with the split, and the pack path failed only after both.
