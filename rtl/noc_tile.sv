module noc_tile
  import noc_pkg::*;
(
  input  logic                        net_clk,
  input  logic                        net_rst_n,

  input  logic [LANES-1:0]            outer_y_rx_valid,
  input  logic [WORD_WIDTH*LANES-1:0] outer_y_rx_data,
  output logic [LANES-1:0]            outer_y_rx_credit,
  output logic [LANES-1:0]            outer_y_tx_valid,
  output logic [WORD_WIDTH*LANES-1:0] outer_y_tx_data,
  input  logic [LANES-1:0]            outer_y_tx_credit,

  input  logic [LANES-1:0]            outer_x_rx_valid,
  input  logic [WORD_WIDTH*LANES-1:0] outer_x_rx_data,
  output logic [LANES-1:0]            outer_x_rx_credit,
  output logic [LANES-1:0]            outer_x_tx_valid,
  output logic [WORD_WIDTH*LANES-1:0] outer_x_tx_data,
  input  logic [LANES-1:0]            outer_x_tx_credit,

  input  logic [LANES-1:0]            inner_x_rx_valid,
  input  logic [WORD_WIDTH*LANES-1:0] inner_x_rx_data,
  output logic [LANES-1:0]            inner_x_rx_credit,
  output logic [LANES-1:0]            inner_x_tx_valid,
  output logic [WORD_WIDTH*LANES-1:0] inner_x_tx_data,
  input  logic [LANES-1:0]            inner_x_tx_credit,

  input  logic [LANES-1:0]            inner_y_rx_valid,
  input  logic [WORD_WIDTH*LANES-1:0] inner_y_rx_data,
  output logic [LANES-1:0]            inner_y_rx_credit,
  output logic [LANES-1:0]            inner_y_tx_valid,
  output logic [WORD_WIDTH*LANES-1:0] inner_y_tx_data,
  input  logic [LANES-1:0]            inner_y_tx_credit,

  input  logic                        ingress_clk,
  input  logic                        ingress_rst_n,
  input  logic [1:0]                  ingress_valid,
  output logic [1:0]                  ingress_ready,
  input  logic [63:0]                 ingress_data,

  output logic [1:0]                  egress_valid,
  output logic [63:0]                 egress_data,
  input  logic [1:0]                  egress_credit,

  input  logic                        cfg_valid,
  input  logic                        cfg_write,
  input  logic [7:0]                  cfg_addr,
  input  logic [15:0]                 cfg_wdata,
  output logic [15:0]                 cfg_rdata,

  input  logic                        scan_en,
  input  logic                        scan_mode,
  // the chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]                  scan_out
);

  logic                                       net_reset_n;
  logic                                       ingress_reset_n;

  logic [PORTS-1:0]                           rx_valid;
  logic [PORTS-1:0][WORD_WIDTH-1:0]           rx_data;
  logic [PORTS-1:0]                           rx_credit;
  logic [PORTS-1:0]                           tx_valid;
  logic [PORTS-1:0][WORD_WIDTH-1:0]           tx_data;
  logic [PORTS-1:0]                           tx_credit;

  logic [PORTS-1:0]                           select_enable;
  logic [PORTS-1:0][SELECT_WIDTH-1:0]         select_index;
  logic [PORTS-1:0]                           selected;
  logic [PORTS-1:0][COUNT_WIDTH-1:0]          inflight;
  logic [PORTS-1:0]                           forwarding;
  logic                                       orphan_event;
  logic                                       stray_event;

  logic [INGRESS_LANES-1:0]                   ingress_word;
  logic [INGRESS_LANES-1:0]                   word_valid;
  logic [INGRESS_LANES-1:0][WORD_WIDTH-1:0]   word_data;
  logic [INGRESS_LANES-1:0]                   fifo_holds;
  logic [INGRESS_LANES-1:0][COUNT_WIDTH-1:0]  credit_count;
  logic [INGRESS_LANES-1:0][COUNT_WIDTH-1:0]  preload;
  logic [INGRESS_LANES-1:0]                   preload_load;

  // reset inputs registered at the pins
  always_ff @(posedge net_clk) begin
    net_reset_n <= net_rst_n;
  end

  always_ff @(posedge ingress_clk) begin
    ingress_reset_n <= ingress_rst_n;
  end

  // crossbar lanes in index order
  assign rx_valid = {word_valid, inner_y_rx_valid, inner_x_rx_valid, outer_x_rx_valid, outer_y_rx_valid};
  assign rx_data = {word_data, inner_y_rx_data, inner_x_rx_data, outer_x_rx_data, outer_y_rx_data};
  assign tx_credit = {egress_credit, inner_y_tx_credit, inner_x_tx_credit, outer_x_tx_credit, outer_y_tx_credit};

  assign outer_y_rx_credit = rx_credit[OUTER_Y_BASE +: LANES];
  assign outer_x_rx_credit = rx_credit[OUTER_X_BASE +: LANES];
  assign inner_x_rx_credit = rx_credit[INNER_X_BASE +: LANES];
  assign inner_y_rx_credit = rx_credit[INNER_Y_BASE +: LANES];

  assign outer_y_tx_valid = tx_valid[OUTER_Y_BASE +: LANES];
  assign outer_x_tx_valid = tx_valid[OUTER_X_BASE +: LANES];
  assign inner_x_tx_valid = tx_valid[INNER_X_BASE +: LANES];
  assign inner_y_tx_valid = tx_valid[INNER_Y_BASE +: LANES];
  assign egress_valid = tx_valid[INGRESS_BASE +: INGRESS_LANES];

  assign outer_y_tx_data = tx_data[OUTER_Y_BASE +: LANES];
  assign outer_x_tx_data = tx_data[OUTER_X_BASE +: LANES];
  assign inner_x_tx_data = tx_data[INNER_X_BASE +: LANES];
  assign inner_y_tx_data = tx_data[INNER_Y_BASE +: LANES];
  assign egress_data = tx_data[INGRESS_BASE +: INGRESS_LANES];

  tile_crossbar u_crossbar (
    .clk(net_clk),
    .rst_n(net_reset_n),
    .scan_en(scan_en),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_credit(rx_credit),
    .tx_valid(tx_valid),
    .tx_data(tx_data),
    .tx_credit(tx_credit),
    .select_enable(select_enable),
    .select_index(select_index),
    .selected(selected),
    .inflight(inflight),
    .forwarding(forwarding),
    .ingress_word(ingress_word),
    .orphan_event(orphan_event),
    .stray_event(stray_event)
  );

  for (genvar k = 0; k < INGRESS_LANES; k++) begin : g_ingress
    tile_ingress u_ingress (
      .net_clk(net_clk),
      .net_rst_n(net_reset_n),
      .ingress_clk(ingress_clk),
      .ingress_rst_n(ingress_reset_n),
      .scan_mode(scan_mode),
      .ingress_valid(ingress_valid[k]),
      .ingress_ready(ingress_ready[k]),
      .ingress_data(ingress_data[WORD_WIDTH*k +: WORD_WIDTH]),
      .selected(selected[INGRESS_BASE + k]),
      .credit_return(rx_credit[INGRESS_BASE + k]),
      .preload_load(preload_load[k]),
      .preload(preload[k]),
      .word_valid(word_valid[k]),
      .word_data(word_data[k]),
      .credit_count(credit_count[k]),
      .fifo_holds(fifo_holds[k])
    );
  end

  tile_registers u_registers (
    .clk(net_clk),
    .rst_n(net_reset_n),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .inflight(inflight),
    .forwarding(forwarding),
    .credit_count(credit_count),
    .ingress_holds(fifo_holds | ingress_word),
    .orphan_event(orphan_event),
    .stray_event(stray_event),
    .select_enable(select_enable),
    .select_index(select_index),
    .selected(selected),
    .preload(preload),
    .preload_load(preload_load)
  );

  assign scan_out = '0;

endmodule
