module qfm_select
  import qfm_pkg::*;
#(
  parameter int WINDOW_DEPTH = 32,
  localparam int GROUPS = WINDOW_DEPTH / 8,
  localparam int GROUP_BITS = $clog2(GROUPS)
) (
  input  logic clk,
  input  logic core_rst_n,

  input  logic [WINDOW_DEPTH-1:0] entry_valid,
  input  logic [WINDOW_DEPTH-1:0] entry_open,
  input  logic [WINDOW_DEPTH-1:0][DRAW_WIDTH-1:0] entry_draw,
  input  logic [GROUP_BITS-1:0] head_group,
  input  logic window_blocked,
  input  logic [7:0] flush_timeout,
  input  logic issue_ready,
  input  logic issue_ready_idle,
  input  logic issue_ready_on_transfer,

  output logic select_fire,
  output logic select_cross_enable,
  output logic [SLOTS-1:0][15:0] select_cross_rank,
  output logic [15:0][GROUPS-1:0] select_cross_group,
  output logic [DRAW_WIDTH-1:0] select_draw,
  output logic [SLOTS-1:0] select_slot_valid,
  output logic [WINDOW_DEPTH-1:0] entry_free,
  output logic head_drain_idle,
  output logic head_drain_on_transfer,
  output logic fire_candidates,
  output logic fire_trigger
);

  logic reset_q;

  // local reset copy
  (* keep *) always_ff @(posedge clk) begin
    reset_q <= core_rst_n;
  end

  // oldest 16 by group rotation
  logic [15:0] ready;
  logic [DRAW_WIDTH-1:0] draw [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      ready[j] = 1'b0;
      draw[j] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (head_group == GROUP_BITS'(g)) begin
          ready[j] = entry_valid[(g * 8 + j) % WINDOW_DEPTH] & ~entry_open[(g * 8 + j) % WINDOW_DEPTH];
          draw[j] = entry_draw[(g * 8 + j) % WINDOW_DEPTH];
        end
      end
    end
  end

  // draw of the oldest ready entry, found per group before the rotation
  logic [GROUPS-1:0] group_ready;
  logic [DRAW_WIDTH-1:0] group_draw [GROUPS];
  logic [GROUP_BITS-1:0] next_group;
  logic [DRAW_WIDTH-1:0] warp_draw;
  logic [15:0] other_draw;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [7:0] group_entries;
      logic [7:0] seen;
      logic [7:0] earlier;
      group_entries = entry_valid[8*g +: 8] & ~entry_open[8*g +: 8];
      seen = group_entries;
      for (int d = 1; d < 8; d = d * 2) begin
        seen = seen | (seen << d);
      end
      earlier = seen << 1;
      group_draw[g] = '0;
      for (int m = 0; m < 8; m++) begin
        if (group_entries[m] & ~earlier[m]) begin
          group_draw[g] = group_draw[g] | entry_draw[8*g + m];
        end
      end
      group_ready[g] = seen[7];
    end
  end

  assign next_group = (head_group == GROUP_BITS'(GROUPS - 1)) ? '0 : head_group + 1'b1;
  assign warp_draw = group_ready[head_group] ? group_draw[head_group] : group_draw[next_group];

  // compare against both groups' draws and choose after the compare, since group_ready is late;
  // the first eight only need the head group, as they are not ready when it has no ready entry
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (j < 8) begin
        other_draw[j] = ready[j] & (draw[j] != group_draw[head_group]);
      end else begin
        other_draw[j] = ready[j] & (group_ready[head_group] ? draw[j] != group_draw[head_group] : draw[j] != group_draw[next_group]);
      end
    end
  end

  // rank of each ready entry, as counts in thermometer code saturating at eight
  // bit k of a count is high when the count is at least k; adders here put a carry chain on the snapshot path
  typedef logic [SLOTS:0] count_t;

  function automatic count_t count_of(input logic bit_in);
    count_t result;
    result = '0;
    result[0] = 1'b1;
    result[1] = bit_in;
    return result;
  endfunction

  function automatic count_t count_sum(input count_t a, input count_t b);
    count_t result;
    for (int k = 0; k <= SLOTS; k++) begin
      result[k] = 1'b0;
      for (int i = 0; i <= k; i++) begin
        result[k] = result[k] | (a[i] & b[k - i]);
      end
    end
    return result;
  endfunction

  count_t block_count [4];
  count_t block_offset [4];
  count_t local_count [16];
  count_t ready_count [16];
  count_t total_count;
  logic [SLOTS-1:0][15:0] ready_rank;
  logic [15:0] first_eight;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      local_count[4*b] = count_of(1'b0);
      local_count[4*b+1] = count_of(ready[4*b]);
      local_count[4*b+2] = count_sum(count_of(ready[4*b]), count_of(ready[4*b+1]));
      local_count[4*b+3] = count_sum(local_count[4*b+2], count_of(ready[4*b+2]));
      block_count[b] = count_sum(local_count[4*b+2], count_sum(count_of(ready[4*b+2]), count_of(ready[4*b+3])));
    end
    block_offset[0] = count_of(1'b0);
    block_offset[1] = block_count[0];
    block_offset[2] = count_sum(block_count[0], block_count[1]);
    block_offset[3] = count_sum(block_count[0], count_sum(block_count[1], block_count[2]));
    total_count = count_sum(block_offset[2], count_sum(block_count[2], block_count[3]));
    for (int j = 0; j < 16; j++) begin
      ready_count[j] = count_sum(block_offset[j / 4], local_count[j]);
      first_eight[j] = ready[j] & ~ready_count[j][SLOTS];
      for (int s = 0; s < SLOTS; s++) begin
        ready_rank[s][j] = ready[j] & ready_count[j][s] & ~ready_count[j][s+1];
      end
    end
  end

  // head group entries still open with a candidate behind them
  // every entry behind an open entry has its draw, since a draw change closes every open entry
  logic [7:0] head_open;
  logic [7:0] stop_before;
  logic [7:0] oldest_draw;
  logic [7:0] passed_open;

  always_comb begin
    stop_before[0] = 1'b0;
    for (int j = 1; j < 8; j++) begin
      stop_before[j] = stop_before[j - 1] | other_draw[j - 1];
    end
    for (int j = 0; j < 8; j++) begin
      head_open[j] = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        if (head_group == GROUP_BITS'(g)) begin
          head_open[j] = entry_valid[g * 8 + j] & entry_open[g * 8 + j];
        end
      end
      oldest_draw[j] = ~group_ready[head_group] | (draw[j] == group_draw[head_group]);
      passed_open[j] = head_open[j] & oldest_draw[j] & ~stop_before[j] & |(ready >> (j + 1));
    end
  end

  // snapshot stage
  logic candidates_q;
  logic eight_q;
  logic [15:0] first_eight_q;
  logic [15:0] other_draw_q;
  logic [SLOTS-1:0][15:0] ready_rank_q;
  logic [DRAW_WIDTH-1:0] warp_draw_q;
  logic [GROUP_BITS-1:0] snapshot_group_q;
  logic [7:0] passed_open_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      candidates_q <= 1'b0;
    end else begin
      candidates_q <= |ready;
    end
  end

  always_ff @(posedge clk) begin
    eight_q <= total_count[SLOTS];
    first_eight_q <= first_eight;
    other_draw_q <= other_draw;
    ready_rank_q <= ready_rank;
    warp_draw_q <= warp_draw;
    snapshot_group_q <= head_group;
    passed_open_q <= passed_open;
  end

  // group one-hot per rotated position for the pack crossbar
  // each rotated position gets its own copy of the snapshot group to limit the fanout of one register.
  // keep stops synthesis from merging the copies.
  for (genvar j = 0; j < 16; j++) begin : g_cross_group
    logic [GROUPS-1:0] group_select_q;

    (* keep *)
    always_ff @(posedge clk) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_select_q[g] <= head_group == GROUP_BITS'(g);
      end
    end

    assign select_cross_group[j] = group_select_q;
  end

  // candidates stop at the first ready entry of another draw
  logic [15:0] before_stop;
  logic [SLOTS-1:0][15:0] rank;
  logic [15:0] chosen;
  logic stopped;
  logic timer_count;
  logic timer_expired_q;
  logic trigger;
  logic [WINDOW_DEPTH-1:0] passed_entry;
  logic passed_closed;
  logic fire;
  logic [7:0] issue_timer_q;
  logic [1:0] hold_q;

  always_comb begin
    logic [15:0] stop_seen;
    stop_seen = other_draw_q;
    for (int d = 1; d < 16; d = d * 2) begin
      stop_seen = stop_seen | (stop_seen << d);
    end
    before_stop = ~stop_seen;
    for (int s = 0; s < SLOTS; s++) begin
      rank[s] = ready_rank_q[s] & before_stop;
    end
  end

  assign chosen = first_eight_q & before_stop;

  // eight ready entries count as eight candidates whenever no other draw stops them
  assign stopped = |other_draw_q;
  assign trigger = candidates_q & (eight_q | stopped | window_blocked | timer_expired_q);

  // flagged head group entries by slot, with the group from the snapshot register
  // a flagged entry was open in the snapshot, so no fire has freed it and only its open flag can change
  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      passed_entry[i] = passed_open_q[i % 8] & (snapshot_group_q == GROUP_BITS'(i / 8));
    end
  end

  // a close that took effect at this edge is not in the snapshot, so the fire waits a cycle rather than pass a
  // head group entry that the close made ready. the head drain flag rises only with no open head entry, so the
  // fire that it counts on never waits.
  assign passed_closed = |(passed_entry & ~entry_open);
  assign fire = trigger & issue_ready & (hold_q == 2'd0) & ~passed_closed;

  // issue timer and spacing
  // the timer pauses just after a fire, while the snapshot may still show the entries just taken
  assign timer_count = candidates_q & ~hold_q[1] & (issue_timer_q != 8'hff);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      issue_timer_q <= '0;
      timer_expired_q <= 1'b0;
      hold_q <= '0;
      select_fire <= 1'b0;
    end else begin
      if (fire) begin
        issue_timer_q <= '0;
        timer_expired_q <= flush_timeout == 8'd0;
      end else if (timer_count) begin
        issue_timer_q <= issue_timer_q + 8'd1;
        timer_expired_q <= issue_timer_q + 8'd1 >= flush_timeout;
      end else begin
        timer_expired_q <= issue_timer_q >= flush_timeout;
      end
      if (fire) begin
        hold_q <= 2'd3;
      end else if (hold_q != 2'd0) begin
        hold_q <= hold_q - 2'd1;
      end
      select_fire <= fire;
    end
  end

  // head group drained by a fire in the next cycle
  // while the window is blocked, that fire is certain once the spacing and the issue stage allow it, and it takes
  // every valid head group entry when all of them are ready now and no other draw stops the candidates among them
  logic [GROUPS-1:0] group_open;
  logic head_drains;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_open[g] = |(entry_valid[8*g +: 8] & entry_open[8*g +: 8]);
    end
  end

  assign head_drains = ~group_open[head_group] & ~|other_draw[7:0] & |ready[7:0];

  // snapshot terms that make the next cycle's trigger certain, for the window's draw skip
  assign fire_candidates = |ready;
  assign fire_trigger = |ready & (total_count[SLOTS] | |other_draw);
  logic head_drain_allowed;

  assign head_drain_allowed = head_drains & ~fire & (hold_q <= 2'd1);
  assign head_drain_idle = head_drain_allowed & issue_ready_idle;
  assign head_drain_on_transfer = head_drain_allowed & issue_ready_on_transfer;

  // selection for the pack stage
  logic [WINDOW_DEPTH-1:0] chosen_entries;

  always_comb begin
    chosen_entries = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (snapshot_group_q == GROUP_BITS'(g)) begin
        for (int j = 0; j < 16; j++) begin
          chosen_entries[(g * 8 + j) % WINDOW_DEPTH] = chosen[j];
        end
      end
    end
  end

  // free the chosen entries at the fire edge, the same edge at which the pack stage captures their
  // contents, so the tail can reuse a freed slot from the next edge on
  assign entry_free = {WINDOW_DEPTH{fire}} & chosen_entries;

  // crossbar control in the fire cycle
  // the enable is a superset of fire taken from registers alone, to keep the clock gate enable early.
  assign select_cross_rank = rank;
  assign select_cross_enable = candidates_q & (hold_q == 2'd0);

  always_ff @(posedge clk) begin
    select_draw <= warp_draw_q;
    for (int s = 0; s < SLOTS; s++) begin
      select_slot_valid[s] <= |rank[s];
    end
  end

endmodule
