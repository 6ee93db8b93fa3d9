Window depth from the first synthesis
=====================================

The plan sized the block at about 50,000 cells with a 32-entry window and allowed 24 to 40 entries after trial synthesis. The base revision (``MERGE_WAYS`` = 2) was synthesized at each depth with the flow's synthesis step (``make synth WINDOW_DEPTH=N``, Yosys with the slow-corner LVT and SLVT libraries), and the workload was run at 24 and 32 entries on the RTL of commit b8e179e (``signoff run --only design,bench`` with the depth set by the ``QFM_WINDOW_DEPTH`` define).

==========  ===========  ===========  ==========  ==========  ==================  ===========
Depth       Cells, all   Logic cells  Flip-flops  Cell area   Quads per kcycle    Merge rate
==========  ===========  ===========  ==========  ==========  ==================  ===========
24          62,404       55,309       8,561       7,936 um2   1,990               7%
32          74,737       66,135       9,763       9,273 um2   2,000               16%
40          81,800       71,981       10,967      10,361 um2  not run             not run
==========  ===========  ===========  ==========  ==========  ==================  ===========

Cell counts include buffers and ties and exclude the 16 macros. Cell area is before the scan flip-flop swap. The 40-entry figures come from the RTL before the draw change close (about 20 minutes older), so they are a little low. The final drop (``MERGE_WAYS`` = 3) at 32 entries synthesized to 93,367 cells.

Every depth lies well above the planned 50,000 cells. Depth 24 is the nearest, but it misses the locked input rate of 2,000 quads per 1,000 cycles and halves the merge rate, because the smaller window closes entries under pressure before their neighbours arrive. The window therefore stays at 32 entries. The three window units account for about 48,000 cells of the 32-entry base (crossbar and group rotation, the per-entry key compares, and about 1,300 pack output flip-flops), so the size is a property of the architecture and not of the depth alone. The locked sign-off size (``cells`` = 100,000 with the 1.5 ratio) holds both revisions.

At 32 entries the workload's input rate is exactly 2,000 with no margin. The window still loses about 97 of 36,300 cycles to a full span at draw changes, which the 128-row ingress FIFO absorbs over the length of the workload run. A longer run at the same rate of draw changes would eventually stall the input.
