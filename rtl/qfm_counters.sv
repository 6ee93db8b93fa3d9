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

  logic [4:0][1:0] increment;
  logic [4:0][1:0] event_q;
  logic [4:0][31:0] count_q;

  assign increment[0] = quads_accepted;
  assign increment[1] = quads_merged;
  assign increment[2] = {1'b0, warp_sent};
  assign increment[3] = {1'b0, tokens_dropped};
  assign increment[4] = records_sent;

  for (genvar i = 0; i < 5; i++) begin : g_counter
    // register the events ahead of the adders, so that no port reaches an
    // adder. An event in a cycle with the clear high is dropped here, because
    // the clear wins for both clk cycles of its axi_clk cycle.
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        event_q[i] <= '0;
      end else if (counter_clear[i]) begin
        event_q[i] <= '0;
      end else begin
        event_q[i] <= increment[i];
      end
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        count_q[i] <= '0;
      end else if (counter_clear[i]) begin
        count_q[i] <= '0;
      end else begin
        count_q[i] <= count_q[i] + 32'(event_q[i]);
      end
    end
  end

  assign counter_value = count_q;

endmodule
