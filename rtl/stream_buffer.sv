module stream_buffer
  import noc_pkg::*;
#(
  parameter int FIFO_DEPTH = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          egress_valid,
  input  logic [WORD_WIDTH-1:0]         egress_data,
  output logic                          egress_credit,

  input  logic [$clog2(FIFO_DEPTH):0]   fifo_free,
  output logic                          fifo_valid,
  output logic [WORD_WIDTH-1:0]         fifo_data,

  input  logic                          overflow_clear,
  output logic [COUNT_WIDTH-1:0]        level,
  output logic                          overflow,
  output logic [COUNT_WIDTH-1:0]        pending
);

  localparam int ADDRESS_WIDTH = 9;
  localparam int FREE_WIDTH = $clog2(FIFO_DEPTH) + 1;

  logic                          arrival_valid;
  logic [WORD_WIDTH-1:0]         arrival_data;
  logic                          full;
  logic                          write_enable;
  logic                          drop;
  logic [ADDRESS_WIDTH-1:0]      write_pointer;

  logic [FREE_WIDTH-1:0]         reads_in_flight;
  logic                          read_enable;
  logic [ADDRESS_WIDTH-1:0]      read_pointer;
  logic                          read_issued;
  logic [WORD_WIDTH-1:0]         sram_data;
  logic                          read_gate_enable;
  logic                          read_clk;

  logic                          pending_credit;

  // arrival register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= egress_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_data <= egress_data;
  end

  // write side
  assign full = level[ADDRESS_WIDTH];
  assign write_enable = arrival_valid & ~full;
  assign drop = arrival_valid & full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // read decision
  assign reads_in_flight = FREE_WIDTH'(read_issued) + FREE_WIDTH'(fifo_valid);
  assign read_enable = (level != '0) & (fifo_free > reads_in_flight);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  // words held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
    end else if (write_enable && !read_enable) begin
      level <= level + 1'b1;
    end else if (read_enable && !write_enable) begin
      level <= level - 1'b1;
    end
  end

  sram_512x32 u_sram (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_pointer),
    .write_data(arrival_data),
    .read_enable(read_enable),
    .read_address(read_pointer),
    .read_data(sram_data)
  );

  // read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      fifo_valid <= 1'b0;
    end else begin
      read_issued <= read_enable;
      fifo_valid <= read_issued;
    end
  end

  assign read_gate_enable = read_issued | ~rst_n;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_gate_enable),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  // read data settles after the falling edge, so no logic may stand before this register
  always_ff @(posedge read_clk) begin
    fifo_data <= sram_data;
  end

  // credit return
  assign pending_credit = pending != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_credit <= 1'b0;
    end else begin
      egress_credit <= read_enable | drop | pending_credit;
    end
  end

  // a drop and a read in one cycle queue the second credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (read_enable && drop) begin
      pending <= pending + 1'b1;
    end else if (!read_enable && !drop && pending_credit) begin
      pending <= pending - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= drop | (overflow & ~overflow_clear);
    end
  end

endmodule
