package qfm_ref;

  localparam int SLOTS = 8;
  localparam int LANES = 32;
  localparam int WARP_IDS = 256;
  localparam int LANE_HELPER = 3;
  localparam logic [15:0] FULL_COVERAGE = 16'hffff;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_FLUSH_TIMEOUT = 12'h008;
  localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h00c;
  localparam logic [11:0] ADDR_QUADS_IN = 12'h010;
  localparam logic [11:0] ADDR_QUADS_MERGED = 12'h014;
  localparam logic [11:0] ADDR_WARPS_ISSUED = 12'h018;
  localparam logic [11:0] ADDR_TOKENS_DROPPED = 12'h01c;
  localparam logic [11:0] ADDR_RECORDS_OUT = 12'h020;
  localparam logic [31:0] CONTROL_DEFAULT = 32'h0000_0001;
  localparam logic [31:0] FLUSH_TIMEOUT_DEFAULT = 32'h0000_0040;
  localparam logic [23:0] ID_CODE = 24'h51464d;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int COUNTERS = 5;

  typedef enum int {
    TOKEN_STRAY,
    TOKEN_STALE,
    TOKEN_OLDEST,
    TOKEN_YOUNGER
  } token_class_t;

  // input quad
  function automatic logic [15:0] quad_coverage(input logic [127:0] quad);
    return quad[15:0];
  endfunction

  function automatic logic [12:0] quad_x(input logic [127:0] quad);
    return quad[28:16];
  endfunction

  function automatic logic [12:0] quad_y(input logic [127:0] quad);
    return quad[41:29];
  endfunction

  function automatic logic [15:0] quad_draw(input logic [127:0] quad);
    return quad[57:42];
  endfunction

  function automatic logic [31:0] quad_primitive(input logic [127:0] quad);
    return quad[89:58];
  endfunction

  function automatic int quad_position(input logic [127:0] quad);
    return int'({quad_y(quad), quad_x(quad)});
  endfunction

  function automatic logic [127:0] make_quad(input logic [12:0] x, input logic [12:0] y, input logic [15:0] draw,
                                             input logic [31:0] primitive_id, input logic [15:0] coverage,
                                             input logic [37:0] reserved);
    return {reserved, primitive_id, draw, y, x, coverage};
  endfunction

  // warp
  function automatic logic [69:0] warp_slot(input logic [607:0] warp, input int slot);
    return warp[70*slot +: 70];
  endfunction

  function automatic logic [7:0] warp_id(input logic [607:0] warp);
    return warp[567:560];
  endfunction

  function automatic logic [7:0] warp_valid_mask(input logic [607:0] warp);
    return warp[575:568];
  endfunction

  function automatic logic [15:0] warp_draw(input logic [607:0] warp);
    return warp[591:576];
  endfunction

  function automatic int warp_count(input logic [607:0] warp, input int slot);
    return int'(warp[592+2*slot +: 2]);
  endfunction

  function automatic logic [12:0] slot_x(input logic [69:0] slot);
    return slot[12:0];
  endfunction

  function automatic logic [12:0] slot_y(input logic [69:0] slot);
    return slot[25:13];
  endfunction

  function automatic int slot_position(input logic [69:0] slot);
    return int'({slot_y(slot), slot_x(slot)});
  endfunction

  function automatic logic [7:0] slot_lane_codes(input logic [69:0] slot);
    return slot[33:26];
  endfunction

  function automatic logic [11:0] slot_tag(input logic [69:0] slot, input int index);
    return slot[34+12*index +: 12];
  endfunction

  // valid slots are always slots 0 to n-1
  function automatic bit valid_mask_contiguous(input logic [7:0] mask);
    logic [8:0] plus_one;
    plus_one = {1'b0, mask} + 9'd1;
    return mask != 8'd0 && (plus_one & {1'b0, mask}) == 9'd0;
  endfunction

  // completion token
  function automatic logic [39:0] make_token(input logic [7:0] id, input logic [31:0] discard);
    return {discard, id};
  endfunction

  function automatic logic [7:0] token_id(input logic [39:0] token);
    return token[7:0];
  endfunction

  function automatic logic [31:0] token_discard(input logic [39:0] token);
    return token[39:8];
  endfunction

  function automatic logic [3:0] slot_discard(input logic [31:0] discard, input int slot);
    return discard[4*slot +: 4];
  endfunction

  // fragment record
  function automatic logic [79:0] make_record(input logic [15:0] sequence_number, input logic [7:0] id,
                                              input int slot, input int index, input logic [15:0] kept,
                                              input logic [7:0] owners, input logic [3:0] helpers);
    logic [79:0] record;
    record = '0;
    record[15:0] = sequence_number;
    record[23:16] = id;
    record[26:24] = 3'(slot);
    record[28:27] = 2'(index);
    record[44:29] = kept;
    record[52:45] = owners;
    record[56:53] = helpers;
    return record;
  endfunction

  function automatic logic [15:0] record_sequence(input logic [79:0] record);
    return record[15:0];
  endfunction

  function automatic logic [7:0] record_warp(input logic [79:0] record);
    return record[23:16];
  endfunction

  function automatic int record_slot(input logic [79:0] record);
    return int'(record[26:24]);
  endfunction

  function automatic int record_primitive(input logic [79:0] record);
    return int'(record[28:27]);
  endfunction

  function automatic logic [15:0] record_kept(input logic [79:0] record);
    return record[44:29];
  endfunction

  // pixel coverage
  function automatic bit pixel_covered(input logic [15:0] coverage, input int pixel);
    return |coverage[4*pixel +: 4];
  endfunction

  function automatic logic [15:0] pixel_samples(input logic [3:0] pixels);
    logic [15:0] samples;
    for (int p = 0; p < 4; p++) samples[4*p +: 4] = {4{pixels[p]}};
    return samples;
  endfunction

  // owner and helper rule
  function automatic logic [7:0] pixel_owners(input logic [15:0] coverage_a, input logic [15:0] coverage_b,
                                              input logic [15:0] coverage_c, input int count);
    logic [15:0] coverage [3];
    logic [3:0] covered;
    int owner [4];
    logic [7:0] owners;
    coverage[0] = coverage_a;
    coverage[1] = count > 1 ? coverage_b : 16'd0;
    coverage[2] = count > 2 ? coverage_c : 16'd0;
    for (int p = 0; p < 4; p++) begin
      owner[p] = 0;
      covered[p] = 1'b0;
      for (int i = 2; i >= 0; i--) begin
        if (pixel_covered(coverage[i], p)) begin
          owner[p] = i;
          covered[p] = 1'b1;
        end
      end
    end

    // neighbor order: horizontal, vertical, diagonal
    for (int p = 0; p < 4; p++) begin
      if (!covered[p]) begin
        if (covered[p ^ 1]) owner[p] = owner[p ^ 1];
        else if (covered[p ^ 2]) owner[p] = owner[p ^ 2];
        else if (covered[p ^ 3]) owner[p] = owner[p ^ 3];
        else owner[p] = 0;
      end
    end
    for (int p = 0; p < 4; p++) owners[2*p +: 2] = 2'(owner[p]);
    return owners;
  endfunction

  function automatic logic [3:0] helper_pixels(input logic [15:0] coverage_a, input logic [15:0] coverage_b,
                                               input logic [15:0] coverage_c, input int count);
    logic [15:0] merged;
    logic [3:0] helpers;
    merged = coverage_a | (count > 1 ? coverage_b : 16'd0) | (count > 2 ? coverage_c : 16'd0);
    for (int p = 0; p < 4; p++) helpers[p] = !pixel_covered(merged, p);
    return helpers;
  endfunction

  function automatic logic [7:0] lane_codes(input logic [7:0] owners, input logic [3:0] helpers);
    logic [7:0] codes;
    for (int p = 0; p < 4; p++) codes[2*p +: 2] = helpers[p] ? 2'(LANE_HELPER) : owners[2*p +: 2];
    return codes;
  endfunction

  // kept sample mask
  function automatic logic [15:0] kept_samples(input logic [15:0] coverage, input logic [3:0] discarded);
    return coverage & ~pixel_samples(discarded);
  endfunction

  // merge legality
  function automatic bit can_merge(input bit merge_enable, input bit entry_open, input logic [15:0] entry_draw,
                                   input logic [15:0] entry_coverage, input int entry_count,
                                   input logic [15:0] draw, input logic [15:0] coverage, input int merge_ways);
    return merge_enable && entry_open && entry_draw == draw && (entry_coverage & coverage) == 16'd0
           && entry_count < merge_ways;
  endfunction

  function automatic bit entry_closes(input logic [15:0] coverage, input int count, input int merge_ways);
    return count >= merge_ways || coverage == FULL_COVERAGE;
  endfunction

  // a quad of another draw than the quad taken before it closes every open entry
  function automatic bit draw_change_close(input bit previous_known, input logic [15:0] previous_draw,
                                           input logic [15:0] draw);
    return previous_known && draw != previous_draw;
  endfunction

  // rows up to FLUSH_TIMEOUT cycles after the allocating row may still merge
  function automatic bit age_allows_merge(input longint row_distance, input int flush_timeout);
    return row_distance <= longint'(flush_timeout);
  endfunction

  // the pressure close starts at the edge that brings the span to this
  function automatic int pressure_close_span(input int window_depth);
    return window_depth - 10;
  endfunction

  // the tail must advance this far past an entry before a pressure close can reach it, since the close reaches no
  // further than the last slot of the second group
  function automatic int pressure_close_distance(input int window_depth);
    return pressure_close_span(window_depth) - (2 * SLOTS - 1);
  endfunction

  // token classification
  function automatic token_class_t classify_token(input bit outstanding, input bit in_flight, input bit oldest);
    if (!outstanding) return TOKEN_STRAY;
    if (!in_flight) return TOKEN_STALE;
    if (oldest) return TOKEN_OLDEST;
    return TOKEN_YOUNGER;
  endfunction

  function automatic bit token_dropped(input token_class_t kind);
    return kind == TOKEN_STRAY || kind == TOKEN_STALE;
  endfunction

  // registers
  function automatic logic [31:0] id_value(input int merge_ways, input int window_depth);
    return {ID_CODE, 4'(merge_ways), 4'(window_depth / 8)};
  endfunction

  function automatic bit register_mapped(input logic [11:0] address);
    return address[1:0] == 2'b00 && address <= ADDR_RECORDS_OUT;
  endfunction

  function automatic logic [31:0] register_writable(input logic [11:0] address);
    case (address)
      ADDR_CONTROL: return 32'h0000_0001;
      ADDR_FLUSH_TIMEOUT: return 32'h0000_00ff;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] strobe_bits(input logic [3:0] strobe);
    logic [31:0] bits;
    for (int b = 0; b < 4; b++) bits[8*b +: 8] = {8{strobe[b]}};
    return bits;
  endfunction

  function automatic logic [31:0] register_update(input logic [11:0] address, input logic [31:0] old_value,
                                                  input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] enable;
    enable = register_writable(address) & strobe_bits(strobe);
    return (old_value & ~enable) | (data & enable);
  endfunction

  function automatic logic [4:0] counter_clear_bits(input logic [31:0] data, input logic [3:0] strobe);
    return strobe[0] ? data[4:0] : 5'd0;
  endfunction

  function automatic logic [11:0] counter_address(input int counter);
    return ADDR_QUADS_IN + 12'(4 * counter);
  endfunction

endpackage
