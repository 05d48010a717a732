module tile_ingress
  import noc_pkg::*;
(
  input  logic                   net_clk,
  input  logic                   net_rst_n,
  input  logic                   ingress_clk,
  input  logic                   ingress_rst_n,
  input  logic                   scan_mode,

  input  logic                   ingress_valid,
  output logic                   ingress_ready,
  input  logic [WORD_WIDTH-1:0]  ingress_data,

  input  logic                   selected,
  input  logic                   credit_return,
  input  logic                   preload_load,
  input  logic [COUNT_WIDTH-1:0] preload,

  output logic                   word_valid,
  output logic [WORD_WIDTH-1:0]  word_data,
  output logic [COUNT_WIDTH-1:0] credit_count,
  output logic                   fifo_holds
);

  // the free count is for writers that look ahead, this lane only needs ready
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(
    .WIDTH(WORD_WIDTH),
    .DEPTH(INGRESS_DEPTH)
  ) u_fifo (
    .wr_clk(ingress_clk),
    .wr_rst_n(ingress_rst_n),
    .wr_valid(ingress_valid),
    .wr_ready(ingress_ready),
    .wr_data(ingress_data),
    .wr_free(),
    .rd_clk(net_clk),
    .rd_rst_n(net_rst_n),
    .rd_valid(fifo_holds),
    .rd_pop(word_valid),
    .rd_data(word_data),
    .scan_mode(scan_mode)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign word_valid = fifo_holds && credit_count != '0 && selected;

  always_ff @(posedge net_clk) begin
    if (!net_rst_n) begin
      credit_count <= '0;
    end else if (preload_load) begin
      credit_count <= preload;
    end else begin
      credit_count <= credit_count - COUNT_WIDTH'(word_valid) + COUNT_WIDTH'(credit_return);
    end
  end

endmodule
