module qfm_window_age_check #(
  parameter int WINDOW_DEPTH = 32
) (
  input logic                    clk,
  input logic                    reset_q,
  input logic                    merge_enable,
  input logic [7:0]              flush_timeout,
  input logic [WINDOW_DEPTH-1:0] key_write,
  input logic [WINDOW_DEPTH-1:0] open_q,
  input logic [WINDOW_DEPTH-1:0] expired_q,
  input logic [WINDOW_DEPTH-1:0] pressured_q,
  input logic [WINDOW_DEPTH-1:0] merge_allowed,
  input logic [7:0]              age_q [WINDOW_DEPTH]
);

  // checked from the first cycle after a core reset
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen_q <= reset_seen_q | ~reset_q;
  end

  // a second age and expiry per entry, updated as in the window except that
  // an age of 255 may step to any value
  (* anyseq *) logic [WINDOW_DEPTH-1:0][7:0] step_value;
  logic [7:0]              shadow_age_q [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0] shadow_expired_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (key_write[i]) begin
        shadow_age_q[i] <= '0;
      end else if (shadow_age_q[i] == 8'hff) begin
        shadow_age_q[i] <= step_value[i];
      end else begin
        shadow_age_q[i] <= shadow_age_q[i] + 8'd1;
      end
      shadow_expired_q[i] <= key_write[i] ? flush_timeout == 8'd0 : shadow_age_q[i] >= flush_timeout - 8'd1 || flush_timeout == 8'd0;
    end
  end

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (reset_seen_q) begin
        // the two ages differ only while the entry is closed or expired
        assert (shadow_age_q[i] == age_q[i] || !open_q[i] || expired_q[i] && shadow_expired_q[i]);
        assert (shadow_expired_q[i] == expired_q[i] || !open_q[i]);

        // age_q feeds only expired_q and expired_q only merge_allowed, so with merge_allowed equal
        // in every cycle an age that leaves 255 changes no other register and no output
        assert (merge_allowed[i] == (open_q[i] & merge_enable & ~shadow_expired_q[i] & ~pressured_q[i]));
      end
    end
  end

endmodule

bind qfm_window qfm_window_age_check #(.WINDOW_DEPTH(WINDOW_DEPTH)) u_age_check (.*);
