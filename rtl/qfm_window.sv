module qfm_window
  import qfm_pkg::*;
#(
  parameter int WINDOW_DEPTH = 32,
  parameter int MERGE_WAYS = 2,
  localparam int GROUPS = WINDOW_DEPTH / 8,
  localparam int GROUP_BITS = $clog2(GROUPS),
  localparam int POSITION_WIDTH = 2 * POS_WIDTH
) (
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,

  input  logic head_valid,
  input  logic [QUAD_USED-1:0] head_quad0,
  input  logic [QUAD_USED-1:0] head_quad1,
  input  logic [1:0] head_quad_valid,
  input  logic next_valid,
  input  logic [QUAD_USED-1:0] next_quad0,
  input  logic [QUAD_USED-1:0] next_quad1,
  input  logic [1:0] next_quad_valid,
  output logic row_take,

  input  logic merge_enable,
  input  logic [7:0] flush_timeout,
  output logic [1:0] quads_merged,

  output logic [WINDOW_DEPTH-1:0] entry_valid,
  output logic [WINDOW_DEPTH-1:0] entry_open,
  output logic [WINDOW_DEPTH-1:0][1:0] entry_count,
  output logic [WINDOW_DEPTH-1:0][DRAW_WIDTH-1:0] entry_draw,
  output logic [WINDOW_DEPTH-1:0][POSITION_WIDTH-1:0] entry_position,
  output logic [WINDOW_DEPTH-1:0][MERGE_WAYS-1:0][COV_WIDTH-1:0] entry_coverage,
  output logic [WINDOW_DEPTH-1:0][MERGE_WAYS-1:0][TAG_WIDTH-1:0] entry_tag,
  output logic [WINDOW_DEPTH-1:0][MERGE_WAYS-1:0][SEQ_WIDTH-1:0] entry_sequence,
  output logic [GROUP_BITS-1:0] head_group,
  output logic window_blocked,
  input  logic [WINDOW_DEPTH-1:0] entry_free,
  input  logic head_drain_idle,
  input  logic head_drain_on_transfer,
  input  logic fire_candidates,
  input  logic fire_trigger,
  input  logic warp_ready
);

  logic reset_q;

  // local reset copy
  (* keep *) always_ff @(posedge clk) begin
    reset_q <= core_rst_n;
  end

  localparam int SPAN_BITS = $clog2(WINDOW_DEPTH + 1);
  localparam logic [SPAN_BITS-1:0] ROOM_LIMIT = SPAN_BITS'(WINDOW_DEPTH - 2);
  // the pressure close starts two slots before the last free group, to leave room for a new draw while three warps
  // drain the old one
  localparam logic [SPAN_BITS-1:0] PRESSURE_LIMIT = SPAN_BITS'(WINDOW_DEPTH - 10);
  localparam logic [SPAN_BITS-1:0] GROUP_SPAN = SPAN_BITS'(8);
  localparam logic [1:0] FULL_COUNT = 2'(MERGE_WAYS);

  // entry state
  logic [WINDOW_DEPTH-1:0] valid_q;
  logic [WINDOW_DEPTH-1:0] open_q;
  logic [WINDOW_DEPTH-1:0] youngest_q;
  logic [1:0] count_q [WINDOW_DEPTH];
  logic [7:0] age_q [WINDOW_DEPTH];
  logic [DRAW_WIDTH-1:0] draw [WINDOW_DEPTH];
  logic [POSITION_WIDTH-1:0] position [WINDOW_DEPTH];
  logic [COV_WIDTH-1:0] coverage [WINDOW_DEPTH][MERGE_WAYS];
  logic [TAG_WIDTH-1:0] tag [WINDOW_DEPTH][MERGE_WAYS];
  logic [SEQ_WIDTH-1:0] sequence_number [WINDOW_DEPTH][MERGE_WAYS];

  // key compare of the coming row, one cycle ahead
  logic [WINDOW_DEPTH-1:0] position_match0_q;
  logic [WINDOW_DEPTH-1:0] position_match1_q;
  logic [WINDOW_DEPTH-1:0] key_match0_q;
  logic [WINDOW_DEPTH-1:0] key_match1_q;
  logic compare_valid_q;
  logic same_position_q;
  logic same_draw_q;
  logic overlap_between_q;
  logic full0_q;
  logic full1_q;
  logic full_both_q;
  logic empty1_q;
  logic draw_change0_q;
  logic draw_change1_q;
  logic [DRAW_WIDTH-1:0] last_draw_q;

  // pointers
  logic [WINDOW_DEPTH-1:0] tail_q;
  logic [SPAN_BITS-1:0] span_q;
  logic room_q;
  logic take_room_q;
  logic pressure_q;
  logic pressure_snapshot_q;
  logic [GROUP_BITS-1:0] head_group_q;
  logic [SEQ_WIDTH-1:0] next_sequence_q;
  logic [1:0] quads_merged_q;

  // head row fields
  logic quad_valid0;
  logic quad_valid1;
  logic [COV_WIDTH-1:0] coverage0;
  logic [COV_WIDTH-1:0] coverage1;
  logic [SEQ_WIDTH-1:0] sequence0;
  logic [SEQ_WIDTH-1:0] sequence1;

  assign row_take = head_valid & compare_valid_q & take_room_q & reset_q;
  // the pressure close also fires a warp, one cycle late so that the selector's snapshot already
  // shows the entries it closed, since a fire on the older snapshot takes only one or two entries
  assign window_blocked = head_valid & ~room_q | pressure_snapshot_q;

  // the loop judges the head row as if it were taken, and row_take gates only the state updates
  assign quad_valid0 = head_quad_valid[0];
  assign quad_valid1 = head_quad_valid[1];
  assign coverage0 = head_quad0[COV_LSB +: COV_WIDTH];
  assign coverage1 = head_quad1[COV_LSB +: COV_WIDTH];
  assign sequence0 = next_sequence_q;
  assign sequence1 = next_sequence_q + SEQ_WIDTH'(head_quad_valid[0]);

  // compare row: the head row again unless it is taken now
  logic [POSITION_WIDTH-1:0] compare_position0;
  logic [POSITION_WIDTH-1:0] compare_position1;
  logic [DRAW_WIDTH-1:0] compare_draw0;
  logic [DRAW_WIDTH-1:0] compare_draw1;
  logic [COV_WIDTH-1:0] compare_coverage0;
  logic [COV_WIDTH-1:0] compare_coverage1;

  assign compare_position0 = row_take ? next_quad0[X_LSB +: POSITION_WIDTH] : head_quad0[X_LSB +: POSITION_WIDTH];
  assign compare_position1 = row_take ? next_quad1[X_LSB +: POSITION_WIDTH] : head_quad1[X_LSB +: POSITION_WIDTH];
  assign compare_draw0 = row_take ? next_quad0[DRAW_LSB +: DRAW_WIDTH] : head_quad0[DRAW_LSB +: DRAW_WIDTH];
  assign compare_draw1 = row_take ? next_quad1[DRAW_LSB +: DRAW_WIDTH] : head_quad1[DRAW_LSB +: DRAW_WIDTH];
  assign compare_coverage0 = row_take ? next_quad0[COV_LSB +: COV_WIDTH] : coverage0;
  assign compare_coverage1 = row_take ? next_quad1[COV_LSB +: COV_WIDTH] : coverage1;

  // draw change against the quad taken before, for the compare row
  logic compare_quad0_valid;
  logic [DRAW_WIDTH-1:0] taken_draw;
  logic [DRAW_WIDTH-1:0] last_draw_next;

  assign compare_quad0_valid = row_take ? next_quad_valid[0] : head_quad_valid[0];
  assign taken_draw = head_quad_valid[1] ? head_quad1[DRAW_LSB +: DRAW_WIDTH] : head_quad0[DRAW_LSB +: DRAW_WIDTH];
  assign last_draw_next = row_take ? taken_draw : last_draw_q;

  // entries against the compare row
  logic [WINDOW_DEPTH-1:0] entry_position_equal0;
  logic [WINDOW_DEPTH-1:0] entry_position_equal1;
  logic [WINDOW_DEPTH-1:0] entry_key_equal0;
  logic [WINDOW_DEPTH-1:0] entry_key_equal1;

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      entry_position_equal0[i] = position[i] == compare_position0;
      entry_position_equal1[i] = position[i] == compare_position1;
      entry_key_equal0[i] = entry_position_equal0[i] & (draw[i] == compare_draw0);
      entry_key_equal1[i] = entry_position_equal1[i] & (draw[i] == compare_draw1);
    end
  end

  // head quads against the compare row, for the entries they allocate now
  logic [1:0] direct_position_equal0;
  logic [1:0] direct_position_equal1;
  logic [1:0] direct_key_equal0;
  logic [1:0] direct_key_equal1;
  logic [QUAD_USED-1:0] head_quad [2];

  assign head_quad[0] = head_quad0;
  assign head_quad[1] = head_quad1;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      direct_position_equal0[h] = head_quad[h][X_LSB +: POSITION_WIDTH] == compare_position0;
      direct_position_equal1[h] = head_quad[h][X_LSB +: POSITION_WIDTH] == compare_position1;
      direct_key_equal0[h] = direct_position_equal0[h] & (head_quad[h][DRAW_LSB +: DRAW_WIDTH] == compare_draw0);
      direct_key_equal1[h] = direct_position_equal1[h] & (head_quad[h][DRAW_LSB +: DRAW_WIDTH] == compare_draw1);
    end
  end

  // early per-entry terms
  logic [WINDOW_DEPTH-1:0] expired_q;
  logic [WINDOW_DEPTH-1:0] pressured_q;
  logic [WINDOW_DEPTH-1:0] merge_allowed;
  logic [WINDOW_DEPTH-1:0] count_room1;
  logic [WINDOW_DEPTH-1:0] count_room2;

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      merge_allowed[i] = open_q[i] & merge_enable & ~expired_q[i] & ~pressured_q[i];
      count_room1[i] = count_q[i] < FULL_COUNT;
      count_room2[i] = count_q[i] < FULL_COUNT - 2'd1;
    end
  end

  // a draw change closes every open entry before the quad is judged
  logic close_all0;
  logic close_all1;
  logic close_all;
  logic close_all_taken;

  assign close_all0 = quad_valid0 & draw_change0_q;
  assign close_all1 = quad_valid1 & draw_change1_q;
  assign close_all = close_all0 | close_all1;
  assign close_all_taken = row_take & close_all;

  // merge loop
  logic [WINDOW_DEPTH-1:0] hit0;
  logic [WINDOW_DEPTH-1:0] hit1;
  logic [WINDOW_DEPTH-1:0] overlap0;
  logic [WINDOW_DEPTH-1:0] overlap1;
  logic [WINDOW_DEPTH-1:0] full_after0;
  logic [WINDOW_DEPTH-1:0] full_after1;
  logic [WINDOW_DEPTH-1:0] full_after_both;
  logic [WINDOW_DEPTH-1:0] merge_into0;
  logic [WINDOW_DEPTH-1:0] near_merge1;
  logic [WINDOW_DEPTH-1:0] far_merge1;
  logic [WINDOW_DEPTH-1:0] merge_into1;
  logic [WINDOW_DEPTH-1:0] lose_youngest;
  logic [WINDOW_DEPTH-1:0] taken_into0;
  logic [WINDOW_DEPTH-1:0] taken_into1;
  logic [WINDOW_DEPTH-1:0] taken_lose;
  logic [COV_WIDTH-1:0] coverage_union [WINDOW_DEPTH];
  logic same_position;
  logic merge0;
  logic merge1;
  logic merge_new1;
  logic allocate0;
  logic allocate1;

  assign same_position = quad_valid0 & same_position_q;

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      coverage_union[i] = '0;
      for (int k = 0; k < MERGE_WAYS; k++) begin
        coverage_union[i] = coverage_union[i] | coverage[i][k];
      end
      hit0[i] = quad_valid0 & position_match0_q[i] & youngest_q[i];
      hit1[i] = quad_valid1 & position_match1_q[i] & youngest_q[i];
      overlap0[i] = |(coverage_union[i] & coverage0);
      overlap1[i] = |(coverage_union[i] & coverage1);
      full_after0[i] = &(coverage_union[i] | coverage0);
      full_after1[i] = &(coverage_union[i] | coverage1);
      full_after_both[i] = &(coverage_union[i] | coverage0 | coverage1);
      merge_into0[i] = hit0[i] & key_match0_q[i] & merge_allowed[i] & ~close_all0 & count_room1[i] & ~overlap0[i];
      near_merge1[i] = merge_into0[i] & quad_valid1 & same_draw_q & ~overlap_between_q & ~overlap1[i] & count_room2[i] & ~(empty1_q & full_after0[i]);
      far_merge1[i] = hit1[i] & key_match1_q[i] & merge_allowed[i] & ~close_all & count_room1[i] & ~overlap1[i];
      merge_into1[i] = same_position ? near_merge1[i] : far_merge1[i];
      lose_youngest[i] = (hit0[i] & ~merge_into0[i]) | (same_position ? (quad_valid1 & merge_into0[i] & ~near_merge1[i]) : (hit1[i] & ~far_merge1[i]));
    end
  end

  assign taken_into0 = {WINDOW_DEPTH{row_take}} & merge_into0;
  assign taken_into1 = {WINDOW_DEPTH{row_take}} & merge_into1;
  assign taken_lose = {WINDOW_DEPTH{row_take}} & lose_youngest;

  // open after this cycle's merges
  logic [WINDOW_DEPTH-1:0] taken_any;
  logic [WINDOW_DEPTH-1:0] coverage_full_next;
  logic [WINDOW_DEPTH-1:0] count_full_next;
  logic [WINDOW_DEPTH-1:0] open_next;

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      taken_any[i] = taken_into0[i] | taken_into1[i];
      if (taken_into0[i] & taken_into1[i]) begin
        coverage_full_next[i] = full_after_both[i];
      end else if (taken_into0[i]) begin
        coverage_full_next[i] = full_after0[i];
      end else begin
        coverage_full_next[i] = taken_into1[i] & full_after1[i];
      end
      count_full_next[i] = taken_any[i] & (count_q[i] + 2'(merge_into0[i]) + 2'(merge_into1[i]) >= FULL_COUNT);
      open_next[i] = merge_allowed[i] & ~close_all_taken & ~taken_lose[i] & ~coverage_full_next[i] & ~count_full_next[i];
    end
  end
  assign merge0 = |merge_into0;
  assign allocate0 = quad_valid0 & ~merge0;
  assign merge_new1 = same_position & allocate0 & quad_valid1 & merge_enable & same_draw_q & ~overlap_between_q & ~(empty1_q & full0_q);
  assign merge1 = (|merge_into1) | merge_new1;
  assign allocate1 = quad_valid1 & ~merge1;

  // head advance
  // advance_sure is a register and implies advance. head_free_q is high when this cycle's fire is certain and
  // takes every valid head group entry: the head drain flags of the cycle before make the spacing, the issue stage
  // and the entries certain, eight candidates, another draw or the pressure close trigger it, and with the tail
  // past the head group no row can add an entry there.
  logic group_empty;
  logic advance;
  logic advance_sure;
  logic head_free_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      head_free_q <= 1'b0;
    end else begin
      head_free_q <= (head_drain_idle | head_drain_on_transfer & warp_ready) & (fire_trigger | fire_candidates & pressure_q) &
                     (span_q >= GROUP_SPAN);
    end
  end

  assign group_empty = ~|(valid_q[head_group_q * 8 +: 8] & ~entry_free[head_group_q * 8 +: 8]);
  assign advance = group_empty & (span_q >= GROUP_SPAN);
  assign advance_sure = head_free_q;

  // allocation slots
  // a quad of a new draw starts the next group, so that the old draw's last warp empties its group. The slots in
  // between stay free. The skip is made only when the row and the next row still fit after it, so that it never
  // blocks the window, and it counts only a head advance that is certain from registers, to keep the slots early.
  // The head group starts at a multiple of eight, so the tail's place in its group is the span's low bits, and
  // each room check is a compare of span_q with a constant.
  logic [WINDOW_DEPTH-1:0] first_slot;
  logic [WINDOW_DEPTH-1:0] second_slot;
  logic [WINDOW_DEPTH-1:0] key_write;
  logic [WINDOW_DEPTH-1:0] tail_group_start;
  logic [SPAN_BITS-1:0] skip_room;
  logic [SPAN_BITS-1:0] room_up;
  logic [SPAN_BITS-1:0] room_down;
  logic [SPAN_BITS-1:0] span_skipped;
  logic skip0_request;
  logic skip1_request;
  logic skip0;
  logic skip1;

  function automatic logic [WINDOW_DEPTH-1:0] next_group_start(input logic [WINDOW_DEPTH-1:0] slot);
    logic [WINDOW_DEPTH-1:0] result;
    result = '0;
    for (int g = 0; g < GROUPS; g++) begin
      result[g * 8] = slot[g * 8] | |slot[((g + GROUPS - 1) % GROUPS) * 8 + 1 +: 7];
    end
    return result;
  endfunction

  function automatic logic [WINDOW_DEPTH-1:0] rotate_one(input logic [WINDOW_DEPTH-1:0] slot);
    return {slot[WINDOW_DEPTH-2:0], slot[WINDOW_DEPTH-1]};
  endfunction

  function automatic logic [WINDOW_DEPTH-1:0] rotate_group(input logic [WINDOW_DEPTH-1:0] slot);
    return {slot[WINDOW_DEPTH-9:0], slot[WINDOW_DEPTH-1:WINDOW_DEPTH-8]};
  endfunction

  assign skip0_request = quad_valid0 ? close_all0 : close_all1;
  assign skip1_request = quad_valid0 & close_all1;
  assign skip0 = skip0_request & (advance_sure | span_q <= SPAN_BITS'(24));
  assign skip1 = skip1_request & (skip0 ? (advance_sure ? span_q <= SPAN_BITS'(24) : span_q <= SPAN_BITS'(16)) :
                                          (advance_sure ? span_q <= SPAN_BITS'(31) : span_q <= SPAN_BITS'(23)));

  // with skip1 quad 0 keeps the first slot even when it merges, so that both slots come from registers
  assign tail_group_start = next_group_start(tail_q);
  assign first_slot = skip0 ? tail_group_start : tail_q;

  always_comb begin
    case ({skip0, skip1})
      2'b00: second_slot = rotate_one(tail_q);
      2'b01: second_slot = next_group_start(rotate_one(tail_q));
      2'b10: second_slot = rotate_one(tail_group_start);
      default: second_slot = rotate_group(tail_group_start);
    endcase
  end

  assign key_write = {WINDOW_DEPTH{row_take}} & (first_slot | second_slot);

  // span behind the skips, and with skip1 behind both quads
  assign skip_room = advance_sure ? span_q - GROUP_SPAN : span_q;
  assign room_down = {skip_room[SPAN_BITS-1:3], 3'b000};
  assign room_up = room_down + ((|skip_room[2:0]) ? GROUP_SPAN : '0);

  always_comb begin
    case ({row_take, skip0, skip1})
      3'b110: span_skipped = room_up;
      3'b101: span_skipped = room_down + SPAN_BITS'(9);
      3'b111: span_skipped = room_up + SPAN_BITS'(9);
      default: span_skipped = skip_room;
    endcase
  end

  // new entries
  logic first_is_quad1;
  logic first_valid;
  logic second_valid;
  logic first_youngest;
  logic first_open;
  logic second_open;
  logic [1:0] first_count;
  logic [DRAW_WIDTH-1:0] first_draw;
  logic [POSITION_WIDTH-1:0] first_position;
  logic [COV_WIDTH-1:0] first_coverage;
  logic [TAG_WIDTH-1:0] first_tag;
  logic [SEQ_WIDTH-1:0] first_sequence;
  logic first_position_match0;
  logic first_position_match1;
  logic first_key_match0;
  logic first_key_match1;

  assign first_is_quad1 = ~allocate0 & ~skip1;
  assign first_valid = skip1 ? allocate0 : allocate0 | allocate1;
  assign second_valid = skip1 ? allocate1 : allocate0 & allocate1;
  assign first_youngest = first_is_quad1 | ~(same_position & allocate1);
  assign first_open = first_is_quad1 ? ~full1_q : ~(same_position & allocate1) & ~close_all1 & ~(merge_new1 ? (full_both_q | (MERGE_WAYS == 2)) : full0_q);
  assign second_open = ~full1_q;
  assign first_count = merge_new1 ? 2'd2 : 2'd1;
  assign first_draw = first_is_quad1 ? head_quad1[DRAW_LSB +: DRAW_WIDTH] : head_quad0[DRAW_LSB +: DRAW_WIDTH];
  assign first_position = first_is_quad1 ? head_quad1[X_LSB +: POSITION_WIDTH] : head_quad0[X_LSB +: POSITION_WIDTH];
  assign first_coverage = first_is_quad1 ? coverage1 : coverage0;
  assign first_tag = first_is_quad1 ? head_quad1[PRIM_LSB +: TAG_WIDTH] : head_quad0[PRIM_LSB +: TAG_WIDTH];
  assign first_sequence = first_is_quad1 ? sequence1 : sequence0;
  assign first_position_match0 = first_is_quad1 ? direct_position_equal0[1] : direct_position_equal0[0];
  assign first_position_match1 = first_is_quad1 ? direct_position_equal1[1] : direct_position_equal1[0];
  assign first_key_match0 = first_is_quad1 ? direct_key_equal0[1] : direct_key_equal0[0];
  assign first_key_match1 = first_is_quad1 ? direct_key_equal1[1] : direct_key_equal1[0];

  // span
  // the late advance and allocation flags select among sums and compares made before them. span_case[1] is for
  // an advance that advance_sure did not foresee.
  logic [SPAN_BITS-1:0] span_case [2];
  logic [SPAN_BITS-1:0] span_next_case [2];
  logic [1:0] room_case;
  logic [1:0] pressure_case;
  logic [SPAN_BITS-1:0] span_next;
  logic [GROUP_BITS-1:0] head_group_next;
  logic [GROUP_BITS-1:0] second_group_next;
  logic pressure_next;
  logic room_next;
  logic take_room_next;
  logic one_taken;
  logic two_taken;
  logic late_advance;
  (* keep *) logic take_room_early;
  (* keep *) logic take_room_on_transfer;

  assign one_taken = row_take & (allocate0 ^ allocate1);
  assign two_taken = row_take & allocate0 & allocate1;
  assign late_advance = advance & ~advance_sure;
  assign span_case[0] = span_skipped;
  assign span_case[1] = span_skipped - GROUP_SPAN;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      if (skip1 || !(one_taken || two_taken)) begin
        span_next_case[a] = span_case[a];
        room_case[a] = span_case[a] <= ROOM_LIMIT;
        pressure_case[a] = span_case[a] >= PRESSURE_LIMIT;
      end else if (two_taken) begin
        span_next_case[a] = span_case[a] + SPAN_BITS'(2);
        room_case[a] = span_case[a] <= ROOM_LIMIT - SPAN_BITS'(2);
        pressure_case[a] = span_case[a] >= PRESSURE_LIMIT - SPAN_BITS'(2);
      end else begin
        span_next_case[a] = span_case[a] + SPAN_BITS'(1);
        room_case[a] = span_case[a] <= ROOM_LIMIT - SPAN_BITS'(1);
        pressure_case[a] = span_case[a] >= PRESSURE_LIMIT - SPAN_BITS'(1);
      end
    end
  end

  assign span_next = late_advance ? span_next_case[1] : span_next_case[0];
  assign room_next = late_advance ? room_case[1] : room_case[0];
  assign pressure_next = late_advance ? pressure_case[1] : pressure_case[0];
  assign head_group_next = !advance ? head_group_q : (head_group_q == GROUP_BITS'(GROUPS - 1)) ? '0 : head_group_q + 1'b1;
  assign second_group_next = (head_group_next == GROUP_BITS'(GROUPS - 1)) ? '0 : head_group_next + 1'b1;

  // a row may also be taken when the next cycle's fire drains the head group, because the head then advances in
  // that cycle and the row's slots are written at the edge that frees them.
  // window_blocked keeps the plain room flag, since that flag is what makes the fire certain.
  // warp_ready arrives late and enters in the last gate only; the kept terms stop synthesis from moving it deeper.
  assign take_room_early = room_next | head_drain_idle;
  assign take_room_on_transfer = head_drain_on_transfer;
  assign take_room_next = take_room_early | take_room_on_transfer & warp_ready;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      tail_q <= WINDOW_DEPTH'(1);
      span_q <= '0;
      room_q <= 1'b0;
      take_room_q <= 1'b0;
      pressure_q <= 1'b0;
      pressure_snapshot_q <= 1'b0;
      head_group_q <= '0;
      next_sequence_q <= '0;
      compare_valid_q <= 1'b0;
      quads_merged_q <= '0;
      last_draw_q <= '0;
    end else begin
      if (row_take && (skip1 || allocate0 && allocate1)) begin
        tail_q <= rotate_one(second_slot);
      end else if (one_taken || two_taken) begin
        tail_q <= rotate_one(first_slot);
      end
      span_q <= span_next;
      room_q <= room_next;
      take_room_q <= take_room_next;
      pressure_q <= pressure_next;
      pressure_snapshot_q <= pressure_q;
      head_group_q <= head_group_next;
      if (row_take) begin
        next_sequence_q <= next_sequence_q + SEQ_WIDTH'(head_quad_valid[0]) + SEQ_WIDTH'(head_quad_valid[1]);
        last_draw_q <= taken_draw;
      end
      compare_valid_q <= row_take ? next_valid : head_valid;
      quads_merged_q <= {row_take & merge0 & merge1, row_take & (merge0 ^ merge1)};
    end
  end

  // compare row terms
  always_ff @(posedge clk) begin
    same_position_q <= compare_position0 == compare_position1;
    same_draw_q <= compare_draw0 == compare_draw1;
    overlap_between_q <= |(compare_coverage0 & compare_coverage1);
    full0_q <= &compare_coverage0;
    full1_q <= &compare_coverage1;
    full_both_q <= &(compare_coverage0 | compare_coverage1);
    empty1_q <= ~|compare_coverage1;
    draw_change0_q <= compare_draw0 != last_draw_next;
    draw_change1_q <= compare_draw1 != (compare_quad0_valid ? compare_draw0 : last_draw_next);
  end

  // per-entry control
  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (!reset_q) begin
        valid_q[i] <= 1'b0;
        open_q[i] <= 1'b0;
        youngest_q[i] <= 1'b0;
      end else if (key_write[i]) begin
        valid_q[i] <= first_slot[i] ? first_valid : second_valid;
        open_q[i] <= first_slot[i] ? first_open : second_open;
        youngest_q[i] <= first_slot[i] ? first_valid & first_youngest : second_valid;
      end else begin
        valid_q[i] <= valid_q[i] & ~entry_free[i];
        open_q[i] <= open_next[i];
        youngest_q[i] <= youngest_q[i] & ~taken_lose[i] & ~entry_free[i];
      end
    end
  end

  // close terms for the next cycle
  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      expired_q[i] <= key_write[i] ? flush_timeout == 8'd0 : age_q[i] >= flush_timeout - 8'd1 || flush_timeout == 8'd0;
      pressured_q[i] <= pressure_next & ((GROUP_BITS'(i / 8) == head_group_next) | (GROUP_BITS'(i / 8) == second_group_next));
    end
  end

  // per-entry count, age and match
  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (key_write[i]) begin
        count_q[i] <= first_slot[i] ? first_count : 2'd1;
        age_q[i] <= '0;
        position_match0_q[i] <= first_slot[i] ? first_position_match0 : direct_position_equal0[1];
        position_match1_q[i] <= first_slot[i] ? first_position_match1 : direct_position_equal1[1];
        key_match0_q[i] <= first_slot[i] ? first_key_match0 : direct_key_equal0[1];
        key_match1_q[i] <= first_slot[i] ? first_key_match1 : direct_key_equal1[1];
      end else begin
        count_q[i] <= count_q[i] + 2'(taken_into0[i]) + 2'(taken_into1[i]);
        age_q[i] <= (age_q[i] == 8'hff) ? age_q[i] : age_q[i] + 8'd1;
        position_match0_q[i] <= entry_position_equal0[i];
        position_match1_q[i] <= entry_position_equal1[i];
        key_match0_q[i] <= entry_key_equal0[i];
        key_match1_q[i] <= entry_key_equal1[i];
      end
    end
  end

  // key fields and primitive A, written only at allocation
  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_key
    logic key_clk;
    logic [DRAW_WIDTH-1:0] draw_q;
    logic [POSITION_WIDTH-1:0] position_q;
    logic [COV_WIDTH-1:0] coverage_q;
    logic [TAG_WIDTH-1:0] tag_q;
    logic [SEQ_WIDTH-1:0] sequence_q;

    qfm_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (key_write[i]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      if (first_slot[i]) begin
        draw_q <= first_draw;
        position_q <= first_position;
        coverage_q <= first_coverage;
        tag_q <= first_tag;
        sequence_q <= first_sequence;
      end else begin
        draw_q <= head_quad1[DRAW_LSB +: DRAW_WIDTH];
        position_q <= head_quad1[X_LSB +: POSITION_WIDTH];
        coverage_q <= coverage1;
        tag_q <= head_quad1[PRIM_LSB +: TAG_WIDTH];
        sequence_q <= sequence1;
      end
    end

    assign draw[i] = draw_q;
    assign position[i] = position_q;
    assign coverage[i][0] = coverage_q;
    assign tag[i][0] = tag_q;
    assign sequence_number[i][0] = sequence_q;
  end

  // primitives B and C, written at allocation or merge
  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_merge
    for (genvar k = 1; k < MERGE_WAYS; k++) begin : g_way
      logic write0;
      logic write1;
      logic [COV_WIDTH-1:0] coverage_q;
      logic [TAG_WIDTH-1:0] tag_q;
      logic [SEQ_WIDTH-1:0] sequence_q;

      assign write0 = taken_into0[i] & (count_q[i] == 2'(k));
      assign write1 = taken_into1[i] & (count_q[i] + 2'(merge_into0[i]) == 2'(k));

      if (k < 2) begin : g_late_data
        always_ff @(posedge clk) begin
          if (key_write[i]) begin
            coverage_q <= (k == 1 && first_slot[i] && merge_new1) ? coverage1 : '0;
            tag_q <= head_quad1[PRIM_LSB +: TAG_WIDTH];
            sequence_q <= sequence1;
          end else if (write0) begin
            coverage_q <= coverage0;
            tag_q <= head_quad0[PRIM_LSB +: TAG_WIDTH];
            sequence_q <= sequence0;
          end else if (write1) begin
            coverage_q <= coverage1;
            tag_q <= head_quad1[PRIM_LSB +: TAG_WIDTH];
            sequence_q <= sequence1;
          end
        end
      end else begin : g_early_data
        logic allocating;
        logic quad0_way;

        // data follow the way that quad 0 would fill, from registered terms, so only the enable waits
        // for the merge. quad 1 never fills this way alone while quad 0 hits the entry, because quad 1
        // merges into an entry at quad 0's position only behind quad 0's own merge.
        assign allocating = first_slot[i] | second_slot[i];
        assign quad0_way = hit0[i] & key_match0_q[i] & (count_q[i] == 2'(k)) & ~allocating;

        always_ff @(posedge clk) begin
          if (key_write[i] || write0 || write1) begin
            coverage_q <= quad0_way ? coverage0 : allocating ? '0 : coverage1;
            tag_q <= quad0_way ? head_quad0[PRIM_LSB +: TAG_WIDTH] : head_quad1[PRIM_LSB +: TAG_WIDTH];
            sequence_q <= quad0_way ? sequence0 : sequence1;
          end
        end
      end

      assign coverage[i][k] = coverage_q;
      assign tag[i][k] = tag_q;
      assign sequence_number[i][k] = sequence_q;
    end
  end

  // outputs
  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      entry_count[i] = count_q[i];
      entry_draw[i] = draw[i];
      entry_position[i] = position[i];
      for (int k = 0; k < MERGE_WAYS; k++) begin
        entry_coverage[i][k] = coverage[i][k];
        entry_tag[i][k] = tag[i][k];
        entry_sequence[i][k] = sequence_number[i][k];
      end
    end
  end

  // an entry that cannot merge in this cycle closes at its end and never changes again, so the selector may take it now
  assign entry_valid = valid_q;
  assign entry_open = merge_allowed;
  assign head_group = head_group_q;
  assign quads_merged = quads_merged_q;

endmodule
