module qfm_tb;
  import qfm_ref::*;

  // run options
  real period_ns = 1.0;
  real drive_delay = 0.25;
  string test_name = "workload";
  int seed = 1;
  longint max_cycles = 200000;

  // revision under test, from the build's defines, which the sign-off configuration sets per revision
`ifdef QFM_MERGE_WAYS
  int expected_merge_ways = `QFM_MERGE_WAYS;
`else
  int expected_merge_ways = 2;
`endif
`ifdef QFM_WINDOW_DEPTH
  int expected_window_depth = `QFM_WINDOW_DEPTH;
`else
  int expected_window_depth = 32;
`endif

  // limits from the specification's verification section
  localparam int FIFO_GROWTH_ROWS = 2;
  localparam int MERGE_RATE_MIN_BASE = 15;
  localparam int MERGE_RATE_MIN_FINAL = 17;
  localparam int TOKEN_WRITE_SAMPLES_MIN = 100;

  // merging stream, long enough to fill the ingress FIFO when the window loses a cycle now and then
  localparam longint MERGE_STREAM_CYCLES = 300000;
  localparam longint MERGE_DRAW_STREAM_CYCLES = 600000;
  localparam longint MERGE_STREAM_SETTLE = 1000;

  // a reset that falls after the neighbours have sampled the block's outputs, 100 ps ahead of the clk edge
  localparam real RESET_LEAD_NS = 0.1;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic rast0_valid = 1'b0;
  logic rast0_ready;
  logic [127:0] rast0_quad = '0;
  logic rast1_valid = 1'b0;
  logic rast1_ready;
  logic [127:0] rast1_quad = '0;
  logic warp_valid;
  logic warp_ready = 1'b0;
  logic [607:0] warp_data;
  logic cmpl_valid = 1'b0;
  logic cmpl_ready;
  logic [39:0] cmpl_token = '0;
  logic [1:0] frag_valid;
  logic frag_ready = 1'b0;
  logic [159:0] frag_data;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic ctl_phase;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  qfm dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .rast0_valid(rast0_valid),
    .rast0_ready(rast0_ready),
    .rast0_quad(rast0_quad),
    .rast1_valid(rast1_valid),
    .rast1_ready(rast1_ready),
    .rast1_quad(rast1_quad),
    .warp_valid(warp_valid),
    .warp_ready(warp_ready),
    .warp_data(warp_data),
    .cmpl_valid(cmpl_valid),
    .cmpl_ready(cmpl_ready),
    .cmpl_token(cmpl_token),
    .frag_valid(frag_valid),
    .frag_ready(frag_ready),
    .frag_data(frag_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .ctl_phase(ctl_phase),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ingress to window handshake, read inside the design
  // only scripts/bench_internal.sh defines QFM_TB_INTERNAL, because the gate-level and mutant runs of this bench see a flat netlist
`ifdef QFM_TB_INTERNAL
  bit probe_built = 1'b1;
  wire probe_row_take = dut.row_take;
  wire [1:0] probe_row_quads = dut.head_quad_valid;
  wire [7:0] probe_fifo_rows = dut.u_ingress.fifo_count_q;
  wire probe_issue_write = dut.ram_write;
  wire probe_read_request = dut.read_request;
  wire probe_fire = dut.u_select.fire;
  wire probe_advance_sure = dut.u_window.advance_sure;
  wire probe_advance = dut.u_window.advance;
  wire [5:0] probe_span = 6'(dut.u_window.span_q);
  wire probe_pressure = dut.u_window.pressure_q;
`else
  bit probe_built = 1'b0;
  wire probe_row_take = 1'b0;
  wire [1:0] probe_row_quads = 2'b00;
  wire [7:0] probe_fifo_rows = 8'd0;
  wire probe_issue_write = 1'b0;
  wire probe_read_request = 1'b0;
  wire probe_fire = 1'b0;
  wire probe_advance_sure = 1'b0;
  wire probe_advance = 1'b0;
  wire [5:0] probe_span = 6'd0;
  wire probe_pressure = 1'b0;
`endif

  // run state
  longint cycle = 0;
  bit started = 1'b0;
  bit id_known = 1'b0;
  bit failed = 1'b0;
  int merge_ways = 2;
  int window_depth = 32;

  // accepted quads
  typedef struct {
    logic [127:0] quad;
    logic [15:0] sequence_number;
    longint accept_cycle;
    longint row;
    bit exact;
    bit timeout_zero;
    bit merge_off;
    int entry;
    longint issue_cycle;
    longint draw_run;
  } quad_t;

  quad_t quads[$];
  int position_queue[int][$];
  int pending_quads = 0;
  logic [15:0] next_sequence = 16'd0;
  longint row_count = 0;
  longint accepted_total = 0;
  longint merged_total = 0;
  longint window_start = -1;
  longint window_end = -1;
  longint window_quads = 0;
  longint advance_sure_cycles = 0;
  longint pressure_cycles = 0;

  // merge rules on every issued entry
  typedef struct {
    int first;
    int count;
    logic [15:0] coverage;
  } issued_entry_t;

  issued_entry_t last_issued[int];
  longint draw_run = 0;
  longint last_setting_change = 0;
  longint rows_taken = 0;
  longint row_take_edge[longint];
  longint merges_checked = 0;
  longint merges_required = 0;

  // window take and ingress FIFO over the same span
  bit probe_requested = 1'b0;
  longint take_quads = 0;
  int span_start_rows = -1;
  int span_end_rows = -1;
  int span_peak_rows = 0;
  longint fifo_full_cycle = -1;

  // rasterizer stimulus
  typedef struct {
    bit valid0;
    logic [127:0] quad0;
    bit valid1;
    logic [127:0] quad1;
    int gap;
  } row_t;

  row_t rows[$];
  row_t current_row;
  bit row_presented = 1'b0;
  bit rast_transfer = 1'b0;
  bit stream_on = 1'b0;
  int row_mode = 0;
  int hot_spot_percent = 0;
  int empty_quad_permille = 0;
  logic [127:0] stream[$];
  logic [15:0] stream_draw = 16'd1;
  logic [31:0] stream_primitive = 32'd1;
  int patches_left_in_draw = 40;
  int draw_patches_min = 20;
  int draw_patches_span = 40;
  int recent_x[$];
  int recent_y[$];
  bit band_stream = 1'b0;
  longint band_quads = 0;
  logic [15:0] band_draw = 16'd7;
  bit band_draw_changes = 1'b0;
  int band_draw_left = 0;
  int draw_quads_min = 100;
  int draw_quads_max = 600;
  logic [31:0] directed_primitive = 32'h0010_0000;

  // dispatcher
  int warp_ready_percent = 100;
  bit warp_long_stalls = 1'b1;
  int warp_stall_left = 0;
  bit warp_transfer = 1'b0;
  logic [7:0] next_warp_id = 8'd0;
  bit warp_id_skip_allowed = 1'b0;
  longint last_warp_cycle = -1;
  int warp_gap_min = 1 << 30;
  longint warps_total = 0;
  longint last_warp_total_cycle = 0;
  int warp_size_count[9];
  longint stall_cycles = 0;

  bit outstanding[256];
  bit in_flight[256];
  bit done[256];
  logic [31:0] done_mask[256];
  int outstanding_count = 0;
  logic [7:0] in_flight_order[$];
  int warp_slots[256];
  int slot_count[256][8];
  int slot_quad[256][8][3];
  logic [7:0] slot_owners[256][8];
  logic [3:0] slot_helpers[256][8];

  // completion tokens
  typedef struct {
    logic [7:0] id;
    logic [31:0] discard;
    longint release_cycle;
  } token_t;

  token_t token_pool[$];
  token_t held_tokens[$];
  token_t current_token;
  bit token_presented = 1'b0;
  bit cmpl_transfer = 1'b0;
  longint last_token_edge = -1;
  bit token_auto = 1'b1;
  bit token_shuffle = 1'b0;
  int token_latency_min = 4;
  int token_latency_span = 12;
  int token_delay_permille = 0;
  int token_delay_min = 40;
  int token_delay_span = 40;
  int discard_percent = 0;
  int discard_density = 25;

  // output merger
  typedef struct {
    logic [79:0] record;
    int quad;
  } expected_t;

  expected_t expected[$];
  int frag_ready_percent = 100;
  int frag_stall_left = 0;
  bit frag_transfer = 1'b0;
  longint records_total = 0;
  longint last_record_edge = -1;
  longint last_retire_cycle = -1000;
  bit latency_armed = 1'b0;
  logic [7:0] latency_warp = 8'd0;
  longint latency_edge = 0;
  int latency_max = -1;
  int latency_count = 0;
  longint latency_retire_gap = 32;

  // oldest-warp tokens whose record read meets an issue write
  bit token_write_mode = 1'b0;
  bit fire_seen = 1'b0;
  longint write_watch_cycle = -1;
  bit latency_on_write = 1'b0;
  int write_samples = 0;
  int write_latency_max = -1;

  // last quad of each sample position, by acceptance index, since sequence numbers wrap
  int sample_last[longint];

  // event counters as the bench counts them
  logic [31:0] counter_model[COUNTERS];

  // exact merge prediction for directed stimulus
  typedef struct {
    int id;
    bit open;
    logic [15:0] draw;
    logic [15:0] coverage;
    int count;
    longint alloc_cycle;
    longint row;
  } entry_t;

  bit exact_mode = 1'b0;
  bit exact_merge_enable = 1'b1;
  int exact_timeout = 64;
  bit exact_age = 1'b0;
  bit last_draw_known = 1'b0;
  logic [15:0] last_draw = '0;
  bit timeout_zero_mode = 1'b0;
  bit merge_off_mode = 1'b0;
  entry_t youngest[int];
  int entry_size[$];

  // window slots as the tail allocates them, counted from the slots that leave in warps and the slots that draw
  // skips pass over
  longint entries_issued = 0;
  longint slots_skipped = 0;
  bit tail_known = 1'b1;
  bit merge_close_seen[64];

  // reset and output history
  bit prev_rst_n = 1'b0;
  bit prev_axi_rst_n = 1'b0;
  longint core_release_cycle = 0;
  int core_release_samples = 0;
  int divider_quiet_samples = 0;
  longint sampled_cycle = -1;

  // core port gates, which pass the transfers up to the second rising clk edge after rst_n falls
  bit core_resetting = 1'b0;
  bit core_cleared = 1'b1;
  longint core_last_sample = -1;
  bit core_last_warp_valid = 1'b0;
  logic [7:0] core_last_warp_id = '0;

  // control port gates, which pass the transfers up to the first rising axi_clk edge after axi_rst_n falls
  bit ctl_resetting = 1'b0;
  bit ctl_cleared = 1'b1;
  bit ctl_presented_checked = 1'b0;
  longint ctl_last_sample = -1;
  longint ctl_release_cycle = -1;
  int ctl_release_edges = 0;
  int master_resets = 0;
  bit prev_ctl_phase = 1'b0;
  bit prev_warp_pending = 1'b0;
  logic [607:0] prev_warp_data = '0;
  bit prev_frag_pending = 1'b0;
  logic [1:0] prev_frag_valid = '0;
  logic [159:0] prev_frag_data = '0;

  // reset synchronizers and axi_clk divider
  int core_release_edges = 0;
  int axi_release_edges = 0;
  bit both_pending = 1'b0;
  longint both_resets = 0;
  bit divider_held = 1'b0;
  longint held_edges = 0;
  longint divider_stops = 0;
  longint last_stop_cycle = -1;
  int divider_lag = 0;

  // control bus
  logic [31:0] shadow_control = CONTROL_DEFAULT;
  logic [31:0] shadow_timeout = FLUSH_TIMEOUT_DEFAULT;
  int bready_percent = 100;
  int rready_percent = 100;
  int writes_outstanding = 0;
  int reads_outstanding = 0;
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  bit axi_mid_valid = 1'b0;
  logic [39:0] axi_mid_outputs = '0;
  bit axi_prev_valid = 1'b0;
  bit prev_b_pending = 1'b0;
  logic [1:0] prev_bresp = '0;
  bit prev_r_pending = 1'b0;
  logic [33:0] prev_r_payload = '0;
  longint last_write_edge = -1;
  longint last_read_edge = -1;
  bit last_write_applied = 1'b0;
  bit edge_write_done = 1'b0;
  bit edge_read_done = 1'b0;
  int axi_edge_parity = -1;

  function automatic bit chance(input int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic logic [127:0] random_bits128();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL test=%s cycle=%0d: %s", test_name, cycle, message);
      $finish;
    end
  endfunction

  // stimulus streams
  function automatic void push_recent(input int x, input int y);
    recent_x.push_back(x);
    recent_y.push_back(y);
    if (recent_x.size() > 16) begin
      void'(recent_x.pop_front());
      void'(recent_y.pop_front());
    end
  endfunction

  function automatic void next_draw_check();
    patches_left_in_draw--;
    if (patches_left_in_draw <= 0) begin
      stream_draw = stream_draw + 16'(1 + $urandom_range(200, 0));
      patches_left_in_draw = draw_patches_min + $urandom_range(draw_patches_span, 0);
    end
  endfunction

  // adjacent primitives of one draw share the quads along their common edges
  function automatic void generate_patch();
    int width;
    int height;
    int primitives;
    int x0;
    int y0;
    int a[3];
    int b[3];
    int c[3];
    bit outer;
    width = $urandom_range(7, 2);
    height = $urandom_range(4, 1);
    primitives = 2;
    if (merge_ways > 2 && chance(35)) primitives = 3;
    if (chance(10)) primitives = 1;
    if (recent_x.size() > 0 && chance(20)) begin
      int pick;
      pick = $urandom_range(recent_x.size() - 1, 0);
      x0 = recent_x[pick];
      y0 = recent_y[pick];
    end else begin
      x0 = $urandom_range(8191 - 8, 0);
      y0 = $urandom_range(8191 - 8, 0);
    end
    push_recent(x0, y0);
    for (int l = 0; l < 3; l++) begin
      int px;
      int py;
      a[l] = int'($urandom_range(6, 0)) - 3;
      b[l] = int'($urandom_range(6, 0)) - 3;
      if (a[l] == 0 && b[l] == 0) a[l] = 1;
      px = $urandom_range(4 * width - 1, 0);
      py = $urandom_range(4 * height - 1, 0);
      c[l] = a[l] * px + b[l] * py;
    end
    outer = chance(50);
    if (outer) begin
      int px;
      int py;
      px = chance(50) ? 0 : 4 * width - 1;
      py = chance(50) ? 0 : 4 * height - 1;
      a[2] = (px == 0) ? -1 : 1;
      b[2] = (py == 0) ? -1 : 1;
      c[2] = a[2] * px + b[2] * py - int'($urandom_range(2, 0));
    end
    for (int prim = 0; prim < primitives; prim++) begin
      for (int qy = 0; qy < height; qy++) begin
        for (int qx = 0; qx < width; qx++) begin
          logic [15:0] coverage;
          coverage = '0;
          for (int p = 0; p < 4; p++) begin
            for (int s = 0; s < 4; s++) begin
              int sx;
              int sy;
              int owner;
              sx = 4 * qx + 2 * (p % 2) + (s % 2);
              sy = 4 * qy + 2 * (p / 2) + (s / 2);
              if (primitives == 1) owner = 0;
              else if (a[0] * sx + b[0] * sy < c[0]) owner = 0;
              else if (primitives == 2) owner = 1;
              else if (a[1] * sx + b[1] * sy < c[1]) owner = 1;
              else owner = 2;
              if (outer && a[2] * sx + b[2] * sy >= c[2]) owner = -1;
              if (owner == prim) coverage[4*p+s] = 1'b1;
            end
          end
          if (coverage != 16'd0) begin
            stream.push_back(make_quad(13'(x0 + qx), 13'(y0 + qy), stream_draw, stream_primitive + 32'(prim),
                                       coverage, random_bits128()[37:0]));
          end
        end
      end
    end
    stream_primitive = stream_primitive + 32'(primitives);
    next_draw_check();
  endfunction

  // a few positions hit by sparse quads of two draws
  function automatic void generate_hot_spot();
    int x0;
    int y0;
    int count;
    logic [15:0] draws[2];
    x0 = $urandom_range(8191 - 4, 0);
    y0 = $urandom_range(8191 - 4, 0);
    draws[0] = stream_draw;
    draws[1] = stream_draw + 16'd1;
    count = $urandom_range(12, 4);
    for (int i = 0; i < count; i++) begin
      logic [15:0] coverage;
      int bits;
      coverage = '0;
      bits = chance(15) ? 16 : $urandom_range(6, 1);
      for (int k = 0; k < bits; k++) coverage[$urandom_range(15, 0)] = 1'b1;
      if (empty_quad_permille > 0 && $urandom_range(999, 0) < empty_quad_permille) coverage = '0;
      stream.push_back(make_quad(13'(x0 + $urandom_range(1, 0)), 13'(y0 + $urandom_range(1, 0)),
                                 draws[chance(70) ? 0 : 1], stream_primitive, coverage, random_bits128()[37:0]));
      stream_primitive = stream_primitive + 32'd1;
    end
    next_draw_check();
  endfunction

  function automatic logic [15:0] band_coverage();
    if (chance(30)) return 16'h000f << (4 * $urandom_range(3, 0));
    case ($urandom_range(5, 0))
      0: return FULL_COVERAGE;
      1: return 16'd1 << $urandom_range(15, 0);
      2: return 16'h000f << (4 * $urandom_range(3, 0));
      3: return 16'($urandom() & $urandom() & $urandom());
      4: return 16'd0;
      default: return 16'($urandom());
    endcase
  endfunction

  // quad n lies up to 23 positions past x = n/4, so a band of positions moves on and quads meet earlier ones there
  function automatic void generate_band_quad();
    int x;
    int y;
    band_quads++;
    x = int'((band_quads / 4 + longint'($urandom_range(23, 0))) % 8192);
    y = int'(band_quads / 32768);
    stream.push_back(make_quad(13'(x), 13'(y), band_draw, stream_primitive, band_coverage(), random_bits128()[37:0]));
    stream_primitive = stream_primitive + 32'd1;
    if (band_draw_changes) begin
      band_draw_left--;
      if (band_draw_left == 0) begin
        band_draw = band_draw + 16'd1;
        band_draw_left = $urandom_range(draw_quads_max, draw_quads_min);
      end
    end
  endfunction

  function automatic logic [127:0] next_stream_quad();
    while (stream.size() == 0) begin
      if (band_stream) generate_band_quad();
      else if (hot_spot_percent > 0 && chance(hot_spot_percent)) generate_hot_spot();
      else generate_patch();
    end
    return stream.pop_front();
  endfunction

  function automatic void make_row();
    row_t row;
    row.valid0 = 1'b1;
    row.valid1 = 1'b1;
    row.gap = 0;
    if (row_mode == 1) begin
      int pick;
      pick = $urandom_range(99, 0);
      if (pick < 20) row.valid1 = 1'b0;
      else if (pick < 40) row.valid0 = 1'b0;
      if (chance(15)) row.gap = $urandom_range(6, 1);
    end
    row.quad0 = row.valid0 ? next_stream_quad() : random_bits128();
    row.quad1 = row.valid1 ? next_stream_quad() : random_bits128();
    rows.push_back(row);
  endfunction

  function automatic void push_row(input bit valid0, input logic [127:0] quad0, input bit valid1,
                                   input logic [127:0] quad1, input int gap);
    row_t row;
    row.valid0 = valid0;
    row.quad0 = valid0 ? quad0 : random_bits128();
    row.valid1 = valid1;
    row.quad1 = valid1 ? quad1 : random_bits128();
    row.gap = gap;
    rows.push_back(row);
  endfunction

  function automatic logic [127:0] directed_quad(input int x, input int y, input int draw, input logic [15:0] coverage);
    directed_primitive = directed_primitive + 32'd1;
    return make_quad(13'(x), 13'(y), 16'(draw), directed_primitive, coverage, random_bits128()[37:0]);
  endfunction

  function automatic logic [15:0] random_partial(input int bits);
    logic [15:0] coverage;
    coverage = '0;
    while (coverage == 16'd0 || $countones(coverage) < bits) coverage[$urandom_range(15, 0)] = 1'b1;
    if (coverage == FULL_COVERAGE) coverage[$urandom_range(15, 0)] = 1'b0;
    return coverage;
  endfunction

  // exact merge prediction
  // the tail stands one slot past the last entry allocated after this one. No draw skip lies between them, because
  // the draw change that makes a skip closes every open entry.
  function automatic bit pressure_reach(input entry_t entry);
    return entry_size.size() - entry.id >= pressure_close_distance(window_depth);
  endfunction

  function automatic bit predicted_open(input entry_t entry, input int index);
    longint age;
    if (!entry.open) return 1'b0;
    if (exact_timeout == 0) return quads[index].row == entry.row;
    age = quads[index].accept_cycle - entry.alloc_cycle;

    // rows through an idle ingress keep their spacing, so the boundary is exact
    if (exact_age) return age_allows_merge(age, exact_timeout);
    if (age + 4 < exact_timeout) return 1'b1;
    if (age > exact_timeout + 4) return 1'b0;
    fail($sformatf("directed stimulus lands within 4 cycles of the flush timeout (age %0d)", age));
    return 1'b0;
  endfunction

  function automatic void predict_quad(input int index);
    int key;
    entry_t entry;
    bit merge;
    logic [15:0] coverage;
    key = quad_position(quads[index].quad);
    coverage = quad_coverage(quads[index].quad);
    merge = 1'b0;
    if (youngest.exists(key)) begin
      entry = youngest[key];
      entry.open = predicted_open(entry, index);
      merge = can_merge(exact_merge_enable, entry.open, entry.draw, entry.coverage, entry.count,
                        quad_draw(quads[index].quad), coverage, merge_ways);
      if (merge && pressure_reach(entry)) begin
        fail($sformatf("directed stimulus lands where a pressure close may have closed the entry (%0d allocations later)",
                       entry_size.size() - 1 - entry.id));
      end
    end
    if (merge) begin
      entry.count++;
      entry.coverage = entry.coverage | coverage;
      if (entry_closes(entry.coverage, entry.count, merge_ways)) entry.open = 1'b0;
      entry_size[entry.id]++;
    end else begin
      entry.id = entry_size.size();
      entry_size.push_back(1);
      entry.open = exact_merge_enable && !entry_closes(coverage, 1, merge_ways);
      entry.draw = quad_draw(quads[index].quad);
      entry.coverage = coverage;
      entry.count = 1;
      entry.alloc_cycle = quads[index].accept_cycle;
      entry.row = quads[index].row;
    end
    youngest[key] = entry;
    quads[index].entry = entry.id;
  endfunction

  function automatic void close_predicted_entries();
    foreach (youngest[key]) youngest[key].open = 1'b0;
  endfunction

  // a quad of a new draw starts the next group when the span leaves room for the skip. From an empty window it always
  // does, and a quad 0 before it in its row allocates. Behind waiting entries the span decides, which the ports do
  // not show, so the tail is lost until the next core reset.
  function automatic void draw_skip(input bit window_empty);
    longint tail;
    if (!window_empty) begin
      tail_known = 1'b0;
      return;
    end
    tail = entries_issued + slots_skipped + longint'(pending_quads);
    slots_skipped += (SLOTS - tail % SLOTS) % SLOTS;
  endfunction

  function automatic longint window_tail();
    return entries_issued + slots_skipped;
  endfunction

  // handshake bookkeeping
  function automatic void accept_quad(input logic [127:0] quad, input bit window_empty);
    quad_t entry;
    int index;
    entry.quad = quad;
    entry.sequence_number = next_sequence;
    entry.accept_cycle = cycle + 1;
    entry.row = row_count;
    entry.exact = exact_mode;
    entry.timeout_zero = timeout_zero_mode;
    entry.merge_off = merge_off_mode;
    entry.entry = -1;
    entry.issue_cycle = -1;
    if (!last_draw_known || quad_draw(quad) != last_draw) draw_run++;
    entry.draw_run = draw_run;
    if (draw_change_close(last_draw_known, last_draw, quad_draw(quad))) draw_skip(window_empty);
    index = quads.size();
    quads.push_back(entry);
    position_queue[quad_position(quad)].push_back(index);
    pending_quads++;
    next_sequence = next_sequence + 16'd1;
    accepted_total++;
    counter_model[0] = counter_model[0] + 32'd1;
    if (window_start >= 0 && cycle + 1 > window_start && (window_end < 0 || cycle + 1 <= window_end)) window_quads++;
    if (exact_mode && draw_change_close(last_draw_known, last_draw, quad_draw(quad))) close_predicted_entries();
    last_draw = quad_draw(quad);
    last_draw_known = 1'b1;
    if (exact_mode) predict_quad(index);
  endfunction

  function automatic void accept_row();
    bit window_empty;
    window_empty = pending_quads == 0;
    row_count++;
    if (rast0_valid) accept_quad(rast0_quad, window_empty);
    if (rast1_valid) accept_quad(rast1_quad, window_empty);
  endfunction

  function automatic logic [31:0] random_discard(input logic [7:0] mask);
    logic [31:0] discard;
    discard = '0;
    if (!chance(discard_percent)) return discard;
    for (int l = 0; l < LANES; l++) begin
      if (mask[l/4] && chance(discard_density)) discard[l] = 1'b1;
    end
    if (chance(3)) discard = $urandom();
    return discard;
  endfunction

  function automatic void schedule_token(input logic [7:0] id, input logic [7:0] mask);
    token_t token;
    token.id = id;
    token.discard = random_discard(mask);
    token.release_cycle = cycle + 1 + token_latency_min + $urandom_range(token_latency_span, 0);
    if (token_delay_permille > 0 && $urandom_range(999, 0) < token_delay_permille) begin
      token.release_cycle += token_delay_min + $urandom_range(token_delay_span, 0);
    end
    if (token_auto) token_pool.push_back(token);
    else held_tokens.push_back(token);
  endfunction

  // merge rules
  function automatic bit settings_steady(input int index);
    return last_setting_change + 8 <= quads[index].accept_cycle;
  endfunction

  // cycles between the window taking the rows of two quads, -1 where only the ports are seen
  function automatic longint take_distance(input int first, input int later);
    if (!probe_built) return -1;
    if (!row_take_edge.exists(quads[first].row) || !row_take_edge.exists(quads[later].row)) begin
      fail($sformatf("row of quad %0d or %0d was never seen taken by the window", quads[first].sequence_number,
                     quads[later].sequence_number));
      return -1;
    end
    return row_take_edge[quads[later].row] - row_take_edge[quads[first].row];
  endfunction

  // 1 when every close rule is known to have left the entry open and the quad meets the merge rule
  function automatic bit merge_required(input int first, input int index, input logic [15:0] coverage, input int count);
    longint distance;
    if (quad_draw(quads[index].quad) != quad_draw(quads[first].quad)) return 1'b0;
    if (quads[index].draw_run != quads[first].draw_run) return 1'b0;
    if ((coverage & quad_coverage(quads[index].quad)) != 16'd0) return 1'b0;
    if (entry_closes(coverage, count, merge_ways)) return 1'b0;
    if (!settings_steady(first) || !shadow_control[0]) return 1'b0;

    // the quads in between bound the allocations, and the tail stands one slot past the last of them
    if (index - first >= pressure_close_distance(window_depth)) return 1'b0;
    distance = take_distance(first, index);
    if (distance < 0) return quads[index].row == quads[first].row;
    return distance <= longint'(shadow_timeout[7:0]);
  endfunction

  function automatic void check_slot_merges(input logic [7:0] id, input int s, input int key, input int count);
    int first;
    logic [15:0] merged;
    issued_entry_t issued;
    first = slot_quad[id][s][0];
    merged = quad_coverage(quads[first].quad);

    // merges that a close rule forbids
    for (int k = 1; k < count; k++) begin
      int index;
      longint distance;
      index = slot_quad[id][s][k];
      merges_checked++;
      if (merge_required(first, index, merged, k)) merges_required++;
      if (quads[index].draw_run != quads[first].draw_run) begin
        fail($sformatf("warp %0d slot %0d merges quad %0d into the entry of quad %0d across a draw change", id, s,
                       quads[index].sequence_number, quads[first].sequence_number));
      end
      if (merged == FULL_COVERAGE) begin
        fail($sformatf("warp %0d slot %0d merges quad %0d into an entry with full coverage", id, s,
                       quads[index].sequence_number));
      end
      if (settings_steady(first)) begin
        if (!shadow_control[0]) fail($sformatf("warp %0d slot %0d merges quad %0d with merging disabled", id, s,
                                              quads[index].sequence_number));
        distance = take_distance(first, index);
        if (distance < 0) distance = quads[index].row - quads[first].row;
        if (distance > longint'(shadow_timeout[7:0])) begin
          fail($sformatf("warp %0d slot %0d merges quad %0d %0d cycles after its entry was allocated, FLUSH_TIMEOUT %0d",
                         id, s, quads[index].sequence_number, distance, shadow_timeout[7:0]));
        end
      end
      merged = merged | quad_coverage(quads[index].quad);
    end

    // a merge that the rules require and that did not happen
    if (last_issued.exists(key)) begin
      issued = last_issued[key];
      if (merge_required(issued.first, first, issued.coverage, issued.count)) begin
        fail($sformatf("quad %0d at (%0d,%0d) opened a new entry in warp %0d slot %0d, the merge rule puts it into the entry of quad %0d",
                       quads[first].sequence_number, quad_x(quads[first].quad), quad_y(quads[first].quad), id, s,
                       quads[issued.first].sequence_number));
      end
    end
    issued.first = first;
    issued.count = count;
    issued.coverage = merged;
    last_issued[key] = issued;
  endfunction

  function automatic void take_warp();
    logic [607:0] data;
    logic [7:0] id;
    logic [7:0] mask;
    logic [15:0] draw;
    longint edge_cycle;
    int slots;
    data = warp_data;
    id = warp_id(data);
    mask = warp_valid_mask(data);
    draw = warp_draw(data);
    edge_cycle = cycle + 1;
    if (last_warp_cycle >= 0) begin
      longint gap;
      gap = edge_cycle - last_warp_cycle;
      if (gap < longint'(warp_gap_min)) warp_gap_min = int'(gap);
      if (gap < 4) fail($sformatf("warp %0d transferred %0d cycles after the previous warp", id, gap));
    end
    last_warp_cycle = edge_cycle;
    if (id != next_warp_id && !(warp_id_skip_allowed && id == next_warp_id + 8'd1)) begin
      fail($sformatf("warp ID %0d issued, %0d expected", id, next_warp_id));
    end
    warp_id_skip_allowed = 1'b0;
    next_warp_id = id + 8'd1;
    if (outstanding[id]) fail($sformatf("warp ID %0d issued again while its token is still out", id));
    if (!valid_mask_contiguous(mask)) fail($sformatf("warp %0d slot valid mask %08b", id, mask));
    slots = 0;
    for (int s = 0; s < SLOTS; s++) begin
      logic [69:0] slot;
      int count;
      int key;
      logic [15:0] coverage[3];
      logic [15:0] merged;
      bit all_exact;
      bit all_zero;
      slot = warp_slot(data, s);
      count = warp_count(data, s);
      slot_count[id][s] = 0;
      if (!mask[s]) begin
        if (slot != '0 || count != 0) fail($sformatf("warp %0d empty slot %0d is not zero", id, s));
        continue;
      end
      slots++;
      if (count < 1 || count > merge_ways) fail($sformatf("warp %0d slot %0d primitive count %0d", id, s, count));
      key = slot_position(slot);
      if (!position_queue.exists(key) || position_queue[key].size() < count) begin
        fail($sformatf("warp %0d slot %0d at (%0d,%0d) holds %0d quads that were never accepted there",
                       id, s, slot_x(slot), slot_y(slot), count));
        return;
      end
      merged = '0;
      all_exact = 1'b1;
      all_zero = 1'b1;
      for (int i = 0; i < 3; i++) coverage[i] = '0;
      for (int i = 0; i < count; i++) begin
        int index;
        index = position_queue[key].pop_front();
        pending_quads--;
        slot_quad[id][s][i] = index;
        quads[index].issue_cycle = edge_cycle;
        coverage[i] = quad_coverage(quads[index].quad);
        if (quad_draw(quads[index].quad) != draw) begin
          fail($sformatf("warp %0d draw %0d, slot %0d primitive %0d is quad %0d of draw %0d", id, draw, s, i,
                         quads[index].sequence_number, quad_draw(quads[index].quad)));
        end
        if (slot_tag(slot, i) != quad_primitive(quads[index].quad)[11:0]) begin
          fail($sformatf("warp %0d slot %0d tag %0d is %03x, quad %0d has primitive %08x", id, s, i,
                         slot_tag(slot, i), quads[index].sequence_number, quad_primitive(quads[index].quad)));
        end
        if ((merged & coverage[i]) != 16'd0) begin
          fail($sformatf("warp %0d slot %0d merges overlapping coverage (quad %0d)", id, s,
                         quads[index].sequence_number));
        end
        merged = merged | coverage[i];
        if (!quads[index].exact) all_exact = 1'b0;
        if (!quads[index].timeout_zero) all_zero = 1'b0;
        if (count > 1 && quads[index].merge_off) begin
          fail($sformatf("warp %0d slot %0d merges quad %0d accepted while merging was disabled", id, s,
                         quads[index].sequence_number));
        end
      end
      for (int i = count; i < 3; i++) begin
        if (slot_tag(slot, i) != 12'd0) fail($sformatf("warp %0d slot %0d unused tag %0d not zero", id, s, i));
      end
      if (all_zero && count > 1) begin
        for (int i = 1; i < count; i++) begin
          if (quads[slot_quad[id][s][i]].row != quads[slot_quad[id][s][0]].row) begin
            fail($sformatf("warp %0d slot %0d merges quads of different rows with FLUSH_TIMEOUT 0", id, s));
          end
        end
      end
      if (all_exact) begin
        int entry;
        entry = quads[slot_quad[id][s][0]].entry;
        for (int i = 1; i < count; i++) begin
          if (quads[slot_quad[id][s][i]].entry != entry) entry = -2;
        end
        if (entry >= 0 && youngest.exists(key) && youngest[key].id == entry) begin
          if (youngest[key].open && exact_timeout > 0 && edge_cycle - youngest[key].alloc_cycle < exact_timeout
              && !pressure_reach(youngest[key])) begin
            fail($sformatf("warp %0d slot %0d at (%0d,%0d) issued an entry of %0d primitives %0d cycles after its allocation, which no close rule had closed",
                           id, s, slot_x(slot), slot_y(slot), count, edge_cycle - youngest[key].alloc_cycle));
          end
          youngest[key].open = 1'b0;
        end
        if (entry < 0 || entry_size[entry] != count) begin
          string text;
          text = "";
          for (int i = 0; i < count; i++) text = {text, $sformatf(" %0d", quads[slot_quad[id][s][i]].sequence_number)};
          fail($sformatf("warp %0d slot %0d at (%0d,%0d) merges quads%s, the merge rule gives an entry of %0d from quad %0d",
                         id, s, slot_x(slot), slot_y(slot), text, entry < 0 ? -1 : entry_size[entry],
                         quads[slot_quad[id][s][0]].sequence_number));
        end
      end
      check_slot_merges(id, s, key, count);
      slot_count[id][s] = count;
      slot_owners[id][s] = pixel_owners(coverage[0], coverage[1], coverage[2], count);
      slot_helpers[id][s] = helper_pixels(coverage[0], coverage[1], coverage[2], count);
      if (slot_lane_codes(slot) != lane_codes(slot_owners[id][s], slot_helpers[id][s])) begin
        fail($sformatf("warp %0d slot %0d lane codes %08b, the owner rule gives %08b", id, s, slot_lane_codes(slot),
                       lane_codes(slot_owners[id][s], slot_helpers[id][s])));
      end
      merged_total += count - 1;
      counter_model[1] = counter_model[1] + 32'(count - 1);
    end
    warp_slots[id] = slots;
    entries_issued += slots;
    warp_size_count[slots]++;
    outstanding[id] = 1'b1;
    outstanding_count++;
    in_flight[id] = 1'b1;
    done[id] = 1'b0;
    in_flight_order.push_back(id);
    warps_total++;
    last_warp_total_cycle = edge_cycle;
    counter_model[2] = counter_model[2] + 32'd1;
    schedule_token(id, mask);
  endfunction

  function automatic void retire_warp(input logic [7:0] id, input longint edge_cycle, input bit measure);
    bit first;
    first = 1'b1;
    in_flight[id] = 1'b0;
    done[id] = 1'b0;
    for (int s = 0; s < warp_slots[id]; s++) begin
      for (int i = 0; i < slot_count[id][s]; i++) begin
        int index;
        logic [15:0] kept;
        index = slot_quad[id][s][i];
        kept = kept_samples(quad_coverage(quads[index].quad), slot_discard(done_mask[id], s));
        if (kept != 16'd0) begin
          expected_t record;
          record.record = make_record(quads[index].sequence_number, id, s, i, kept, slot_owners[id][s],
                                      slot_helpers[id][s]);
          record.quad = index;
          expected.push_back(record);
          if (first && measure && s == 0) begin
            latency_armed = 1'b1;
            latency_warp = id;
            latency_edge = edge_cycle;
            latency_on_write = 1'b0;
            write_watch_cycle = edge_cycle;
          end
          first = 1'b0;
        end
      end
    end
    last_retire_cycle = edge_cycle;
  endfunction

  function automatic void take_token();
    logic [7:0] id;
    longint edge_cycle;
    token_class_t kind;
    bit qualifies;
    id = token_id(cmpl_token);
    edge_cycle = cycle + 1;
    last_token_edge = edge_cycle;
    if (warp_transfer && warp_id(warp_data) == id) begin
      fail($sformatf("bench sent a token for warp %0d in the cycle of its transfer", id));
    end
    kind = classify_token(outstanding[id], in_flight[id], in_flight_order.size() > 0 && in_flight_order[0] == id);
    if (token_dropped(kind)) begin
      counter_model[3] = counter_model[3] + 32'd1;
      if (kind == TOKEN_STALE) begin
        outstanding[id] = 1'b0;
        outstanding_count--;
      end
      return;
    end
    outstanding[id] = 1'b0;
    outstanding_count--;
    done[id] = 1'b1;
    done_mask[id] = token_discard(cmpl_token);
    qualifies = kind == TOKEN_OLDEST && expected.size() == 0 && edge_cycle - last_retire_cycle >= latency_retire_gap
                && edge_cycle - core_release_cycle >= 32 && frag_ready && !latency_armed;
    while (in_flight_order.size() > 0 && done[in_flight_order[0]]) begin
      logic [7:0] retiring;
      retiring = in_flight_order.pop_front();
      retire_warp(retiring, edge_cycle, qualifies && retiring == id);
    end
  endfunction

  function automatic void check_sample_order(input logic [79:0] record, input int index);
    longint key;
    logic [15:0] kept;
    kept = record_kept(record);
    for (int b = 0; b < 16; b++) begin
      if (!kept[b]) continue;
      key = 16 * longint'(quad_position(quads[index].quad)) + b;
      if (sample_last.exists(key) && sample_last[key] >= index) begin
        fail($sformatf("sample %0d at (%0d,%0d): quad %0d leaves after quad %0d", b, quad_x(quads[index].quad),
                       quad_y(quads[index].quad), quads[index].sequence_number, quads[sample_last[key]].sequence_number));
      end
      sample_last[key] = index;
    end
  endfunction

  function automatic void take_records();
    for (int r = 0; r < 2; r++) begin
      logic [79:0] record;
      expected_t want;
      if (!frag_valid[r]) continue;
      record = frag_data[80*r +: 80];
      if (expected.size() == 0) begin
        fail($sformatf("record for quad %0d of warp %0d with no retired warp left to unpack", record_sequence(record),
                       record_warp(record)));
        return;
      end
      want = expected.pop_front();
      if (record != want.record) begin
        fail($sformatf("record %0d: %020x (quad %0d warp %0d slot %0d prim %0d kept %04x), expected %020x (quad %0d warp %0d slot %0d prim %0d kept %04x)",
                       r, record, record_sequence(record), record_warp(record), record_slot(record),
                       record_primitive(record), record_kept(record), want.record, record_sequence(want.record),
                       record_warp(want.record), record_slot(want.record), record_primitive(want.record),
                       record_kept(want.record)));
      end
      check_sample_order(record, want.quad);
      records_total++;
      last_record_edge = cycle + 1;
      counter_model[4] = counter_model[4] + 32'd1;
    end
  endfunction

  function automatic void check_latency();
    longint latency;
    if (!latency_armed) return;
    latency = cycle - latency_edge;
    if (frag_valid[0]) begin
      if (record_warp(frag_data[79:0]) != latency_warp) begin
        fail($sformatf("first record after the token for warp %0d belongs to warp %0d", latency_warp,
                       record_warp(frag_data[79:0])));
      end
      if (latency > 6) fail($sformatf("first record of warp %0d presented %0d cycles after its token", latency_warp, latency));
      if (int'(latency) > latency_max) latency_max = int'(latency);
      latency_count++;
      if (latency_on_write) begin
        write_samples++;
        if (int'(latency) > write_latency_max) write_latency_max = int'(latency);
      end
      latency_armed = 1'b0;
    end else if (latency >= 6) begin
      fail($sformatf("no record of warp %0d within 6 cycles of its token with the output free", latency_warp));
    end else if (!frag_ready) begin
      latency_armed = 1'b0;
    end
  endfunction

  // resets as the bench models them
  function automatic bit core_gate_open();
    return !core_resetting || cycle <= core_last_sample;
  endfunction

  // the first sample ahead of an axi_clk rising edge after axi_rst_n falls decides the last edge that transfers
  function automatic bit control_gate_open();
    if (!ctl_resetting) return 1'b1;
    if (ctl_last_sample < 0 && !ctl_phase) ctl_last_sample = cycle;
    if (ctl_last_sample < 0 || cycle <= ctl_last_sample) return 1'b1;
    return axi_rst_n && ctl_release_edges >= 3;
  endfunction

  function automatic bit control_last_edge(input longint edge_cycle);
    return ctl_resetting && ctl_last_sample >= 0 && edge_cycle == ctl_last_sample + 1;
  endfunction

  function automatic bit core_outputs_high();
    return rast0_ready || rast1_ready || cmpl_ready || warp_valid || frag_valid != 2'b00;
  endfunction

  function automatic bit control_outputs_high();
    return axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid;
  endfunction

  // applied once the transfers at the last edge are counted
  function automatic void core_reset_event();
    expected.delete();
    latency_armed = 1'b0;
    foreach (in_flight_order[i]) in_flight[in_flight_order[i]] = 1'b0;
    in_flight_order.delete();
    for (int w = 0; w < WARP_IDS; w++) done[w] = 1'b0;
    position_queue.delete();
    last_issued.delete();
    row_take_edge.delete();
    rows_taken = row_count;
    pending_quads = 0;
    youngest.delete();
    last_draw_known = 1'b0;
    sample_last.delete();
    next_sequence = 16'd0;
    entries_issued = 0;
    slots_skipped = 0;
    tail_known = 1'b1;
    for (int c = 0; c < COUNTERS; c++) counter_model[c] = '0;

    // a warp presented at the last edge is transferred or withdrawn, and either way spends its ID; with none presented,
    // a warp issued at that edge spends the next ID unseen
    if (core_last_warp_valid) begin
      next_warp_id = core_last_warp_id + 8'd1;
      warp_id_skip_allowed = 1'b0;
    end else begin
      warp_id_skip_allowed = 1'b1;
    end
  endfunction

  function automatic void clear_responses();
    writes_outstanding = 0;
    reads_outstanding = 0;
    axi_prev_valid = 1'b0;
    prev_b_pending = 1'b0;
    prev_r_pending = 1'b0;
  endfunction

  function automatic void both_reset_event();
    for (int w = 0; w < WARP_IDS; w++) outstanding[w] = 1'b0;
    outstanding_count = 0;
    next_warp_id = 8'd0;
    warp_id_skip_allowed = 1'b0;
    token_pool.delete();
    held_tokens.delete();
    token_presented = 1'b0;
    if (ctl_cleared) clear_responses();
  endfunction

  // the bus master shares axi_rst_n, so it is reset here too and forgets every request, taken or not
  function automatic void control_reset_event();
    shadow_control = CONTROL_DEFAULT;
    shadow_timeout = FLUSH_TIMEOUT_DEFAULT;
    clear_responses();
    master_resets++;
  endfunction

  always @(negedge rst_n) begin
    core_resetting = 1'b1;
    core_cleared = 1'b0;
    core_last_sample = cycle + 1;
    core_release_samples = 0;
    if (!axi_synchronized()) begin
      both_pending = 1'b1;
      master_resets++;
    end
  end

  always @(negedge axi_rst_n) begin
    ctl_resetting = 1'b1;
    ctl_cleared = 1'b0;
    ctl_presented_checked = 1'b0;
    ctl_release_cycle = -1;
    ctl_release_edges = 0;
    last_setting_change = cycle;

    // when the sample ahead of the next axi_clk edge has passed, that edge is the last one that transfers
    ctl_last_sample = (!started || (sampled_cycle == cycle && !ctl_phase)) ? cycle : -1;
    if (!core_synchronized()) begin
      both_pending = 1'b1;
      master_resets++;
    end
  end

  always @(posedge axi_rst_n) begin
    ctl_release_cycle = cycle;
    ctl_release_edges = 0;
  end

  function automatic void check_resets();
    if (core_resetting && !core_cleared && cycle > core_last_sample) begin
      core_cleared = 1'b1;
      core_reset_event();
    end
    if (both_pending && core_cleared) begin
      both_pending = 1'b0;
      both_resets++;
      both_reset_event();
    end
    if (axi_rst_n && !prev_axi_rst_n) last_setting_change = cycle;
    if (rst_n && !prev_rst_n) core_release_cycle = cycle;

    if (core_resetting && cycle == core_last_sample) begin
      core_last_warp_valid = warp_valid;
      core_last_warp_id = warp_id(warp_data);
    end

    // from the last edge until two clk cycles after the release no core port may transfer
    if (core_resetting && cycle > core_last_sample) begin
      if (core_outputs_high()) begin
        fail(rst_n ? "core port handshake output high within two cycles of the rst_n release"
                   : "core port handshake output high after the second rising clk edge after rst_n fell");
      end
      if (rst_n) begin
        core_release_samples++;
        if (core_release_samples >= 2) core_resetting = 1'b0;
      end
    end
  endfunction

  // payloads count only while their valid is high
  function automatic logic [39:0] axi_outputs();
    return {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_bvalid ? axi_bresp : 2'b00, axi_rvalid,
            axi_rvalid ? {axi_rdata, axi_rresp} : 34'd0};
  endfunction

  // the gates close after the last edge and open again at the third rising axi_clk edge after the release, with no
  // response, since the master was reset as well; the readies follow one axi_clk cycle later
  function automatic bit check_control_gate();
    if (ctl_resetting && axi_rst_n && ctl_phase && cycle > ctl_release_cycle) ctl_release_edges++;
    if (!control_gate_open()) begin
      if (!ctl_cleared) begin
        ctl_cleared = 1'b1;
        control_reset_event();
      end
      axi_mid_valid = 1'b0;
      if (control_outputs_high()) begin
        fail(axi_rst_n ? "control port handshake output high before the third rising axi_clk edge after axi_rst_n rose"
                       : "control port handshake output high after the first rising axi_clk edge after axi_rst_n fell");
      end
      return 1'b0;
    end
    if (ctl_resetting && ctl_last_sample >= 0 && cycle > ctl_last_sample) begin
      if (!ctl_presented_checked) begin
        ctl_presented_checked = 1'b1;
        if (axi_bvalid || axi_rvalid) begin
          fail($sformatf("%s response presented at the third rising axi_clk edge after axi_rst_n rose, before the bus master, reset with the block, had a request taken",
                         axi_bvalid ? "B" : "R"));
        end
      end
      if (ctl_release_edges < 4 && (axi_awready || axi_wready || axi_arready)) begin
        fail("control ready high before the fourth rising axi_clk edge after axi_rst_n rose");
      end
      if (ctl_release_edges >= 4) ctl_resetting = 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void check_control_port();
    bit write_taken;
    bit read_taken;
    if (!check_control_gate()) return;
    if (ctl_phase == 1'b1) begin
      axi_mid_outputs = axi_outputs();
      axi_mid_valid = 1'b1;
      return;
    end

    // the next clk edge is an axi_clk rising edge
    if (axi_mid_valid && axi_mid_outputs != axi_outputs()) begin
      fail($sformatf("control port outputs changed on an axi_clk falling edge (%010x to %010x)", axi_mid_outputs,
                     axi_outputs()));
    end
    axi_mid_valid = 1'b0;
    write_taken = axi_awvalid && axi_awready;
    if (write_taken != (axi_wvalid && axi_wready)) fail("write address and write data not taken together");
    if (write_taken && axi_bvalid && !axi_bready) fail("write taken while a B response is waiting");
    read_taken = axi_arvalid && axi_arready;
    if (read_taken && axi_rvalid && !axi_rready) fail("read taken while an R response is waiting");
    if (axi_bvalid && writes_outstanding == 0) fail("B response with no write taken");
    if (axi_rvalid && reads_outstanding == 0) fail("R response with no read taken");
    if (axi_prev_valid) begin
      if (prev_b_pending && (!axi_bvalid || axi_bresp != prev_bresp)) fail("B response changed before bready");
      if (prev_r_pending && (!axi_rvalid || {axi_rdata, axi_rresp} != prev_r_payload)) fail("R response changed before rready");
    end
    if (write_taken) writes_outstanding++;
    if (axi_bvalid && axi_bready) writes_outstanding--;
    if (read_taken) reads_outstanding++;
    if (axi_rvalid && axi_rready) reads_outstanding--;
    prev_b_pending = axi_bvalid && !axi_bready;
    prev_bresp = axi_bresp;
    prev_r_pending = axi_rvalid && !axi_rready;
    prev_r_payload = {axi_rdata, axi_rresp};
    axi_prev_valid = 1'b1;
  endfunction

  // a valid holds until its transfer or until the gate of its domain closes
  function automatic void check_held_outputs();
    bit core_quiet;
    core_quiet = core_gate_open();
    if (core_quiet && prev_warp_pending) begin
      if (!warp_valid || warp_data != prev_warp_data) fail("warp_valid or warp_data changed before warp_ready");
    end
    if (core_quiet && prev_frag_pending) begin
      if (frag_valid != prev_frag_valid) fail($sformatf("frag_valid changed from %02b to %02b before frag_ready",
                                                         prev_frag_valid, frag_valid));
      if (frag_data[79:0] != prev_frag_data[79:0]) fail("older record changed before frag_ready");
      if (prev_frag_valid[1] && frag_data[159:80] != prev_frag_data[159:80]) fail("younger record changed before frag_ready");
    end
    prev_warp_pending = warp_valid && !warp_ready;
    prev_warp_data = warp_data;
    prev_frag_pending = frag_valid[0] && !frag_ready;
    prev_frag_valid = frag_valid;
    prev_frag_data = frag_data;
  endfunction

  function automatic void sample_window_take();
    if (window_start < 0) return;
    if (probe_row_take && cycle + 1 > window_start && cycle + 1 <= window_end) begin
      take_quads += $countones(probe_row_quads);
    end
    if (cycle == window_start) span_start_rows = int'(probe_fifo_rows);
    if (cycle == window_end) span_end_rows = int'(probe_fifo_rows);
    if (cycle >= window_start && cycle <= window_end && int'(probe_fifo_rows) > span_peak_rows) begin
      span_peak_rows = int'(probe_fifo_rows);
      if (span_peak_rows >= 128 && fifo_full_cycle < 0) fifo_full_cycle = cycle;
    end
  endfunction

  function automatic void sample_cycle();
    bit core_open;
    sampled_cycle = cycle;
    if (!started) begin
      prev_rst_n = rst_n;
      prev_axi_rst_n = axi_rst_n;
      prev_ctl_phase = ctl_phase;
      return;
    end
    check_resets();

    // the divider may follow the synchronizers through one more register, so it may stand still one edge longer
    if (divider_held) begin
      held_edges++;
      divider_quiet_samples = 0;
    end else if (divider_quiet_samples < 1000) divider_quiet_samples++;
    if (ctl_phase == prev_ctl_phase) begin
      divider_stops++;
      last_stop_cycle = cycle;
    end
    if (divider_quiet_samples > 1 && ctl_phase == prev_ctl_phase) fail("ctl_phase did not toggle");
    if (rast0_ready !== rast1_ready) fail("rast0_ready and rast1_ready differ");
    if (frag_valid == 2'b10) fail("frag_valid[1] without frag_valid[0]");
    check_held_outputs();
    core_open = core_gate_open();
    rast_transfer = core_open && rast0_ready && (rast0_valid || rast1_valid);
    warp_transfer = core_open && warp_valid && warp_ready;
    cmpl_transfer = core_open && cmpl_valid && cmpl_ready;
    frag_transfer = core_open && frag_valid[0] && frag_ready;
    if (rast_transfer) accept_row();
    if (probe_built && rst_n && probe_row_take) begin
      rows_taken++;
      row_take_edge[rows_taken] = cycle + 1;
    end
    if (probe_requested) sample_window_take();
    if (rst_n && (rast0_valid || rast1_valid) && !rast0_ready) begin
      stall_cycles++;
    end
    if (warp_transfer) take_warp();

    // the read for the token goes out in the cycle after its transfer, and a write in that cycle goes first
    if (latency_armed && cycle == write_watch_cycle && probe_read_request && probe_issue_write) latency_on_write = 1'b1;
    fire_seen = probe_built && rst_n && probe_fire;
    // the window's draw skip counts a head advance as made when advance_sure is high, so the advance must follow
    if (probe_built && rst_n && probe_advance_sure) begin
      advance_sure_cycles++;
      if (!probe_advance) fail("advance_sure high in a cycle without a head advance");
    end
    // the pressure close is in force exactly while the span is at WINDOW_DEPTH - 10 or more
    if (probe_built && rst_n) begin
      if (probe_pressure) pressure_cycles++;
      if (probe_pressure != (int'(probe_span) >= window_depth - 10)) begin
        fail($sformatf("pressure close %0d at a span of %0d", probe_pressure, probe_span));
      end
    end
    check_latency();
    if (cmpl_transfer) take_token();
    if (frag_transfer) take_records();
    check_control_port();
    prev_rst_n = rst_n;
    prev_axi_rst_n = axi_rst_n;
    prev_ctl_phase = ctl_phase;
  endfunction

  // the oldest warp's token in the cycle after a fire, so that its record read meets that warp's issue write
  function automatic void drive_token_on_write();
    int index;
    if (token_presented || in_flight_order.size() == 0 || expected.size() != 0 || latency_armed || !fire_seen) return;
    index = held_index(in_flight_order[0]);
    if (index < 0) return;
    current_token = held_tokens[index];
    held_tokens.delete(index);
    token_presented = 1'b1;
  endfunction

  function automatic void drive_tokens();
    if (cmpl_transfer) token_presented = 1'b0;
    cmpl_transfer = 1'b0;
    if (token_write_mode) drive_token_on_write();
    if (!token_presented) begin
      int pick;
      pick = -1;
      for (int i = 0; i < token_pool.size(); i++) begin
        if (token_pool[i].release_cycle <= cycle) begin
          if (pick < 0) pick = i;
          else if (token_shuffle && chance(30)) pick = i;
          if (!token_shuffle) break;
        end
      end
      if (pick >= 0) begin
        current_token = token_pool[pick];
        token_pool.delete(pick);
        token_presented = 1'b1;
      end
    end
    cmpl_valid = token_presented;
    cmpl_token = token_presented ? make_token(current_token.id, current_token.discard) : 40'(random_bits128());
  endfunction

  function automatic void drive_cycle();
    if (rast_transfer) row_presented = 1'b0;
    rast_transfer = 1'b0;
    while (stream_on && rows.size() < 4) make_row();
    if (!row_presented && rows.size() > 0) begin
      if (rows[0].gap > 0) rows[0].gap--;
      else begin
        current_row = rows.pop_front();
        row_presented = 1'b1;
      end
    end
    rast0_valid = row_presented && current_row.valid0;
    rast0_quad = row_presented ? current_row.quad0 : random_bits128();
    rast1_valid = row_presented && current_row.valid1;
    rast1_quad = row_presented ? current_row.quad1 : random_bits128();

    if (warp_stall_left > 0) begin
      warp_stall_left--;
      warp_ready = 1'b0;
    end else begin
      warp_ready = chance(warp_ready_percent);
      if (warp_long_stalls && warp_ready_percent < 100 && chance(1)) warp_stall_left = $urandom_range(40, 10);
    end
    if (frag_stall_left > 0) begin
      frag_stall_left--;
      frag_ready = 1'b0;
    end else begin
      frag_ready = chance(frag_ready_percent);
      if (frag_ready_percent < 100 && chance(1)) frag_stall_left = $urandom_range(40, 10);
    end
    drive_tokens();
  endfunction

  // reset synchronizer model
  function automatic bit core_synchronized();
    return rst_n && core_release_edges >= 2;
  endfunction

  function automatic bit axi_synchronized();
    return axi_rst_n && axi_release_edges >= 2;
  endfunction

  always @(posedge clk) begin
    divider_held = !core_synchronized() && !axi_synchronized();
    if (!rst_n) core_release_edges = 0;
    else if (core_release_edges < 2) core_release_edges++;
    if (!axi_rst_n) axi_release_edges = 0;
    else if (axi_release_edges < 2) axi_release_edges++;
  end

  always @(negedge clk) sample_cycle();

  always @(posedge clk) begin
    cycle = cycle + 1;
    #(drive_delay);
    drive_cycle();
  end

  // waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #(drive_delay);
  endtask

  function automatic bit core_idle();
    return rows.size() == 0 && !row_presented && pending_quads == 0 && expected.size() == 0 && outstanding_count == 0
           && token_pool.size() == 0 && !token_presented && held_tokens.size() == 0;
  endfunction

  task automatic wait_idle(input int limit, input string what);
    longint start;
    start = cycle;
    while (!core_idle()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: not idle after %0d cycles (%0d rows, %0d quads waiting, %0d records due, %0d tokens out)",
                       what, limit, rows.size(), pending_quads, expected.size(), outstanding_count));
      end
    end
    #(drive_delay);
  endtask

  task automatic wait_rows_sent(input int limit);
    longint start;
    start = cycle;
    while (rows.size() != 0 || row_presented) begin
      @(posedge clk);
      if (cycle - start > limit) fail($sformatf("rasterizer rows not accepted within %0d cycles", limit));
    end
    #(drive_delay);
  endtask

  task automatic wait_warps_settle(input int quiet);
    longint start;
    start = cycle;
    while (cycle - last_warp_total_cycle < quiet) begin
      @(posedge clk);
      if (cycle - start > 20000) fail("warp issue never settled");
    end
    #(drive_delay);
  endtask

  // control bus master, driving just after axi_clk rising edges
  // the master is reset with the control domain, after the last edge that transfers, and by both resets
  task automatic axi_sample_point(input int generation, output bit aborted);
    forever begin
      @(negedge clk);
      if (master_resets != generation) begin
        aborted = 1'b1;
        return;
      end
      if (ctl_phase == 1'b0 && control_gate_open()) begin
        aborted = 1'b0;
        return;
      end
    end
  endtask

  task automatic align_phase();
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (ctl_phase != 1'b0 && waited < 4);
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic axi_align();
    bit aborted;
    axi_sample_point(master_resets, aborted);
    @(posedge clk);
    #(drive_delay);
  endtask

  function automatic void apply_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    if (address == ADDR_CONTROL || address == ADDR_FLUSH_TIMEOUT) last_setting_change = cycle;
    if (address == ADDR_CONTROL) shadow_control = register_update(address, shadow_control, data, strobe);
    if (address == ADDR_FLUSH_TIMEOUT) shadow_timeout = register_update(address, shadow_timeout, data, strobe);
    if (address == ADDR_COUNTER_CLEAR) begin
      logic [4:0] clear;
      clear = counter_clear_bits(data, strobe);
      for (int c = 0; c < COUNTERS; c++) if (clear[c]) counter_model[c] = '0;
    end
  endfunction

  function automatic bit expected_read(input logic [11:0] address, output logic [31:0] data);
    data = '0;
    if (!register_mapped(address)) return 1'b1;
    case (address)
      ADDR_ID: begin
        if (!id_known) return 1'b0;
        data = id_value(merge_ways, window_depth);
      end
      ADDR_CONTROL: data = shadow_control;
      ADDR_FLUSH_TIMEOUT: data = shadow_timeout;
      ADDR_COUNTER_CLEAR: data = '0;
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output bit completed, input bit immediate = 1'b0);
    bit aborted;
    bit taken;
    int generation;
    logic [1:0] response;
    completed = 1'b0;
    aborted = 1'b0;
    generation = master_resets;
    if (write_busy) fail("bench started two writes at once");
    write_busy = 1'b1;
    if (!immediate) axi_align();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    taken = 1'b0;
    while (!taken) begin
      axi_sample_point(generation, aborted);
      if (aborted) break;
      taken = axi_awready && axi_wready;
      @(posedge clk);
      if (taken) last_write_edge = cycle;
      #(drive_delay);
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_awaddr = 12'($urandom());
    axi_wdata = $urandom();
    axi_wstrb = 4'($urandom());
    if (aborted) begin
      write_busy = 1'b0;
      return;
    end

    // a write taken at the last edge of a control reset changes nothing
    last_write_applied = !control_last_edge(last_write_edge);
    if (last_write_applied) apply_write(address, data, strobe);
    forever begin
      axi_bready = chance(bready_percent);
      axi_sample_point(generation, aborted);
      if (aborted) break;
      if (axi_bvalid && axi_bready) begin
        response = axi_bresp;
        completed = 1'b1;
      end
      @(posedge clk);
      #(drive_delay);
      if (completed) break;
    end
    axi_bready = 1'b0;
    write_busy = 1'b0;
    if (completed && response != (register_mapped(address) ? RESP_OKAY : RESP_SLVERR)) begin
      fail($sformatf("write to %03x answered %02b", address, response));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output bit completed,
                          input bit immediate = 1'b0);
    bit aborted;
    bit taken;
    bit checkable;
    int generation;
    logic [31:0] want;
    logic [1:0] response;
    completed = 1'b0;
    aborted = 1'b0;
    generation = master_resets;
    data = '0;
    want = '0;
    checkable = 1'b0;
    if (read_busy) fail("bench started two reads at once");
    read_busy = 1'b1;
    if (!immediate) axi_align();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    taken = 1'b0;
    while (!taken) begin
      axi_sample_point(generation, aborted);
      if (aborted) break;
      taken = axi_arready;
      if (taken) checkable = expected_read(address, want);
      @(posedge clk);
      if (taken) last_read_edge = cycle;
      #(drive_delay);
    end
    axi_arvalid = 1'b0;
    axi_araddr = 12'($urandom());
    if (aborted) begin
      read_busy = 1'b0;
      return;
    end
    forever begin
      axi_rready = chance(rready_percent);
      axi_sample_point(generation, aborted);
      if (aborted) break;
      if (axi_rvalid && axi_rready) begin
        data = axi_rdata;
        response = axi_rresp;
        completed = 1'b1;
      end
      @(posedge clk);
      #(drive_delay);
      if (completed) break;
    end
    axi_rready = 1'b0;
    read_busy = 1'b0;
    if (!completed) return;
    if (response != (register_mapped(address) ? RESP_OKAY : RESP_SLVERR)) begin
      fail($sformatf("read of %03x answered %02b", address, response));
    end
    if (checkable && data != want) fail($sformatf("read of %03x returned %08x, expected %08x", address, data, want));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit completed;
    axi_write(address, data, 4'hf, completed);
    if (!completed) fail($sformatf("write to %03x did not complete", address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit completed;
    axi_read(address, data, completed);
    if (!completed) fail($sformatf("read of %03x did not complete", address));
  endtask

  // counters take an event one cycle late, so let the last events land before the first read
  task automatic check_counters(input string when);
    wait_cycles(2);
    for (int c = 0; c < COUNTERS; c++) begin
      logic [31:0] value;
      read_register(counter_address(c), value);
      if (value != counter_model[c]) begin
        fail($sformatf("%s: counter %0d at %03x reads %0d, the bench counted %0d", when, c, counter_address(c), value,
                       counter_model[c]));
      end
    end
  endtask

  // the wait lets a setting reach the core before the stimulus that depends on it
  task automatic set_control(input bit merge_enable);
    write_register(ADDR_CONTROL, {31'd0, merge_enable});
    wait_cycles(8);
  endtask

  task automatic set_timeout(input int timeout);
    write_register(ADDR_FLUSH_TIMEOUT, 32'(timeout));
    wait_cycles(8);
  endtask

  task automatic set_exact(input bit enable, input int timeout, input bit merge_enable);
    exact_mode = enable;
    exact_timeout = timeout;
    exact_merge_enable = merge_enable;
    youngest.delete();
  endtask

  // resets driven between clock edges
  task automatic pulse_reset(input bit core, input bit control, input int cycles);
    @(posedge clk);
    #(drive_delay);
    if (core) rst_n = 1'b0;
    if (control) axi_rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(drive_delay);
    if (core) rst_n = 1'b1;
    if (control) axi_rst_n = 1'b1;
  endtask

  task automatic release_held_tokens(input bit shuffle, input int gap_max);
    while (held_tokens.size() > 0) begin
      int pick;
      token_t token;
      pick = shuffle ? $urandom_range(held_tokens.size() - 1, 0) : 0;
      token = held_tokens[pick];
      held_tokens.delete(pick);
      token.release_cycle = cycle + $urandom_range(gap_max, 0);
      token_pool.push_back(token);
    end
  endtask

  task automatic send_token(input logic [7:0] id, input logic [31:0] discard);
    token_t token;
    token.id = id;
    token.discard = discard;
    token.release_cycle = cycle;
    token_pool.push_back(token);
  endtask

  function automatic int held_index(input logic [7:0] id);
    foreach (held_tokens[i]) if (held_tokens[i].id == id) return i;
    return -1;
  endfunction

  task automatic release_token(input logic [7:0] id);
    int index;
    token_t token;
    index = held_index(id);
    if (index < 0) fail($sformatf("bench holds no token for warp %0d", id));
    token = held_tokens[index];
    held_tokens.delete(index);
    token.release_cycle = cycle;
    token_pool.push_back(token);
  endtask

  // an ID that is neither out nor due for issue soon
  function automatic int stray_id();
    for (int tries = 0; tries < 64; tries++) begin
      logic [7:0] id;
      logic [7:0] distance;
      id = 8'($urandom());
      distance = id - next_warp_id;
      if (!outstanding[id] && distance >= 8'd64 && distance <= 8'd192) return int'(id);
    end
    return -1;
  endfunction

  task automatic send_stray_tokens(input int count);
    for (int i = 0; i < count; i++) begin
      int id;
      id = stray_id();
      if (id >= 0) send_token(8'(id), $urandom());
      wait_cycles($urandom_range(3, 0));
    end
  endtask

  task automatic start_stream(input int mode);
    row_mode = mode;
    stream_on = 1'b1;
  endtask

  task automatic stop_stream();
    stream_on = 1'b0;
    wait_rows_sent(20000);
    stream.delete();
  endtask

  function automatic void far_ends_ready();
    warp_ready_percent = 100;
    frag_ready_percent = 100;
    warp_stall_left = 0;
    frag_stall_left = 0;
  endfunction

  // runs
  task automatic run_workload();
    longint stream_start;
    set_timeout(64);
    far_ends_ready();
    token_latency_min = 6;
    token_latency_span = 14;
    token_delay_permille = 12;
    token_delay_min = 40;
    token_delay_span = 40;
    discard_percent = 25;
    discard_density = 25;
    draw_patches_min = 30;
    draw_patches_span = 40;
    stream_start = cycle;
    start_stream(0);
    window_start = stream_start + 2000;
    window_end = stream_start + 36000;
    wait_cycles(36000);
    stop_stream();
    wait_idle(5000, "workload drain");
    check_counters("workload");
    $display("FIGURE quads_per_kcycle %0d", window_quads * 1000 / (window_end - window_start));
    if (probe_requested) check_window_take();
    if (latency_count == 0) fail("no token met the conditions of the token-to-record bound");
    $display("FIGURE token_to_record_max_cycles %0d", latency_max);
    $display("FIGURE warp_gap_min_cycles %0d", warp_gap_min);
    $display("FIGURE merge_rate_pct %0d", merged_total * 100 / accepted_total);
    begin
      int floor_pct;
      floor_pct = merge_ways > 2 ? MERGE_RATE_MIN_FINAL : MERGE_RATE_MIN_BASE;
      if (merged_total * 100 < longint'(floor_pct) * accepted_total) begin
        fail($sformatf("workload merges %0d of %0d quads, below %0d%%", merged_total, accepted_total, floor_pct));
      end
    end
    $display("workload: %0d quads, %0d warps, %0d records, %0d latency samples, %0d input stall cycles",
             accepted_total, warps_total, records_total, latency_count, stall_cycles);
    $display("workload: warps by slot count %0d %0d %0d %0d %0d %0d %0d %0d", warp_size_count[1], warp_size_count[2],
             warp_size_count[3], warp_size_count[4], warp_size_count[5], warp_size_count[6], warp_size_count[7],
             warp_size_count[8]);
  endtask

  // the port rate hides window stalls that the 128-row FIFO absorbs, so the rate is also taken where the window reads the FIFO
  function automatic bit window_take_figures(input string label, output longint figure, output int growth);
    figure = 0;
    growth = 0;
    if (!probe_built) begin
      fail("+window_probe needs a bench built with QFM_TB_INTERNAL");
      return 1'b0;
    end
    if (span_start_rows < 0 || span_end_rows < 0) begin
      fail("ingress FIFO occupancy not sampled at both ends of the span");
      return 1'b0;
    end
    figure = take_quads * 1000 / (window_end - window_start);
    growth = span_end_rows - span_start_rows;
    $display("FIGURE window_quads_per_kcycle %0d", figure);
    $display("FIGURE fifo_growth_rows %0d", growth);
    $display("%s: ingress FIFO holds %0d rows at the start of the span, %0d at its end, %0d at most", label,
             span_start_rows, span_end_rows, span_peak_rows);
    return 1'b1;
  endfunction

  function automatic void check_window_take();
    longint figure;
    int growth;
    if (!window_take_figures("workload", figure, growth)) return;
    if (figure < 2000 || growth > FIFO_GROWTH_ROWS) begin
      fail($sformatf("window takes %0d quads per 1000 cycles from the ingress FIFO (2000 needed), which grows by %0d rows (%0d allowed)",
                     figure, growth, FIFO_GROWTH_ROWS));
    end
  endfunction

  // both ports offered every cycle from reset on a merging stream, with the settings at their defaults
  task automatic band_stream_run(input longint cycles);
    longint span;
    longint port_tenths;
    longint take_figure;
    int growth;
    if (!probe_built) fail($sformatf("test=%s needs a bench built with QFM_TB_INTERNAL", test_name));
    probe_requested = 1'b1;
    max_cycles = cycles + 20000;
    far_ends_ready();
    token_latency_min = 40;
    token_latency_span = 0;
    discard_percent = 0;
    band_stream = 1'b1;
    window_start = cycle + MERGE_STREAM_SETTLE;
    window_end = cycle + cycles;
    start_stream(0);
    wait_cycles(int'(cycles));
    stop_stream();
    wait_idle(5000, $sformatf("%s drain", test_name));
    check_counters(test_name);
    span = window_end - window_start;
    port_tenths = window_quads * 10000 / span;
    $display("FIGURE %s_quads_per_kcycle %0d", test_name, window_quads * 1000 / span);
    if (!window_take_figures(test_name, take_figure, growth)) return;
    $display("FIGURE merge_rate_pct %0d", merged_total * 100 / accepted_total);
    $display("%s: %0d quads of draw IDs 7 to %0d, %0d merged, %0d warps, %0d records, %0d cycles with a port offered and not ready",
             test_name, accepted_total, band_draw, merged_total, warps_total, records_total, stall_cycles);
    if (fifo_full_cycle >= 0) begin
      $display("%s: ingress FIFO full %0d cycles after the stream started", test_name, fifo_full_cycle - window_start + MERGE_STREAM_SETTLE);
    end
    if (window_quads < 2 * span || take_figure < 2000 || growth > FIFO_GROWTH_ROWS) begin
      fail($sformatf("the ports take %0d.%0d quads per 1000 cycles after the first %0d (2000 needed), the window takes %0d, and the ingress FIFO grows by %0d rows (%0d allowed)",
                     port_tenths / 10, port_tenths % 10, MERGE_STREAM_SETTLE, take_figure, growth, FIFO_GROWTH_ROWS));
    end
  endtask

  task automatic run_merge_stream();
    band_stream_run(MERGE_STREAM_CYCLES);
  endtask

  // the same stream, with the draw going up by one after every draw_quads_min to draw_quads_max quads
  task automatic run_merge_draw_stream();
    if (draw_quads_min < 1 || draw_quads_max < draw_quads_min) begin
      fail($sformatf("+draw_quads_min=%0d +draw_quads_max=%0d give no draw length", draw_quads_min, draw_quads_max));
    end
    band_draw_changes = 1'b1;
    band_draw_left = $urandom_range(draw_quads_max, draw_quads_min);
    band_stream_run(MERGE_DRAW_STREAM_CYCLES);
  endtask

  task automatic random_control_traffic(input int duration);
    longint stop;
    stop = cycle + duration;
    while (cycle < stop) begin
      logic [31:0] value;
      int pick;
      pick = $urandom_range(9, 0);
      if (pick < 4) read_register(counter_address($urandom_range(COUNTERS - 1, 0)), value);
      else if (pick < 6) read_register(ADDR_ID + 12'(4 * $urandom_range(2, 0)), value);
      else if (pick < 7) begin
        merge_off_mode = 1'b0;
        write_register(ADDR_CONTROL, {31'd0, 1'(chance(70))});
      end else if (pick < 8) begin
        int choices[5] = '{0, 1, 5, 64, 255};
        timeout_zero_mode = 1'b0;
        write_register(ADDR_FLUSH_TIMEOUT, 32'(choices[$urandom_range(4, 0)]));
      end else read_register(12'h100 + 12'(4 * $urandom_range(60, 0)), value);
      wait_cycles($urandom_range(30, 0));
    end
  endtask

  task automatic run_backpressure();
    warp_ready_percent = 60;
    frag_ready_percent = 50;
    token_shuffle = 1'b1;
    token_latency_min = 1;
    token_latency_span = 60;
    discard_percent = 40;
    discard_density = 30;
    hot_spot_percent = 30;
    empty_quad_permille = 20;
    draw_patches_min = 2;
    draw_patches_span = 8;
    bready_percent = 40;
    rready_percent = 40;
    start_stream(1);
    fork
      random_control_traffic(9000);
      begin
        wait_cycles(4000);
        send_stray_tokens(6);
      end
    join
    stop_stream();
    write_register(ADDR_FLUSH_TIMEOUT, 32'd8);
    write_register(ADDR_CONTROL, 32'd1);
    wait_idle(6000, "backpressure drain");
    check_counters("backpressure");

    // short dispatcher stalls while closed entries fill the window and rows wait in the ingress
    frag_ready_percent = 100;
    warp_ready_percent = 70;
    warp_long_stalls = 1'b0;
    for (int i = 0; i < 1500; i++) begin
      push_row(1'b1, directed_quad(i % 4096, 1400 + i / 4096 * 2, 15, FULL_COVERAGE), 1'b1,
               directed_quad(i % 4096, 1401 + i / 4096 * 2, 15, chance(90) ? FULL_COVERAGE : 16'h0f0f), 0);
    end
    wait_rows_sent(20000);
    wait_idle(6000, "short stalls drain");
    check_counters("short stalls");
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    int old_warps;
    logic [7:0] withdrawn;
    longint warps_before;
    set_timeout(48);
    warp_ready_percent = 85;
    frag_ready_percent = 85;
    token_latency_min = 2;
    token_latency_span = 30;
    discard_percent = 20;
    start_stream(1);
    wait_cycles(1500);

    // reset with tokens flowing and a read on the control port
    fork
      pulse_reset(1'b1, 1'b0, 12);
      begin
        wait_cycles(4);
        read_register(ADDR_FLUSH_TIMEOUT, value);
        if (value != 32'd48) fail("FLUSH_TIMEOUT lost across a core reset");
      end
    join
    wait_cycles(1500);

    // warps held over a reset, then more new warps than there are free IDs
    token_auto = 1'b0;
    wait_cycles(300);
    pulse_reset(1'b1, 1'b0, 10);
    begin
      token_t late[$];
      longint start;
      late = held_tokens;
      foreach (token_pool[i]) late.push_back(token_pool[i]);
      held_tokens.delete();
      token_pool.delete();
      old_warps = late.size();
      token_auto = 1'b1;
      warp_ready_percent = 100;
      frag_ready_percent = 100;
      hot_spot_percent = 0;
      start = cycle;
      while (!(outstanding[next_warp_id] && cycle - last_warp_total_cycle > 400)) begin
        @(posedge clk);
        if (cycle - start > 12000) fail("issue never reached an ID still waiting for its pre-reset token");
      end
      #(drive_delay);
      $display("core_reset: %0d warps held over the reset, issue waits at ID %0d", old_warps, next_warp_id);
      held_tokens = late;

      // walk to a waiting ID whose successor also waits for its token
      while (!outstanding[next_warp_id + 8'd1]) begin
        logic [7:0] waiting;
        waiting = next_warp_id;
        release_token(waiting);
        start = cycle;
        while (!(next_warp_id != waiting && outstanding[next_warp_id] && cycle - last_warp_total_cycle > 100)) begin
          @(posedge clk);
          if (cycle - start > 4000) fail($sformatf("issue did not move on from ID %0d after its late token", waiting));
        end
        #(drive_delay);
      end

      // a warp withdrawn from the output register while issue waits behind it
      withdrawn = next_warp_id;
      warp_ready_percent = 0;
      release_token(withdrawn);
      start = cycle;
      while (!(warp_valid && warp_id(warp_data) == withdrawn)) begin
        @(negedge clk);
        if (cycle - start > 200) fail($sformatf("warp %0d not presented after its late token", withdrawn));
      end
      wait_cycles(20);
      pulse_reset(1'b1, 1'b0, 10);
      warps_before = warps_total;
      $display("core_reset: warp %0d withdrawn, issue waits at ID %0d", withdrawn, withdrawn + 8'd1);

      // the withdrawn ID is spent, and the next one still waits for its late token
      next_warp_id = withdrawn + 8'd1;
      warp_id_skip_allowed = 1'b0;
      warp_ready_percent = 100;
      wait_cycles(300);
      if (warps_total != warps_before) fail("warp issued before the late token of the ID it takes");
      release_held_tokens(1'b1, 20);
    end

    // new warps run through every ID, the withdrawn one included
    begin
      longint start;
      start = cycle;
      while (warps_total - warps_before < 260) begin
        @(posedge clk);
        if (cycle - start > 8000) fail($sformatf("only %0d warps after the withdrawal", warps_total - warps_before));
      end
      #(drive_delay);
    end
    stop_stream();
    wait_idle(6000, "core reset drain");
    check_counters("core reset");
    if (old_warps == 0) fail("no warps were in flight at the core reset");
  endtask

  task automatic run_ctl_reset();
    logic [31:0] value;

    // pairs in one row with merging disabled
    set_control(1'b0);
    set_timeout(0);
    set_exact(1'b1, 0, 1'b0);
    merge_off_mode = 1'b1;
    for (int i = 0; i < 6; i++) begin
      push_row(1'b1, directed_quad(100 + i, 50, 7, 16'h00ff), 1'b1, directed_quad(100 + i, 50, 7, 16'hff00), 0);
    end
    wait_idle(3000, "merge-disabled pairs");
    merge_off_mode = 1'b0;
    set_exact(1'b0, 0, 1'b0);

    // control reset in mid-traffic with a read and a write response waiting for rready and bready; the master is reset
    // with the block and drops both
    warp_ready_percent = 80;
    frag_ready_percent = 80;
    discard_percent = 20;
    start_stream(1);
    wait_cycles(600);
    rready_percent = 0;
    bready_percent = 0;
    fork
      begin
        bit read_done;
        axi_read(ADDR_CONTROL, value, read_done);
      end
      begin
        bit write_done;
        axi_write(ADDR_FLUSH_TIMEOUT, 32'h77, 4'hf, write_done);
      end
      begin
        wait_cycles(20);
        if (!(axi_bvalid && axi_rvalid)) fail("B and R responses not both waiting ahead of the control reset");
        pulse_reset(1'b0, 1'b1, 10);
        wait_cycles(12);
        rready_percent = 100;
        bready_percent = 100;
      end
    join
    stop_stream();
    wait_idle(4000, "traffic through the control reset");

    // the core runs on the defaults while axi_rst_n is low
    set_control(1'b0);
    set_timeout(0);
    @(posedge clk);
    #(drive_delay);
    axi_rst_n = 1'b0;
    wait_cycles(10);
    set_exact(1'b1, 64, 1'b1);

    // rows one cycle apart merge under the defaults but not under the values written before the reset
    for (int i = 0; i < 4; i++) begin
      push_row(1'b1, directed_quad(200 + i, 60, 9, 16'h0f0f), 1'b0, '0, 0);
      push_row(1'b0, '0, 1'b1, directed_quad(200 + i, 60, 9, 16'h00f0), 0);
      push_row(1'b1, directed_quad(200 + i, 60, 9, 16'hf000), 1'b0, '0, 0);
    end
    wait_idle(3000, "default settings in control reset");
    set_exact(1'b0, 0, 1'b0);

    // requests in the first axi_clk cycle after the release
    align_phase();
    axi_rst_n = 1'b1;
    fork
      begin
        bit write_done;
        axi_write(ADDR_FLUSH_TIMEOUT, 32'h20, 4'hf, write_done, 1'b1);
        if (!write_done) fail("write after the control reset did not complete");
      end
      begin
        bit read_done;
        axi_read(ADDR_CONTROL, value, read_done, 1'b1);
        if (!read_done) fail("read after the control reset did not complete");
      end
    join
    read_register(ADDR_FLUSH_TIMEOUT, value);
    if (value != 32'h20) fail($sformatf("FLUSH_TIMEOUT after the first write reads %08x", value));
    check_counters("after the control reset");

    // both resets in mid-traffic with a B and an R response waiting, which both resets clear along with the master's
    // requests, then requests in the first cycle after
    warp_ready_percent = 90;
    start_stream(1);
    wait_cycles(800);
    token_auto = 1'b0;
    rready_percent = 0;
    bready_percent = 0;
    fork
      begin
        bit read_done;
        logic [31:0] cleared;
        axi_read(ADDR_CONTROL, cleared, read_done);
        if (read_done) fail("read completed across both resets");
      end
      begin
        bit write_done;
        axi_write(ADDR_FLUSH_TIMEOUT, 32'h55, 4'hf, write_done);
        if (write_done) fail("write completed across both resets");
      end
      begin
        wait_cycles(40);
        if (!(axi_bvalid && axi_rvalid)) fail("B and R responses not both waiting ahead of both resets");
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
      end
    join
    rready_percent = 100;
    bready_percent = 100;
    wait_cycles(12);
    token_auto = 1'b1;
    align_phase();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    fork
      begin
        bit read_done;
        axi_read(ADDR_FLUSH_TIMEOUT, value, read_done, 1'b1);
        if (!read_done) fail("read after both resets did not complete");
      end
    join
    if (value != FLUSH_TIMEOUT_DEFAULT) fail("FLUSH_TIMEOUT not at its default after both resets");
    wait_cycles(800);
    stop_stream();
    wait_idle(4000, "after both resets");
    check_counters("after both resets");
  endtask

  task automatic wait_control_closed();
    do @(negedge clk); while (!(ctl_last_sample >= 0 && cycle > ctl_last_sample));
    @(posedge clk);
    #(drive_delay);
  endtask

  // control resets while the core streams, with a write and a read waiting through each
  task automatic run_ctl_reset_traffic();
    logic [31:0] value;
    longint records_before;
    longint release_cycle;
    longint read_edge;
    longint write_edge;
    warp_ready_percent = 90;
    frag_ready_percent = 90;
    discard_percent = 20;
    start_stream(1);
    for (int i = 0; i < 4; i++) begin
      logic [31:0] written;
      set_timeout(24 + i);
      wait_cycles(300 + 50 * i);
      records_before = records_total;

      @(posedge clk);
      #(drive_delay);
      axi_rst_n = 1'b0;

      // the requests rise once the last axi_clk edge that transfers has passed
      wait_control_closed();
      axi_awvalid = 1'b1;
      axi_awaddr = ADDR_FLUSH_TIMEOUT;
      axi_wvalid = 1'b1;
      written = 32'h30 + 32'(i);
      axi_wdata = written;
      axi_wstrb = 4'hf;
      axi_arvalid = 1'b1;
      axi_araddr = ADDR_FLUSH_TIMEOUT;
      wait_cycles(9 + 2 * i);

      // both requests stand in the first axi_clk cycle after the release
      align_phase();
      axi_rst_n = 1'b1;
      release_cycle = cycle;
      fork
        begin
          bit write_done;
          axi_write(ADDR_FLUSH_TIMEOUT, written, 4'hf, write_done, 1'b1);
          if (!write_done) fail("write in the first cycle after a control reset did not complete");
        end
        begin
          bit read_done;
          logic [31:0] first_value;
          axi_read(ADDR_FLUSH_TIMEOUT, first_value, read_done, 1'b1);
          if (!read_done) fail("read in the first cycle after a control reset did not complete");
          if (first_value != FLUSH_TIMEOUT_DEFAULT) begin
            fail($sformatf("read in the first cycle after a control reset returned %08x, the default is %08x", first_value,
                           FLUSH_TIMEOUT_DEFAULT));
          end
        end
      join
      read_edge = last_read_edge;
      write_edge = last_write_edge;
      read_register(ADDR_CONTROL, value);
      if (value != CONTROL_DEFAULT) fail($sformatf("CONTROL reads %08x after a control reset", value));
      read_register(ADDR_FLUSH_TIMEOUT, value);
      if (value != written) fail($sformatf("FLUSH_TIMEOUT reads %08x after the first write, %08x written", value, written));
      if (records_total == records_before) fail("no record left the core across the control reset");
      $display("ctl_reset_traffic: reset %0d, read taken %0d and write %0d clk cycles after the release, %0d records meanwhile",
               i, read_edge - release_cycle, write_edge - release_cycle, records_total - records_before);
    end
    stop_stream();
    wait_idle(4000, "control resets in traffic");
    check_counters("control resets in traffic");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    bit completed;
    logic [11:0] unmapped[7] = '{12'h024, 12'h028, 12'h030, 12'h0fc, 12'h100, 12'h800, 12'hffc};

    // reset values
    for (int a = 0; a <= 8; a++) read_register(12'(4 * a), value);
    check_counters("after reset");

    // strobes
    axi_write(ADDR_CONTROL, 32'h0, 4'h0, completed);
    read_register(ADDR_CONTROL, value);
    axi_write(ADDR_CONTROL, 32'hffff_fffe, 4'h1, completed);
    read_register(ADDR_CONTROL, value);
    axi_write(ADDR_CONTROL, 32'hffff_ffff, 4'he, completed);
    read_register(ADDR_CONTROL, value);
    axi_write(ADDR_CONTROL, 32'hffff_ffff, 4'hf, completed);
    read_register(ADDR_CONTROL, value);
    axi_write(ADDR_FLUSH_TIMEOUT, 32'h1234_5678, 4'h1, completed);
    read_register(ADDR_FLUSH_TIMEOUT, value);
    axi_write(ADDR_FLUSH_TIMEOUT, 32'hffff_ffab, 4'he, completed);
    read_register(ADDR_FLUSH_TIMEOUT, value);
    axi_write(ADDR_FLUSH_TIMEOUT, 32'hffff_ffff, 4'hf, completed);
    read_register(ADDR_FLUSH_TIMEOUT, value);
    write_register(ADDR_FLUSH_TIMEOUT, 32'h40);

    // read-only and unmapped addresses
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_QUADS_IN, 32'hffff_ffff);
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hffff_ffff);
      read_register(unmapped[i], value);
    end
    for (int a = 0; a <= 8; a++) read_register(12'(4 * a), value);

    // write address alone is not taken
    axi_align();
    axi_awvalid = 1'b1;
    axi_awaddr = ADDR_CONTROL;
    for (int i = 0; i < 4; i++) begin
      bit aborted;
      axi_sample_point(master_resets, aborted);
      if (axi_awready) fail("write address taken without write data");
      @(posedge clk);
      #(drive_delay);
    end
    axi_awvalid = 1'b0;

    // traffic against the counters
    discard_percent = 30;
    hot_spot_percent = 20;
    empty_quad_permille = 50;
    start_stream(1);
    wait_cycles(600);
    stop_stream();
    send_stray_tokens(3);
    wait_idle(3000, "register traffic");
    check_counters("after traffic");
    if (counter_model[1] == 0 || counter_model[3] == 0) fail("traffic produced no merge or no dropped token");

    // clear one counter at a time, a clear with no strobe, and all at once
    axi_write(ADDR_COUNTER_CLEAR, 32'h1f, 4'h0, completed);
    check_counters("after a clear without strobes");
    for (int c = 0; c < COUNTERS; c++) begin
      write_register(ADDR_COUNTER_CLEAR, 32'(1 << c));
      check_counters($sformatf("after clearing counter %0d", c));
      start_stream(0);
      wait_cycles(40);
      stop_stream();
      send_stray_tokens(1);
      wait_idle(3000, "counter traffic");
    end
    write_register(ADDR_COUNTER_CLEAR, 32'h1f);
    check_counters("after clearing all");
    read_register(ADDR_COUNTER_CLEAR, value);

    // write and read of one register in one cycle
    begin
      int coincided;
      coincided = 0;
      for (int i = 0; i < 8; i++) begin
        logic [31:0] old_value;
        old_value = shadow_timeout;
        axi_align();
        fork
          write_register(ADDR_FLUSH_TIMEOUT, 32'(8'h11 * (i + 1)));
          begin
            repeat (i % 4) axi_align();
            read_register(ADDR_FLUSH_TIMEOUT, value);
          end
        join
        if (last_write_edge == last_read_edge) begin
          coincided++;
          if (value != old_value) fail("read in the cycle of a write returned the new value");
        end
      end
      $display("registers: %0d of 8 write and read pairs taken in one cycle", coincided);
    end

    // random register traffic with slow response ready
    bready_percent = 30;
    rready_percent = 30;
    fork
      for (int i = 0; i < 40; i++) begin
        logic [11:0] address;
        address = chance(70) ? 12'(4 * $urandom_range(3, 0)) : unmapped[$urandom_range(6, 0)];
        axi_write(address, $urandom(), 4'($urandom()), completed);
      end
      for (int i = 0; i < 40; i++) begin
        logic [31:0] data;
        logic [11:0] address;
        address = chance(80) ? 12'(4 * $urandom_range(3, 0)) : unmapped[$urandom_range(6, 0)];
        axi_read(address, data, completed);
      end
    join
    bready_percent = 100;
    rready_percent = 100;
    write_register(ADDR_CONTROL, 32'h1);
    write_register(ADDR_FLUSH_TIMEOUT, 32'h40);
  endtask

  task automatic run_merge_toggle();
    int base;
    set_timeout(255);
    set_control(1'b1);
    set_exact(1'b1, 255, 1'b1);

    // open entries, then disable merging
    for (int i = 0; i < 6; i++) push_row(1'b1, directed_quad(300 + i, 10, 3, 16'h0003), 1'b0, '0, 0);
    wait_rows_sent(200);
    wait_cycles(30);
    write_register(ADDR_CONTROL, 32'h0);
    wait_cycles(8);
    close_predicted_entries();
    exact_merge_enable = 1'b0;
    merge_off_mode = 1'b1;

    // mergeable quads while disabled
    for (int i = 0; i < 6; i++) push_row(1'b1, directed_quad(300 + i, 10, 3, 16'h0030), 1'b0, '0, 0);
    for (int i = 0; i < 3; i++) begin
      push_row(1'b1, directed_quad(320 + i, 10, 3, 16'h000f), 1'b1, directed_quad(320 + i, 10, 3, 16'h00f0), 0);
    end
    wait_rows_sent(200);
    wait_cycles(30);
    merge_off_mode = 1'b0;
    set_control(1'b1);
    exact_merge_enable = 1'b1;

    wait_idle(3000, "merge disabled wave");

    // merges resume, closed entries stay closed
    for (int i = 0; i < 6; i++) push_row(1'b1, directed_quad(300 + i, 10, 3, 16'h0300), 1'b0, '0, 0);
    push_row(1'b1, directed_quad(300, 10, 3, 16'h3000), 1'b0, '0, 0);
    wait_idle(3000, "merges resume");
    for (int i = 0; i < 3; i++) begin
      push_row(1'b1, directed_quad(330 + i, 10, 3, 16'h000f), 1'b1, directed_quad(330 + i, 10, 3, 16'h00f0), 0);
    end
    for (int i = 0; i < 3; i++) begin
      push_row(1'b1, directed_quad(340 + i, 10, 3, 16'h0f00), 1'b0, '0, 0);
      push_row(1'b1, directed_quad(340 + i, 10, 3, 16'hf000), 1'b0, '0, 0);
    end
    wait_idle(3000, "merge toggle directed");
    set_exact(1'b0, 0, 1'b0);
    if (counter_model[1] < 7) fail($sformatf("only %0d merges in the directed merge toggle", counter_model[1]));

    // toggling in random traffic
    set_timeout(64);
    warp_ready_percent = 90;
    discard_percent = 15;
    start_stream(0);
    // a quad can wait in the ingress FIFO for more than 128 cycles, so the check window closes early
    for (int i = 0; i < 6; i++) begin
      write_register(ADDR_CONTROL, 32'h0);
      wait_cycles(8);
      merge_off_mode = 1'b1;
      wait_cycles($urandom_range(200, 50));
      merge_off_mode = 1'b0;
      wait_cycles(300);
      write_register(ADDR_CONTROL, 32'h1);
      wait_cycles($urandom_range(200, 50));
    end
    stop_stream();
    wait_idle(4000, "merge toggle traffic");
    check_counters("merge toggle");
  endtask

  // one combo is MERGE_WAYS or twice MERGE_WAYS disjoint quads of one draw at one position
  task automatic run_merge_matrix();
    logic [127:0] combo_quads[$][$];
    int active[$];
    int started_row[$];
    longint completed[int];
    int first_quad;
    int combos;
    int patterns;
    int row;
    int draw;
    int fillers;
    set_timeout(255);
    set_exact(1'b1, 255, 1'b1);
    discard_percent = 10;
    draw = 13;
    patterns = (merge_ways + 1) ** 4;
    combos = 3 * patterns + 200;

    // helper lanes whose horizontal neighbor is uncovered take the vertical neighbor's owner
    for (int p = 0; p < 4; p++) begin
      for (int owner = 1; owner < merge_ways; owner++) begin
        logic [15:0] coverage[3];
        for (int i = 0; i < 3; i++) coverage[i] = '0;
        coverage[0][4*(p^3) + p] = 1'b1;
        coverage[owner][4*(p^2) + owner] = 1'b1;
        push_row(1'b1, directed_quad(1250 + 4 * owner + p, 1210, 13, coverage[0]), 1'b1,
                 directed_quad(1250 + 4 * owner + p, 1210, 13, coverage[1]), 0);
        if (merge_ways > 2) push_row(1'b1, directed_quad(1250 + 4 * owner + p, 1210, 13, coverage[2]), 1'b0, '0, 0);
      end
    end

    // both quads of a row merge only while the entry has room for two
    push_row(1'b1, directed_quad(1270, 1210, 13, 16'h0001), 1'b0, '0, 0);
    push_row(1'b1, directed_quad(1270, 1210, 13, 16'h0010), 1'b1, directed_quad(1270, 1210, 13, 16'h0100), 0);
    push_row(1'b1, directed_quad(1271, 1210, 13, 16'h0001), 1'b1, directed_quad(1271, 1210, 13, 16'h0010), 0);
    push_row(1'b1, directed_quad(1271, 1210, 13, 16'h0100), 1'b1, directed_quad(1271, 1210, 13, 16'h1000), 0);
    push_row(1'b1, directed_quad(1272, 1210, 13, 16'h0001), 1'b0, '0, 0);
    push_row(1'b1, directed_quad(1273, 1210, 13, 16'h0001), 1'b0, '0, 0);
    push_row(1'b1, directed_quad(1272, 1210, 13, 16'h0010), 1'b1, directed_quad(1273, 1210, 13, 16'h0010), 0);
    push_row(1'b1, directed_quad(1272, 1210, 13, 16'h0100), 1'b1, directed_quad(1273, 1210, 13, 16'h0100), 0);

    // a quad with no coverage does not merge into an entry that quad 0 of its row has closed
    push_row(1'b1, directed_quad(1274, 1210, 13, FULL_COVERAGE), 1'b1, directed_quad(1274, 1210, 13, 16'h0000), 0);
    push_row(1'b1, directed_quad(1275, 1210, 13, 16'h00ff), 1'b0, '0, 0);
    push_row(1'b1, directed_quad(1275, 1210, 13, 16'hff00), 1'b1, directed_quad(1275, 1210, 13, 16'h0000), 0);
    push_row(1'b1, directed_quad(1276, 1210, 13, 16'h0001), 1'b0, '0, 0);
    if (merge_ways > 2) push_row(1'b1, directed_quad(1276, 1210, 13, 16'h0002), 1'b0, '0, 0);
    push_row(1'b1, directed_quad(1276, 1210, 13, 16'h0004), 1'b1, directed_quad(1276, 1210, 13, 16'h0000), 0);
    push_row(1'b1, directed_quad(1277, 1210, 13, 16'h0000), 1'b1, directed_quad(1277, 1210, 13, 16'h0000), 0);
    push_row(1'b1, directed_quad(1277, 1210, 13, 16'h0000), 1'b1, directed_quad(1277, 1210, 13, 16'h0000), 0);
    push_row(1'b1, directed_quad(1278, 1210, 13, 16'h00ff), 1'b0, '0, 0);
    push_row(1'b1, directed_quad(1278, 1210, 13, 16'hff00), 1'b1, directed_quad(1280, 1210, 13, 16'h0001), 0);
    push_row(1'b1, directed_quad(1281, 1210, 13, 16'h0001), 1'b1, directed_quad(1278, 1210, 13, 16'h0000), 0);
    push_row(1'b1, directed_quad(1279, 1210, 13, 16'h0001), 1'b0, '0, 0);
    if (merge_ways > 2) push_row(1'b1, directed_quad(1279, 1210, 13, 16'h0002), 1'b0, '0, 0);
    push_row(1'b1, directed_quad(1279, 1210, 13, 16'h0004), 1'b1, directed_quad(1282, 1210, 13, 16'h0001), 0);
    push_row(1'b1, directed_quad(1283, 1210, 13, 16'h0001), 1'b1, directed_quad(1279, 1210, 13, 16'h0000), 0);
    wait_idle(3000, "merge matrix directed");

    // every window slot takes a merge from quad 1 and from quad 0 of the next row
    for (int sweep = 0; sweep < 2; sweep++) begin
      for (int i = 0; i <= 2 * window_depth; i++) begin
        bit older;
        older = i > 0;
        if (sweep == 0) begin
          push_row(1'b1, directed_quad(1500 + i, 1220, 13, 16'h000f), older, directed_quad(1499 + i, 1220, 13, 16'h00f0), 0);
        end else begin
          push_row(older, directed_quad(1599 + i, 1220, 13, 16'h00f0), 1'b1, directed_quad(1600 + i, 1220, 13, 16'h000f), 0);
        end
      end
      wait_idle(3000, "slot sweep");
    end

    // in every slot an overlapping quad 1 takes the youngest flag from the entry of the row before
    for (int shift = 0; shift < 2; shift++) begin

      // each pass allocates an odd number of entries, so the second pass puts quad 0 in the other slots
      for (int i = 0; i <= window_depth; i++) begin
        bit older;
        older = i > 0;
        push_row(1'b1, directed_quad(1700 + 100 * shift + i, 1220, 13, 16'h000f), older,
                 directed_quad(1699 + 100 * shift + i, 1220, 13, 16'h0003), 0);
        if (older) push_row(1'b1, directed_quad(1699 + 100 * shift + i, 1220, 13, 16'h0f00), 1'b0, '0, 0);
      end
      wait_idle(3000, "youngest sweep");
    end

    for (int c = 0; c < combos; c++) begin
      logic [127:0] combo[$];
      logic [15:0] used;
      logic [15:0] previous_union;
      int entries;
      used = '0;
      previous_union = '0;
      entries = chance(30) ? 2 : 1;

      // the draw changes now and then, so that neighboring combos of two draws close each other's entries
      if (chance(8)) draw = draw == 13 ? 14 : 13;
      for (int e = 0; e < entries; e++) begin
        logic [15:0] coverage[3];
        int code;
        int count;
        int overlap;
        for (int i = 0; i < 3; i++) coverage[i] = '0;
        code = (e == 0 && c < 3 * patterns) ? (c * 7 + c / patterns) % patterns : $urandom_range(patterns - 1, 0);

        // pixel owner from the pattern, sometimes with a later primitive on another sample
        for (int p = 0; p < 4; p++) begin
          int owner;
          owner = code % (merge_ways + 1) - 1;
          code = code / (merge_ways + 1);
          if (owner < 0) continue;
          for (int k = 0; k < 2; k++) begin
            int prim;
            int sample;
            prim = k == 0 ? owner : $urandom_range(merge_ways - 1, owner);
            if (k == 1 && (prim == owner || chance(60))) break;
            sample = $urandom_range(3, 0);
            while (used[4*p+sample]) sample = (sample + 1) % 4;
            used[4*p+sample] = 1'b1;
            coverage[prim][4*p+sample] = 1'b1;
          end
        end

        // a first entry short of MERGE_WAYS closes when the next quad overlaps it
        count = merge_ways;
        if (e == 0 && entries == 2 && chance(40)) begin
          count = $urandom_range(merge_ways - 1, 1);
          if ((coverage[0] | (count > 1 ? coverage[1] : 16'd0)) == 16'd0) count = merge_ways;
        end
        if (e == 1 && previous_union != 16'd0) begin
          overlap = $urandom_range(15, 0);
          while (!previous_union[overlap]) overlap = (overlap + 1) % 16;
          coverage[0][overlap] = 1'b1;
        end
        previous_union = '0;
        for (int i = 0; i < count; i++) begin
          combo.push_back(directed_quad(c % 4096, 1200 + c / 4096, draw, coverage[i]));
          previous_union = previous_union | coverage[i];
        end
        if (count == merge_ways) previous_union = '0;
      end
      combo_quads.push_back(combo);
    end

    // interleave the combos into rows so that merges come on either port, in one row or rows apart
    first_quad = quads.size();
    row = 0;
    for (int c = 0; c < combos || active.size() > 0; ) begin
      logic [127:0] picked[2];
      bit valid[2];
      while (active.size() < (window_depth >= 32 ? 2 : 1) && c < combos) begin
        active.push_back(c);
        started_row.push_back(row);
        c++;
      end
      for (int port = 0; port < 2; port++) begin
        int pick;
        valid[port] = 1'b0;
        if (active.size() == 0 || (port == 1 && chance(20))) continue;
        pick = $urandom_range(active.size() - 1, 0);
        if (row - started_row[0] >= 2) pick = 0;
        picked[port] = combo_quads[active[pick]].pop_front();
        valid[port] = 1'b1;
        if (combo_quads[active[pick]].size() == 0) begin
          active.delete(pick);
          started_row.delete(pick);
        end
      end
      if (valid[0] || valid[1]) push_row(valid[0], picked[0], valid[1], picked[1], chance(10) ? $urandom_range(8, 1) : 0);
      row++;
    end

    // full quads of the other draw close what is left open and fill the window, so that no entry waits for the timer
    fillers = window_depth + 8;
    for (int i = 0; i < fillers; i++) push_row(1'b1, directed_quad(i, 1300, draw == 13 ? 14 : 13, FULL_COVERAGE), 1'b0, '0, 0);
    wait_idle(6000, "merge matrix");
    set_exact(1'b0, 0, 1'b0);

    // an entry that reaches MERGE_WAYS closes at once and leaves with the next warps
    for (int i = first_quad; i < quads.size() - fillers; i++) begin
      if (!completed.exists(quads[i].entry) || completed[quads[i].entry] < quads[i].accept_cycle) begin
        completed[quads[i].entry] = quads[i].accept_cycle;
      end
    end
    for (int i = first_quad; i < quads.size() - fillers; i++) begin
      if (entry_size[quads[i].entry] == merge_ways && quads[i].issue_cycle - completed[quads[i].entry] > 120) begin
        fail($sformatf("entry of quad %0d completed with MERGE_WAYS primitives but left %0d cycles later",
                       quads[i].sequence_number, quads[i].issue_cycle - completed[quads[i].entry]));
      end
    end
    check_counters("merge matrix");
  endtask

  task automatic check_issue_delay(input int index, input int low, input int high, input string what);
    longint delay;
    delay = quads[index].issue_cycle - quads[index].accept_cycle;
    if (quads[index].issue_cycle < 0) fail($sformatf("%s: quad never issued", what));
    if (delay < low || delay > high) fail($sformatf("%s: lone partial quad issued %0d cycles after acceptance, expected %0d to %0d",
                                                    what, delay, low, high));
  endtask

  // one trial fills the oldest 16 entries from the tail, so the window must be idle and the head group hold the tail.
  // a ready entry is full or reaches MERGE_WAYS primitives by merges in later rows, and the rest stay open until the
  // flush timeout, since the span stays below the pressure close.
  task automatic ready_spread_trial(input string name, input int entries, input logic [15:0] ready,
                                    input logic [15:0] merged, input int timeout);
    int start;
    int wanted;
    int last_quad[16];
    int entry_of[$];
    logic [127:0] trial_quads[$];
    int first;
    longint base;
    longint ready_cycles[$];
    longint first_issue;
    int together;
    logic [15:0] pieces[3];
    pieces[0] = 16'h0003;
    pieces[1] = 16'h0030;
    pieces[2] = 16'h0300;
    if (!tail_known) fail($sformatf("%s: window tail unknown since a draw changed behind waiting entries", name));
    base = window_tail();
    start = int'(base % 8);
    if (start + entries > 16) fail($sformatf("%s: %0d entries from place %0d", name, entries, start));
    if (start + entries >= pressure_close_span(window_depth)) begin
      fail($sformatf("%s: %0d entries from place %0d reach the pressure close", name, entries, start));
    end
    ready = ready & 16'((17'd1 << entries) - 17'd1);
    wanted = $countones(ready);

    // the merges of an entry follow two quads after its allocation, so they always come in a later row
    for (int e = 0; e < entries + 2; e++) begin
      if (e < entries) begin
        trial_quads.push_back(directed_quad(700 + e, 1400 + int'(base % 512), 6, ready[e] && !merged[e] ? FULL_COVERAGE : pieces[0]));
        entry_of.push_back(e);
      end
      if (e >= 2 && ready[e - 2] && merged[e - 2]) begin
        for (int k = 1; k < merge_ways; k++) begin
          trial_quads.push_back(directed_quad(700 + e - 2, 1400 + int'(base % 512), 6, pieces[k]));
          entry_of.push_back(e - 2);
        end
      end
    end
    first = quads.size();
    for (int i = 0; i < trial_quads.size(); i += 2) begin
      push_row(1'b1, trial_quads[i], i + 1 < trial_quads.size(), i + 1 < trial_quads.size() ? trial_quads[i + 1] : '0, 0);
    end
    wait_idle(6 * timeout + 400, name);
    if (quads.size() != first + trial_quads.size()) fail($sformatf("%s: quads accepted out of the trial", name));

    // an entry is ready from the acceptance of its last quad
    for (int i = 0; i < entry_of.size(); i++) last_quad[entry_of[i]] = first + i;
    first_issue = -1;
    for (int i = first; i < quads.size(); i++) begin
      if (first_issue < 0 || quads[i].issue_cycle < first_issue) first_issue = quads[i].issue_cycle;
    end
    for (int e = 0; e < entries; e++) if (ready[e]) ready_cycles.push_back(quads[last_quad[e]].accept_cycle);
    ready_cycles.sort();
    together = 0;
    for (int e = 0; e < entries; e++) if (quads[last_quad[e]].issue_cycle == first_issue) together++;

    // open entries leave no sooner than the flush timeout
    for (int e = 0; e < entries; e++) begin
      longint delay;
      delay = quads[last_quad[e]].issue_cycle - quads[last_quad[e]].accept_cycle;
      if (!ready[e] && delay < timeout) begin
        fail($sformatf("%s: ready entries %04x from place %0d, open entry %0d left %0d cycles after its quad, before FLUSH_TIMEOUT %0d",
                       name, ready, start, e, delay, timeout));
      end
    end

    if (wanted >= 8) begin
      if (first_issue <= ready_cycles[7] || first_issue - ready_cycles[7] > 20) begin
        fail($sformatf("%s: ready entries %04x of %0d from place %0d, the first warp left %0d cycles after the eighth was complete",
                       name, ready, entries, start, first_issue - ready_cycles[7]));
      end
      if (together != 8) fail($sformatf("%s: ready entries %04x from place %0d, the first warp took %0d entries", name, ready, start, together));
    end else if (first_issue - quads[first].accept_cycle < timeout) begin
      fail($sformatf("%s: ready entries %04x of %0d from place %0d, a warp left %0d cycles after the first quad, before FLUSH_TIMEOUT %0d",
                     name, ready, entries, start, first_issue - quads[first].accept_cycle, timeout));
    end
    if (wanted == 8) begin
      for (int e = 0; e < entries; e++) if (ready[e] && merged[e]) merge_close_seen[int'((base + e) % window_depth)] = 1'b1;
    end
  endtask

  function automatic logic [7:0] random_byte_with(input int ones, input int forced);
    logic [7:0] bits;
    bits = '0;
    if (forced >= 0) bits[forced] = 1'b1;
    while ($countones(bits) < ones) bits[$urandom_range(7, 0)] = 1'b1;
    return bits;
  endfunction

  task automatic run_timeout();
    int lone;
    int lone_timeouts[4] = '{64, 20, 100, 1};
    int boundary_timeouts[14] = '{1, 2, 3, 5, 8, 15, 16, 17, 31, 33, 64, 127, 200, 255};

    // FLUSH_TIMEOUT 0: only quad 1 of the allocating row merges
    set_timeout(0);
    set_exact(1'b1, 0, 1'b1);
    timeout_zero_mode = 1'b1;
    for (int i = 0; i < 4; i++) begin
      push_row(1'b1, directed_quad(400 + i, 20, 5, 16'h000f), 1'b1, directed_quad(400 + i, 20, 5, 16'h00f0), 0);
      push_row(1'b1, directed_quad(400 + i, 20, 5, 16'h0f00), 1'b0, '0, 0);
      push_row(1'b0, '0, 1'b1, directed_quad(410 + i, 20, 5, 16'h0001), 0);
      push_row(1'b1, directed_quad(410 + i, 20, 5, 16'h0002), 1'b0, '0, 0);
    end
    wait_idle(2000, "timeout 0 directed");
    lone = quads.size();
    push_row(1'b1, directed_quad(420, 20, 5, 16'h0011), 1'b0, '0, 0);
    wait_idle(2000, "timeout 0 lone quad");
    check_issue_delay(lone, 0, 40, "FLUSH_TIMEOUT 0");

    timeout_zero_mode = 1'b0;

    // FLUSH_TIMEOUT 255: merges across rows, a lone quad waits the timeout
    set_timeout(255);
    set_exact(1'b1, 255, 1'b1);
    for (int i = 0; i < 4; i++) begin
      push_row(1'b1, directed_quad(500 + i, 30, 6, 16'h0101), 1'b0, '0, 0);
      push_row(1'b1, directed_quad(500 + i, 30, 6, 16'h1010), 1'b0, '0, 0);
    end
    push_row(1'b1, directed_quad(510, 30, 6, 16'h0007), 1'b0, '0, 0);
    push_row(1'b1, directed_quad(510, 30, 6, 16'h0070), 1'b0, '0, 100);
    wait_idle(2000, "timeout 255 directed");
    // a lone entry closes at age FLUSH_TIMEOUT and then waits FLUSH_TIMEOUT more on the issue timer
    lone = quads.size();
    push_row(1'b1, directed_quad(520, 30, 6, 16'h0011), 1'b0, '0, 0);
    wait_idle(2000, "timeout 255 lone quad");
    check_issue_delay(lone, 2 * 255, 2 * 255 + 40, "FLUSH_TIMEOUT 255");

    // lone quads at other timeouts
    foreach (lone_timeouts[t]) begin
      set_timeout(lone_timeouts[t]);
      set_exact(1'b1, lone_timeouts[t], 1'b1);
      lone = quads.size();
      push_row(1'b1, directed_quad(530 + t, 30, 6, 16'h0011), 1'b0, '0, 0);
      wait_idle(2000, "lone quad");
      check_issue_delay(lone, 2 * lone_timeouts[t], 2 * lone_timeouts[t] + 40, $sformatf("FLUSH_TIMEOUT %0d", lone_timeouts[t]));
    end
    set_exact(1'b0, 0, 1'b0);

    // a merge from the row FLUSH_TIMEOUT cycles after the allocating row, none from one cycle later
    foreach (boundary_timeouts[t]) begin
      int timeout;
      int first;
      longint merge_distance;
      longint late_distance;
      timeout = boundary_timeouts[t];
      set_timeout(timeout);
      set_exact(1'b1, timeout, 1'b1);
      exact_age = 1'b1;
      first = quads.size();

      // the entry that must merge is quad 1, so that quad 0's entry does not count against the pressure guard
      push_row(1'b1, directed_quad(541 + 2 * t, 30, 6, 16'h0050), 1'b1, directed_quad(540 + 2 * t, 30, 6, 16'h0009), 0);

      // the ingress may pass a row that follows a one-cycle gap sooner, so short distances are filled with quads. They
      // merge MERGE_WAYS to an entry, which keeps the allocations between the entry and its merge within the guard.
      if (timeout <= 8) begin
        for (int i = 0; i < timeout - 1; i++) begin
          push_row(1'b1, directed_quad(561 + i / merge_ways, 30, 6, 16'h000f << (4 * (i % merge_ways))), 1'b0, '0, 0);
        end
      end
      push_row(1'b1, directed_quad(540 + 2 * t, 30, 6, 16'h0090), 1'b0, '0, timeout <= 8 ? 0 : timeout - 1);
      push_row(1'b1, directed_quad(541 + 2 * t, 30, 6, 16'h0500), 1'b0, '0, 0);
      wait_idle(3 * timeout + 400, "timeout boundary");
      merge_distance = quads[quads.size() - 2].accept_cycle - quads[first + 1].accept_cycle;
      late_distance = quads[quads.size() - 1].accept_cycle - quads[first].accept_cycle;
      if (merge_distance != timeout || late_distance != timeout + 1) begin
        fail($sformatf("FLUSH_TIMEOUT %0d boundary rows accepted %0d and %0d cycles apart", timeout, merge_distance,
                       late_distance));
      end
      exact_age = 1'b0;
    end
    set_exact(1'b0, 0, 1'b0);

    // eight ready entries leave at once, fewer wait for the issue timer
    set_timeout(40);
    for (int n = 1; n <= 16; n++) begin
      int first;
      int together;
      first = quads.size();
      for (int i = 0; i < n; i += 2) begin
        push_row(1'b1, directed_quad(600 + i, 35 + n, 6, FULL_COVERAGE), i + 1 < n, directed_quad(601 + i, 35 + n, 6, FULL_COVERAGE), 0);
      end
      wait_idle(1000, "issue count");
      together = 0;
      for (int i = first; i < first + n; i++) if (quads[i].issue_cycle == quads[first].issue_cycle) together++;
      if (together != (n < 8 ? n : 8)) fail($sformatf("%0d ready entries: the first warp takes %0d", n, together));
      if (n < 8 && quads[first].issue_cycle - quads[first].accept_cycle < 40) begin
        fail($sformatf("%0d ready entries left after %0d cycles, before the issue timer", n,
                       quads[first].issue_cycle - quads[first].accept_cycle));
      end
      if (n >= 8 && quads[first].issue_cycle - quads[first + 7].accept_cycle > 20) begin
        fail($sformatf("eight ready entries waited %0d cycles", quads[first].issue_cycle - quads[first + 7].accept_cycle));
      end
    end

    // ready entries scattered among open ones in the oldest 16: every count in each of the two groups, then exactly
    // eight ready with each window slot once among them closed by its last merge
    set_timeout(48);
    set_exact(1'b1, 48, 1'b1);
    for (int w = 0; w < 64; w++) merge_close_seen[w] = 1'b0;
    if (window_tail() % 8 != 0) begin
      ready_spread_trial("ready spread alignment", 16 - int'(window_tail() % 8), 16'h00ff, 16'h0000, 48);
    end
    begin
      int pairs[$];
      for (int n = 0; n < 81; n++) pairs.push_back(n);
      pairs.shuffle();
      foreach (pairs[n]) begin
        logic [15:0] ready;
        ready = {random_byte_with(pairs[n] % 9, -1), random_byte_with(pairs[n] / 9, -1)};
        ready_spread_trial($sformatf("ready spread %0d then %0d", pairs[n] / 9, pairs[n] % 9), 16, ready, 16'($urandom()), 48);
      end
    end
    for (int n = 0; n < 2 * window_depth; n++) begin
      int place;
      int early;
      logic [15:0] ready;
      place = (n / 2) % 16;
      early = $urandom_range(8, 0);
      if (place < 8 && early == 0) early = 1;
      if (place >= 8 && early == 8) early = 7;
      ready = {random_byte_with(8 - early, place >= 8 ? place - 8 : -1), random_byte_with(early, place < 8 ? place : -1)};
      ready_spread_trial($sformatf("merge close at place %0d", place), 16, ready, 16'hffff, 48);
    end
    set_exact(1'b0, 0, 1'b0);
    for (int w = 0; w < window_depth; w++) begin
      if (!merge_close_seen[w]) fail($sformatf("ready spread: no trial of eight ready entries closed the one in slot %0d by a merge", w));
    end

    // random traffic at FLUSH_TIMEOUT 0, after the trials since its draw changes lose the tail
    set_timeout(0);
    timeout_zero_mode = 1'b1;
    warp_ready_percent = 90;
    start_stream(0);
    wait_cycles(1500);
    stop_stream();
    wait_idle(3000, "timeout 0 traffic");
    timeout_zero_mode = 1'b0;

    // random traffic at FLUSH_TIMEOUT 255
    far_ends_ready();
    set_timeout(255);
    start_stream(0);
    wait_cycles(1500);
    stop_stream();
    wait_idle(3000, "timeout 255 traffic");
    check_counters("timeout");
  endtask

  task automatic run_tokens();
    // 256 warps in flight, then tokens in random order
    token_auto = 1'b0;
    start_stream(0);
    begin
      longint start;
      start = cycle;
      while (!(outstanding_count == 256 && cycle - last_warp_total_cycle > 300)) begin
        @(posedge clk);
        if (cycle - start > 6000) fail($sformatf("only %0d warps in flight", outstanding_count));
      end
    end
    #(drive_delay);
    if (rast0_ready) fail("rasterizer still accepted with 256 warps in flight and the window full");
    token_auto = 1'b1;
    token_shuffle = 1'b1;
    token_latency_min = 1;
    token_latency_span = 100;
    discard_percent = 30;
    release_held_tokens(1'b1, 400);
    wait_cycles(200);

    // repeated and stray tokens
    for (int i = 0; i < 6; i++) begin
      int id;
      id = stray_id();
      if (id >= 0) begin
        send_token(8'(id), 32'h0);
        send_token(8'(id), 32'hffff_ffff);
      end
      wait_cycles($urandom_range(20, 1));
    end
    wait_cycles(1500);
    stop_stream();
    wait_idle(4000, "shuffled tokens");

    // young tokens in a burst while old warps unpack
    token_auto = 1'b0;
    token_shuffle = 1'b0;
    for (int i = 0; i < 160; i++) begin
      push_row(1'b1, directed_quad(i % 64, 700 + i / 64, 11, FULL_COVERAGE), 1'b1,
               directed_quad(i % 64, 710 + i / 64, 11, FULL_COVERAGE), 0);
    end
    wait_rows_sent(2000);
    wait_warps_settle(300);
    begin
      logic [7:0] order[$];
      int count;
      foreach (held_tokens[i]) order.push_back(held_tokens[i].id);
      count = order.size();
      if (count < 30) fail($sformatf("only %0d warps for the token burst", count));
      release_token(order[0]);
      wait_cycles(1);
      for (int i = count - 1; i >= count / 2; i--) begin
        release_token(order[i]);
      end
      wait_cycles(60);
      release_token(order[1]);
      wait_cycles(2);
      for (int i = 2; i < count / 2; i++) release_token(order[i]);
      send_token(order[3], 32'h0);
    end
    wait_idle(3000, "token burst");
    token_auto = 1'b1;
    check_counters("tokens");
    if (latency_count < 2) fail($sformatf("only %0d tokens met the token-to-record conditions", latency_count));
  endtask

  task automatic run_token_write();
    longint start;
    if (!probe_built) fail("test=token_write needs a bench built with QFM_TB_INTERNAL");
    set_timeout(64);
    far_ends_ready();
    discard_percent = 0;
    latency_retire_gap = 0;

    // one token at a time while issue runs, then the rest in order before 256 warps are out
    for (int round = 0; round < 4; round++) begin
      token_auto = 1'b0;
      start_stream(0);
      token_write_mode = 1'b1;
      start = cycle;
      while (cycle - start < 1200 && outstanding_count < 200) @(posedge clk);
      #(drive_delay);
      token_write_mode = 1'b0;
      stop_stream();
      token_auto = 1'b1;
      release_held_tokens(1'b0, 0);
      wait_idle(6000, "token write round");
    end
    check_counters("token write");
    $display("FIGURE token_write_samples %0d", write_samples);
    $display("FIGURE token_write_latency_max_cycles %0d", write_latency_max);
    $display("token_write: %0d oldest-warp tokens with the output free (worst %0d cycles), %0d of them met an issue write",
             latency_count, latency_max, write_samples);
    if (write_samples < TOKEN_WRITE_SAMPLES_MIN) begin
      fail($sformatf("only %0d oldest-warp tokens met an issue write, %0d needed", write_samples, TOKEN_WRITE_SAMPLES_MIN));
    end
  endtask

  task automatic run_draws();
    logic [31:0] merges_before;
    // two draws at one position keep their sample order
    set_timeout(64);
    set_exact(1'b1, 64, 1'b1);
    push_row(1'b1, directed_quad(600, 40, 1, 16'h0001), 1'b0, '0, 0);
    push_row(1'b1, directed_quad(600, 40, 2, FULL_COVERAGE), 1'b0, '0, 0);
    push_row(1'b1, directed_quad(601, 40, 1, 16'h000f), 1'b1, directed_quad(601, 40, 2, 16'h00f0), 0);
    push_row(1'b1, directed_quad(601, 40, 1, 16'h0f00), 1'b0, '0, 0);
    push_row(1'b1, directed_quad(601, 40, 1, 16'hf000), 1'b0, '0, 0);
    wait_idle(2000, "two draws directed");

    // a quad of another draw taken between two quads closes the first one's entry
    merges_before = counter_model[1];
    push_row(1'b1, directed_quad(603, 40, 1, 16'h0003), 1'b0, '0, 0);
    push_row(1'b1, directed_quad(604, 40, 2, 16'h0001), 1'b0, '0, 0);
    push_row(1'b1, directed_quad(603, 40, 1, 16'h0030), 1'b0, '0, 0);
    push_row(1'b1, directed_quad(605, 40, 1, 16'h0003), 1'b1, directed_quad(606, 40, 2, 16'h0001), 0);
    push_row(1'b1, directed_quad(605, 40, 1, 16'h0030), 1'b0, '0, 0);
    push_row(1'b1, directed_quad(607, 40, 1, 16'h0003), 1'b1, directed_quad(607, 40, 2, 16'h0030), 0);
    wait_idle(2000, "draw change close");
    if (counter_model[1] != merges_before) fail("a quad merged across a draw change");

    // a quad of the same draw between them leaves the entry open
    push_row(1'b1, directed_quad(603, 40, 1, 16'h0003), 1'b0, '0, 0);
    push_row(1'b1, directed_quad(604, 40, 1, 16'h0001), 1'b0, '0, 0);
    push_row(1'b1, directed_quad(603, 40, 1, 16'h0030), 1'b0, '0, 0);
    push_row(1'b1, directed_quad(605, 40, 1, 16'h0003), 1'b1, directed_quad(606, 40, 1, 16'h0001), 0);
    push_row(1'b1, directed_quad(605, 40, 1, 16'h0030), 1'b0, '0, 3);
    push_row(1'b1, directed_quad(607, 40, 1, 16'h0003), 1'b1, directed_quad(607, 40, 1, 16'h0030), 0);
    wait_idle(2000, "same draw between merges");
    if (counter_model[1] != merges_before + 3) fail($sformatf("%0d merges of one draw, 3 expected", counter_model[1] - merges_before));

    // an entry takes at most MERGE_WAYS primitives
    for (int i = 0; i < 4; i++) push_row(1'b1, directed_quad(602, 40, 1, 16'(1 << i)), 1'b0, '0, 0);
    wait_idle(2000, "merge ways directed");

    // random draws at a few positions
    for (int wave = 0; wave < 12; wave++) begin
      for (int i = 0; i < 4; i++) begin
        push_row(1'b1, directed_quad(610 + $urandom_range(1, 0), 40, chance(75) ? 1 : 2, random_partial($urandom_range(3, 1))),
                 chance(50), directed_quad(610 + $urandom_range(1, 0), 40, chance(75) ? 1 : 2,
                                           random_partial($urandom_range(3, 1))), $urandom_range(6, 0));
      end
      wait_idle(2000, "random draws directed");
    end
    set_exact(1'b0, 0, 1'b0);

    // draw changes at full rate
    hot_spot_percent = 60;
    draw_patches_min = 1;
    draw_patches_span = 3;
    warp_ready_percent = 90;
    discard_percent = 20;
    start_stream(0);
    wait_cycles(2500);
    stop_stream();
    wait_idle(3000, "draw traffic");
    check_counters("draws");
  endtask

  task automatic run_holes();
    longint start;
    longint accepted;
    int figure;
    set_timeout(255);

    // start from an empty window so that the first quads fill groups 0 and 1
    pulse_reset(1'b1, 1'b0, 10);
    wait_cycles(4);
    begin
      bit pattern[16] = '{1, 1, 1, 1, 1, 0, 0, 0, 1, 1, 1, 0, 0, 0, 0, 0};
      for (int i = 0; i < 16; i += 2) begin
        push_row(1'b1, directed_quad(i, 900, 12, pattern[i] ? FULL_COVERAGE : 16'h0033), 1'b1,
                 directed_quad(i + 1, 900, 12, pattern[i+1] ? FULL_COVERAGE : 16'h0033), 0);
      end
    end

    // full and partial quads alternating at distinct positions
    for (int i = 0; i < 3500; i++) begin
      push_row(1'b1, directed_quad(i % 4096, 1000 + i / 4096 * 2, 12, FULL_COVERAGE), 1'b1,
               directed_quad(i % 4096, 1001 + i / 4096 * 2, 12, random_partial($urandom_range(8, 1))), 0);
    end
    start = cycle;
    accepted = accepted_total;
    wait_rows_sent(20000);
    figure = int'((accepted_total - accepted) * 1000 / (cycle - start));
    $display("FIGURE holes_quads_per_kcycle %0d", figure);
    if (figure < 1000) fail($sformatf("input stalls with holes in the window: %0d quads per 1000 cycles", figure));
    wait_idle(4000, "holes drain");
    check_counters("holes");
  endtask

  function automatic void set_reset(input bit core, input logic level);
    if (core) rst_n = level;
    else axi_rst_n = level;
  endfunction

  // the second reset falls offset clk cycles after the first rising edge that follows the first reset's release
  task automatic reset_overlap_case(input bit core_first, input real offset);
    string name;
    string outcome;
    bit both_expected;
    bit both;
    int offset_cycles;
    int held_warps;
    longint fall_edge;
    int warps_needed;
    logic [7:0] id_at_reset;
    longint start;
    longint start_warps;
    longint reset_warps;
    longint both_before;
    longint held_before;
    longint stops_before;
    token_t late[$];
    logic [31:0] value;
    name = core_first ? "rst_n" : "axi_rst_n";
    name = $sformatf("%s first, second reset %.2f cycles after", name, offset);

    // both before the second edge
    both_expected = offset < 1.0;
    offset_cycles = int'($floor(offset));

    // warps in flight
    set_timeout(48);
    start_stream(1);
    start = cycle;
    start_warps = warps_total;
    while (warps_total - start_warps < 60 || next_warp_id < 8'd50 || next_warp_id > 8'd160) begin
      @(posedge clk);
      if (cycle - start > 8000) begin
        fail($sformatf("%s: only %0d warps before the resets", name, warps_total - start_warps));
      end
    end
    token_auto = 1'b0;
    start_warps = warps_total;
    while (warps_total - start_warps < 24) begin
      @(posedge clk);
      if (cycle - start > 10000) fail($sformatf("%s: only %0d warps held", name, warps_total - start_warps));
    end

    // first reset alone
    @(posedge clk);
    #(drive_delay);
    held_warps = outstanding_count;
    set_reset(core_first, 1'b0);
    wait_cycles(10);

    // release it so that axi_clk is low before the edge that a hold would stop, whether held in reset or stopped
    do @(negedge clk); while (ctl_phase != 1'((offset_cycles + divider_lag) % 2));
    @(posedge clk);
    #(drive_delay);
    set_reset(core_first, 1'b1);
    both_before = both_resets;
    held_before = held_edges;
    stops_before = divider_stops;

    // second reset
    @(posedge clk);
    #(offset * period_ns);
    set_reset(!core_first, 1'b0);
    fall_edge = cycle;
    late = held_tokens;
    id_at_reset = next_warp_id;
    reset_warps = warps_total;
    wait_cycles(12);
    set_reset(!core_first, 1'b1);
    wait_cycles(4);

    both = both_resets != both_before;
    if (both != both_expected) fail($sformatf("%s: the reset model gives %s", name, both ? "both applied" : "alone"));
    if (held_edges - held_before != (both ? 1 : 0)) begin
      fail($sformatf("%s: the reset model holds axi_clk at %0d edges", name, held_edges - held_before));
    end
    if (divider_stops - stops_before != held_edges - held_before) begin
      fail($sformatf("%s: axi_clk stood still at %0d clk edges, %0d expected", name, divider_stops - stops_before,
                     held_edges - held_before));
    end
    if (both && last_stop_cycle != fall_edge + 1 + divider_lag) begin
      fail($sformatf("%s: axi_clk stood still at the clk edge %0d after the second reset fell, %0d expected", name,
                     last_stop_cycle - fall_edge, 1 + divider_lag));
    end
    outcome = both ? "both applied" : "alone";
    $display("reset_overlap: %s: %s, %0d warps out, warp ID counter at %0d", name, outcome, held_warps, id_at_reset);

    // late tokens
    if (both) begin
      held_tokens.delete();
      for (int i = 0; i < 3 && i < late.size(); i++) held_tokens.push_back(late[i]);
    end
    token_auto = 1'b1;
    release_held_tokens(1'b1, 20);
    read_register(ADDR_FLUSH_TIMEOUT, value);

    // after both, most old tokens never come back, and issue must pass their IDs
    warps_needed = both ? int'(id_at_reset) + 8 : 60;
    start = cycle;
    while (warps_total - reset_warps < warps_needed) begin
      @(posedge clk);
      if (cycle - start > 6000) begin
        fail($sformatf("%s: %0d warps after the resets, issue waits at ID %0d", name, warps_total - reset_warps,
                       next_warp_id));
      end
    end
    stop_stream();
    wait_idle(6000, name);
    check_counters(name);
  endtask

  task automatic run_reset_overlap();
    real offsets[3] = '{0.25, 0.75, 1.25};
    longint held_before;
    longint stops_before;

    // divider lag on a joint release
    @(posedge clk);
    #(drive_delay);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(10);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    held_before = held_edges;
    stops_before = divider_stops;
    wait_cycles(8);
    divider_lag = int'((divider_stops - stops_before) - (held_edges - held_before));
    if (divider_lag < 0 || divider_lag > 1) begin
      fail($sformatf("axi_clk restarts %0d clk edges after the synchronizers", divider_lag));
    end
    $display("reset_overlap: axi_clk divider lags the synchronizers by %0d clk edge", divider_lag);

    warp_ready_percent = 90;
    frag_ready_percent = 90;
    discard_percent = 20;
    token_latency_min = 2;
    token_latency_span = 20;

    // six overlap cases
    for (int order = 0; order < 2; order++) begin
      foreach (offsets[i]) reset_overlap_case(order == 0, offsets[i]);
    end
  endtask

  // axi_clk rising edges fall on clk edges of one parity while the divider runs
  task automatic find_axi_parity();
    @(negedge clk);
    axi_edge_parity = int'(ctl_phase ? cycle % 2 : (cycle + 1) % 2);
  endtask

  function automatic longint axi_edge_from(input longint earliest);
    return (earliest % 2 == longint'(axi_edge_parity)) ? earliest : earliest + 1;
  endfunction

  // returns at the falling clk edge in cycle target, where the bench samples the transfers of edge target + 1
  task automatic wait_sample_in(input longint target, input string what);
    if (cycle > target) fail($sformatf("%s: cycle %0d has already passed", what, target));
    do @(negedge clk); while (cycle < target);
    if (cycle != target) fail($sformatf("%s: sample point of cycle %0d missed", what, target));
  endtask

  task automatic start_at_axi_edge(input longint axi_edge);
    wait_sample_in(axi_edge - 1, "bus request");
    if (ctl_phase != 1'b0) fail($sformatf("clk edge %0d is not an axi_clk rising edge", axi_edge));
    @(posedge clk);
    #(drive_delay);
  endtask

  function automatic string counter_name(input int c);
    case (c)
      0: return "QUADS_IN";
      1: return "QUADS_MERGED";
      2: return "WARPS_ISSUED";
      3: return "TOKENS_DROPPED";
      default: return "RECORDS_OUT";
    endcase
  endfunction

  // a lone quad, an open entry, a waiting warp, a waiting record or nothing, so that one event of the counter's kind follows
  task automatic counter_event_setup(input int kind, input int trial, output logic [127:0] quad);
    longint start;
    wait_idle(2000, "counter event setup");
    quad = directed_quad(100 + trial, 50, 5, FULL_COVERAGE);
    start = cycle;
    case (kind)
      1: begin
        push_row(1'b1, directed_quad(100 + trial, 50, 5, 16'h000f), 1'b0, '0, 0);
        quad = directed_quad(100 + trial, 50, 5, 16'h00f0);
        wait_rows_sent(100);
      end
      2: begin
        warp_ready_percent = 0;
        push_row(1'b1, quad, 1'b0, '0, 0);
        while (!warp_valid) begin
          @(negedge clk);
          if (cycle - start > 400) fail("counter event setup: no warp presented");
        end
      end
      4: begin
        frag_ready_percent = 0;
        push_row(1'b1, directed_quad(100 + trial, 50, 5, 16'h0001), 1'b0, '0, 0);
        while (!frag_valid[0]) begin
          @(negedge clk);
          if (cycle - start > 400) fail("counter event setup: no record presented");
        end
        if (frag_valid != 2'b01) fail($sformatf("counter event setup: frag_valid %02b for a warp of one record", frag_valid));
      end
      default: ;
    endcase
  endtask

  // the event's transfer at the ports lands at clk edge port_edge
  task automatic counter_event(input int kind, input longint port_edge, input logic [127:0] quad, input int stray);
    token_t token;
    wait_sample_in(port_edge - 2, "counter event");
    case (kind)
      0, 1: push_row(1'b1, quad, 1'b0, '0, 0);
      2: begin
        warp_stall_left = 0;
        warp_ready_percent = 100;
      end
      3: begin
        token.id = 8'(stray);
        token.discard = '0;
        token.release_cycle = port_edge - 1;
        token_pool.push_back(token);
      end
      default: begin
        frag_stall_left = 0;
        frag_ready_percent = 100;
      end
    endcase
    wait_sample_in(port_edge, "counter event");
  endtask

  function automatic longint counter_event_edge(input int kind, input int quad_index);
    case (kind)
      0, 1: return quad_index < quads.size() ? quads[quad_index].accept_cycle : -1;
      2: return last_warp_cycle;
      3: return last_token_edge;
      default: return last_record_edge;
    endcase
  endfunction

  // 1 when a read taken at axi_clk edge R returns the event whose transfer is at clk edge R + offset
  task automatic counter_read_trial(input int kind, input int offset, input int trial, output bit counted);
    logic [127:0] quad;
    logic [31:0] earlier;
    logic [31:0] value;
    longint axi_start;
    longint read_edge;
    int quad_index;
    int stray;
    bit completed;
    counter_event_setup(kind, trial, quad);
    stray = stray_id();
    if (kind == 3 && stray < 0) fail("no stray warp ID free");
    read_register(counter_address(kind), earlier);
    axi_start = axi_edge_from(cycle + 20);
    read_edge = axi_start + 2;
    quad_index = quads.size();
    fork
      begin
        start_at_axi_edge(axi_start);
        axi_read(counter_address(kind), value, completed, 1'b1);
        if (!completed) fail($sformatf("read of %s did not complete", counter_name(kind)));
      end
      counter_event(kind, read_edge + offset, quad, stray);
    join
    if (last_read_edge != read_edge) fail($sformatf("read taken at clk edge %0d, the transfer rules give %0d", last_read_edge, read_edge));
    if (counter_event_edge(kind, quad_index) != read_edge + offset) begin
      fail($sformatf("%s event transferred at clk edge %0d, placed at %0d", counter_name(kind), counter_event_edge(kind, quad_index),
                     read_edge + offset));
    end
    if (value != earlier && value != earlier + 32'd1) begin
      fail($sformatf("%s reads %0d after one event, %0d before", counter_name(kind), value, earlier));
    end
    counted = value != earlier;
  endtask

  // the counter's value, read well after a clear taken at axi_clk edge C and one event at clk edge C + d
  task automatic counter_clear_trial(input int kind, input int d, input int lag, input int trial, output logic [31:0] value);
    logic [127:0] quad;
    longint axi_start;
    longint clear_edge;
    int quad_index;
    int stray;
    bit completed;
    counter_event_setup(kind, trial, quad);
    stray = stray_id();
    if (kind == 3 && stray < 0) fail("no stray warp ID free");
    axi_start = axi_edge_from(cycle + 20);
    clear_edge = axi_start + 4;
    quad_index = quads.size();
    fork
      begin
        start_at_axi_edge(axi_start);
        axi_write(ADDR_COUNTER_CLEAR, 32'd1 << kind, 4'hf, completed, 1'b1);
        if (!completed) fail($sformatf("clear of %s did not complete", counter_name(kind)));
      end
      counter_event(kind, clear_edge + d - lag, quad, stray);
    join
    if (last_write_edge != clear_edge) begin
      fail($sformatf("COUNTER_CLEAR taken at clk edge %0d, the transfer rules give %0d", last_write_edge, clear_edge));
    end
    if (counter_event_edge(kind, quad_index) != clear_edge + d - lag) begin
      fail($sformatf("%s event transferred at clk edge %0d, placed at %0d", counter_name(kind), counter_event_edge(kind, quad_index),
                     clear_edge + d - lag));
    end

    // the bench counts a merge when its warp leaves, so the model takes the value once the core is idle
    wait_idle(2000, "counter clear trial");
    read_register(counter_address(kind), value);
    counter_model[kind] = value;
  endtask

  // one event at each clk edge from C-4 to C+4 around the edge C that takes the clear, cleared up to C+2 and counted from C+3
  task automatic run_counter_clear_edges();
    int threshold[COUNTERS];
    int lag[COUNTERS];
    string patterns[COUNTERS];
    string wrong;
    int trial;
    far_ends_ready();
    warp_long_stalls = 1'b0;
    find_axi_parity();
    trial = 0;

    // a merge or a token's drop happens inside the block some cycles after its port transfer, so the lag is found from
    // reads against QUADS_IN, since every counter counts its events one cycle after they happen
    for (int kind = 0; kind < COUNTERS; kind++) begin
      bit counted[11];
      int first_missing;
      first_missing = 11;
      for (int i = 0; i < 11; i++) begin
        counter_read_trial(kind, i - 10, trial, counted[i]);
        trial++;
        if (!counted[i] && first_missing == 11) first_missing = i;
        if (counted[i] && first_missing < 11) begin
          fail($sformatf("%s: a read taken at R counts the event at R%0d but not at R%0d", counter_name(kind), i - 10,
                         first_missing - 10));
        end
      end
      if (first_missing == 0 || first_missing == 11) begin
        fail($sformatf("%s: a read taken at R counts the event at %s edge from R-10 to R", counter_name(kind), first_missing == 0 ? "no" : "every"));
      end
      threshold[kind] = first_missing - 11;
    end
    for (int kind = 0; kind < COUNTERS; kind++) lag[kind] = threshold[0] - threshold[kind];
    $display("counter_clear_edges: counted events follow their port transfer by %0d cycles (QUADS_MERGED) and %0d (TOKENS_DROPPED)",
             lag[1], lag[3]);
    if (lag[2] != 0 || lag[4] != 0) begin
      fail($sformatf("WARPS_ISSUED and RECORDS_OUT count a transfer %0d and %0d cycles later than QUADS_IN", lag[2], lag[4]));
    end
    if (lag[1] < 0 || lag[3] < 0) fail("an event inside the block is counted ahead of its port transfer");

    wrong = "";
    for (int kind = 0; kind < COUNTERS; kind++) begin
      patterns[kind] = "";
      for (int d = -4; d <= 4; d++) begin
        logic [31:0] value;
        counter_clear_trial(kind, d, lag[kind], trial, value);
        trial++;
        if (value > 32'd1) fail($sformatf("%s reads %0d after a clear and one event", counter_name(kind), value));
        patterns[kind] = {patterns[kind], value == 32'd1 ? "1" : "0"};
      end
      $display("counter_clear_edges: %s counts events at C-4 to C+4 as %s", counter_name(kind), patterns[kind]);
      if (patterns[kind] != "000000011") wrong = {wrong, wrong == "" ? "" : ", ", counter_name(kind), " ", patterns[kind]};
    end
    if (wrong != "") begin
      fail($sformatf("events at clk edges C-4 to C+4 of a COUNTER_CLEAR taken at C, 1 where counted: %s (000000011 expected)", wrong));
    end
    check_counters("counter clear edges");
  endtask

  // the bench decides every transfer at the falling clk edge, 500 ps ahead of the rising edge at 1 ns, as a neighbour behind
  // the completion port's outside delay would, and the reset falls after that sample and just ahead of the edge
  task automatic reset_after_sample(input bit core);
    #(period_ns / 2.0 - RESET_LEAD_NS);
    if (core) rst_n = 1'b0;
    else axi_rst_n = 1'b0;
  endtask

  // the token, the waiting warp and the records transfer at the first (late = 0) or the second (late = 1) rising clk edge
  // after rst_n falls
  task automatic core_edge_trial(input bit late);
    token_t edge_token;
    token_t warp_token;
    bit warp_token_held;
    bit warp_at_edge;
    logic [7:0] edge_warp;
    longint reset_edge;
    longint reset_warps;
    longint quiet_from;
    longint start;
    int rows_at_edge;
    int records_at_edge;

    // in a full-rate stream, tokens held, the oldest warp's records waiting at the output merger and one warp at the dispatcher
    far_ends_ready();
    warp_long_stalls = 1'b0;
    token_latency_min = 4;
    token_latency_span = 12;
    discard_percent = 20;
    start_stream(0);
    wait_cycles(1500);
    token_auto = 1'b0;
    wait_cycles(200);
    frag_ready_percent = 0;
    release_token(held_tokens[0].id);
    warp_ready_percent = 0;
    start = cycle;
    while (!(warp_valid && frag_valid[0] && held_tokens.size() > 0 && token_pool.size() == 0 && !token_presented)) begin
      @(negedge clk);
      if (cycle - start > 400) fail("no warp waiting at the dispatcher and no record at the output merger with tokens held");
    end

    // the next held token, the waiting warp and the records are offered in the next cycle
    edge_token = held_tokens[0];
    held_tokens.delete(0);
    edge_token.release_cycle = cycle + 1;
    token_pool.push_back(edge_token);
    warp_ready_percent = 100;
    frag_stall_left = 0;
    frag_ready_percent = 100;
    start = cycle;
    if (late) reset_after_sample(1'b1);
    do begin
      @(negedge clk);
      if (cycle - start > (late ? 1 : 20)) fail($sformatf("token of warp %0d not taken", edge_token.id));
    end while (!(cmpl_valid && cmpl_ready));
    warp_at_edge = warp_valid && warp_ready;
    edge_warp = warp_id(warp_data);
    rows_at_edge = (rast0_ready && rast0_valid ? 1 : 0) + (rast1_ready && rast1_valid ? 1 : 0);
    records_at_edge = frag_ready ? $countones(frag_valid) : 0;
    if (!late) reset_after_sample(1'b1);
    reset_edge = cycle + 1;
    $display("core_reset_edge: rst_n falls %.0f ps ahead of clk edge %0d, and at clk edge %0d the bench took the token of warp %0d, %s, %0d quads and %0d records",
             1000.0 * RESET_LEAD_NS, reset_edge - late, reset_edge, edge_token.id,
             warp_at_edge ? $sformatf("warp %0d", edge_warp) : "no warp", rows_at_edge, records_at_edge);
    wait_cycles(12);
    rst_n = 1'b1;

    // the tokens come back, except that of the warp taken at the reset edge, which waits until issue reaches its ID
    warp_token_held = 1'b0;
    if (warp_at_edge && held_index(edge_warp) >= 0) begin
      warp_token = held_tokens[held_index(edge_warp)];
      held_tokens.delete(held_index(edge_warp));
      warp_token_held = 1'b1;
    end
    token_auto = 1'b1;
    release_held_tokens(1'b1, 20);
    reset_warps = warps_total;
    start = cycle;
    quiet_from = cycle;
    while (warps_total - reset_warps < 300) begin
      @(posedge clk);
      if (last_warp_total_cycle > quiet_from) quiet_from = last_warp_total_cycle;
      if (cycle - quiet_from > 400) begin
        if (warp_token_held && next_warp_id == edge_warp) begin
          $display("core_reset_edge: issue waits at ID %0d for the token of the warp taken at the reset edge", edge_warp);
          warp_token.release_cycle = cycle;
          token_pool.push_back(warp_token);
          warp_token_held = 1'b0;
          quiet_from = cycle;
        end else begin
          fail($sformatf("issue stopped at warp ID %0d, %0d warps after the core reset (300 needed); the bench delivered the token of warp %0d at the reset edge",
                         next_warp_id, warps_total - reset_warps, edge_token.id));
        end
      end
      if (cycle - start > 12000) fail($sformatf("only %0d warps in 12000 cycles after the core reset", warps_total - reset_warps));
    end
    #(drive_delay);
    if (warp_token_held) begin
      warp_token.release_cycle = cycle;
      token_pool.push_back(warp_token);
    end
    stop_stream();
    wait_idle(6000, "core reset at the edge");
    check_counters("core reset at the edge");
  endtask

  // in a steady stream the output register loads a warp at the edge before its transfer, so with rst_n falling in the
  // cycle after a transfer the next warp can be issued at the last edge unseen, spending its ID
  task automatic core_unseen_warp_trial();
    longint start;
    longint reset_warps;
    longint quiet_from;
    logic [7:0] id_before;
    logic [7:0] first_id;
    bit first_seen;
    far_ends_ready();
    warp_long_stalls = 1'b0;
    start_stream(0);
    wait_cycles(1500);
    start = cycle;
    do begin
      @(negedge clk);
      if (cycle - start > 400) fail("no warp transfer in a steady stream");
    end while (!(warp_valid && warp_ready));
    wait_sample_in(cycle + 2, "core reset after a warp transfer");
    if (warp_valid) fail("warp presented one cycle after the previous transfer");
    reset_after_sample(1'b1);
    id_before = next_warp_id;
    wait_cycles(12);
    rst_n = 1'b1;
    reset_warps = warps_total;
    first_seen = 1'b0;
    first_id = '0;
    start = cycle;
    quiet_from = cycle;
    while (warps_total - reset_warps < 300) begin
      @(posedge clk);
      if (!first_seen && warps_total != reset_warps) begin
        first_seen = 1'b1;
        first_id = next_warp_id - 8'd1;
      end
      if (last_warp_total_cycle > quiet_from) quiet_from = last_warp_total_cycle;
      if (cycle - quiet_from > 400) begin
        fail($sformatf("issue stopped at warp ID %0d, %0d warps after a core reset in the cycle after a warp transfer (300 needed)",
                       next_warp_id, warps_total - reset_warps));
      end
      if (cycle - start > 12000) fail($sformatf("only %0d warps in 12000 cycles after the core reset", warps_total - reset_warps));
    end
    #(drive_delay);
    $display("core_reset_edge: rst_n falls in the cycle after a warp transfer, the first warp after the reset has ID %0d, %s",
             first_id, first_id == id_before ? "no warp issued at the last edge" : "one warp issued at the last edge unseen");
    stop_stream();
    wait_idle(6000, "core reset after a warp transfer");
    check_counters("core reset after a warp transfer");
  endtask

  task automatic run_core_reset_edge();
    core_edge_trial(1'b0);
    core_edge_trial(1'b1);
    core_unseen_warp_trial();
  endtask

  // a write and a read taken at the last axi_clk edge of a control reset, which the master, reset with the block, then
  // drops; axi_rst_n falls lead_ns ahead of that edge, after the master's sample below 0.5 ns and before it above
  task automatic control_edge_trial(input logic [11:0] write_address, input logic [31:0] write_data,
                                    input logic [11:0] read_address, input real lead_ns);
    logic [31:0] value;
    longint axi_start;
    longint reset_edge;
    int fall_cycles;
    fall_cycles = int'($ceil(lead_ns / period_ns + 0.5));
    axi_start = axi_edge_from(cycle + 4);
    reset_edge = axi_start + 4;
    edge_write_done = 1'b0;
    edge_read_done = 1'b0;
    fork
      begin
        start_at_axi_edge(axi_start);
        axi_write(write_address, write_data, 4'hf, edge_write_done, 1'b1);
      end
      begin
        start_at_axi_edge(axi_start + 2);
        axi_read(read_address, value, edge_read_done, 1'b1);
      end
      begin
        wait_sample_in(reset_edge - fall_cycles, "control reset at the edge");
        if (fall_cycles > 1) begin
          #(fall_cycles * period_ns - period_ns / 2.0 - lead_ns);
          axi_rst_n = 1'b0;
          wait_sample_in(reset_edge - 1, "control reset at the edge");
        end
        if (!(axi_awvalid && axi_awready && axi_wvalid && axi_wready && axi_arvalid && axi_arready)) begin
          fail("write and read not both ready at the sample ahead of the reset edge");
        end
        if (fall_cycles == 1) begin
          #(period_ns / 2.0 - lead_ns);
          axi_rst_n = 1'b0;
        end
        wait_cycles(10);
        axi_rst_n = 1'b1;
      end
    join
    if (last_write_edge != reset_edge || last_read_edge != reset_edge) begin
      fail($sformatf("write taken at clk edge %0d and read at %0d, %0d planned", last_write_edge, last_read_edge, reset_edge));
    end
    if (last_write_applied) fail("the bench applied a write taken at the last edge of a control reset");
    $display("ctl_reset_edge: axi_rst_n falls %.0f ps ahead of clk edge %0d, at which the master saw a write to %03x and a read of %03x taken",
             1000.0 * lead_ns, reset_edge, write_address, read_address);

    // the gates open again within these cycles, with no response for the dropped requests
    wait_cycles(20);
  endtask

  // core traffic throughout, and the axi_clk phase that the bus requests are timed from
  task automatic start_control_reset_traffic();
    warp_ready_percent = 90;
    frag_ready_percent = 90;
    discard_percent = 20;
    start_stream(1);
    wait_cycles(400);
    find_axi_parity();
  endtask

  task automatic run_ctl_reset_edge();
    logic [31:0] value;

    start_control_reset_traffic();

    // after the reset every setting is at its default and no counter was cleared
    set_timeout(35);
    control_edge_trial(ADDR_FLUSH_TIMEOUT, 32'h11, ADDR_FLUSH_TIMEOUT, RESET_LEAD_NS);
    read_register(ADDR_FLUSH_TIMEOUT, value);
    if (value != FLUSH_TIMEOUT_DEFAULT) fail($sformatf("FLUSH_TIMEOUT reads %08x after the control reset", value));
    set_timeout(36);
    control_edge_trial(ADDR_FLUSH_TIMEOUT, 32'h12, ADDR_FLUSH_TIMEOUT, 0.75);
    read_register(ADDR_FLUSH_TIMEOUT, value);
    if (value != FLUSH_TIMEOUT_DEFAULT) fail($sformatf("FLUSH_TIMEOUT reads %08x after the control reset", value));
    control_edge_trial(ADDR_CONTROL, 32'h0, ADDR_CONTROL, 1.75);
    read_register(ADDR_CONTROL, value);
    if (value != CONTROL_DEFAULT) fail($sformatf("CONTROL reads %08x after the control reset", value));
    control_edge_trial(ADDR_COUNTER_CLEAR, 32'h1f, ADDR_ID, RESET_LEAD_NS);
    control_edge_trial(ADDR_COUNTER_CLEAR, 32'h1f, ADDR_ID, 0.75);
    stop_stream();
    wait_idle(4000, "control reset at the edge");
    check_counters("control reset at the edge");
  endtask

  // a write or a read taken at clk edge T while the master holds its response back, then axi_rst_n falling lead_ns
  // ahead of clk edge T + offset; the master shares axi_rst_n and forgets the request, so no response may follow it
  task automatic control_response_trial(input bit read, input int offset, input real lead_ns, input int trial);
    logic [31:0] value;
    bit done;
    longint axi_start;
    longint take_edge;
    int fall_cycles;
    string kind;
    kind = read ? "read" : "write";
    axi_start = axi_edge_from(cycle + 4);
    take_edge = axi_start + (read ? 2 : 4);
    fall_cycles = int'($ceil(lead_ns / period_ns + 0.5));
    last_write_edge = -1;
    last_read_edge = -1;
    bready_percent = 0;
    rready_percent = 0;
    fork
      begin
        start_at_axi_edge(axi_start);
        if (read) axi_read(ADDR_FLUSH_TIMEOUT, value, done, 1'b1);
        else axi_write(ADDR_FLUSH_TIMEOUT, 32'h20 + 32'(trial), 4'hf, done, 1'b1);
      end
      begin
        wait_sample_in(take_edge + offset - fall_cycles, "control reset after a take");
        #(fall_cycles * period_ns - period_ns / 2.0 - lead_ns);
        axi_rst_n = 1'b0;
        if (offset > 0 && !(read ? axi_rvalid : axi_bvalid)) begin
          fail($sformatf("no response waiting for the %s taken at clk edge %0d when axi_rst_n fell", kind, take_edge));
        end
        wait_cycles(12);
        axi_rst_n = 1'b1;
      end
    join
    if ((read ? last_read_edge : last_write_edge) != take_edge) begin
      fail($sformatf("%s taken at clk edge %0d, %0d planned", kind, read ? last_read_edge : last_write_edge, take_edge));
    end
    $display("ctl_reset_response: %s taken at clk edge %0d, axi_rst_n falls %.0f ps ahead of clk edge %0d, gates close at clk edge %0d",
             kind, take_edge, 1000.0 * lead_ns, take_edge + offset, ctl_last_sample + 1);

    // responses still held back until the gates have opened again
    while (ctl_resetting) @(posedge clk);
    wait_cycles(10);

    // a new read must return the default, and a new write must land
    bready_percent = 100;
    rready_percent = 100;
    read_register(ADDR_FLUSH_TIMEOUT, value);
    set_timeout(100 + trial);
    read_register(ADDR_FLUSH_TIMEOUT, value);
  endtask

  task automatic run_ctl_reset_response();
    real leads[2] = '{RESET_LEAD_NS, 0.75};
    int trial;

    start_control_reset_traffic();
    set_timeout(40);

    // the reset falls from just ahead of the take's edge, which then closes the gates, to three axi_clk cycles after it
    trial = 0;
    for (int read = 0; read < 2; read++) begin
      for (int offset = 0; offset <= 6; offset++) begin
        foreach (leads[i]) begin
          control_response_trial(read == 1, offset, leads[i], trial);
          trial++;
        end
      end
    end
    stop_stream();
    wait_idle(4000, "control resets with a response held back");
    check_counters("control resets with a response held back");
  endtask

  // watchdog
  initial begin
    forever begin
      @(posedge clk);
      if (cycle > max_cycles) fail($sformatf("watchdog: run exceeds %0d cycles", max_cycles));
    end
  end

  initial begin
    logic [31:0] value;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("merge_ways=%d", expected_merge_ways));
    void'($value$plusargs("window_depth=%d", expected_window_depth));
    void'($value$plusargs("draw_quads_min=%d", draw_quads_min));
    void'($value$plusargs("draw_quads_max=%d", draw_quads_max));
    probe_requested = $test$plusargs("window_probe");
    drive_delay = period_ns * 0.25;
    void'($urandom(seed));
    for (int c = 0; c < COUNTERS; c++) counter_model[c] = '0;
    for (int n = 0; n < 9; n++) warp_size_count[n] = 0;
    for (int w = 0; w < WARP_IDS; w++) begin
      outstanding[w] = 1'b0;
      in_flight[w] = 1'b0;
      done[w] = 1'b0;
      done_mask[w] = '0;
      warp_slots[w] = 0;
    end
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // both resets fall just after time zero so that the asynchronous clears see an edge
    #(period_ns * 0.1);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (3) @(posedge clk);
    started = 1'b1;
    repeat (13) @(posedge clk);
    #(drive_delay);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(6);

    // the revision comes from the build, and the ID register must agree with it
    merge_ways = expected_merge_ways;
    window_depth = expected_window_depth;
    if (merge_ways < 2 || merge_ways > 3 || window_depth < 24 || window_depth > 40 || window_depth % 8 != 0) begin
      fail($sformatf("bench built for MERGE_WAYS %0d and WINDOW_DEPTH %0d", merge_ways, window_depth));
    end
    read_register(ADDR_ID, value);
    if (value[31:8] != ID_CODE) fail($sformatf("ID reads %08x", value));
    if (int'(value[7:4]) != merge_ways || 8 * int'(value[3:0]) != window_depth) begin
      fail($sformatf("ID gives MERGE_WAYS %0d and WINDOW_DEPTH %0d, the bench is built for %0d and %0d",
                     value[7:4], 8 * value[3:0], merge_ways, window_depth));
    end
    id_known = 1'b1;
    $display("test %s seed %0d: MERGE_WAYS %0d WINDOW_DEPTH %0d", test_name, seed, merge_ways, window_depth);

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "ctl_reset": run_ctl_reset();
      "registers": run_registers();
      "merge_toggle": run_merge_toggle();
      "timeout": run_timeout();
      "tokens": run_tokens();
      "draws": run_draws();
      "token_write": run_token_write();
      "ctl_reset_traffic": run_ctl_reset_traffic();
      "holes": run_holes();
      "merge_matrix": run_merge_matrix();
      "reset_overlap": run_reset_overlap();
      "merge_stream": run_merge_stream();
      "merge_draw_stream": run_merge_draw_stream();
      "counter_clear_edges": run_counter_clear_edges();
      "core_reset_edge": run_core_reset_edge();
      "ctl_reset_edge": run_ctl_reset_edge();
      "ctl_reset_response": run_ctl_reset_response();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (pending_quads != 0 || expected.size() != 0) fail("quads or records left at the end");
    $display("merge rules: %0d merges checked, %0d of them required by the rules", merges_checked, merges_required);
    $display("FIGURE cycles %0d", cycle);
    if (probe_built) $display("FIGURE advance_sure_cycles %0d", advance_sure_cycles);
    if (probe_built) $display("FIGURE pressure_cycles %0d", pressure_cycles);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
