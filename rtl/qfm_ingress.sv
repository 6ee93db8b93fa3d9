module qfm_ingress
  import qfm_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  rast0_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [QUAD_WIDTH-1:0] rast0_quad,
  input  logic                  rast1_valid,
  input  logic [QUAD_WIDTH-1:0] rast1_quad,
  // verilator lint_on UNUSEDSIGNAL
  output logic                  rast_ready,

  output logic                  head_valid,
  output logic [QUAD_USED-1:0]  head_quad0,
  output logic [QUAD_USED-1:0]  head_quad1,
  output logic [1:0]            head_quad_valid,
  output logic                  next_valid,
  output logic [QUAD_USED-1:0]  next_quad0,
  output logic [QUAD_USED-1:0]  next_quad1,
  output logic [1:0]            next_quad_valid,
  input  logic                  row_take,

  output logic [1:0]            quads_accepted
);

  localparam int ROW_WIDTH = 2 * QUAD_USED + 2;
  localparam int UPPER_USED = QUAD_USED - 64;

  logic                 reset_q;
  logic                 port_gate_q;
  logic                 rast_ready_q;
  logic                 accept0;
  logic                 accept1;
  logic                 accept_row;
  logic                 port0_clk;
  logic                 port1_clk;
  logic [QUAD_USED-1:0] port0_quad_q;
  logic [QUAD_USED-1:0] port1_quad_q;
  logic [1:0]           port_valid_q;

  logic [7:0]           write_ptr_q;
  logic [7:0]           read_ptr_q;
  logic [7:0]           fifo_count_q;
  logic [1:0]           half_valid_q [0:127];
  logic [1:0]           read_half_valid;
  logic                 fifo_nonempty;
  logic                 read_issue;
  logic                 landing_q;
  logic [1:0]           landing_valid_q;
  logic [63:0]          read_data [0:3];
  logic [ROW_WIDTH-1:0] landing_row;

  logic                 head_valid_q;
  logic [ROW_WIDTH-1:0] head_row_q;
  logic [1:0]           queue_count_q;
  logic [ROW_WIDTH-1:0] queue_row_q [0:1];
  logic                 pop;
  logic                 land_second;
  logic [1:0]           queue_count_d;

  // local reset copy
  (* keep *) always_ff @(posedge clk) begin
    reset_q <= core_rst_n;
  end

  // port gate, falling with the local reset copy, one edge before the control flip-flops take reset
  (* keep *) always_ff @(posedge clk) begin
    port_gate_q <= core_rst_n;
  end

  // port registers
  assign rast_ready = rast_ready_q & port_gate_q;
  assign accept0 = rast0_valid & rast_ready;
  assign accept1 = rast1_valid & rast_ready;
  assign accept_row = accept0 | accept1;
  assign quads_accepted = {accept0 & accept1, accept0 ^ accept1};

  qfm_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (accept0),
    .test_enable (scan_en),
    .gated_clk   (port0_clk)
  );

  qfm_clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (accept1),
    .test_enable (scan_en),
    .gated_clk   (port1_clk)
  );

  always_ff @(posedge port0_clk) begin
    port0_quad_q <= rast0_quad[QUAD_USED-1:0];
  end

  always_ff @(posedge port1_clk) begin
    port1_quad_q <= rast1_quad[QUAD_USED-1:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      port_valid_q <= '0;
    end else begin
      port_valid_q <= {accept1, accept0};
    end
  end

  // credit flag over the port registers and the rams
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      fifo_count_q <= '0;
      rast_ready_q <= 1'b0;
    end else begin
      fifo_count_q <= fifo_count_q + {7'd0, accept_row} - {7'd0, read_issue};
      if (accept_row && !read_issue) begin
        rast_ready_q <= fifo_count_q < 8'd127;
      end else if (read_issue && !accept_row) begin
        rast_ready_q <= 1'b1;
      end else begin
        rast_ready_q <= fifo_count_q < 8'd128;
      end
    end
  end

  // row fifo write
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      write_ptr_q <= '0;
    end else if (port_valid_q != 2'b00) begin
      write_ptr_q <= write_ptr_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid_q != 2'b00) begin
      half_valid_q[write_ptr_q[6:0]] <= port_valid_q;
    end
  end

  // row fifo read
  // read only when the row has a place to land, since the ram output is not held
  assign fifo_nonempty = write_ptr_q != read_ptr_q;
  assign pop = (row_take | ~head_valid_q) & (queue_count_q != 2'd0);
  assign read_half_valid = half_valid_q[read_ptr_q[6:0]];

  always_comb begin
    case (queue_count_q)
      2'd0:    read_issue = fifo_nonempty;
      2'd1:    read_issue = fifo_nonempty & (pop | ~landing_q);
      default: read_issue = fifo_nonempty & pop & ~landing_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      read_ptr_q <= '0;
      landing_q <= 1'b0;
    end else begin
      if (read_issue) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      landing_q <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    landing_valid_q <= read_half_valid;
  end

  qfm_sram_2p_128x64 u_fifo_ram_0 (
    .clk          (clk),
    .write_enable (port_valid_q[0]),
    .write_addr   (write_ptr_q[6:0]),
    .write_data   (port0_quad_q[63:0]),
    .read_enable  (read_issue & read_half_valid[0]),
    .read_addr    (read_ptr_q[6:0]),
    .read_data    (read_data[0])
  );

  qfm_sram_2p_128x64 u_fifo_ram_1 (
    .clk          (clk),
    .write_enable (port_valid_q[0]),
    .write_addr   (write_ptr_q[6:0]),
    .write_data   ({{(128 - QUAD_USED){1'b0}}, port0_quad_q[QUAD_USED-1:64]}),
    .read_enable  (read_issue & read_half_valid[0]),
    .read_addr    (read_ptr_q[6:0]),
    .read_data    (read_data[1])
  );

  qfm_sram_2p_128x64 u_fifo_ram_2 (
    .clk          (clk),
    .write_enable (port_valid_q[1]),
    .write_addr   (write_ptr_q[6:0]),
    .write_data   (port1_quad_q[63:0]),
    .read_enable  (read_issue & read_half_valid[1]),
    .read_addr    (read_ptr_q[6:0]),
    .read_data    (read_data[2])
  );

  qfm_sram_2p_128x64 u_fifo_ram_3 (
    .clk          (clk),
    .write_enable (port_valid_q[1]),
    .write_addr   (write_ptr_q[6:0]),
    .write_data   ({{(128 - QUAD_USED){1'b0}}, port1_quad_q[QUAD_USED-1:64]}),
    .read_enable  (read_issue & read_half_valid[1]),
    .read_addr    (read_ptr_q[6:0]),
    .read_data    (read_data[3])
  );

  assign landing_row = {landing_valid_q,
                        read_data[3][UPPER_USED-1:0], read_data[2],
                        read_data[1][UPPER_USED-1:0], read_data[0]};

  // prefetch buffer
  // a row lands behind the head and is next for at least one cycle
  assign queue_count_d = queue_count_q - {1'b0, pop} + {1'b0, landing_q};
  assign land_second = landing_q & (queue_count_q - {1'b0, pop} == 2'd1);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      head_valid_q <= 1'b0;
      queue_count_q <= '0;
    end else begin
      head_valid_q <= pop | (head_valid_q & ~row_take);
      queue_count_q <= queue_count_d;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_row_q <= queue_row_q[0];
    end
    if (pop && queue_count_q == 2'd2) begin
      queue_row_q[0] <= queue_row_q[1];
    end else if (landing_q && (pop || queue_count_q == 2'd0)) begin
      queue_row_q[0] <= landing_row;
    end
    if (land_second) begin
      queue_row_q[1] <= landing_row;
    end
  end

  assign head_valid = head_valid_q;
  assign head_quad0 = head_row_q[QUAD_USED-1:0];
  assign head_quad1 = head_row_q[2*QUAD_USED-1:QUAD_USED];
  assign head_quad_valid = head_row_q[ROW_WIDTH-1:ROW_WIDTH-2] & {2{head_valid_q}};

  assign next_valid = queue_count_q != 2'd0;
  assign next_quad0 = queue_row_q[0][QUAD_USED-1:0];
  assign next_quad1 = queue_row_q[0][2*QUAD_USED-1:QUAD_USED];
  assign next_quad_valid = queue_row_q[0][ROW_WIDTH-1:ROW_WIDTH-2] & {2{next_valid}};

endmodule
