module qfm_issue
  import qfm_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          all_rst_n,
  input  logic                          scan_en,

  input  logic                          pack_valid,
  input  logic [SLOTS*SLOT_WIDTH-1:0]   pack_slots,
  input  logic [SLOTS-1:0]              pack_slot_valid,
  input  logic [DRAW_WIDTH-1:0]         pack_draw,
  input  logic [2*SLOTS-1:0]            pack_prim_count,
  input  logic [SCATTER_WIDTH-1:0]      pack_scatter,
  output logic                          issue_ready,
  output logic                          issue_ready_idle,
  output logic                          issue_ready_on_transfer,

  output logic                          warp_valid,
  output logic [WARP_WIDTH-1:0]         warp_data,
  input  logic                          warp_ready,

  output logic                          ram_write,
  output logic [WARP_ID_WIDTH-1:0]      ram_write_addr,
  output logic [SCATTER_WIDTH-1:0]      ram_write_data,

  output logic                          issue_fire,
  output logic [WARP_ID_WIDTH-1:0]      next_id,
  output logic                          warp_waiting,
  output logic                          warp_sent,
  output logic [WARP_ID_WIDTH-1:0]      warp_sent_id,
  input  logic                          id_available
);

  logic                     reset_q;
  logic                     all_reset_q;
  logic                     port_gate_q;
  logic                     warp_valid_q;
  logic                     warp_transfer;
  logic                     warp_sent_q;
  logic                     issue_ready_q;
  logic [WARP_ID_WIDTH-1:0] next_id_q;
  logic [WARP_WIDTH-1:0]    warp_data_q;
  logic                     warp_clk;

  // local reset copies
  (* keep *) always_ff @(posedge clk) begin
    reset_q <= core_rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    all_reset_q <= all_rst_n;
  end

  // port gate, falling with the local reset copy, one edge before the control flip-flops take reset
  (* keep *) always_ff @(posedge clk) begin
    port_gate_q <= core_rst_n;
  end

  // scatter write at the warp id
  assign issue_fire = pack_valid & reset_q;
  assign ram_write = issue_fire;
  assign ram_write_addr = next_id_q;
  assign ram_write_data = pack_scatter;

  // warp id counter, kept through a core reset alone
  always_ff @(posedge clk) begin
    if (!all_reset_q) begin
      next_id_q <= '0;
    end else if (issue_fire) begin
      next_id_q <= next_id_q + 1'b1;
    end
  end

  assign next_id = next_id_q;

  // warp output register
  qfm_clock_gate u_warp_gate (
    .clk         (clk),
    .enable      (issue_fire),
    .test_enable (scan_en),
    .gated_clk   (warp_clk)
  );

  always_ff @(posedge warp_clk) begin
    warp_data_q <= {pack_prim_count, pack_draw, pack_slot_valid, next_id_q, pack_slots};
  end

  assign warp_data = warp_data_q;
  assign warp_valid = warp_valid_q & port_gate_q;
  assign warp_transfer = warp_valid & warp_ready;
  assign warp_waiting = warp_valid_q;

  // a core reset withdraws a waiting warp
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      warp_valid_q <= 1'b0;
    end else if (issue_fire) begin
      warp_valid_q <= 1'b1;
    end else if (warp_transfer) begin
      warp_valid_q <= 1'b0;
    end
  end

  // warp_ready has most of its cycle outside, so the transfer leaves only as a registered event,
  // in the copy of the output valid below, and in the last gate of the window's room flag
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      warp_sent_q <= 1'b0;
    end else begin
      warp_sent_q <= warp_transfer;
    end
  end

  assign warp_sent = warp_sent_q;
  assign warp_sent_id = warp_data_q[WARP_ID_LSB+:WARP_ID_WIDTH];

  // one warp between select and the dispatcher
  // The flag is split on warp_ready, which arrives late, so that the window's room flag can take it in its
  // last gate: ready whatever warp_ready does, or ready if the waiting warp transfers now.
  logic issue_ready_next;

  assign issue_ready_idle = id_available & ~issue_fire & ~warp_valid_q;
  assign issue_ready_on_transfer = id_available & ~issue_fire & port_gate_q;
  assign issue_ready_next = issue_ready_idle | issue_ready_on_transfer & warp_ready;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      issue_ready_q <= 1'b0;
    end else begin
      issue_ready_q <= issue_ready_next;
    end
  end

  assign issue_ready = issue_ready_q;

endmodule
