First clock tree and global route of the base revision
======================================================

The clock tree and global route stages (``make cts``, ``make grt``) ran on a copy of the third placement (RTL of about 18:35) in build/flow_cts/base, with 8 threads. They predate the select and pack changes that closed placement, so their setup figures are not those of the current RTL. Insertion delay and skew come from ``make clock-report`` (late arrivals, placement parasitics, one corner a session), the cell mix from ``make cell-mix``.

Clock tree
----------

The stock tree with SLVT BUFx12 buffers and the tool traps of the ASAP7 notes missed both limits. The flow now removes the builder's delay buffers, moves 34 of 41 clock gates and the divider onto tree nets that balance them against the register median, and hangs the SRAM clock pins on the leaf net of the nearest register after the tree is built. The M6 and M7 trunk with a double-width rule was not built.

===========================  ====================  ====================  =============  =============
Tree                         clk SS, ins. / skew   clk FF                axi_clk SS     axi_clk FF
===========================  ====================  ====================  =============  =============
stock, LVT                   524.5 / 122.3 ps      332.9 / 86.4 ps       695 ps         not valid
balanced (4_1_cts_tree)      365.0 / 68.1 ps       247.0 / 54.9 ps       376.5 / 3.5    221.2 / 2.9
limit                        350 / 80 ps           350 / 80 ps           420 / 80       420 / 80
===========================  ====================  ====================  =============  =============

::

    clk      slow     9689     20   365.0 ps 350 ps    68.1 ps  80 ps  MISS
      earliest u_pack.pack_scatter[520]$_SDFF_PP0_/CLK 296.9 ps, latest u_scatter_store.u_ram_4.u_macro/clk 365.0 ps

Insertion at SS misses by 15 ps. The latest pin is a scatter SRAM, and one pack clock gate drives 1,048 flip-flops across the die.

After the tree and repair
-------------------------

=======  =====================  =====================
Corner   Setup WNS / TNS, ps    Hold WNS / TNS, ps
=======  =====================  =====================
SS       -76.9 / -166.5         -44.7 / -1,123
FF       +117.9 / 0             -117.9 / -18,537
=======  =====================  =====================

The worst setup path is ``warp_ready`` into the unpack head flag, which the current RTL no longer has. The fast-corner hold misses on the counter to ``axi_rdata`` paths come from ``axi_clk`` taking the slow latency up to its divider when both corners are loaded in one session, a known trap that sign-off, one corner at a time, does not share. Hold misses into the SRAM inputs remain (RSZ-0064). Hold buffers were 5,322 (388 um2, 3.58% of cell area against 10%) and SLVT cells 8.58% against 32%.

Global route
------------

Global routing on M2 to M7 ended with no overflow (1,028 overflowing gcells at iteration 5, 2 at iteration 15, mostly where the scatter SRAMs' read data leaves the field). M2 was 48% used and M3 44%. Before repair, at SS, setup WNS was -403.2 ps (TNS -492 ns) with the group select to pack slots path on 100 to 200 ps nets, and hold WNS -76.0 ps. Repair brought setup to about -115 ps and then stopped with GRT-0228, because the hook ran it inside an incremental route. The hook now follows the stock order, and that run had not finished when this record was written.

Not run: detailed routing, antennas, fill, GDS, extraction, and any sign-off check on a routed database.
