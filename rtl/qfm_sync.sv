module qfm_sync (
  input  logic clk,
  input  logic clear_n,
  output logic sync_n
);

  logic stage0_qn;

  // stage 0 clears through RESETN and stage 1 through SETN, because the cells
  // have only QN. Stage 1 then takes QN of stage 0 directly and releases
  // sync_n on the second edge.
  DFFASRHQNx1_ASAP7_75t_L u_stage0 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (clear_n),
    .SETN   (1'b1),
    .QN     (stage0_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (stage0_qn),
    .RESETN (1'b1),
    .SETN   (clear_n),
    .QN     (sync_n)
  );

endmodule
