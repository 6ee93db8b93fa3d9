(* blackbox *)
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
endmodule

(* blackbox *)
module fakeram_256x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);
endmodule

(* blackbox *)
module fakeregfile_128x64 (
  input         rclk,
  input         wclk,
  input  [6:0]  raddr_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  input         wen_in,
  input         ren_in,
  output [63:0] rdata_out
);
endmodule

(* blackbox *)
module INVx1_ASAP7_75t_L (
  input  A,
  output Y
);
endmodule

(* blackbox *)
module AO22x2_ASAP7_75t_L (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);
endmodule

(* blackbox *)
module DFFASRHQNx1_ASAP7_75t_L (
  input  CLK,
  input  D,
  input  RESETN,
  input  SETN,
  output QN
);
endmodule
