module qfm_select_first_draw_check #(
  parameter int WINDOW_DEPTH = 32
) (
  input logic [15:0] ready,
  input logic [15:0] other_draw
);

  // the first rotated entry, when ready, is the oldest ready entry of the head group and so gives the warp's
  // draw itself, which holds its draw compare at 0 whatever the window holds
  always_comb begin
    assert (!other_draw[0]);
  end

endmodule

bind qfm_select qfm_select_first_draw_check #(.WINDOW_DEPTH(WINDOW_DEPTH)) u_first_draw_check (.*);
