Interface
=========

This page lists what is seen at the ports and registers of ``qfm``. Formats are defined in :doc:`spec`.

Ports
-----

=======================  =====  =====  ============  ===============================================
Port                     Dir    Width  Clock         Description
=======================  =====  =====  ============  ===============================================
``clk``                  in     1                    core clock, 1.0 GHz
``rst_n``                in     1      async         core reset, active low
``axi_rst_n``            in     1      async         control reset, active low
``rast0_valid``          in     1      ``clk``       rasterizer port 0 quad valid
``rast0_ready``          out    1      ``clk``       ready, shared with port 1
``rast0_quad``           in     128    ``clk``       input quad
``rast1_valid``          in     1      ``clk``       rasterizer port 1 quad valid
``rast1_ready``          out    1      ``clk``       ready, equal to ``rast0_ready``
``rast1_quad``           in     128    ``clk``       input quad
``warp_valid``           out    1      ``clk``       warp valid
``warp_ready``           in     1      ``clk``       dispatcher ready
``warp_data``            out    608    ``clk``       warp
``cmpl_valid``           in     1      ``clk``       completion token valid
``cmpl_ready``           out    1      ``clk``       completion ready
``cmpl_token``           in     40     ``clk``       completion token
``frag_valid``           out    2      ``clk``       record valid, bit 0 the older record
``frag_ready``           in     1      ``clk``       output merger ready, for both records
``frag_data``            out    160    ``clk``       two fragment records
``axi_awvalid``          in     1      ``axi_clk``   write address valid
``axi_awready``          out    1      ``axi_clk``   write address ready
``axi_awaddr``           in     12     ``axi_clk``   write byte address
``axi_wvalid``           in     1      ``axi_clk``   write data valid
``axi_wready``           out    1      ``axi_clk``   write data ready
``axi_wdata``            in     32     ``axi_clk``   write data
``axi_wstrb``            in     4      ``axi_clk``   write byte strobes
``axi_bvalid``           out    1      ``axi_clk``   write response valid
``axi_bready``           in     1      ``axi_clk``   write response ready
``axi_bresp``            out    2      ``axi_clk``   write response
``axi_arvalid``          in     1      ``axi_clk``   read address valid
``axi_arready``          out    1      ``axi_clk``   read address ready
``axi_araddr``           in     12     ``axi_clk``   read byte address
``axi_rvalid``           out    1      ``axi_clk``   read data valid
``axi_rready``           in     1      ``axi_clk``   read data ready
``axi_rdata``            out    32     ``axi_clk``   read data
``axi_rresp``            out    2      ``axi_clk``   read response
``ctl_phase``            out    1      ``clk``       phase of ``axi_clk``
``test_mode``            in     1      static        1 in scan shift and capture
``scan_en``              in     1      ``clk``       scan shift enable
``scan_in``              in     16     ``clk``       scan chain inputs
``scan_out``             out    16     ``clk``       scan chain outputs, without meaning in functional mode
=======================  =====  =====  ============  ===============================================

Registers
---------

Addresses are byte addresses. Bits not listed read as zero and ignore writes. Write strobes select the bytes written.

=======  ==================  ======  ============  ======================================================
Address  Name                Access  Reset         Fields
=======  ==================  ======  ============  ======================================================
0x000    ``ID``              RO      see fields    [31:8] 0x51464D, [7:4] ``MERGE_WAYS``, [3:0] ``WINDOW_DEPTH`` / 8
0x004    ``CONTROL``         RW      0x00000001    [0] ``MERGE_ENABLE``
0x008    ``FLUSH_TIMEOUT``   RW      0x00000040    [7:0] cycles
0x00C    ``COUNTER_CLEAR``   WO      0             [4:0] write 1 to clear the counter of that number; reads as 0
0x010    ``QUADS_IN``        RO      0             counter 0, quads accepted on both rasterizer ports
0x014    ``QUADS_MERGED``    RO      0             counter 1, quads merged into an existing entry
0x018    ``WARPS_ISSUED``    RO      0             counter 2, warps transferred to the dispatcher
0x01C    ``TOKENS_DROPPED``  RO      0             counter 3, tokens dropped
0x020    ``RECORDS_OUT``     RO      0             counter 4, fragment records transferred
=======  ==================  ======  ============  ======================================================

The counters are 32 bits, wrap, and are cleared by a core reset. Each counts its events one cycle after they happen. Any other address answers with ``SLVERR`` (``2'b10``): a write there changes nothing and a read returns zero. Every mapped access answers ``OKAY``.

Transfers
---------

The slave takes a write only when both ``axi_awvalid`` and ``axi_wvalid`` are high. It raises ``axi_awready`` and ``axi_wready`` together for one cycle, in the cycle after it has seen both valids with no B response waiting, takes the write in that cycle and answers on the B channel from the next cycle. A B response that transfers in that cycle no longer counts as waiting. ``axi_arready`` is high whenever no R response is waiting, and the R response follows in the next cycle. A write and a read may be taken in the same cycle. Addresses are decoded exactly, so an address that is not a multiple of four answers ``SLVERR``.

Requests that meet
------------------

=============================================================  ==============================================================
Case                                                           Outcome
=============================================================  ==============================================================
Two quads of one row at one position                           Quad 0 is judged first. Quad 1 sees its merge or allocation and can merge into the same entry.
A quad and a close of its youngest entry in one cycle           The close wins: the quad does not merge and allocates a new entry. A pressure close that quad 0 of a row brings acts from the next cycle, so quad 1 of that row can still merge.
A token's record read and an issue write in one cycle           The issue write goes first, the read follows in the next cycle.
A record read and a status word write in one cycle              The read goes first, the token waits with ``cmpl_ready`` low.
A token for the oldest warp while another warp is unpacking     Its mask is held in a register and the warp retires when the unpack is free.
Two tokens for one warp                                         The first is handled, the second is dropped and counted.
AXI write and read of one register in the same cycle           The read returns the value from before the write. A counter read taken with a ``COUNTER_CLEAR`` write returns the count from before the clear.
Counter increment and ``COUNTER_CLEAR`` write                  A ``COUNTER_CLEAR`` write taken at the ``axi_clk`` edge C clears the counter. Events at ``clk`` edges up to C+2 are not counted, and events from C+3 on are.
Counter increment and read in the same ``axi_clk`` cycle        The order is free: the read returns the value with or without those events.
``MERGE_ENABLE`` written to 0 with entries open                Every open entry closes and no quad merges from the next ``clk`` cycle on.
A transfer at the edge at which a reset closes the gates       A data port's transfer counts on both sides, and an AXI request or response is dropped on both, since the bus master is reset with the block. The specification's Handshakes table gives that edge and the outcome for each port.
A request in the first cycle after a reset ends                 It waits until ready rises, at least two cycles of its domain's clock after the reset input rises.
=============================================================  ==============================================================
