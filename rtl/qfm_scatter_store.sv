module qfm_scatter_store
  import qfm_pkg::*;
(
  input  logic                     clk,

  input  logic                     ram_write,
  input  logic [WARP_ID_WIDTH-1:0] ram_write_addr,
  input  logic [SCATTER_WIDTH-1:0] ram_write_data,

  input  logic                     read_request,
  input  logic [WARP_ID_WIDTH-1:0] read_addr,
  output logic                     read_grant,
  output logic [767:0]             read_data,

  input  logic                     status_write_request,
  input  logic [WARP_ID_WIDTH-1:0] status_write_addr,
  input  logic [LANES-1:0]         status_write_data,
  output logic                     status_write_grant
);

  logic                     record_enable;
  logic [WARP_ID_WIDTH-1:0] record_addr;
  logic                     status_enable;
  logic [WARP_ID_WIDTH-1:0] status_addr;

  // record rams: the issue write goes ahead of a read
  assign read_grant = read_request & ~ram_write;
  assign record_enable = ram_write | read_request;
  assign record_addr = ram_write ? ram_write_addr : read_addr;

  qfm_sram_1p_256x64 u_ram_0 (
    .clk          (clk),
    .enable       (record_enable),
    .write_enable (ram_write),
    .addr         (record_addr),
    .write_data   (ram_write_data[63:0]),
    .read_data    (read_data[63:0])
  );

  qfm_sram_1p_256x64 u_ram_1 (
    .clk          (clk),
    .enable       (record_enable),
    .write_enable (ram_write),
    .addr         (record_addr),
    .write_data   (ram_write_data[127:64]),
    .read_data    (read_data[127:64])
  );

  qfm_sram_1p_256x64 u_ram_2 (
    .clk          (clk),
    .enable       (record_enable),
    .write_enable (ram_write),
    .addr         (record_addr),
    .write_data   (ram_write_data[191:128]),
    .read_data    (read_data[191:128])
  );

  qfm_sram_1p_256x64 u_ram_3 (
    .clk          (clk),
    .enable       (record_enable),
    .write_enable (ram_write),
    .addr         (record_addr),
    .write_data   (ram_write_data[255:192]),
    .read_data    (read_data[255:192])
  );

  qfm_sram_1p_256x64 u_ram_4 (
    .clk          (clk),
    .enable       (record_enable),
    .write_enable (ram_write),
    .addr         (record_addr),
    .write_data   (ram_write_data[319:256]),
    .read_data    (read_data[319:256])
  );

  qfm_sram_1p_256x64 u_ram_5 (
    .clk          (clk),
    .enable       (record_enable),
    .write_enable (ram_write),
    .addr         (record_addr),
    .write_data   (ram_write_data[383:320]),
    .read_data    (read_data[383:320])
  );

  qfm_sram_1p_256x64 u_ram_6 (
    .clk          (clk),
    .enable       (record_enable),
    .write_enable (ram_write),
    .addr         (record_addr),
    .write_data   (ram_write_data[447:384]),
    .read_data    (read_data[447:384])
  );

  qfm_sram_1p_256x64 u_ram_7 (
    .clk          (clk),
    .enable       (record_enable),
    .write_enable (ram_write),
    .addr         (record_addr),
    .write_data   (ram_write_data[511:448]),
    .read_data    (read_data[511:448])
  );

  qfm_sram_1p_256x64 u_ram_8 (
    .clk          (clk),
    .enable       (record_enable),
    .write_enable (ram_write),
    .addr         (record_addr),
    .write_data   (ram_write_data[575:512]),
    .read_data    (read_data[575:512])
  );

  qfm_sram_1p_256x64 u_ram_9 (
    .clk          (clk),
    .enable       (record_enable),
    .write_enable (ram_write),
    .addr         (record_addr),
    .write_data   (ram_write_data[639:576]),
    .read_data    (read_data[639:576])
  );

  qfm_sram_1p_256x64 u_ram_10 (
    .clk          (clk),
    .enable       (record_enable),
    .write_enable (ram_write),
    .addr         (record_addr),
    .write_data   (ram_write_data[703:640]),
    .read_data    (read_data[703:640])
  );

  // status ram: a record read goes ahead of a status word write
  assign status_write_grant = status_write_request & ~read_grant;
  assign status_enable = read_grant | status_write_request;
  assign status_addr = read_grant ? read_addr : status_write_addr;

  qfm_sram_1p_256x64 u_ram_11 (
    .clk          (clk),
    .enable       (status_enable),
    .write_enable (status_write_grant),
    .addr         (status_addr),
    .write_data   ({{(64 - LANES){1'b0}}, status_write_data}),
    .read_data    (read_data[767:704])
  );

endmodule
