module qfm_counters (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic [1:0]       quads_accepted,
  input  logic [1:0]       quads_merged,
  input  logic             warp_sent,
  input  logic             tokens_dropped,
  input  logic [1:0]       records_sent,
  input  logic [4:0]       counter_clear,
  output logic [4:0][31:0] counter_value
);

  logic reset_q;
  logic [4:0][1:0] increment;
  logic [4:0][31:0] count_q;

  // local reset copy
  (* keep *) always_ff @(posedge clk) begin
    reset_q <= core_rst_n;
  end

  assign increment[0] = quads_accepted;
  assign increment[1] = quads_merged;
  assign increment[2] = {1'b0, warp_sent};
  assign increment[3] = {1'b0, tokens_dropped};
  assign increment[4] = records_sent;

  for (genvar i = 0; i < 5; i++) begin : g_counter
    logic [1:0] counted;

    // events registered ahead of the adders so that no port reaches one, and
    // dropped at both clk edges of a clear. warp_sent is already a register,
    // so it is masked in the cycle after a clear edge instead
    if (i == 2) begin : g_registered
      logic clear_q;

      always_ff @(posedge clk) begin
        clear_q <= counter_clear[i];
      end

      assign counted = increment[i] & {2{~clear_q}};
    end else begin : g_event
      logic [1:0] event_q;

      always_ff @(posedge clk) begin
        if (!reset_q) begin
          event_q <= '0;
        end else if (counter_clear[i]) begin
          event_q <= '0;
        end else begin
          event_q <= increment[i];
        end
      end

      assign counted = event_q;
    end

    always_ff @(posedge clk) begin
      if (!reset_q) begin
        count_q[i] <= '0;
      end else if (counter_clear[i]) begin
        count_q[i] <= '0;
      end else begin
        count_q[i] <= count_q[i] + 32'(counted);
      end
    end
  end

  assign counter_value = count_q;

endmodule
