`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 50;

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

  // inputs idle and known, every flip-flop starts unknown
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    rast0_valid = 1'b0;
    rast0_quad = '0;
    rast1_valid = 1'b0;
    rast1_quad = '0;
    warp_ready = 1'b1;
    cmpl_valid = 1'b0;
    cmpl_token = '0;
    frag_ready = 1'b1;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  always #0.5 clk = ~clk;

  logic [30:0] control_outputs;

  assign control_outputs = {rast0_ready, rast1_ready, warp_valid, cmpl_ready, frag_valid,
                            axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready,
                            axi_rvalid, axi_rresp, ctl_phase, scan_out};

  int failures = 0;

  task automatic report_unknown(input int cycle);
    $display("unknown control output %0d cycles after release:", cycle);
    $display("  rast0_ready=%b rast1_ready=%b warp_valid=%b cmpl_ready=%b frag_valid=%b",
             rast0_ready, rast1_ready, warp_valid, cmpl_ready, frag_valid);
    $display("  axi_awready=%b axi_wready=%b axi_bvalid=%b axi_bresp=%b axi_arready=%b axi_rvalid=%b axi_rresp=%b",
             axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp);
    $display("  ctl_phase=%b scan_out=%b", ctl_phase, scan_out);
  endtask

  // the false path from ctl_started_q to the AXI outputs holds only if it rises while ctl_rst_q is low
  int started_rises = 0;

  always @(posedge u_dut.\u_clock_gen.ctl_started_q ) begin
    #0.1;
    started_rises++;
    if (u_dut.\u_clock_gen.ctl_rst_q  !== 1'b0) begin
      failures++;
      $display("ctl_started_q rose at %0t with ctl_rst_q %b", $time, u_dut.\u_clock_gen.ctl_rst_q );
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // sample both clock phases of every cycle
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      #0.25;
      if ($isunknown(control_outputs)) begin
        failures++;
        if (failures <= 4) report_unknown(cycle);
      end
      @(negedge clk);
      #0.25;
      if ($isunknown(control_outputs)) begin
        failures++;
        if (failures <= 4) report_unknown(cycle);
      end
    end

    if (started_rises == 0) begin
      failures++;
      $display("ctl_started_q never rose after release");
    end

    if (failures == 0) begin
      $display("RESET_XCHECK PASS: control outputs known in the %0d cycles after release", CHECK_CYCLES);
    end else begin
      $display("RESET_XCHECK FAIL: %0d samples with unknown control outputs or ctl_started_q misses", failures);
    end
    $finish;
  end

endmodule
