module qfm_return_harness
  import qfm_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_rst_n,
  input  logic                        all_rst_n,
  input  logic                        scan_en,
  input  logic                        pack_valid,
  input  logic [SLOTS*SLOT_WIDTH-1:0] pack_slots,
  input  logic [SLOTS-1:0]            pack_slot_valid,
  input  logic [DRAW_WIDTH-1:0]       pack_draw,
  input  logic [2*SLOTS-1:0]          pack_prim_count,
  input  logic [SCATTER_WIDTH-1:0]    pack_scatter,
  input  logic                        warp_ready,
  input  logic                        cmpl_valid,
  input  logic [TOKEN_WIDTH-1:0]      cmpl_token,
  input  logic                        frag_ready
);

  logic                     ram_write;
  logic [WARP_ID_WIDTH-1:0] ram_write_addr;
  logic [SCATTER_WIDTH-1:0] ram_write_data;
  logic                     issue_fire;
  logic [WARP_ID_WIDTH-1:0] next_id;
  logic                     warp_waiting;
  logic [WARP_ID_WIDTH-1:0] warp_sent_id;
  logic                     id_available;
  logic                     read_request;
  logic [WARP_ID_WIDTH-1:0] read_addr;
  logic                     read_grant;
  logic [767:0]             read_data;
  logic                     status_write_request;
  logic [WARP_ID_WIDTH-1:0] status_write_addr;
  logic [LANES-1:0]         status_write_data;
  logic                     status_write_grant;

  // the clock generator registers both from the core synchronizer output, so
  // all_rst_n is low only while core_rst_n is low
  always_comb begin
    if (!all_rst_n) begin
      assume (!core_rst_n);
    end
  end

  qfm_issue u_issue (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .all_rst_n       (all_rst_n),
    .scan_en         (scan_en),
    .pack_valid      (pack_valid),
    .pack_slots      (pack_slots),
    .pack_slot_valid (pack_slot_valid),
    .pack_draw       (pack_draw),
    .pack_prim_count (pack_prim_count),
    .pack_scatter    (pack_scatter),
    .issue_ready     (),
    .warp_valid      (),
    .warp_data       (),
    .warp_ready      (warp_ready),
    .ram_write       (ram_write),
    .ram_write_addr  (ram_write_addr),
    .ram_write_data  (ram_write_data),
    .issue_fire      (issue_fire),
    .next_id         (next_id),
    .warp_waiting    (warp_waiting),
    .warp_sent       (),
    .warp_sent_id    (warp_sent_id),
    .id_available    (id_available)
  );

  qfm_scatter_store u_scatter_store (
    .clk                  (clk),
    .ram_write            (ram_write),
    .ram_write_addr       (ram_write_addr),
    .ram_write_data       (ram_write_data),
    .read_request         (read_request),
    .read_addr            (read_addr),
    .read_grant           (read_grant),
    .read_data            (read_data),
    .status_write_request (status_write_request),
    .status_write_addr    (status_write_addr),
    .status_write_data    (status_write_data),
    .status_write_grant   (status_write_grant)
  );

  qfm_unpack u_unpack (
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .all_rst_n            (all_rst_n),
    .scan_en              (scan_en),
    .cmpl_valid           (cmpl_valid),
    .cmpl_token           (cmpl_token),
    .cmpl_ready           (),
    .warp_waiting         (warp_waiting),
    .warp_sent_id         (warp_sent_id),
    .issue_fire           (issue_fire),
    .next_id              (next_id),
    .id_available         (id_available),
    .read_request         (read_request),
    .read_addr            (read_addr),
    .read_grant           (read_grant),
    .read_data            (read_data),
    .status_write_request (status_write_request),
    .status_write_addr    (status_write_addr),
    .status_write_data    (status_write_data),
    .status_write_grant   (status_write_grant),
    .frag_valid           (),
    .frag_data            (),
    .frag_ready           (frag_ready),
    .tokens_dropped       (),
    .records_sent         ()
  );

endmodule

module qfm_unpack_head_check
  import qfm_pkg::*;
(
  input logic                     clk,
  input logic                     all_rst_n,
  input logic                     reset_q,
  input logic                     all_reset_q,
  input logic                     issue_fire,
  input logic [WARP_ID_WIDTH-1:0] next_id,
  input logic [WARP_ID_WIDTH-1:0] warp_sent_id,
  input logic                     read_grant,
  input logic                     token_clear,
  input logic [WARP_ID_WIDTH-1:0] token_id,
  input logic                     withdraw,
  input logic [255:0]             outstanding_q,
  input logic [WARP_ID_WIDTH-1:0] head_q,
  input logic                     head_flag_q,
  input logic                     head_flag_d,
  input logic [WARP_ID_WIDTH:0]   in_flight_q
);

  // checked from the first edge after both resets have acted
  logic both_reset_q = 1'b0;
  logic restarted_q = 1'b0;

  always_ff @(posedge clk) begin
    both_reset_q <= ~all_rst_n;
    restarted_q <= restarted_q | both_reset_q;
  end

  // a second head flag, updated as in the unpack stage except that a core
  // reset may load it with any value
  (* anyseq *) logic load_value;
  logic shadow_flag_q;
  logic head_cleared;
  logic head_set;

  assign head_cleared = (token_clear & (token_id == head_q)) | (withdraw & (warp_sent_id == head_q));
  assign head_set = issue_fire & (next_id == head_q);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      shadow_flag_q <= load_value;
    end else if (read_grant) begin
      shadow_flag_q <= head_flag_d;
    end else begin
      shadow_flag_q <= all_reset_q & ((shadow_flag_q & ~head_cleared) | head_set);
    end
  end

  always_comb begin
    if (restarted_q) begin
      // flag copy of the head warp
      assert (head_flag_q == outstanding_q[head_q]);

      // warps in flight end at next_id
      assert (WARP_ID_WIDTH'(next_id - head_q) == in_flight_q[WARP_ID_WIDTH-1:0]);

      // head_flag_q is read only while a warp is in flight, so equal flags there mean that
      // the value loaded at a core reset changes no other register and no output
      if (in_flight_q != '0) begin
        assert (shadow_flag_q == head_flag_q);
      end
    end
  end

endmodule

bind qfm_unpack qfm_unpack_head_check u_head_check (.*);
