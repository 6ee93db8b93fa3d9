module qfm_ctrl
  import qfm_pkg::*;
#(
  parameter int MERGE_WAYS = 2,
  parameter int WINDOW_DEPTH = 32
) (
  input  logic             axi_clk,
  input  logic             ctl_rst_n,
  input  logic             ctl_rst_gate_n,
  input  logic             ctl_rst_core_n,

  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic [11:0]      axi_awaddr,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]      axi_wdata,
  input  logic [3:0]       axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic             axi_bvalid,
  input  logic             axi_bready,
  output logic [1:0]       axi_bresp,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  input  logic [11:0]      axi_araddr,
  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,

  input  logic [4:0][31:0] counter_value,
  output logic [4:0]       counter_clear,
  output logic             core_merge_enable,
  output logic [7:0]       core_flush_timeout
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_FLUSH_TIMEOUT = 12'h008;
  localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h00C;
  localparam logic [11:0] ADDR_QUADS_IN = 12'h010;
  localparam logic [11:0] ADDR_QUADS_MERGED = 12'h014;
  localparam logic [11:0] ADDR_WARPS_ISSUED = 12'h018;
  localparam logic [11:0] ADDR_TOKENS_DROPPED = 12'h01C;
  localparam logic [11:0] ADDR_RECORDS_OUT = 12'h020;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE = {24'h51464D, 4'(MERGE_WAYS), 4'(WINDOW_DEPTH / 8)};

  logic write_ready_q;
  logic bvalid_q;
  logic [1:0] bresp_q;
  logic arready_q;
  logic rvalid_q;
  logic [1:0] rresp_q;
  logic [31:0] rdata_q;
  logic merge_enable_q;
  logic [7:0] flush_timeout_q;
  logic [4:0] counter_clear_q;

  logic write_take;
  logic read_take;
  logic write_mapped;
  logic read_mapped;
  logic [31:0] read_value;
  logic rvalid_next;

  // handshake outputs
  // the gate is made of registers, and the transfer terms below use the gated outputs
  assign axi_awready = write_ready_q & ctl_rst_gate_n;
  assign axi_wready = write_ready_q & ctl_rst_gate_n;
  assign axi_bvalid = bvalid_q & ctl_rst_gate_n;
  assign axi_arready = arready_q & ctl_rst_gate_n;
  assign axi_rvalid = rvalid_q & ctl_rst_gate_n;
  assign axi_bresp = bresp_q & {2{ctl_rst_gate_n}};
  assign axi_rresp = rresp_q & {2{ctl_rst_gate_n}};
  assign axi_rdata = rdata_q;

  // write channel
  assign write_take = axi_awvalid & axi_wvalid & axi_awready;

  always_comb begin
    case (axi_awaddr)
      ADDR_ID,
      ADDR_CONTROL,
      ADDR_FLUSH_TIMEOUT,
      ADDR_COUNTER_CLEAR,
      ADDR_QUADS_IN,
      ADDR_QUADS_MERGED,
      ADDR_WARPS_ISSUED,
      ADDR_TOKENS_DROPPED,
      ADDR_RECORDS_OUT: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  // awready and wready rise together, so an address is never taken without its data
  always_ff @(posedge axi_clk) begin
    if (!ctl_rst_n) begin
      write_ready_q <= 1'b0;
    end else begin
      write_ready_q <= axi_awvalid & axi_wvalid & ~write_ready_q & (~bvalid_q | axi_bready);
    end
  end

  // a control reset drops a waiting response, since the bus master is reset with it
  always_ff @(posedge axi_clk) begin
    if (!ctl_rst_n) begin
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else if (write_take) begin
      bvalid_q <= 1'b1;
      bresp_q <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (axi_bvalid && axi_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  // control registers
  always_ff @(posedge axi_clk) begin
    if (!ctl_rst_n) begin
      merge_enable_q <= DEFAULT_MERGE_ENABLE;
    end else if (write_take && axi_awaddr == ADDR_CONTROL && axi_wstrb[0]) begin
      merge_enable_q <= axi_wdata[0];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!ctl_rst_n) begin
      flush_timeout_q <= DEFAULT_FLUSH_TIMEOUT;
    end else if (write_take && axi_awaddr == ADDR_FLUSH_TIMEOUT && axi_wstrb[0]) begin
      flush_timeout_q <= axi_wdata[7:0];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!ctl_rst_n) begin
      counter_clear_q <= '0;
    end else if (write_take && axi_awaddr == ADDR_COUNTER_CLEAR && axi_wstrb[0]) begin
      counter_clear_q <= axi_wdata[4:0];
    end else begin
      counter_clear_q <= '0;
    end
  end

  // settings and clears seen by the core
  assign core_merge_enable = ctl_rst_core_n ? merge_enable_q : DEFAULT_MERGE_ENABLE;
  assign core_flush_timeout = ctl_rst_core_n ? flush_timeout_q : DEFAULT_FLUSH_TIMEOUT;
  assign counter_clear = counter_clear_q & {5{ctl_rst_core_n}};

  // read channel
  assign read_take = axi_arvalid & axi_arready;
  assign rvalid_next = read_take | (rvalid_q & ~(axi_rvalid & axi_rready));

  always_comb begin
    read_mapped = 1'b1;
    case (axi_araddr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {31'b0, merge_enable_q};
      ADDR_FLUSH_TIMEOUT: read_value = {24'b0, flush_timeout_q};
      ADDR_COUNTER_CLEAR: read_value = '0;
      ADDR_QUADS_IN: read_value = counter_value[0];
      ADDR_QUADS_MERGED: read_value = counter_value[1];
      ADDR_WARPS_ISSUED: read_value = counter_value[2];
      ADDR_TOKENS_DROPPED: read_value = counter_value[3];
      ADDR_RECORDS_OUT: read_value = counter_value[4];
      default: begin
        read_value = '0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!ctl_rst_n) begin
      arready_q <= 1'b0;
    end else begin
      arready_q <= ~rvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!ctl_rst_n) begin
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
    end else begin
      rvalid_q <= rvalid_next;
      if (read_take) begin
        rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_take) begin
      rdata_q <= read_value;
    end
  end

endmodule
