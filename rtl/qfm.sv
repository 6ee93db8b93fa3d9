`ifndef QFM_MERGE_WAYS
`define QFM_MERGE_WAYS 2
`endif

`ifndef QFM_WINDOW_DEPTH
`define QFM_WINDOW_DEPTH 32
`endif

module qfm
  import qfm_pkg::*;
#(
  parameter int MERGE_WAYS = `QFM_MERGE_WAYS,
  parameter int WINDOW_DEPTH = `QFM_WINDOW_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic         rast0_valid,
  output logic         rast0_ready,
  input  logic [127:0] rast0_quad,
  input  logic         rast1_valid,
  output logic         rast1_ready,
  input  logic [127:0] rast1_quad,

  output logic         warp_valid,
  input  logic         warp_ready,
  output logic [607:0] warp_data,

  input  logic         cmpl_valid,
  output logic         cmpl_ready,
  input  logic [39:0]  cmpl_token,

  output logic [1:0]   frag_valid,
  input  logic         frag_ready,
  output logic [159:0] frag_data,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         ctl_phase,

  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic axi_clk;
  logic core_rst_n;
  logic ctl_rst_n;
  logic ctl_rst_gate_n;
  logic ctl_rst_core_n;
  logic all_rst_n;

  // ingress to window
  logic                  rast_ready;
  logic                  head_valid;
  logic [QUAD_USED-1:0]  head_quad0;
  logic [QUAD_USED-1:0]  head_quad1;
  logic [1:0]            head_quad_valid;
  logic                  next_valid;
  logic [QUAD_USED-1:0]  next_quad0;
  logic [QUAD_USED-1:0]  next_quad1;
  logic [1:0]            next_quad_valid;
  logic                  row_take;

  // window, select and pack
  localparam int GROUPS = WINDOW_DEPTH / 8;
  localparam int GROUP_BITS = $clog2(GROUPS);

  logic [WINDOW_DEPTH-1:0]                                entry_valid;
  logic [WINDOW_DEPTH-1:0]                                entry_open;
  logic [WINDOW_DEPTH-1:0][1:0]                           entry_count;
  logic [WINDOW_DEPTH-1:0][DRAW_WIDTH-1:0]                entry_draw;
  logic [WINDOW_DEPTH-1:0][2*POS_WIDTH-1:0]               entry_position;
  logic [WINDOW_DEPTH-1:0][MERGE_WAYS-1:0][COV_WIDTH-1:0] entry_coverage;
  logic [WINDOW_DEPTH-1:0][MERGE_WAYS-1:0][TAG_WIDTH-1:0] entry_tag;
  logic [WINDOW_DEPTH-1:0][MERGE_WAYS-1:0][SEQ_WIDTH-1:0] entry_sequence;
  logic [WINDOW_DEPTH-1:0]                                entry_free;
  logic                                                   head_drain_idle;
  logic                                                   head_drain_on_transfer;
  logic                                                   fire_candidates;
  logic                                                   fire_trigger;
  logic [GROUP_BITS-1:0]                                  head_group;
  logic                                                   window_blocked;
  logic                                                   select_fire;
  logic                                                   select_cross_enable;
  logic [SLOTS-1:0][15:0]                                 select_cross_rank;
  logic [15:0][GROUPS-1:0]                                select_cross_group;
  logic [DRAW_WIDTH-1:0]                                  select_draw;
  logic [SLOTS-1:0]                                       select_slot_valid;

  // pack to issue
  logic                           issue_ready;
  logic                           issue_ready_idle;
  logic                           issue_ready_on_transfer;
  logic                           pack_valid;
  logic [SLOTS*SLOT_WIDTH-1:0]    pack_slots;
  logic [SLOTS-1:0]               pack_slot_valid;
  logic [DRAW_WIDTH-1:0]          pack_draw;
  logic [2*SLOTS-1:0]             pack_prim_count;
  logic [SCATTER_WIDTH-1:0]       pack_scatter;

  // issue, scatter store and unpack
  logic                     ram_write;
  logic [WARP_ID_WIDTH-1:0] ram_write_addr;
  logic [SCATTER_WIDTH-1:0] ram_write_data;
  logic                     issue_fire;
  logic [WARP_ID_WIDTH-1:0] next_id;
  logic                     warp_waiting;
  logic                     warp_sent;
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

  // settings and events
  logic             core_merge_enable;
  logic [7:0]       core_flush_timeout;
  logic [1:0]       quads_accepted;
  logic [1:0]       quads_merged;
  logic             tokens_dropped;
  logic [1:0]       records_sent;
  logic [4:0]       counter_clear;
  logic [4:0][31:0] counter_value;

  qfm_clock_gen u_clock_gen (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .test_mode       (test_mode),
    .axi_clk         (axi_clk),
    .ctl_phase       (ctl_phase),
    .core_rst_n      (core_rst_n),
    .ctl_rst_n       (ctl_rst_n),
    .ctl_rst_gate_n  (ctl_rst_gate_n),
    .ctl_rst_core_n  (ctl_rst_core_n),
    .all_rst_n       (all_rst_n)
  );

  // rasterizer ports share one ready
  assign rast0_ready = rast_ready;
  assign rast1_ready = rast_ready;

  qfm_ingress u_ingress (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .rast0_valid     (rast0_valid),
    .rast0_quad      (rast0_quad),
    .rast1_valid     (rast1_valid),
    .rast1_quad      (rast1_quad),
    .rast_ready      (rast_ready),
    .head_valid      (head_valid),
    .head_quad0      (head_quad0),
    .head_quad1      (head_quad1),
    .head_quad_valid (head_quad_valid),
    .next_valid      (next_valid),
    .next_quad0      (next_quad0),
    .next_quad1      (next_quad1),
    .next_quad_valid (next_quad_valid),
    .row_take        (row_take),
    .quads_accepted  (quads_accepted)
  );

  qfm_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH),
    .MERGE_WAYS   (MERGE_WAYS)
  ) u_window (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_quad0      (head_quad0),
    .head_quad1      (head_quad1),
    .head_quad_valid (head_quad_valid),
    .next_valid      (next_valid),
    .next_quad0      (next_quad0),
    .next_quad1      (next_quad1),
    .next_quad_valid (next_quad_valid),
    .row_take        (row_take),
    .merge_enable    (core_merge_enable),
    .flush_timeout   (core_flush_timeout),
    .quads_merged    (quads_merged),
    .entry_valid     (entry_valid),
    .entry_open      (entry_open),
    .entry_count     (entry_count),
    .entry_draw      (entry_draw),
    .entry_position  (entry_position),
    .entry_coverage  (entry_coverage),
    .entry_tag       (entry_tag),
    .entry_sequence  (entry_sequence),
    .head_group      (head_group),
    .window_blocked  (window_blocked),
    .entry_free      (entry_free),
    .head_drain_idle (head_drain_idle),
    .head_drain_on_transfer (head_drain_on_transfer),
    .fire_candidates (fire_candidates),
    .fire_trigger    (fire_trigger),
    .warp_ready      (warp_ready)
  );

  qfm_select #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_select (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .entry_valid         (entry_valid),
    .entry_open          (entry_open),
    .entry_draw          (entry_draw),
    .head_group          (head_group),
    .window_blocked      (window_blocked),
    .flush_timeout       (core_flush_timeout),
    .issue_ready         (issue_ready),
    .issue_ready_idle    (issue_ready_idle),
    .issue_ready_on_transfer (issue_ready_on_transfer),
    .select_fire         (select_fire),
    .select_cross_enable (select_cross_enable),
    .select_cross_rank   (select_cross_rank),
    .select_cross_group  (select_cross_group),
    .select_draw         (select_draw),
    .select_slot_valid   (select_slot_valid),
    .entry_free          (entry_free),
    .head_drain_idle     (head_drain_idle),
    .head_drain_on_transfer (head_drain_on_transfer),
    .fire_candidates     (fire_candidates),
    .fire_trigger        (fire_trigger)
  );

  qfm_pack #(
    .WINDOW_DEPTH (WINDOW_DEPTH),
    .MERGE_WAYS   (MERGE_WAYS)
  ) u_pack (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .select_fire         (select_fire),
    .select_cross_enable (select_cross_enable),
    .select_cross_rank   (select_cross_rank),
    .select_cross_group  (select_cross_group),
    .select_draw         (select_draw),
    .select_slot_valid   (select_slot_valid),
    .entry_count         (entry_count),
    .entry_position      (entry_position),
    .entry_coverage      (entry_coverage),
    .entry_tag           (entry_tag),
    .entry_sequence      (entry_sequence),
    .pack_valid          (pack_valid),
    .pack_slots          (pack_slots),
    .pack_slot_valid     (pack_slot_valid),
    .pack_draw           (pack_draw),
    .pack_prim_count     (pack_prim_count),
    .pack_scatter        (pack_scatter)
  );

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
    .issue_ready     (issue_ready),
    .issue_ready_idle (issue_ready_idle),
    .issue_ready_on_transfer (issue_ready_on_transfer),
    .warp_valid      (warp_valid),
    .warp_data       (warp_data),
    .warp_ready      (warp_ready),
    .ram_write       (ram_write),
    .ram_write_addr  (ram_write_addr),
    .ram_write_data  (ram_write_data),
    .issue_fire      (issue_fire),
    .next_id         (next_id),
    .warp_waiting    (warp_waiting),
    .warp_sent       (warp_sent),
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

  qfm_unpack #(
    .MERGE_WAYS (MERGE_WAYS)
  ) u_unpack (
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .all_rst_n            (all_rst_n),
    .scan_en              (scan_en),
    .cmpl_valid           (cmpl_valid),
    .cmpl_token           (cmpl_token),
    .cmpl_ready           (cmpl_ready),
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
    .frag_valid           (frag_valid),
    .frag_data            (frag_data),
    .frag_ready           (frag_ready),
    .tokens_dropped       (tokens_dropped),
    .records_sent         (records_sent)
  );

  qfm_counters u_counters (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .quads_accepted (quads_accepted),
    .quads_merged   (quads_merged),
    .warp_sent      (warp_sent),
    .tokens_dropped (tokens_dropped),
    .records_sent   (records_sent),
    .counter_clear  (counter_clear),
    .counter_value  (counter_value)
  );

  qfm_ctrl #(
    .MERGE_WAYS   (MERGE_WAYS),
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_ctrl (
    .axi_clk            (axi_clk),
    .ctl_rst_n          (ctl_rst_n),
    .ctl_rst_gate_n     (ctl_rst_gate_n),
    .ctl_rst_core_n     (ctl_rst_core_n),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .counter_value      (counter_value),
    .counter_clear      (counter_clear),
    .core_merge_enable  (core_merge_enable),
    .core_flush_timeout (core_flush_timeout)
  );

  // the chains are stitched after placement and replace this tie
  assign scan_out = '0;

endmodule
