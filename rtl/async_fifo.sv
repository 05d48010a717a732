module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  input  logic                     wr_clk,
  input  logic                     wr_rst_n,
  input  logic                     wr_valid,
  output logic                     wr_ready,
  input  logic [WIDTH-1:0]         wr_data,
  output logic [$clog2(DEPTH):0]   wr_free,

  input  logic                     rd_clk,
  input  logic                     rd_rst_n,
  output logic                     rd_valid,
  input  logic                     rd_pop,
  output logic [WIDTH-1:0]         rd_data,

  input  logic                     scan_mode
);

  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = ADDR_WIDTH + 1;

  function automatic logic [POINTER_WIDTH-1:0] to_gray(input logic [POINTER_WIDTH-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] to_binary(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] binary;
    binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int b = POINTER_WIDTH - 2; b >= 0; b--) begin
      binary[b] = binary[b+1] ^ gray[b];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  logic                     wr_side_rst_n;
  logic                     rd_rst_n_at_wr;
  logic [POINTER_WIDTH-1:0] wr_binary;
  logic [POINTER_WIDTH-1:0] wr_gray;
  logic [POINTER_WIDTH-1:0] rd_gray_at_wr;
  logic [POINTER_WIDTH-1:0] rd_binary_at_wr;
  logic                     full;
  logic                     push;

  logic                     rd_side_rst_n;
  logic                     wr_rst_n_at_rd;
  logic [POINTER_WIDTH-1:0] rd_binary;
  logic [POINTER_WIDTH-1:0] rd_gray;
  logic [POINTER_WIDTH-1:0] wr_gray_at_rd;
  logic                     empty;
  logic                     pop;

  // reset both sides as a unit
  reset_sync u_rd_reset (
    .clk(wr_clk),
    .scan_mode(scan_mode),
    .rst_n_in(rd_rst_n),
    .rst_n_out(rd_rst_n_at_wr)
  );

  reset_sync u_wr_reset (
    .clk(rd_clk),
    .scan_mode(scan_mode),
    .rst_n_in(wr_rst_n),
    .rst_n_out(wr_rst_n_at_rd)
  );

  assign wr_side_rst_n = wr_rst_n & rd_rst_n_at_wr;
  assign rd_side_rst_n = rd_rst_n & wr_rst_n_at_rd;

  // pointer synchronizers
  sync_2ff #(
    .WIDTH(POINTER_WIDTH)
  ) u_rd_gray_sync (
    .clk(wr_clk),
    .clear(~wr_side_rst_n),
    .d(rd_gray),
    .q(rd_gray_at_wr)
  );

  sync_2ff #(
    .WIDTH(POINTER_WIDTH)
  ) u_wr_gray_sync (
    .clk(rd_clk),
    .clear(~rd_side_rst_n),
    .d(wr_gray),
    .q(wr_gray_at_rd)
  );

  // write side
  assign full = wr_gray == {~rd_gray_at_wr[POINTER_WIDTH-1:POINTER_WIDTH-2], rd_gray_at_wr[POINTER_WIDTH-3:0]};
  assign wr_ready = wr_side_rst_n & ~full;
  assign push = wr_valid & wr_ready;

  always_ff @(posedge wr_clk) begin
    if (!wr_side_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_binary <= wr_binary + 1'b1;
      wr_gray <= to_gray(wr_binary + 1'b1);
    end
  end

  always_ff @(posedge wr_clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && wr_binary[ADDR_WIDTH-1:0] == ADDR_WIDTH'(e)) begin
        memory[e] <= wr_data;
      end
    end
  end

  assign rd_binary_at_wr = to_binary(rd_gray_at_wr);
  assign wr_free = wr_side_rst_n ? POINTER_WIDTH'(DEPTH) - (wr_binary - rd_binary_at_wr) : '0;

  // read side
  assign empty = rd_gray == wr_gray_at_rd;
  assign rd_valid = rd_side_rst_n & ~empty;
  assign pop = rd_pop & rd_valid;
  assign rd_data = memory[rd_binary[ADDR_WIDTH-1:0]];

  always_ff @(posedge rd_clk) begin
    if (!rd_side_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_binary <= rd_binary + 1'b1;
      rd_gray <= to_gray(rd_binary + 1'b1);
    end
  end

endmodule
