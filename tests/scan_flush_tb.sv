`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int WALK_CYCLES = 64;
  localparam int ALTERNATE_CYCLES = 64;

  logic clk;
  logic rst_n;
  logic axi_rst_n;

  logic rast0_valid;
  logic rast0_ready;
  logic [127:0] rast0_quad;
  logic rast1_valid;
  logic rast1_ready;
  logic [127:0] rast1_quad;
  logic warp_valid;
  logic warp_ready;
  logic [607:0] warp_data;
  logic cmpl_valid;
  logic cmpl_ready;
  logic [39:0] cmpl_token;
  logic [1:0] frag_valid;
  logic frag_ready;
  logic [159:0] frag_data;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic ctl_phase;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  qfm u_dut (.*);

  // walking one across the chains, then 0011 with a phase per chain
  function automatic logic stream_bit(input int chain, input int cycle);
    if (cycle <= WALK_CYCLES) begin
      return ((cycle - 1) % CHAINS) == chain;
    end
    return ((cycle - WALK_CYCLES - 1 + chain) >> 1) & 1;
  endfunction

  function automatic logic [CHAINS-1:0] stream_word(input int cycle);
    logic [CHAINS-1:0] word;
    for (int chain = 0; chain < CHAINS; chain++) begin
      word[chain] = stream_bit(chain, cycle);
    end
    return word;
  endfunction

  int found_length [CHAINS];
  logic found_inversion [CHAINS];
  int compared [CHAINS];
  int flush_errors [CHAINS];
  int first_flush_error [CHAINS];
  int order_errors [CHAINS];
  string first_order_error [CHAINS];

  // the flop at a position holds the bit shifted in that many cycles ago, inverted once per stage
  task automatic check_flop(input int chain, input int position, input string name, input logic value, input int sample);
    int cycle;
    logic expected;
    cycle = sample - position + 1;
    if (cycle < 1) return;
    expected = stream_bit(chain, cycle) ^ position[0];
    if (value !== expected) begin
      if (order_errors[chain] == 0) begin
        first_order_error[chain] = $sformatf("%s (position %0d) is %b at cycle %0d, expected %b", name, position, value, sample, expected);
      end
      order_errors[chain]++;
    end
  endtask

  `include "scan_flush_chains.svh"

  localparam int CYCLES = LONGEST + WALK_CYCLES + ALTERNATE_CYCLES;

  // the flops start unknown, so the first known bit at a chain's output is its first input bit
  task automatic check_outputs(input int sample);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (found_length[chain] == 0) begin
        if (!$isunknown(scan_out[chain])) begin
          found_length[chain] = sample;
          found_inversion[chain] = scan_out[chain] ^ stream_bit(chain, 1);
        end
      end
      if (found_length[chain] != 0) begin
        compared[chain]++;
        if (scan_out[chain] !== (stream_bit(chain, sample - found_length[chain] + 1) ^ found_inversion[chain])) begin
          if (flush_errors[chain] == 0) first_flush_error[chain] = sample;
          flush_errors[chain]++;
        end
      end
    end
  endtask

  initial begin
    clk = 1'b0;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    rast0_valid = 1'b0;
    rast0_quad = '0;
    rast1_valid = 1'b0;
    rast1_quad = '0;
    warp_ready = 1'b0;
    cmpl_valid = 1'b0;
    cmpl_token = '0;
    frag_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = stream_word(1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      found_length[chain] = 0;
      compared[chain] = 0;
      flush_errors[chain] = 0;
      order_errors[chain] = 0;
    end
  end

  // shift clock at 100 MHz
  always #5 clk = ~clk;

  // inputs change and outputs are sampled away from the rising edge
  int failures = 0;
  logic expected_inversion;
  bit pass;
  initial begin
    for (int sample = 1; sample <= CYCLES; sample++) begin
      @(posedge clk);
      #2;
      scan_in = stream_word(sample + 1);
      #2;
      check_outputs(sample);
      check_order(sample);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_inversion = report_length(chain) % 2;
      pass = found_length[chain] == report_length(chain)
          && found_inversion[chain] === expected_inversion
          && compared[chain] >= WALK_CYCLES + ALTERNATE_CYCLES
          && flush_errors[chain] == 0
          && order_errors[chain] == 0;
      $display("chain %2d  length %4d  found %4d  inverted %s  compared %4d  flush errors %4d  order errors %5d  %s",
               chain, report_length(chain), found_length[chain],
               found_length[chain] == 0 ? "-  " : (found_inversion[chain] ? "yes" : "no "),
               compared[chain], flush_errors[chain], order_errors[chain], pass ? "PASS" : "FAIL");
      if (flush_errors[chain] != 0) begin
        $display("  first flush error at cycle %0d", first_flush_error[chain]);
      end
      if (order_errors[chain] != 0) begin
        $display("  first order error: %s", first_order_error[chain]);
      end
      if (!pass) failures++;
    end

    if (failures == 0) begin
      $display("SCAN_FLUSH PASS: %0d chains flushed over %0d shift cycles", CHAINS, CYCLES);
    end else begin
      $display("SCAN_FLUSH FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
