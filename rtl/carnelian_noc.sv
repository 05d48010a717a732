module carnelian_noc
  import noc_pkg::*;
(
  input  logic                        net_clk,
  input  logic                        net_rst_n,

  input  logic [LANES-1:0]            agent_nw_n_rx_valid,
  input  logic [WORD_WIDTH*LANES-1:0] agent_nw_n_rx_data,
  output logic [LANES-1:0]            agent_nw_n_rx_credit,
  output logic [LANES-1:0]            agent_nw_n_tx_valid,
  output logic [WORD_WIDTH*LANES-1:0] agent_nw_n_tx_data,
  input  logic [LANES-1:0]            agent_nw_n_tx_credit,

  input  logic [LANES-1:0]            agent_nw_w_rx_valid,
  input  logic [WORD_WIDTH*LANES-1:0] agent_nw_w_rx_data,
  output logic [LANES-1:0]            agent_nw_w_rx_credit,
  output logic [LANES-1:0]            agent_nw_w_tx_valid,
  output logic [WORD_WIDTH*LANES-1:0] agent_nw_w_tx_data,
  input  logic [LANES-1:0]            agent_nw_w_tx_credit,

  input  logic [LANES-1:0]            agent_ne_n_rx_valid,
  input  logic [WORD_WIDTH*LANES-1:0] agent_ne_n_rx_data,
  output logic [LANES-1:0]            agent_ne_n_rx_credit,
  output logic [LANES-1:0]            agent_ne_n_tx_valid,
  output logic [WORD_WIDTH*LANES-1:0] agent_ne_n_tx_data,
  input  logic [LANES-1:0]            agent_ne_n_tx_credit,

  input  logic [LANES-1:0]            agent_ne_e_rx_valid,
  input  logic [WORD_WIDTH*LANES-1:0] agent_ne_e_rx_data,
  output logic [LANES-1:0]            agent_ne_e_rx_credit,
  output logic [LANES-1:0]            agent_ne_e_tx_valid,
  output logic [WORD_WIDTH*LANES-1:0] agent_ne_e_tx_data,
  input  logic [LANES-1:0]            agent_ne_e_tx_credit,

  input  logic [LANES-1:0]            agent_se_s_rx_valid,
  input  logic [WORD_WIDTH*LANES-1:0] agent_se_s_rx_data,
  output logic [LANES-1:0]            agent_se_s_rx_credit,
  output logic [LANES-1:0]            agent_se_s_tx_valid,
  output logic [WORD_WIDTH*LANES-1:0] agent_se_s_tx_data,
  input  logic [LANES-1:0]            agent_se_s_tx_credit,

  input  logic [LANES-1:0]            agent_se_e_rx_valid,
  input  logic [WORD_WIDTH*LANES-1:0] agent_se_e_rx_data,
  output logic [LANES-1:0]            agent_se_e_rx_credit,
  output logic [LANES-1:0]            agent_se_e_tx_valid,
  output logic [WORD_WIDTH*LANES-1:0] agent_se_e_tx_data,
  input  logic [LANES-1:0]            agent_se_e_tx_credit,

  input  logic [LANES-1:0]            agent_sw_s_rx_valid,
  input  logic [WORD_WIDTH*LANES-1:0] agent_sw_s_rx_data,
  output logic [LANES-1:0]            agent_sw_s_rx_credit,
  output logic [LANES-1:0]            agent_sw_s_tx_valid,
  output logic [WORD_WIDTH*LANES-1:0] agent_sw_s_tx_data,
  input  logic [LANES-1:0]            agent_sw_s_tx_credit,

  input  logic [LANES-1:0]            agent_sw_w_rx_valid,
  input  logic [WORD_WIDTH*LANES-1:0] agent_sw_w_rx_data,
  output logic [LANES-1:0]            agent_sw_w_rx_credit,
  output logic [LANES-1:0]            agent_sw_w_tx_valid,
  output logic [WORD_WIDTH*LANES-1:0] agent_sw_w_tx_data,
  input  logic [LANES-1:0]            agent_sw_w_tx_credit,

  input  logic                        cluster_nw_clk,
  input  logic                        cluster_nw_rst_n,
  input  logic [1:0]                  cluster_nw_in_valid,
  output logic [1:0]                  cluster_nw_in_ready,
  input  logic [63:0]                 cluster_nw_in_data,
  output logic [1:0]                  cluster_nw_out_valid,
  input  logic [1:0]                  cluster_nw_out_ready,
  output logic [63:0]                 cluster_nw_out_data,

  input  logic                        cluster_ne_clk,
  input  logic                        cluster_ne_rst_n,
  input  logic [1:0]                  cluster_ne_in_valid,
  output logic [1:0]                  cluster_ne_in_ready,
  input  logic [63:0]                 cluster_ne_in_data,
  output logic [1:0]                  cluster_ne_out_valid,
  input  logic [1:0]                  cluster_ne_out_ready,
  output logic [63:0]                 cluster_ne_out_data,

  input  logic                        cluster_se_clk,
  input  logic                        cluster_se_rst_n,
  input  logic [1:0]                  cluster_se_in_valid,
  output logic [1:0]                  cluster_se_in_ready,
  input  logic [63:0]                 cluster_se_in_data,
  output logic [1:0]                  cluster_se_out_valid,
  input  logic [1:0]                  cluster_se_out_ready,
  output logic [63:0]                 cluster_se_out_data,

  input  logic                        cluster_sw_clk,
  input  logic                        cluster_sw_rst_n,
  input  logic [1:0]                  cluster_sw_in_valid,
  output logic [1:0]                  cluster_sw_in_ready,
  input  logic [63:0]                 cluster_sw_in_data,
  output logic [1:0]                  cluster_sw_out_valid,
  input  logic [1:0]                  cluster_sw_out_ready,
  output logic [63:0]                 cluster_sw_out_data,

  input  logic                        cfg_clk,
  input  logic                        cfg_rst_n,
  input  logic                        cfg_req,
  input  logic                        cfg_write,
  input  logic [15:0]                 cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_ack,
  output logic [31:0]                 cfg_rdata,

  input  logic                        scan_en,
  input  logic                        scan_mode,
  // chain 8 is stitched at layout, so scan_in[8] has no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]                  scan_out
);

  localparam int EGRESS_DEPTH = 16;

  logic                                   net_reset_synced;
  logic [3:0]                             tile_net_rst_n;
  logic [3:0]                             block_net_rst_n;
  logic [3:0]                             cluster_clk;
  logic [3:0]                             cluster_rst_n;
  logic [3:0]                             cluster_reset_synced;
  logic [3:0]                             tile_cluster_rst_n;
  logic [3:0]                             block_cluster_rst_n;
  logic                                   cfg_reset_synced;

  logic [3:0][LANES-1:0]                  inner_x_valid;
  logic [3:0][WORD_WIDTH*LANES-1:0]       inner_x_data;
  logic [3:0][LANES-1:0]                  inner_x_credit;
  logic [3:0][LANES-1:0]                  inner_y_valid;
  logic [3:0][WORD_WIDTH*LANES-1:0]       inner_y_data;
  logic [3:0][LANES-1:0]                  inner_y_credit;

  logic [3:0][1:0]                        egress_valid;
  logic [3:0][1:0][WORD_WIDTH-1:0]        egress_data;
  logic [3:0][1:0]                        egress_credit;
  logic [3:0][1:0]                        cluster_out_valid;
  logic [3:0][1:0]                        cluster_out_ready;
  logic [3:0][1:0][WORD_WIDTH-1:0]        cluster_out_data;

  logic [7:0][$clog2(EGRESS_DEPTH):0]     fifo_free;
  logic [7:0]                             fifo_valid;
  logic [7:0][WORD_WIDTH-1:0]             fifo_data;
  logic [7:0][COUNT_WIDTH-1:0]            buffer_level;
  logic [7:0]                             buffer_overflow;
  logic [7:0][COUNT_WIDTH-1:0]            buffer_pending;
  logic [7:0]                             overflow_clear;

  logic                                   request_toggle;
  logic                                   request_write;
  logic [15:0]                            request_address;
  logic [15:0]                            request_data;
  logic                                   acknowledge_toggle;
  logic [15:0]                            response_data;
  logic [3:0]                             tile_cfg_valid;
  logic                                   tile_cfg_write;
  logic [7:0]                             tile_cfg_addr;
  logic [15:0]                            tile_cfg_wdata;
  logic [3:0][15:0]                       tile_cfg_rdata;

  logic [3:0][4:0]                        tile_scan_in;
  logic [3:0][4:0]                        tile_scan_out;

  // cluster ports by tile
  assign cluster_clk = {cluster_sw_clk, cluster_se_clk, cluster_ne_clk, cluster_nw_clk};
  assign cluster_rst_n = {cluster_sw_rst_n, cluster_se_rst_n, cluster_ne_rst_n, cluster_nw_rst_n};
  assign cluster_out_ready = {cluster_sw_out_ready, cluster_se_out_ready, cluster_ne_out_ready, cluster_nw_out_ready};
  assign cluster_nw_out_valid = cluster_out_valid[0];
  assign cluster_ne_out_valid = cluster_out_valid[1];
  assign cluster_se_out_valid = cluster_out_valid[2];
  assign cluster_sw_out_valid = cluster_out_valid[3];
  assign cluster_nw_out_data = cluster_out_data[0];
  assign cluster_ne_out_data = cluster_out_data[1];
  assign cluster_se_out_data = cluster_out_data[2];
  assign cluster_sw_out_data = cluster_out_data[3];

  // network reset
  // The block's own copy is one register behind each distribution register, as the tile's pin
  // register is, so that the whole domain leaves reset in one cycle.
  reset_sync u_net_reset_sync (
    .clk(net_clk),
    .scan_mode(scan_mode),
    .rst_n_in(net_rst_n),
    .rst_n_out(net_reset_synced)
  );

  always_ff @(posedge net_clk) begin
    tile_net_rst_n <= {4{net_reset_synced}};
    block_net_rst_n <= tile_net_rst_n;
  end

  // cluster resets
  for (genvar p = 0; p < 4; p++) begin : g_cluster_reset
    reset_sync u_cluster_reset_sync (
      .clk(cluster_clk[p]),
      .scan_mode(scan_mode),
      .rst_n_in(cluster_rst_n[p]),
      .rst_n_out(cluster_reset_synced[p])
    );

    always_ff @(posedge cluster_clk[p]) begin
      tile_cluster_rst_n[p] <= cluster_reset_synced[p];
      block_cluster_rst_n[p] <= tile_cluster_rst_n[p];
    end
  end

  // configuration reset
  reset_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .scan_mode(scan_mode),
    .rst_n_in(cfg_rst_n),
    .rst_n_out(cfg_reset_synced)
  );

  // stream buffers and egress fifos
  for (genvar b = 0; b < 8; b++) begin : g_buffer
    stream_buffer #(
      .FIFO_DEPTH(EGRESS_DEPTH)
    ) u_buffer (
      .clk(net_clk),
      .rst_n(block_net_rst_n[b/2]),
      .scan_en(scan_en),
      .egress_valid(egress_valid[b/2][b%2]),
      .egress_data(egress_data[b/2][b%2]),
      .egress_credit(egress_credit[b/2][b%2]),
      .fifo_free(fifo_free[b]),
      .fifo_valid(fifo_valid[b]),
      .fifo_data(fifo_data[b]),
      .overflow_clear(overflow_clear[b]),
      .level(buffer_level[b]),
      .overflow(buffer_overflow[b]),
      .pending(buffer_pending[b])
    );

    // reads are paced by wr_free, so wr_ready is left open
    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(
      .WIDTH(WORD_WIDTH),
      .DEPTH(EGRESS_DEPTH)
    ) u_fifo (
      .wr_clk(net_clk),
      .wr_rst_n(block_net_rst_n[b/2]),
      .wr_valid(fifo_valid[b]),
      .wr_ready(),
      .wr_data(fifo_data[b]),
      .wr_free(fifo_free[b]),
      .rd_clk(cluster_clk[b/2]),
      .rd_rst_n(block_cluster_rst_n[b/2]),
      .rd_valid(cluster_out_valid[b/2][b%2]),
      .rd_pop(cluster_out_ready[b/2][b%2]),
      .rd_data(cluster_out_data[b/2][b%2]),
      .scan_mode(scan_mode)
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // configuration port
  cfg_port u_cfg_port (
    .clk(cfg_clk),
    .rst_n(cfg_reset_synced),
    .scan_mode(scan_mode),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .network_rst_n(block_net_rst_n[3]),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .response_data(response_data)
  );

  cfg_decoder u_cfg_decoder (
    .clk(net_clk),
    .rst_n(block_net_rst_n[3]),
    .scan_mode(scan_mode),
    .port_rst_n(cfg_reset_synced),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .response_data(response_data),
    .tile_valid(tile_cfg_valid),
    .tile_write(tile_cfg_write),
    .tile_address(tile_cfg_addr),
    .tile_data(tile_cfg_wdata),
    .tile_rdata(tile_cfg_rdata),
    .buffer_level(buffer_level),
    .buffer_overflow(buffer_overflow),
    .buffer_pending(buffer_pending),
    .overflow_clear(overflow_clear)
  );

  // scan chains, nw to sw on chains 0 to 3
  assign tile_scan_in[0] = {scan_in[4], scan_in[3:0]};
  assign tile_scan_in[1] = {scan_in[5], tile_scan_out[0][3:0]};
  assign tile_scan_in[2] = {scan_in[6], tile_scan_out[1][3:0]};
  assign tile_scan_in[3] = {scan_in[7], tile_scan_out[2][3:0]};
  assign scan_out = {1'b0, tile_scan_out[3][4], tile_scan_out[2][4], tile_scan_out[1][4], tile_scan_out[0][4], tile_scan_out[3][3:0]};

  // tiles
  noc_tile u_tile_nw (
    .net_clk(net_clk),
    .net_rst_n(tile_net_rst_n[0]),
    .outer_y_rx_valid(agent_nw_n_rx_valid),
    .outer_y_rx_data(agent_nw_n_rx_data),
    .outer_y_rx_credit(agent_nw_n_rx_credit),
    .outer_y_tx_valid(agent_nw_n_tx_valid),
    .outer_y_tx_data(agent_nw_n_tx_data),
    .outer_y_tx_credit(agent_nw_n_tx_credit),
    .outer_x_rx_valid(agent_nw_w_rx_valid),
    .outer_x_rx_data(agent_nw_w_rx_data),
    .outer_x_rx_credit(agent_nw_w_rx_credit),
    .outer_x_tx_valid(agent_nw_w_tx_valid),
    .outer_x_tx_data(agent_nw_w_tx_data),
    .outer_x_tx_credit(agent_nw_w_tx_credit),
    .inner_x_rx_valid(inner_x_valid[1]),
    .inner_x_rx_data(inner_x_data[1]),
    .inner_x_rx_credit(inner_x_credit[0]),
    .inner_x_tx_valid(inner_x_valid[0]),
    .inner_x_tx_data(inner_x_data[0]),
    .inner_x_tx_credit(inner_x_credit[1]),
    .inner_y_rx_valid(inner_y_valid[3]),
    .inner_y_rx_data(inner_y_data[3]),
    .inner_y_rx_credit(inner_y_credit[0]),
    .inner_y_tx_valid(inner_y_valid[0]),
    .inner_y_tx_data(inner_y_data[0]),
    .inner_y_tx_credit(inner_y_credit[3]),
    .ingress_clk(cluster_nw_clk),
    .ingress_rst_n(tile_cluster_rst_n[0]),
    .ingress_valid(cluster_nw_in_valid),
    .ingress_ready(cluster_nw_in_ready),
    .ingress_data(cluster_nw_in_data),
    .egress_valid(egress_valid[0]),
    .egress_data(egress_data[0]),
    .egress_credit(egress_credit[0]),
    .cfg_valid(tile_cfg_valid[0]),
    .cfg_write(tile_cfg_write),
    .cfg_addr(tile_cfg_addr),
    .cfg_wdata(tile_cfg_wdata),
    .cfg_rdata(tile_cfg_rdata[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(tile_scan_in[0]),
    .scan_out(tile_scan_out[0])
  );

  noc_tile u_tile_ne (
    .net_clk(net_clk),
    .net_rst_n(tile_net_rst_n[1]),
    .outer_y_rx_valid(agent_ne_n_rx_valid),
    .outer_y_rx_data(agent_ne_n_rx_data),
    .outer_y_rx_credit(agent_ne_n_rx_credit),
    .outer_y_tx_valid(agent_ne_n_tx_valid),
    .outer_y_tx_data(agent_ne_n_tx_data),
    .outer_y_tx_credit(agent_ne_n_tx_credit),
    .outer_x_rx_valid(agent_ne_e_rx_valid),
    .outer_x_rx_data(agent_ne_e_rx_data),
    .outer_x_rx_credit(agent_ne_e_rx_credit),
    .outer_x_tx_valid(agent_ne_e_tx_valid),
    .outer_x_tx_data(agent_ne_e_tx_data),
    .outer_x_tx_credit(agent_ne_e_tx_credit),
    .inner_x_rx_valid(inner_x_valid[0]),
    .inner_x_rx_data(inner_x_data[0]),
    .inner_x_rx_credit(inner_x_credit[1]),
    .inner_x_tx_valid(inner_x_valid[1]),
    .inner_x_tx_data(inner_x_data[1]),
    .inner_x_tx_credit(inner_x_credit[0]),
    .inner_y_rx_valid(inner_y_valid[2]),
    .inner_y_rx_data(inner_y_data[2]),
    .inner_y_rx_credit(inner_y_credit[1]),
    .inner_y_tx_valid(inner_y_valid[1]),
    .inner_y_tx_data(inner_y_data[1]),
    .inner_y_tx_credit(inner_y_credit[2]),
    .ingress_clk(cluster_ne_clk),
    .ingress_rst_n(tile_cluster_rst_n[1]),
    .ingress_valid(cluster_ne_in_valid),
    .ingress_ready(cluster_ne_in_ready),
    .ingress_data(cluster_ne_in_data),
    .egress_valid(egress_valid[1]),
    .egress_data(egress_data[1]),
    .egress_credit(egress_credit[1]),
    .cfg_valid(tile_cfg_valid[1]),
    .cfg_write(tile_cfg_write),
    .cfg_addr(tile_cfg_addr),
    .cfg_wdata(tile_cfg_wdata),
    .cfg_rdata(tile_cfg_rdata[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(tile_scan_in[1]),
    .scan_out(tile_scan_out[1])
  );

  noc_tile u_tile_se (
    .net_clk(net_clk),
    .net_rst_n(tile_net_rst_n[2]),
    .outer_y_rx_valid(agent_se_s_rx_valid),
    .outer_y_rx_data(agent_se_s_rx_data),
    .outer_y_rx_credit(agent_se_s_rx_credit),
    .outer_y_tx_valid(agent_se_s_tx_valid),
    .outer_y_tx_data(agent_se_s_tx_data),
    .outer_y_tx_credit(agent_se_s_tx_credit),
    .outer_x_rx_valid(agent_se_e_rx_valid),
    .outer_x_rx_data(agent_se_e_rx_data),
    .outer_x_rx_credit(agent_se_e_rx_credit),
    .outer_x_tx_valid(agent_se_e_tx_valid),
    .outer_x_tx_data(agent_se_e_tx_data),
    .outer_x_tx_credit(agent_se_e_tx_credit),
    .inner_x_rx_valid(inner_x_valid[3]),
    .inner_x_rx_data(inner_x_data[3]),
    .inner_x_rx_credit(inner_x_credit[2]),
    .inner_x_tx_valid(inner_x_valid[2]),
    .inner_x_tx_data(inner_x_data[2]),
    .inner_x_tx_credit(inner_x_credit[3]),
    .inner_y_rx_valid(inner_y_valid[1]),
    .inner_y_rx_data(inner_y_data[1]),
    .inner_y_rx_credit(inner_y_credit[2]),
    .inner_y_tx_valid(inner_y_valid[2]),
    .inner_y_tx_data(inner_y_data[2]),
    .inner_y_tx_credit(inner_y_credit[1]),
    .ingress_clk(cluster_se_clk),
    .ingress_rst_n(tile_cluster_rst_n[2]),
    .ingress_valid(cluster_se_in_valid),
    .ingress_ready(cluster_se_in_ready),
    .ingress_data(cluster_se_in_data),
    .egress_valid(egress_valid[2]),
    .egress_data(egress_data[2]),
    .egress_credit(egress_credit[2]),
    .cfg_valid(tile_cfg_valid[2]),
    .cfg_write(tile_cfg_write),
    .cfg_addr(tile_cfg_addr),
    .cfg_wdata(tile_cfg_wdata),
    .cfg_rdata(tile_cfg_rdata[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(tile_scan_in[2]),
    .scan_out(tile_scan_out[2])
  );

  noc_tile u_tile_sw (
    .net_clk(net_clk),
    .net_rst_n(tile_net_rst_n[3]),
    .outer_y_rx_valid(agent_sw_s_rx_valid),
    .outer_y_rx_data(agent_sw_s_rx_data),
    .outer_y_rx_credit(agent_sw_s_rx_credit),
    .outer_y_tx_valid(agent_sw_s_tx_valid),
    .outer_y_tx_data(agent_sw_s_tx_data),
    .outer_y_tx_credit(agent_sw_s_tx_credit),
    .outer_x_rx_valid(agent_sw_w_rx_valid),
    .outer_x_rx_data(agent_sw_w_rx_data),
    .outer_x_rx_credit(agent_sw_w_rx_credit),
    .outer_x_tx_valid(agent_sw_w_tx_valid),
    .outer_x_tx_data(agent_sw_w_tx_data),
    .outer_x_tx_credit(agent_sw_w_tx_credit),
    .inner_x_rx_valid(inner_x_valid[2]),
    .inner_x_rx_data(inner_x_data[2]),
    .inner_x_rx_credit(inner_x_credit[3]),
    .inner_x_tx_valid(inner_x_valid[3]),
    .inner_x_tx_data(inner_x_data[3]),
    .inner_x_tx_credit(inner_x_credit[2]),
    .inner_y_rx_valid(inner_y_valid[0]),
    .inner_y_rx_data(inner_y_data[0]),
    .inner_y_rx_credit(inner_y_credit[3]),
    .inner_y_tx_valid(inner_y_valid[3]),
    .inner_y_tx_data(inner_y_data[3]),
    .inner_y_tx_credit(inner_y_credit[0]),
    .ingress_clk(cluster_sw_clk),
    .ingress_rst_n(tile_cluster_rst_n[3]),
    .ingress_valid(cluster_sw_in_valid),
    .ingress_ready(cluster_sw_in_ready),
    .ingress_data(cluster_sw_in_data),
    .egress_valid(egress_valid[3]),
    .egress_data(egress_data[3]),
    .egress_credit(egress_credit[3]),
    .cfg_valid(tile_cfg_valid[3]),
    .cfg_write(tile_cfg_write),
    .cfg_addr(tile_cfg_addr),
    .cfg_wdata(tile_cfg_wdata),
    .cfg_rdata(tile_cfg_rdata[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(tile_scan_in[3]),
    .scan_out(tile_scan_out[3])
  );

endmodule
