`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int L = 6;
  localparam int LINKS = 8;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 50;
  localparam realtime NET_PERIOD = 9.09ns;
  localparam realtime CLUSTER_PERIOD = 9.09ns;
  localparam realtime CFG_PERIOD = 20ns;

  // the slowest clock that net_rst_n reaches sets the low time of every reset
  localparam realtime RESET_TIME = RESET_CYCLES * CFG_PERIOD;

  logic net_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [3:0] cluster_clk = '0;
  logic net_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [3:0] cluster_rst_n = '0;

  logic [LINKS-1:0][L-1:0]    agent_rx_valid = '0;
  logic [LINKS-1:0][32*L-1:0] agent_rx_data = '0;
  logic [LINKS-1:0][L-1:0]    agent_rx_credit;
  logic [LINKS-1:0][L-1:0]    agent_tx_valid;
  logic [LINKS-1:0][32*L-1:0] agent_tx_data;
  logic [LINKS-1:0][L-1:0]    agent_tx_credit = '0;

  logic [3:0][1:0]  cluster_in_valid = '0;
  logic [3:0][1:0]  cluster_in_ready;
  logic [3:0][63:0] cluster_in_data = '0;
  logic [3:0][1:0]  cluster_out_valid;
  logic [3:0][1:0]  cluster_out_ready = '0;
  logic [3:0][63:0] cluster_out_data;

  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  carnelian_noc dut (
    .net_clk(net_clk),
    .net_rst_n(net_rst_n),
    .agent_nw_n_rx_valid(agent_rx_valid[0]),
    .agent_nw_n_rx_data(agent_rx_data[0]),
    .agent_nw_n_rx_credit(agent_rx_credit[0]),
    .agent_nw_n_tx_valid(agent_tx_valid[0]),
    .agent_nw_n_tx_data(agent_tx_data[0]),
    .agent_nw_n_tx_credit(agent_tx_credit[0]),
    .agent_nw_w_rx_valid(agent_rx_valid[1]),
    .agent_nw_w_rx_data(agent_rx_data[1]),
    .agent_nw_w_rx_credit(agent_rx_credit[1]),
    .agent_nw_w_tx_valid(agent_tx_valid[1]),
    .agent_nw_w_tx_data(agent_tx_data[1]),
    .agent_nw_w_tx_credit(agent_tx_credit[1]),
    .agent_ne_n_rx_valid(agent_rx_valid[2]),
    .agent_ne_n_rx_data(agent_rx_data[2]),
    .agent_ne_n_rx_credit(agent_rx_credit[2]),
    .agent_ne_n_tx_valid(agent_tx_valid[2]),
    .agent_ne_n_tx_data(agent_tx_data[2]),
    .agent_ne_n_tx_credit(agent_tx_credit[2]),
    .agent_ne_e_rx_valid(agent_rx_valid[3]),
    .agent_ne_e_rx_data(agent_rx_data[3]),
    .agent_ne_e_rx_credit(agent_rx_credit[3]),
    .agent_ne_e_tx_valid(agent_tx_valid[3]),
    .agent_ne_e_tx_data(agent_tx_data[3]),
    .agent_ne_e_tx_credit(agent_tx_credit[3]),
    .agent_se_s_rx_valid(agent_rx_valid[4]),
    .agent_se_s_rx_data(agent_rx_data[4]),
    .agent_se_s_rx_credit(agent_rx_credit[4]),
    .agent_se_s_tx_valid(agent_tx_valid[4]),
    .agent_se_s_tx_data(agent_tx_data[4]),
    .agent_se_s_tx_credit(agent_tx_credit[4]),
    .agent_se_e_rx_valid(agent_rx_valid[5]),
    .agent_se_e_rx_data(agent_rx_data[5]),
    .agent_se_e_rx_credit(agent_rx_credit[5]),
    .agent_se_e_tx_valid(agent_tx_valid[5]),
    .agent_se_e_tx_data(agent_tx_data[5]),
    .agent_se_e_tx_credit(agent_tx_credit[5]),
    .agent_sw_s_rx_valid(agent_rx_valid[6]),
    .agent_sw_s_rx_data(agent_rx_data[6]),
    .agent_sw_s_rx_credit(agent_rx_credit[6]),
    .agent_sw_s_tx_valid(agent_tx_valid[6]),
    .agent_sw_s_tx_data(agent_tx_data[6]),
    .agent_sw_s_tx_credit(agent_tx_credit[6]),
    .agent_sw_w_rx_valid(agent_rx_valid[7]),
    .agent_sw_w_rx_data(agent_rx_data[7]),
    .agent_sw_w_rx_credit(agent_rx_credit[7]),
    .agent_sw_w_tx_valid(agent_tx_valid[7]),
    .agent_sw_w_tx_data(agent_tx_data[7]),
    .agent_sw_w_tx_credit(agent_tx_credit[7]),
    .cluster_nw_clk(cluster_clk[0]),
    .cluster_nw_rst_n(cluster_rst_n[0]),
    .cluster_nw_in_valid(cluster_in_valid[0]),
    .cluster_nw_in_ready(cluster_in_ready[0]),
    .cluster_nw_in_data(cluster_in_data[0]),
    .cluster_nw_out_valid(cluster_out_valid[0]),
    .cluster_nw_out_ready(cluster_out_ready[0]),
    .cluster_nw_out_data(cluster_out_data[0]),
    .cluster_ne_clk(cluster_clk[1]),
    .cluster_ne_rst_n(cluster_rst_n[1]),
    .cluster_ne_in_valid(cluster_in_valid[1]),
    .cluster_ne_in_ready(cluster_in_ready[1]),
    .cluster_ne_in_data(cluster_in_data[1]),
    .cluster_ne_out_valid(cluster_out_valid[1]),
    .cluster_ne_out_ready(cluster_out_ready[1]),
    .cluster_ne_out_data(cluster_out_data[1]),
    .cluster_se_clk(cluster_clk[2]),
    .cluster_se_rst_n(cluster_rst_n[2]),
    .cluster_se_in_valid(cluster_in_valid[2]),
    .cluster_se_in_ready(cluster_in_ready[2]),
    .cluster_se_in_data(cluster_in_data[2]),
    .cluster_se_out_valid(cluster_out_valid[2]),
    .cluster_se_out_ready(cluster_out_ready[2]),
    .cluster_se_out_data(cluster_out_data[2]),
    .cluster_sw_clk(cluster_clk[3]),
    .cluster_sw_rst_n(cluster_rst_n[3]),
    .cluster_sw_in_valid(cluster_in_valid[3]),
    .cluster_sw_in_ready(cluster_in_ready[3]),
    .cluster_sw_in_data(cluster_in_data[3]),
    .cluster_sw_out_valid(cluster_out_valid[3]),
    .cluster_sw_out_ready(cluster_out_ready[3]),
    .cluster_sw_out_data(cluster_out_data[3]),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, the cluster clocks out of phase with net_clk and with each other
  always #(NET_PERIOD / 2) net_clk = ~net_clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  for (genvar p = 0; p < 4; p++) begin : g_cluster_clock
    initial begin
      #(CLUSTER_PERIOD * (p + 1) / 5);
      forever #(CLUSTER_PERIOD / 2) cluster_clk[p] = ~cluster_clk[p];
    end
  end

  string link_names [LINKS] = '{"nw_n", "nw_w", "ne_n", "ne_e", "se_s", "se_e", "sw_s", "sw_w"};
  string cluster_names [4] = '{"nw", "ne", "se", "sw"};
  int failures = 0;

  task automatic report(input string name, input int cycle, input string value);
    failures++;
    if (failures <= 20) $display("reset X check: %s is %s in cycle %0d after reset", name, value, cycle);
  endtask

  task automatic check_outputs(input int cycle);
    for (int link = 0; link < LINKS; link++) begin
      if ($isunknown(agent_rx_credit[link]))
        report($sformatf("agent_%s_rx_credit", link_names[link]), cycle, $sformatf("%b", agent_rx_credit[link]));
      if ($isunknown(agent_tx_valid[link]))
        report($sformatf("agent_%s_tx_valid", link_names[link]), cycle, $sformatf("%b", agent_tx_valid[link]));
      for (int lane = 0; lane < L; lane++) begin
        if (agent_tx_valid[link][lane] !== 1'b0 && $isunknown(agent_tx_data[link][32*lane +: 32]))
          report($sformatf("agent_%s_tx_data lane %0d", link_names[link], lane), cycle, "unknown while valid");
      end
    end
    for (int p = 0; p < 4; p++) begin
      if ($isunknown(cluster_in_ready[p]))
        report($sformatf("cluster_%s_in_ready", cluster_names[p]), cycle, $sformatf("%b", cluster_in_ready[p]));
      if ($isunknown(cluster_out_valid[p]))
        report($sformatf("cluster_%s_out_valid", cluster_names[p]), cycle, $sformatf("%b", cluster_out_valid[p]));
      for (int lane = 0; lane < 2; lane++) begin
        if (cluster_out_valid[p][lane] !== 1'b0 && $isunknown(cluster_out_data[p][32*lane +: 32]))
          report($sformatf("cluster_%s_out_data lane %0d", cluster_names[p], lane), cycle, "unknown while valid");
      end
    end
    if ($isunknown(cfg_ack))
      report("cfg_ack", cycle, $sformatf("%b", cfg_ack));
    if (cfg_ack !== 1'b0 && $isunknown(cfg_rdata))
      report("cfg_rdata", cycle, "unknown while cfg_ack is not low");
  endtask

  initial begin
    #(RESET_TIME);
    @(negedge cfg_clk);
    net_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cluster_rst_n = '1;

    // sample each cycle halfway between net_clk edges
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge net_clk);
      #(NET_PERIOD / 4);
      check_outputs(cycle);
    end

    if (failures == 0) begin
      $display("reset X check: PASS, every control output known for %0d net_clk cycles after reset", CHECK_CYCLES);
      $finish;
    end
    $display("reset X check: FAIL, %0d unknown outputs", failures);
    $fatal(1, "reset X check failed");
  end

endmodule
