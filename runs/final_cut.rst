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
density 0.62, buffer band   49.2%         -11.8         see below     see below     see below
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

Global route of the band trial: not finished when this record was written.

Not done
--------

No trial reached detailed routing. The band is a trial script outside the flow; the flow's floorplan has no such step yet, and the base revision has not been run with it.
