Lowest tree buffers by their loads, and the final drop routed
==============================================================

Two runs shared the machine on 2026-12-23, each in a clone of its own:

- the base revision in a fresh clone, ``make grt REV=base NUM_CORES=4`` on commit 7a960d6 from 04:38 UTC, then again on commit 4ab24b5 from 06:53 (the stage hashes kept synthesis and placement), then ``make route REV=base NUM_CORES=5`` from 08:16;
- the final drop, ``make route REV=final NUM_CORES=6`` from the global route of a9d2ab4 (run record *Final drop's global route at the field's west column*) in the clone of that run, moved forward to 5456d3c, whose flow up to the route stage is that of a9d2ab4, so the stage hashes kept its earlier stages; then ``make final`` and ``make signoff-rev REV=final``.

Only one detailed route ran at a time: a route of either revision peaks at 31 to 35 GB of the machine's 47 GB.

Base revision: tree buffers by their loads
------------------------------------------

In the run of bdd0d0f the pack's gated clock broke the slew limit at 37 pins (576 ps at SS at the leaf buffers' inputs), and the clock report's latest sink sat behind the same buffer (run record *Clean-checkout run of commit bdd0d0f*). The tree as the builder left it shows the cause:

::

    clkbuf_1_0_0_u_pack.pack_clk   at 140.6  53.7
      clkbuf_3_0_0_u_pack.pack_clk at 144.1  67.8   15 leaf buffers in x 58.9 to 144.8, y 23.9 to 76.8
      clkbuf_3_1_0_u_pack.pack_clk at 144.1  68.3   12 loads in x 75.2 to 147.0
      clkbuf_3_2_0_u_pack.pack_clk at 140.6  75.9    9 loads in x 82.4 to 141.3

The branch points of this level fall on the SRAM field, and the builder's buffers were legalized into the nearest free rows, the pin channel at x = 140 to 145 um, next to their parent. The 15 leaves of ``clkbuf_3_0_0`` stand west of the field, so one net of 15 loads ran 70 to 85 um across the macros.

The first trial moved every builder buffer more than 30 um from the centroid of its loads to that centroid (or to the load nearest it, where the centroid lay on a macro), 116 buffers in all. At the tree stage, with placement parasitics, the pack's branch came out 100 ps late (384.1 to 450.6 ps at SS, against 284.4 to 351.8 ps in the run of bdd0d0f), and the clock report gave 450.6 ps of insertion and 142.6 ps of skew. The upper levels had moved too: the pack's gate then drove a 67 um wire to its root buffer, which ran 107 um back to the west half.

Commit f797e91 moves only leaf buffers and the builder buffers that drive nothing but leaf buffers and registers, and leaves a buffer whose centroid lies on a macro where it is (flow/clock_place.tcl, sourced first in the tree stage's own script). Its tree stage moved 72 buffers, the farthest 91.2 um (``clkbuf_3_0_0_u_pack.pack_clk`` to (70.8, 49.4) um, among its leaves).

==========================================  ======================  ======================
clock report at the tree stage, SS          bdd0d0f                 7a960d6
==========================================  ======================  ======================
insertion (latest sink)                     368.0 ps                375.0 ps
skew                                        83.7 ps                 81.5 ps
pack's gated clock, earliest to latest      284.4 to 351.8 ps       293.5 to 334.9 ps
free register tree, earliest to latest      296.9 to 368.0 ps       301.5 to 375.0 ps
==========================================  ======================  ======================

These come from placement parasitics with the clock wires on M5, as the tree was built. In the run of bdd0d0f the routed tree gave 548.7 ps and 209.7 ps, so the table does not show the routed effect; the route stage of 7a960d6 does.

Synthesis and placement, run again in the fresh clone, gave the figures of the run of bdd0d0f (38.6% utilization, setup +21.6 ps at SS), since the record band is off in the base revision. From there:

======================================  ==================  ==================
figure                                  bdd0d0f             7a960d6
======================================  ==================  ==================
tree stage, setup / hold at SS          +55.0 / -26.4 ps    +53.5 / -34.7 ps
global route overflow                   0                   0
global route, setup at SS               +44.8 ps            +55.9 ps
global route, hold at SS / FF           +11.3 / -97.4 ps    +10.5 / -76.4 ps
global route stage                      3,126 s             3,124 s
======================================  ==================  ==================

The hold figure at FF is the flow's two-corner session, whose miss sits on the one scan input path into the ``axi_clk`` domain that sign-off, one corner a session, does not see (run record *Clean-checkout run of commit bdd0d0f*).

Final drop: detailed route
--------------------------

The route stage took 8,068 s with 6 threads and peaked at 34.6 GB. Its markers after each pass:

::

    pass      0      1      2     3    4   5   6   7  8  9 10
    markers 62969  17872  16506  1294  165  27  24  24  2  2  2

Passes 0 to 3 took 34, 33, 28 and 15 minutes, the rest 10 minutes together. The two markers left at the cap of that flow (pass 10) are one short between two signal nets on M2 and one between a signal net and ``VDD`` on M4, both at (163.4, 108.0) um, in the pin channel east of the field's third column.

Final drop: ECO round
---------------------

``make final`` then ran the ECO round of 5456d3c (3,404 s) and the final stage (325 s). The round's record (``eco_changes.txt``):

::

    changes: 8 cells added on 8 endpoints, 6 resized
    router: nets routed again: 37, markers before: 2, markers after: 0
    mode   corner setup wns       setup tns       setup misses  hold wns       hold tns        hold misses
    func   slow   -12.0 to -6.9   -46.2 to -55.0  14 to 16      18.1 to 18.1   0.0 to 0.0      0 to 0
    func   fast   161.4 to 161.4  0.0 to 0.0      0 to 0        -5.7 to -1.4   -24.2 to -1.4   9 to 1
    shift  slow   964.6 to 964.6  0.0 to 0.0      0 to 0        18.1 to 18.1   0.0 to 0.0      0 to 0
    shift  fast   979.5 to 979.5  0.0 to 0.0      0 to 0        -5.7 to -2.0   -30.8 to -8.0   13 to 5

The six resizes are the SLVT twins of the slowest cell on six setup paths, the first use of that rule. The worst path improved by 5.1 ps, but the total and the count grew: the seven endpoints ``u_window.g_merge[31].g_way[1].sequence_q[*]`` end on an ``AND4x2_ASAP7_75t_SL``, which has no faster cell, and the round leaves them (setup -5.6 ps to -0.4 ps). Of the hold misses, four are output ports (``axi_rdata[0]``, ``[13]``, ``[14]`` and ``axi_rvalid``, -2.0 ps at most, which the round does not edit) and one is a D pin whose setup leaves no room (-1.4 ps). The route stage's two shorts were gone after the round's route.

Base revision: a clock buffer for each SRAM
-------------------------------------------

Sign-off's clock slew at TT missed on 18 register clock pins in the run of bdd0d0f (75.1 ps against 60 ps). The worst pins hang on one leaf net, read with the routed parasitics of that run at SS:

::

    Net clknet_leaf_100_clk_regs
     Pin capacitance: 55.005-56.846
     Wire capacitance: 2.987-2.987
     Number of loads: 14
     u_ingress.u_fifo_ram_1.u_macro/rclk input (fakeregfile_128x64) 25.000 (9, 100)
     u_ingress.u_fifo_ram_1.u_macro/wclk input (fakeregfile_128x64) 25.000 (9, 100)

Each clock pin of the SRAM models loads 25 fF, and the tree stage had hung both pins of a FIFO SRAM on the leaf of 12 registers nearest to them, so the leaf drove 57 fF instead of 7. Commit 4ab24b5 gives every SRAM a BUFx12 of its own at its clock pins, fed from the net that feeds that nearest leaf (two levels up, as before, for an SRAM more than 15 um from any register). The tree stage made 16 such buffers for the 20 clock pins, and at the tree stage the clock report is unchanged for the registers (375.0 ps and 81.5 ps at SS). The tree stage ended with setup +61.2 ps and hold -25.3 ps at SS.

Global route again ended with no overflow, after 4,847 s:

::

    corner    setup wns      setup tns     hold wns       hold tns
    slow        18.0 ps         0.0 ps      11.4 ps         0.0 ps
    fast       172.9 ps         0.0 ps    -110.2 ps      -342.7 ps

Setup came out 37.9 ps below that of 7a960d6, from the same tree apart from the SRAM buffers; the worst setup path runs from ``u_ingress.head_row_q[3]`` into ``u_window.g_key[27].sequence_q[12]`` (18.1 ps), the ingress-to-window paths that also lead the sign-off misses of bdd0d0f. The stage's log shows where it went: the setup repair ended at +51.5 ps with 31 endpoints inside its margin, then the SRAM input delay chains (872 cells on 192 inputs, against 924 on 330 in the run of 7a960d6) and the hold repair (175 buffers) left +18.0 ps. Which of the two took the 33 ps, and why the hold repair did not keep its setup margin, was not read further. The FF figure is again the two-corner session's scan input path into ``axi_clk``.

Final drop: own scripts and sign-off
------------------------------------

``make signoff-rev REV=final NUM_CORES=8`` ran the own scripts on the final database, then the whole sign-off run. The ``[frozen]`` start, the base revision's routed database, was that of the run of bdd0d0f, linked into the clone's build folder.

=====================================  ===========================================================
own script                             result
=====================================  ===========================================================
clock report, SS                       clk 453.8 ps insertion, 115.4 ps skew (MISS); axi_clk 360.1 ps, 5.3 ps
clock report, FF                       clk 326.0 ps, 110.3 ps (MISS on skew); axi_clk 210.2 ps, 4.8 ps
cell mix                               102,847 cells, 13,995.6 um2; SLVT 8.41%, hold buffers 4.51% of area (PASS)
floorplan check                        0 misses
bench-internal                         window takes 2,000 quads per 1,000 cycles, FIFO growth 0; 360 tokens met an issue write, worst 5 cycles (PASS)
scan flush                             16 of 16 chains (PASS)
four-state reset simulation            PASS
=====================================  ===========================================================

The clock report's latest sink is ``u_pack.crossed_q[1][615]`` at SS and FF.

The first sign-off run gave SIGNOFF FAIL only because 24 pending rows, written while the final drop had no routed database, covered checks that now pass: each failed on "nothing fails under the pending row ... remove the row". The rows were rewritten (only slack and clocks stay), and the run was repeated on the same databases with 4 threads and ``--record``:

::

    SIGNOFF OPEN qfm_final (not signed off): 26 passed; open: slack, clocks; not applicable: lock, antenna, rebuilt, levels, faults, record

=====================================  ===========================================================
check                                  result
=====================================  ===========================================================
setup, func SS                         -6.9 ps, 16 of 27,324 endpoints, 55 ps in all, worst ``u_ingress.head_row_q[101]`` to ``u_window.g_merge[11].g_way[1].tag_q[1]``
hold, func and shift FF                -1.4 ps, 1 endpoint (``u_unpack.frag_data[84]``)
output hold, shift FF                  -2.0 ps, 4 of 784 endpoints (``axi_rdata[14]`` and three more)
clock slew, TT                         112.9 ps on 578 of 13,097 register clock pins, worst ``u_window.g_key[11].sequence_q[0]``
port skew                              47.8 ps at SS in func (limit 50 ps)
frozen                                 pins, pin order and outline: 0 changes
routing, DRC, LVS                      0 violations, 0 shorts, 0 opens; DRC 0 judged markers; LVS by connectivity (no deck in the kit)
IR drop, static                        VDD 2.16% (15.1 mV), VSS 1.70% (11.9 mV), limit 3% (estimate)
power, TT                              110.2 mW on the workload (estimate)
wire length                            1,183,519 um
=====================================  ===========================================================

Power and IR drop rest on the typical-only SRAM views and are estimates. Nothing but slack and clocks is open on the final drop. Its clock slew at TT comes from the tree of a9d2ab4, which has neither the SRAM clock buffers nor the moved leaf drivers of 4ab24b5. Of the 578 pins over 60 ps, 567 are window key registers (``position_q``, ``sequence_q``, ``draw_q``, ``tag_q``), behind the key gates. The worst one's net, read from the final database:

::

    net clknet_3_3_0_u_window.g_key[11].key_clk loads 12 bbox 40.057 86.0 99.079 154.299
        driver clkbuf_3_3_0_u_window.g_key[11].key_clk BUFx12_ASAP7_75t_SL at 56.052 123.93

The builder clustered 12 registers of one key spread over 59 x 68 um onto one buffer: in the final drop a key's registers spread over much of the west half. Tighter sink clusters (the flow sets neither ``CTS_CLUSTER_SIZE`` nor ``CTS_CLUSTER_DIAMETER``) are the next thing to try; moving the buffer to its loads' centroid, as 4ab24b5 does, shortens the longest branch but does not shrink such a cluster.

Pins and views
--------------

``make compare-pins PIN_STAGE=6_final``, in the final drop's clone with the base revision's build folder of the bdd0d0f run:

::

    pin comparison                           base    final
    pins                                     1221     1221
    unplaced pins, both revisions               0
    differing lines (pins.diff)                 0
    compare_pins: pass, 1221 pins and the die outline equal

``make views`` ran for the base revision on the routed database of bdd0d0f and for the final drop on its routed database, each in three sessions (SS func, FF func, SS shift), with the views target of bdd0d0f and 5456d3c (the same in both), which wrote one SPEF as ``qfm.spef``; the target of 4ab24b5 writes the same extraction as ``qfm_slow.spef`` and ``qfm_fast.spef`` and has not run. ``make check-views`` passed both times:

=================  =================  =================
view               base (bytes)       final drop (bytes)
=================  =================  =================
qfm.gds            141,122,038        177,156,180
qfm.lef            194,437            194,437
qfm.v              10,233,545         12,706,261
qfm.spef           187,008,538        242,893,094
qfm_slow.lib       873,660            971,691
qfm_fast.lib       871,121            968,765
qfm_func.sdc       457,602            444,518
qfm_shift.sdc      440,194            469,354
=================  =================  =================

The two abstracts are the same size and have the same 1,221 pins and ``SIZE 234.09 BY 156.06``. The slow model has ``nom_voltage 0.63`` and ``nom_temperature 100.0``, the fast one 0.77 and 0.0. In the base revision's models the clock-to-output of ``warp_valid`` at the smallest load is 624.1 ps at SS and 447.3 ps at FF, so the fast view does not carry the slow clock-to-output. The views are not committed.

Final drop: the tree of 4ab24b5
-------------------------------

To see whether the tree changes of 4ab24b5 also answer the final drop's clock slew, its tree stage was run twice more from the same placement, in clones of 666481a with the placement of the final drop's run copied in (the stage hashes kept synthesis to placement), 4 threads each: once as the flow stands, once with ``CTS_CLUSTER_SIZE=16 CTS_CLUSTER_DIAMETER=20`` on make's command line. Each tree was read at SS with placement parasitics and the clock wires on M5, counting register clock pins over 60 ps of slew. Sign-off judges clock slew at TT on routed parasitics, so these counts only compare the trees:

==========================================  =============  =============  =============
tree stage of the final drop                a9d2ab4        4ab24b5        4ab24b5, clusters of 16 within 20 um
==========================================  =============  =============  =============
clock pins over 60 ps, SS, estimate         559            36             36
clock pins over 45 ps, SS, estimate         not read       232            234
worst clock pin slew, SS, estimate          103.5 ps       131.3 ps       131.3 ps
setup / hold at SS after the stage          +2.5 / -70.2   +4.0 / -66.8   +6.2 / -49.7
==========================================  =============  =============  =============

The flow's tree of 4ab24b5 takes most of the window keys' misses away; the tighter clusters change nothing that this count sees. The worst pin left, ``u_unpack.skid_second_q``, hangs on a leaf net of the unpack's skid branch whose 5 registers spread over 81 x 94 um:

::

    net clknet_4_11__leaf_u_unpack.skid_clk loads 5 bbox 76.237 2.025 157.075 95.979
        driver clkbuf_4_11__f_u_unpack.skid_clk BUFx12_ASAP7_75t_SL at 103.95 22.41

Neither tree was routed.

Base revision of 4ab24b5: detailed route
----------------------------------------

The route stage (5 threads, 8,080 s) ended by itself at pass 9 with no marker, before the cap of pass 24:

::

    pass      0      1      2     3    4    5   6   7  8  9
    markers 50706  16014  14989  1858  498  263  67  20  20  0

No ECO round or sign-off has run on it. The final drop's global route with the flow of 4ab24b5 (tree stage of the first trial above, 4 threads, 2,749 s) ended with no overflow, setup +32.8 ps and hold +16.6 ps at SS, hold -75.1 ps at FF in the two-corner session.
