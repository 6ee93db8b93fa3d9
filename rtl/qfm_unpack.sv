module qfm_unpack
  import qfm_pkg::*;
#(
  parameter int MERGE_WAYS = 2
) (
  input  logic                      clk,
  input  logic                      core_rst_n,
  input  logic                      all_rst_n,
  input  logic                      scan_en,

  input  logic                      cmpl_valid,
  input  logic [TOKEN_WIDTH-1:0]    cmpl_token,
  output logic                      cmpl_ready,

  input  logic                      warp_waiting,
  input  logic [WARP_ID_WIDTH-1:0]  warp_sent_id,
  input  logic                      issue_fire,
  input  logic [WARP_ID_WIDTH-1:0]  next_id,
  output logic                      id_available,

  output logic                      read_request,
  output logic [WARP_ID_WIDTH-1:0]  read_addr,
  input  logic                      read_grant,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [767:0]              read_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic                      status_write_request,
  output logic [WARP_ID_WIDTH-1:0]  status_write_addr,
  output logic [LANES-1:0]          status_write_data,
  input  logic                      status_write_grant,

  output logic [1:0]                frag_valid,
  output logic [2*RECORD_WIDTH-1:0] frag_data,
  input  logic                      frag_ready,

  output logic                      tokens_dropped,
  output logic [1:0]                records_sent
);

  localparam int WARPS = 256;
  localparam int CANDIDATES = SLOTS * MERGE_WAYS;
  localparam int LANE_BITS = 2 + 2 * 4;

  logic                     reset_q;
  logic                     all_reset_q;
  logic                     cmpl_gate_q;
  logic                     frag_gate_q;
  logic                     cmpl_ready_q;
  logic                     token_valid_q;
  logic                     status_pending_q;
  logic [TOKEN_WIDTH-1:0]   token_q;
  logic                     token_accept;
  logic [WARP_ID_WIDTH-1:0] token_id;
  logic [LANES-1:0]         token_mask;
  logic                     token_flag;
  logic [WARP_ID_WIDTH-1:0] token_offset;
  logic                     token_in_flight;
  logic                     token_is_head;
  logic                     classify;
  logic                     fast;
  logic                     younger;
  logic                     dropped;
  logic                     token_done;
  logic                     token_valid_d;
  logic                     token_clear;
  logic                     withdraw;

  logic [WARPS-1:0]         outstanding_q;
  logic [WARPS-1:0]         outstanding_d;
  logic [WARPS-1:0]         flag_set;
  logic [WARPS-1:0]         flag_clear;
  logic [WARP_ID_WIDTH-1:0] head_q;
  logic [WARP_ID_WIDTH-1:0] head_d;
  logic [WARP_ID_WIDTH:0]   in_flight_q;
  logic [WARP_ID_WIDTH:0]   in_flight_d;
  logic [WARP_ID_WIDTH-1:0] head_step;
  logic [WARP_ID_WIDTH-1:0] available_id;
  logic                     head_flag_q;
  logic                     head_flag_d;
  logic                     full_d;
  logic                     available_flag;
  logic                     id_available_q;
  logic                     head_done;
  logic                     buffer_free_q;
  logic                     buffer_free_d;
  logic                     retire_fast_q;
  logic [LANES-1:0]         retire_mask_q;

  logic                     landing_q;
  logic                     landing_fast_q;
  logic [LANES-1:0]         landing_mask_q;
  logic [WARP_ID_WIDTH-1:0] landing_id_q;
  logic                     land_index;

  logic [1:0]                   buffer_valid_q;
  logic [1:0]                   buffer_ready_q;
  logic [1:0]                   buffer_valid_d;
  logic [1:0]                   buffer_ready_d;
  logic                         current_q;
  logic [1:0]                   has2;
  logic [1:0]                   has3;
  logic [1:0][RECORD_WIDTH-1:0] first_record;
  logic [1:0][RECORD_WIDTH-1:0] second_record;

  logic                      output_load;
  logic                      take;
  logic                      pair_second;
  logic [2*RECORD_WIDTH-1:0] pair_data;
  logic                      skid_valid_q;
  logic                      skid_second_q;
  logic [2*RECORD_WIDTH-1:0] skid_data_q;
  logic                      skid_clk;
  logic [1:0]                frag_valid_q;
  logic [2*RECORD_WIDTH-1:0] frag_data_q;
  logic                      frag_clk;

  // local reset copies
  (* keep *) always_ff @(posedge clk) begin
    reset_q <= core_rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    all_reset_q <= all_rst_n;
  end

  // port gates, falling with the local reset copies, one edge before the control flip-flops take reset
  (* keep *) always_ff @(posedge clk) begin
    cmpl_gate_q <= core_rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    frag_gate_q <= core_rst_n;
  end

  // completion port register
  assign cmpl_ready = cmpl_ready_q & cmpl_gate_q;
  assign token_accept = cmpl_valid & cmpl_ready;

  always_ff @(posedge clk) begin
    if (token_accept) begin
      token_q <= cmpl_token;
    end
  end

  assign token_id = token_q[WARP_ID_WIDTH-1:0];
  assign token_mask = token_q[TOKEN_MASK_LSB+:LANES];

  // token classification
  assign token_flag = outstanding_q[token_id];
  assign token_offset = token_id - head_q;
  assign token_in_flight = in_flight_q[WARP_ID_WIDTH] | ({1'b0, token_offset} < in_flight_q);
  assign token_is_head = token_id == head_q;
  assign classify = token_valid_q & ~status_pending_q;
  assign fast = classify & token_is_head & head_flag_q & (in_flight_q != '0);
  assign younger = classify & token_flag & token_in_flight & ~token_is_head;
  assign dropped = classify & ~(token_flag & token_in_flight);
  assign token_done = dropped | fast | (status_pending_q & status_write_grant);
  assign token_valid_d = token_accept | (token_valid_q & ~token_done);
  assign tokens_dropped = dropped;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      token_valid_q <= 1'b0;
      status_pending_q <= 1'b0;
      cmpl_ready_q <= 1'b0;
    end else begin
      token_valid_q <= token_valid_d;
      cmpl_ready_q <= ~token_valid_d;
      if (younger) begin
        status_pending_q <= 1'b1;
      end else if (status_write_grant) begin
        status_pending_q <= 1'b0;
      end
    end
  end

  // early token: discard mask into the status word
  assign status_write_request = status_pending_q;
  assign status_write_addr = token_id;
  assign status_write_data = token_mask;

  // outstanding flags
  // a core reset clears the flag of a held token, one taken at the gates' last edge included, and withdraws
  // a warp still in the output register. a warp that left at that edge keeps its flag until its token
  assign token_clear = token_valid_q & ((token_done & token_flag) | ~reset_q);
  assign withdraw = warp_waiting & ~reset_q;

  always_comb begin
    flag_set = '0;
    flag_clear = '0;
    flag_set[next_id] = issue_fire;
    flag_clear[token_id] = token_clear;
    flag_clear[warp_sent_id] = flag_clear[warp_sent_id] | withdraw;
  end

  assign outstanding_d = all_reset_q ? ((outstanding_q & ~flag_clear) | flag_set) : '0;

  always_ff @(posedge clk) begin
    outstanding_q <= outstanding_d;
  end

  // next state of one flag, from its registered value
  function automatic logic flag_next(input logic [WARP_ID_WIDTH-1:0] id, input logic flag);
    logic cleared;
    logic set;
    cleared = (token_clear & (token_id == id)) | (withdraw & (warp_sent_id == id));
    set = issue_fire & (next_id == id);
    return all_reset_q & ((flag & ~cleared) | set);
  endfunction

  // in-flight range from head_q to next_id - 1
  assign head_done = (in_flight_q != '0) & ~head_flag_q;
  assign read_request = reset_q & buffer_free_q & (fast | head_done);
  assign read_addr = head_q;

  // under the joint reset the issue side restarts its IDs at 0 in the same
  // cycle, so the head loads 0 and not the counter's old value
  assign head_d = reset_q ? head_q + {7'd0, read_grant} : all_reset_q ? next_id : '0;
  assign in_flight_d = reset_q ? in_flight_q + {8'd0, issue_fire} - {8'd0, read_grant} : '0;

  // flag lookups on registered indices, with read_grant only in the last
  // select because it comes late through the record buffers
  // head_flag_q always equals outstanding_q[head_q]
  assign head_step = head_q + 1'b1;
  assign available_id = next_id + 1'b1;

  always_comb begin
    if (!reset_q) begin
      head_flag_d = flag_next(next_id, outstanding_q[next_id]);
    end else if (read_grant) begin
      head_flag_d = flag_next(head_step, outstanding_q[head_step]);
    end else begin
      head_flag_d = flag_next(head_q, head_flag_q);
    end
  end

  assign available_flag = issue_fire ? flag_next(available_id, outstanding_q[available_id])
                                     : flag_next(next_id, outstanding_q[next_id]);
  assign full_d = ~read_grant & (in_flight_q[WARP_ID_WIDTH] | (issue_fire & (in_flight_q == 9'd255)));

  always_ff @(posedge clk) begin
    head_q <= head_d;
    head_flag_q <= head_flag_d;
    in_flight_q <= in_flight_d;
    id_available_q <= reset_q & ~full_d & ~available_flag;
  end

  assign id_available = id_available_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      retire_fast_q <= 1'b0;
      landing_q <= 1'b0;
      buffer_free_q <= 1'b1;
    end else begin
      if (read_grant) begin
        retire_fast_q <= 1'b0;
      end else if (fast) begin
        retire_fast_q <= 1'b1;
      end
      landing_q <= read_grant;
      buffer_free_q <= buffer_free_d;
    end
  end

  always_ff @(posedge clk) begin
    if (fast) begin
      retire_mask_q <= token_mask;
    end
    if (read_grant) begin
      landing_fast_q <= fast | retire_fast_q;
      landing_mask_q <= fast ? token_mask : retire_mask_q;
      landing_id_q <= head_q;
    end
  end

  // record buffers
  assign land_index = buffer_valid_q[current_q] ? ~current_q : current_q;
  assign take = ~skid_valid_q & buffer_ready_q[current_q];
  assign pair_second = has2[current_q] | buffer_ready_q[~current_q];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic                     load;
    logic                     buffer_clk;
    // verilator lint_off UNUSEDSIGNAL
    logic [SCATTER_WIDTH-1:0] slots_q;
    // verilator lint_on UNUSEDSIGNAL
    logic [LANES-1:0]         mask_q;
    logic [WARP_ID_WIDTH-1:0] id_q;
    logic [CANDIDATES-1:0]    remaining_q;
    logic [CANDIDATES-1:0]    nonempty;
    logic [CANDIDATES-1:0]    first;
    logic [CANDIDATES-1:0]    second;
    logic                     is_current;
    logic                     take_first;
    logic                     take_second;
    logic                     release_buffer;
    logic                     is_valid;
    logic                     is_ready;
    logic                     valid_next;
    logic                     ready_next;
    logic [1:0][RECORD_WIDTH-1:0] records;

    assign load = landing_q & (land_index == buffer[0]);

    qfm_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    // the status word is used only when the token went through it
    always_ff @(posedge buffer_clk) begin
      slots_q <= read_data[SCATTER_WIDTH-1:0];
      mask_q <= landing_fast_q ? landing_mask_q : read_data[SCATTER_WIDTH+:LANES];
      id_q <= landing_id_q;
    end

    // records with a kept sample
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      for (genvar prim = 0; prim < MERGE_WAYS; prim++) begin : g_prim
        logic [15:0] kept;

        for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
          localparam int LANE = SCATTER_SLOT_WIDTH * slot + SCATTER_LANE_LSB + LANE_BITS * pixel;
          for (genvar sample = 0; sample < 4; sample++) begin : g_sample
            assign kept[4*pixel+sample] = (slots_q[LANE+2+2*sample+:2] == prim[1:0]) & ~mask_q[4*slot+pixel];
          end
        end

        assign nonempty[MERGE_WAYS*slot+prim] = |kept;
      end
    end

    // first two remaining records
    if (MERGE_WAYS > 2) begin : g_registered_choice
      logic [CANDIDATES-1:0] first_q;
      logic [CANDIDATES-1:0] second_q;
      logic [CANDIDATES-1:0] rest;
      logic [CANDIDATES-1:0] rest_any_before;
      logic [CANDIDATES-1:0] rest_two_before;
      logic [CANDIDATES-1:0] third;
      logic [CANDIDATES-1:0] fourth;
      logic [CANDIDATES-1:0] nonempty_any_before;
      logic [CANDIDATES-1:0] nonempty_two_before;
      logic [CANDIDATES-1:0] nonempty_first;
      logic [CANDIDATES-1:0] nonempty_second;

      // the next choices are taken from the records after the current two, and not from the next
      // remaining set, to keep the take decision out of the prefix
      assign rest = remaining_q & ~first_q & ~second_q;

      for (genvar index = 0; index < CANDIDATES; index++) begin : g_find
        if (index == 0) begin : g_low
          assign rest_any_before[index] = 1'b0;
          assign rest_two_before[index] = 1'b0;
          assign nonempty_any_before[index] = 1'b0;
          assign nonempty_two_before[index] = 1'b0;
        end else begin : g_high
          assign rest_any_before[index] = |rest[index-1:0];
          assign rest_two_before[index] = |(rest[index-1:0] & rest_any_before[index-1:0]);
          assign nonempty_any_before[index] = |nonempty[index-1:0];
          assign nonempty_two_before[index] = |(nonempty[index-1:0] & nonempty_any_before[index-1:0]);
        end
      end

      assign third = rest & ~rest_any_before;
      assign fourth = rest & rest_any_before & ~rest_two_before;
      assign nonempty_first = nonempty & ~nonempty_any_before;
      assign nonempty_second = nonempty & nonempty_any_before & ~nonempty_two_before;

      always_ff @(posedge clk) begin
        if (is_valid && !is_ready) begin
          first_q <= nonempty_first;
          second_q <= nonempty_second;
        end else if (take_second) begin
          first_q <= third;
          second_q <= fourth;
        end else if (take_first) begin
          first_q <= second_q;
          second_q <= third;
        end
      end

      assign first = first_q;
      assign second = second_q;
      assign has2[buffer] = |second_q;
      assign has3[buffer] = |rest;
    end else begin : g_prefix_choice
      logic [CANDIDATES-1:0] any_before;
      logic [CANDIDATES-1:0] two_before;

      for (genvar index = 0; index < CANDIDATES; index++) begin : g_find
        if (index == 0) begin : g_low
          assign any_before[index] = 1'b0;
          assign two_before[index] = 1'b0;
        end else begin : g_high
          assign any_before[index] = |remaining_q[index-1:0];
          assign two_before[index] = |(remaining_q[index-1:0] & any_before[index-1:0]);
        end
      end

      assign first = remaining_q & ~any_before;
      assign second = remaining_q & any_before & ~two_before;
      assign has2[buffer] = |(remaining_q & any_before);
      assign has3[buffer] = |(remaining_q & two_before);
    end

    // record build: the slot is picked first, then the primitive
    for (genvar pick = 0; pick < 2; pick++) begin : g_pick
      logic [CANDIDATES-1:0]         chosen;
      logic [SLOTS-1:0]              slot_hot;
      logic [MERGE_WAYS-1:0]         prim_hot;
      logic [SCATTER_SLOT_WIDTH-1:0] slot_data;
      logic [3:0]                    slot_discard;
      logic [2:0]                    slot_index;
      logic [1:0]                    prim_index;
      logic [SEQ_WIDTH-1:0]          sequence_number;
      logic [15:0]                   kept;
      logic [7:0]                    owners;
      logic [3:0]                    helpers;

      assign chosen = pick == 0 ? first : second;

      always_comb begin
        slot_hot = '0;
        prim_hot = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          for (int prim = 0; prim < MERGE_WAYS; prim++) begin
            slot_hot[slot] = slot_hot[slot] | chosen[MERGE_WAYS*slot+prim];
            prim_hot[prim] = prim_hot[prim] | chosen[MERGE_WAYS*slot+prim];
          end
        end
      end

      always_comb begin
        slot_data = '0;
        slot_discard = '0;
        slot_index = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          slot_data = slot_data | (slots_q[SCATTER_SLOT_WIDTH*slot+:SCATTER_SLOT_WIDTH] & {SCATTER_SLOT_WIDTH{slot_hot[slot]}});
          slot_discard = slot_discard | (mask_q[4*slot+:4] & {4{slot_hot[slot]}});
          slot_index = slot_index | (3'(slot) & {3{slot_hot[slot]}});
        end
      end

      always_comb begin
        prim_index = '0;
        sequence_number = '0;
        kept = '0;
        for (int prim = 0; prim < MERGE_WAYS; prim++) begin
          prim_index = prim_index | (2'(prim) & {2{prim_hot[prim]}});
          sequence_number = sequence_number | (slot_data[SEQ_WIDTH*prim+:SEQ_WIDTH] & {SEQ_WIDTH{prim_hot[prim]}});
          for (int pixel = 0; pixel < 4; pixel++) begin
            for (int sample = 0; sample < 4; sample++) begin
              kept[4*pixel+sample] = kept[4*pixel+sample]
                                   | (prim_hot[prim] & (slot_data[SCATTER_LANE_LSB+LANE_BITS*pixel+2+2*sample+:2] == 2'(prim)));
            end
          end
        end
        for (int pixel = 0; pixel < 4; pixel++) begin
          kept[4*pixel+:4] = kept[4*pixel+:4] & ~{4{slot_discard[pixel]}};
        end
      end

      for (genvar pixel = 0; pixel < 4; pixel++) begin : g_lane
        assign owners[2*pixel+:2] = slot_data[SCATTER_LANE_LSB+LANE_BITS*pixel+:2];
        assign helpers[pixel] = &slot_data[SCATTER_LANE_LSB+LANE_BITS*pixel+2+:8];
      end

      assign records[pick] = {23'd0, helpers, owners, kept, prim_index, slot_index, id_q, sequence_number};
    end

    assign first_record[buffer] = records[0];
    assign second_record[buffer] = records[1];

    // other buffer adds its first record when the current one has one left
    assign is_valid = buffer_valid_q[buffer];
    assign is_ready = buffer_ready_q[buffer];
    assign is_current = current_q == buffer[0];
    assign take_first = take & (is_current | (~has2[current_q] & is_ready));
    assign take_second = take & is_current & has2[buffer];
    assign release_buffer = is_current ? take & ~has3[buffer] : take_first & ~has2[buffer];

    always_comb begin
      if (!reset_q) begin
        valid_next = 1'b0;
        ready_next = 1'b0;
      end else if (load) begin
        valid_next = 1'b1;
        ready_next = 1'b0;
      end else if (is_valid && !is_ready) begin
        valid_next = |nonempty;
        ready_next = |nonempty;
      end else if (release_buffer) begin
        valid_next = 1'b0;
        ready_next = 1'b0;
      end else begin
        valid_next = is_valid;
        ready_next = is_ready;
      end
    end

    assign buffer_valid_d[buffer] = valid_next;
    assign buffer_ready_d[buffer] = ready_next;

    always_ff @(posedge clk) begin
      if (is_valid && !is_ready) begin
        remaining_q <= nonempty;
      end else if (take_first) begin
        remaining_q <= remaining_q & ~first & ~(second & {CANDIDATES{take_second}});
      end
    end
  end

  // buffer free: at most one of the two buffers and the landing read in use
  // after this edge, registered to keep it off the read request path
  assign buffer_free_d = ({1'b0, buffer_valid_d[0]} + {1'b0, buffer_valid_d[1]} + {1'b0, read_grant}) < 2'd2;

  always_ff @(posedge clk) begin
    buffer_valid_q <= buffer_valid_d;
    buffer_ready_q <= buffer_ready_d;
    if (!reset_q) begin
      current_q <= 1'b0;
    end else if (!buffer_valid_d[current_q] && buffer_valid_d[~current_q]) begin
      current_q <= ~current_q;
    end
  end

  // fragment record pair
  assign pair_data[RECORD_WIDTH-1:0] = first_record[current_q];
  assign pair_data[2*RECORD_WIDTH-1:RECORD_WIDTH] = has2[current_q] ? second_record[current_q] : first_record[~current_q];

  // skid register
  // frag_ready steers only the output and skid registers, to meet its port budget
  assign output_load = ~frag_valid_q[0] | frag_ready;

  qfm_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (take & ~output_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= pair_data;
    skid_second_q <= pair_second;
  end

  qfm_clock_gate u_frag_gate (
    .clk         (clk),
    .enable      (output_load & (skid_valid_q | take)),
    .test_enable (scan_en),
    .gated_clk   (frag_clk)
  );

  always_ff @(posedge frag_clk) begin
    if (skid_valid_q) begin
      frag_data_q <= skid_data_q;
    end else begin
      frag_data_q <= pair_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      skid_valid_q <= 1'b0;
      frag_valid_q <= '0;
    end else if (output_load) begin
      skid_valid_q <= 1'b0;
      if (skid_valid_q) begin
        frag_valid_q <= {skid_second_q, 1'b1};
      end else begin
        frag_valid_q <= {take & pair_second, take};
      end
    end else begin
      skid_valid_q <= skid_valid_q | take;
    end
  end

  assign frag_valid = frag_valid_q & {2{frag_gate_q}};
  assign frag_data = frag_data_q;
  assign records_sent = {frag_valid[1] & frag_ready, frag_valid[0] & ~frag_valid[1] & frag_ready};

endmodule
