Final drop's global route at the field's west column
=====================================================

Trials of the final drop (``MERGE_WAYS`` = 3) to global route, on the RTL of commit 2b755fc and the flow of commit bdd0d0f (row gap, corner box 31.5 um deep, setup margin 60 ps), each in a fresh clone with ``make grt REV=final NUM_CORES=4``, started on 2026-12-22 between 21:58 and 23:52 UTC beside the base revision's run (run record *Clean-checkout run of commit bdd0d0f*). The placement density was set on the command line for the trials. The figures of 33c16b0 come from run record *Clean-checkout run of commit 33c16b0*.

Synthesis gave 88,247 cells and 11,401.7 um2 of cell area (12,356.0 um2 with scan flip-flops).

Placement and global route
--------------------------

==========================  ============  ============  ============  ============  ==============
Trial                       utilization   setup, ps     HPWL, m       overflows     GRT wire, m
==========================  ============  ============  ============  ============  ==============
33c16b0, density 0.62       49.6%         -253.3        1.12          292           1.81
density 0.62                not run       -202.9        not run       see below     see below
density 0.70                48.4%         -45.2         0.77          1,104         1.34
density 0.78                48.6%         -25.1         0.75          2,091         not read
density 0.62, buffer band   49.2%         -11.8         not read      0             1.33
flow of a9d2ab4, 0.62       49.3%         -40.6         not read      0             1.37
==========================  ============  ============  ============  ============  ==============

Setup is the placement's worst path at SS with ideal clocks; at 0.70 and 0.78 it is the port path from the core reset synchronizer to ``frag_valid[1]``, and the worst register path passes with 28.9 and 25.6 ps. At 0.62 the unpack's token logic spread over the east strip and its path into ``u_unpack.outstanding_q`` missed by 202.9 ps. HPWL is the half-perimeter length of the signal nets, from ``scripts/wire_spread.tcl`` on the placed database. Utilization is by the specification's definition (``make check-floorplan``).

The overflows at 0.70 and 0.78 (M6 755 and 1,433, M4 225 and 406, M2 118 and 235) were all horizontal. At 0.70 the congestion report placed nearly all of them in a strip from x = 80 to 100 um over the whole height of the core (994 reported global-routing cells with 1,021 overflows: 920 between x = 80 and 100 um, 101 between 60 and 80 um). Packing the logic tighter made the strip worse: from 0.70 to 0.78 the overflows nearly doubled.

Nets across the strip
---------------------

The count of signal nets whose pins lie on both sides of a vertical line, from the placed databases, as total and, in brackets, those whose vertical centre lies below the field's top (y < 86 um), where the SRAMs block M1 to M4 and only M6 runs horizontally:

===========================  ==============  ==============  ==============  ==============
line                         x = 70 um       x = 90 um       x = 110 um      x = 140 um
===========================  ==============  ==============  ==============  ==============
base, bdd0d0f                3,156 (1,207)   2,969 (961)     2,166 (655)     1,856 (633)
final drop, density 0.70     3,751 (1,541)   3,498 (1,294)   2,855 (842)     2,354 (770)
final drop, buffer band      3,006 (1,180)   2,410 (968)     2,072 (920)     2,742 (700)
===========================  ==============  ==============  ==============  ==============

On the tree's database of the 0.70 trial, 3,593 nets cross x = 90 um, 1,313 of them below the field's top, and 758 of those are scatter SRAM read data on their way to the unpack's record buffers west of the field (the base revision: 636 of 973). Every read bit crosses the field's first SRAM column on M6, since the SRAM pins lie in the channels and the buffers south-west of the field, and the final drop reads all 64 bits of each of the twelve SRAMs. The base revision, with about 970 such nets, routed with no overflow; the final drop, with about 1,300, cannot.

The unpack's two record buffers (1,634 registers in the final drop) take the read data straight from the SRAMs, and only the 160-bit fragment pair leaves the unpack for the ``frag_data`` pins. So the buffers belong where the read data leave the channels, north of the field, and not beside the output pins.

Buffer band
-----------

The trial "buffer band" places the 1,634 record-buffer registers by script, after the taps, in a band 16 um deep from 11 um above the field's top (x 109.5 to 203.0 um), ordered by the x of the SRAM that feeds each one, and holds them FIRM through placement; the rest of the logic is placed around them. The read data then rise in the channels, and the crossings below the field's top at x = 90 um fall to 968, as in the base revision. Two earlier tries with an exclusive fence region for the same registers stopped the global placer (GPL-0307 with the fence sized for 60% fill, GPL-0305 at 40%).

The trial's global route ended with no overflow and 1.33 m of wire. Its repairs left setup at -49.1 ps on one endpoint (the enable of the unpack's skid clock gate) and hold at -154.1 ps at FF (``u_ctrl.bvalid_q``, a scan input). Why they differ from the flow's run below, which holds the same registers FIRM in the same band, was not looked into.

Record band in the flow
-----------------------

Commit a9d2ab4 takes the band into the flow as ``flow/record_band.tcl``, sourced after the taps in the floorplan stage and switched by ``RECORD_BAND`` (1 for the final drop, 0 for the base revision, whose run of bdd0d0f routed without it). ``make grt REV=final NUM_CORES=4`` on a fresh clone of a9d2ab4, started at 00:33 UTC:

::

    record band: 1634 registers in 59 rows and 28 columns, 3.34 um apart
    utilization at placement, %                                    49.3   <= 60              ok
    check_floorplan: 0 misses
    setup wns -40.6 ps
    worst path at slow: u_clock_gen.u_core_reset_sync.u_stage1/QN -> warp_valid, slack -40.6 ps
    worst register path at slow: u_ingress.head_valid$_SDFF_PN0_/QN -> u_window.key_match1_q[27]$_DFF_P_/D, slack -13.6 ps

======================================  ==================  ==================
figure                                  SS                  FF
======================================  ==================  ==================
setup after the tree                    +2.5 ps             +154.4 ps
hold after the tree                     -70.2 ps            -96.2 ps
setup before repair at global route     -63.8 ps            +176.5 ps
setup at the end of global route        +56.9 ps            +177.3 ps
hold at the end of global route         +11.2 ps            -71.0 ps (1 endpoint)
======================================  ==================  ==================

Global routing ended with no overflow, at 59.9% of M2, 55.3% of M3 and 41.2% of M6, and 1,368,132 um of wire (the base revision of bdd0d0f: 45.2% of M2 and 971,831 um). The one hold miss at FF is ``scan_in[15]`` into ``u_ctrl.arready_q``, captured by ``axi_clk``, the same path as the base revision's, whose fast-corner latency the flow takes from the slow corner (run record *Clean-checkout run of commit bdd0d0f*). Stage times: synthesis 238 s, floorplan 92 s, placement 711 s, tree 682 s, global route 3,792 s.

Not done
--------

Detailed routing of the final drop started in the same clone at 02:30 UTC with four threads, was stopped at 02:56 to leave the base revision's sign-off run the memory (the router had reached 24.6 GB), and started again at 03:15 with six threads. It had not ended when this record was written. The base revision has not been run with the band. M2 stands at 59.9% at global route, 15 points above the base revision, which may slow the detailed router.
