module qfm_sram_2p_128x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .rdata_out (read_data)
  );

endmodule
