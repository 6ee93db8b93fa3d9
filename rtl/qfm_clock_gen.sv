module qfm_clock_gen (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic test_mode,
  output logic axi_clk,
  output logic ctl_phase,
  output logic core_rst_n,
  output logic ctl_rst_n,
  output logic ctl_rst_gate_n,
  output logic ctl_rst_core_n,
  output logic all_rst_n
);

  logic core_sync_n;
  logic ctl_core_sync_n;
  logic ctl_sync_n;
  logic core_rst_q;
  logic ctl_rst_core_q;
  logic all_rst_q;
  logic ctl_rst_q;
  logic ctl_started_q;
  logic divider_q;
  logic ctl_phase_q;

  // reset synchronizers
  qfm_sync u_core_reset_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .sync_n  (core_sync_n)
  );

  qfm_sync u_ctl_reset_sync_core (
    .clk     (clk),
    .clear_n (axi_rst_n),
    .sync_n  (ctl_core_sync_n)
  );

  qfm_sync u_ctl_reset_sync (
    .clk     (axi_clk),
    .clear_n (axi_rst_n),
    .sync_n  (ctl_sync_n)
  );

  // core domain resets
  always_ff @(posedge clk) begin
    core_rst_q <= core_sync_n;
  end

  always_ff @(posedge clk) begin
    all_rst_q <= core_sync_n | ctl_core_sync_n;
  end

  // core keeps the default settings until the axi_clk synchronizer releases too,
  // because the control registers reset only on axi_clk edges
  always_ff @(posedge clk) begin
    ctl_rst_core_q <= ctl_core_sync_n & ctl_sync_n;
  end

  assign core_rst_n = core_rst_q;
  assign all_rst_n = all_rst_q;
  assign ctl_rst_core_n = ctl_rst_core_q;

  // divide by two, held only while both resets are asserted
  always_ff @(posedge clk) begin
    if (!all_rst_q) begin
      divider_q <= 1'b0;
    end else begin
      divider_q <= ~divider_q;
    end
  end

  // ctl_phase toggles in a flop of its own, because synthesis merges a flop
  // with the divider's input into the divider
  always_ff @(posedge clk) begin
    if (!all_rst_q) begin
      ctl_phase_q <= 1'b0;
    end else begin
      ctl_phase_q <= ~ctl_phase_q;
    end
  end

  assign ctl_phase = ctl_phase_q;

  // control clock
  qfm_clock_mux u_axi_clk_mux (
    .clk         (clk),
    .divided_clk (divider_q),
    .test_mode   (test_mode),
    .axi_clk     (axi_clk)
  );

  // control domain resets
  always_ff @(posedge axi_clk) begin
    ctl_rst_q <= ctl_sync_n;
  end

  // axi_clk is held under both resets, so ctl_rst_q is clocked again only at the first axi_clk edge after them.
  // This flag holds the AXI handshake outputs low until the clk edge after that one. It changes only at clk
  // edges at which axi_clk does not rise.
  always_ff @(posedge clk) begin
    if (!all_rst_q) begin
      ctl_started_q <= 1'b0;
    end else if (ctl_phase_q) begin
      ctl_started_q <= 1'b1;
    end
  end

  assign ctl_rst_n = ctl_rst_q;
  assign ctl_rst_gate_n = ctl_rst_q & ctl_started_q;

endmodule
