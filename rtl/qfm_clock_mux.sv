module qfm_clock_mux (
  input  logic clk,
  input  logic divided_clk,
  input  logic test_mode,
  output logic axi_clk
);

  logic test_mode_n;

  INVx1_ASAP7_75t_L u_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  // axi_clk is generated on u_select/Y
  AO22x2_ASAP7_75t_L u_select (
    .A1 (test_mode),
    .A2 (clk),
    .B1 (test_mode_n),
    .B2 (divided_clk),
    .Y  (axi_clk)
  );

endmodule
