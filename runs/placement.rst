Placement of the base revision
==============================

Each run is ``make place REV=base`` (ORFS timing-driven global placement, repair and detailed placement, 8 threads) on the RTL of the commit named, timed at SS with ideal clocks, 5% derates and 30 ps setup uncertainty. Worst paths are in build/base/reports/place_timing.rpt and place_timing_registers.rpt, and the figures below are copied from place_summary.txt.

First placement
---------------

The first placement (RTL of commit a25e3a8) failed on port paths::

    worst path at slow: warp_ready -> u_counters.counter_value[94]$_SDFF_PP0_/D, slack -312.9 ps

``warp_ready`` has 550 ps outside of the 1,000 ps cycle, and it reached a 32-bit counter increment in the same cycle. The counters now register every event before the adder (commit b8e179e), and the interface states that a counter counts its events one cycle late.

Second placement
----------------

With the counters fixed and the draw change close in the window (commit b8e179e)::

    setup wns -192.6 ps
    setup tns -37881.8 ps
    worst path at slow: warp_ready -> u_unpack.head_flag_q$_DFF_P_/D, slack -192.6 ps
    worst register path at slow: u_select.select_group[1]$_DFF_P_/QN -> u_pack.pack_slots[169]$_SDFF_PN0_/D, slack -127.6 ps

The port path ran from ``warp_ready`` through the outstanding flag array into the head-flag lookup. The flag is now set when a warp is issued, from a registered signal, and ``warp_ready`` only feeds the output register (commit 92ab03e). The register path starts at the group rotation select, whose fanout over every rotated bit cost four placement buffers in series (300 ps) before the 16-way AND-OR of the crossbar. A core reset register driving every control flop failed by 64 ps, and each unit now takes its own registered copy.

Third placement
---------------

The RTL of about 18:35 (between commits e980c3c and 92ab03e) gave::

    setup wns -256.8 ps
    setup tns -26467.8 ps
    worst path: u_select.select_group[1] -> u_pack.pack_slots[99]

The window update loop was about 9 ps short in the second run and is no longer among the worst paths. Utilization at placement was 39.1% (10,234 um2 of cells with buffers and taps over 26,144 um2 of free core), and the floorplan check found no miss.

Fourth placement
----------------

With the group select registered per rotated position, the slot build moved ahead of the crossbar, the local reset copies in the memory path and ``warp_ready`` off the flag array (commit 0357c00)::

    setup wns -58.0 ps
    setup tns -731.7 ps
    worst path at slow: scan_en -> u_pack.pack_scatter[199]$_DFF_P_/SE, slack -58.0 ps
    worst register path at slow: u_pack.g_position[15].group_select_q[1]$_DFF_P_/QN -> u_pack.pack_scatter[332]$_DFF_P_/D, slack 2.5 ps

Every register path closed. The only misses ran from ``scan_en`` to the scan-enable pins, a path that exists only in the flow's constraints: mode ``func`` holds ``scan_en`` at 0 and mode ``shift`` runs at 10 ns. The flow's constraints now give the free test pins the whole cycle, since they are timed there only to get hold repair.

Fifth placement
---------------

The run of ``.ci/run`` on a clean clone of commit ef9f03f, with an empty home folder and 6 threads, passed in 25 minutes (function checks 6 minutes, synthesis 408 s, floorplan 131 s, placement 925 s, then the floorplan check and the early sign-off run)::

    setup wns 18.9 ps
    setup tns 0.0 ps
    worst path at slow: u_ingress.head_valid$_SDFF_PN0_/QN -> u_window.position_match1_q[14]$_DFF_P_/D, slack 18.9 ps
    worst window loop path at slow: u_window.count_q[1][23]$_DFF_P_/QN -> u_window.youngest_q[8]$_SDFF_PN0_/D, slack 197.0 ps

The worst path is the key compare of the next row, made a cycle ahead of the loop. The window update loop itself has 197 ps to spare: its worst path runs from an entry's primitive count through the room and merge tests to the youngest flag in 750 ps, with 12 logic levels and 4 placement buffers. The early run passed placement (taps), sdc, constrained and exceptions. The base revision synthesized to 71,541 cells and placed at 38.3% (10,000 um2 of cells with buffers and taps over 26,144 um2). The picture is runs/place_base.png, made by flow/layout_image.py in ``make place``.

==========  =========  ==========  ===========  =================================
Run         WNS, ps    TNS, ns     Util., %     Worst path
==========  =========  ==========  ===========  =================================
first       -312.9     not kept    40.7         warp_ready to counter
second      -192.6     -37.9       not kept     warp_ready to unpack head flag
third       -256.8     -26.5       39.1         group select to pack slots
fourth      -58.0      -0.7        not kept     scan_en to scan enables (flow only)
fifth       18.9       0.0         38.3         next-row key compare
==========  =========  ==========  ===========  =================================

Not run: clock tree, hold repair, routing and any extracted timing. Hold, insertion delay and skew are therefore unknown, and the slack above has no clock skew in it.
