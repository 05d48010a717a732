module noc_tb;
  import noc_model::*;

  localparam int L = noc_pkg::LANES;
  localparam int RESET_SETTLE = 6;
  localparam int NW = 0;
  localparam int NE = 1;
  localparam int SE = 2;
  localparam int SW = 3;
  localparam int NW_N = 0;
  localparam int NW_W = 1;
  localparam int NE_N = 2;
  localparam int NE_E = 3;
  localparam int SE_S = 4;
  localparam int SE_E = 5;
  localparam int SW_S = 6;
  localparam int SW_W = 7;

  // clocks and resets
  logic net_clk;
  logic net_rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic cluster_clk [4];
  logic cluster_rst_n [4];

  // agent links
  logic [L-1:0]    agent_rx_valid [LINKS];
  logic [32*L-1:0] agent_rx_data [LINKS];
  logic [L-1:0]    agent_rx_credit [LINKS];
  logic [L-1:0]    agent_tx_valid [LINKS];
  logic [32*L-1:0] agent_tx_data [LINKS];
  logic [L-1:0]    agent_tx_credit [LINKS];

  // cluster ports
  logic [1:0]  cluster_in_valid [4];
  logic [1:0]  cluster_in_ready [4];
  logic [63:0] cluster_in_data [4];
  logic [1:0]  cluster_out_valid [4];
  logic [1:0]  cluster_out_ready [4];
  logic [63:0] cluster_out_data [4];

  // configuration and test
  logic        cfg_req;
  logic        cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en;
  logic        scan_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  carnelian_noc dut (
    .net_clk(net_clk),
    .net_rst_n(net_rst_n),
    .agent_nw_n_rx_valid(agent_rx_valid[NW_N]),
    .agent_nw_n_rx_data(agent_rx_data[NW_N]),
    .agent_nw_n_rx_credit(agent_rx_credit[NW_N]),
    .agent_nw_n_tx_valid(agent_tx_valid[NW_N]),
    .agent_nw_n_tx_data(agent_tx_data[NW_N]),
    .agent_nw_n_tx_credit(agent_tx_credit[NW_N]),
    .agent_nw_w_rx_valid(agent_rx_valid[NW_W]),
    .agent_nw_w_rx_data(agent_rx_data[NW_W]),
    .agent_nw_w_rx_credit(agent_rx_credit[NW_W]),
    .agent_nw_w_tx_valid(agent_tx_valid[NW_W]),
    .agent_nw_w_tx_data(agent_tx_data[NW_W]),
    .agent_nw_w_tx_credit(agent_tx_credit[NW_W]),
    .agent_ne_n_rx_valid(agent_rx_valid[NE_N]),
    .agent_ne_n_rx_data(agent_rx_data[NE_N]),
    .agent_ne_n_rx_credit(agent_rx_credit[NE_N]),
    .agent_ne_n_tx_valid(agent_tx_valid[NE_N]),
    .agent_ne_n_tx_data(agent_tx_data[NE_N]),
    .agent_ne_n_tx_credit(agent_tx_credit[NE_N]),
    .agent_ne_e_rx_valid(agent_rx_valid[NE_E]),
    .agent_ne_e_rx_data(agent_rx_data[NE_E]),
    .agent_ne_e_rx_credit(agent_rx_credit[NE_E]),
    .agent_ne_e_tx_valid(agent_tx_valid[NE_E]),
    .agent_ne_e_tx_data(agent_tx_data[NE_E]),
    .agent_ne_e_tx_credit(agent_tx_credit[NE_E]),
    .agent_se_s_rx_valid(agent_rx_valid[SE_S]),
    .agent_se_s_rx_data(agent_rx_data[SE_S]),
    .agent_se_s_rx_credit(agent_rx_credit[SE_S]),
    .agent_se_s_tx_valid(agent_tx_valid[SE_S]),
    .agent_se_s_tx_data(agent_tx_data[SE_S]),
    .agent_se_s_tx_credit(agent_tx_credit[SE_S]),
    .agent_se_e_rx_valid(agent_rx_valid[SE_E]),
    .agent_se_e_rx_data(agent_rx_data[SE_E]),
    .agent_se_e_rx_credit(agent_rx_credit[SE_E]),
    .agent_se_e_tx_valid(agent_tx_valid[SE_E]),
    .agent_se_e_tx_data(agent_tx_data[SE_E]),
    .agent_se_e_tx_credit(agent_tx_credit[SE_E]),
    .agent_sw_s_rx_valid(agent_rx_valid[SW_S]),
    .agent_sw_s_rx_data(agent_rx_data[SW_S]),
    .agent_sw_s_rx_credit(agent_rx_credit[SW_S]),
    .agent_sw_s_tx_valid(agent_tx_valid[SW_S]),
    .agent_sw_s_tx_data(agent_tx_data[SW_S]),
    .agent_sw_s_tx_credit(agent_tx_credit[SW_S]),
    .agent_sw_w_rx_valid(agent_rx_valid[SW_W]),
    .agent_sw_w_rx_data(agent_rx_data[SW_W]),
    .agent_sw_w_rx_credit(agent_rx_credit[SW_W]),
    .agent_sw_w_tx_valid(agent_tx_valid[SW_W]),
    .agent_sw_w_tx_data(agent_tx_data[SW_W]),
    .agent_sw_w_tx_credit(agent_tx_credit[SW_W]),
    .cluster_nw_clk(cluster_clk[NW]),
    .cluster_nw_rst_n(cluster_rst_n[NW]),
    .cluster_nw_in_valid(cluster_in_valid[NW]),
    .cluster_nw_in_ready(cluster_in_ready[NW]),
    .cluster_nw_in_data(cluster_in_data[NW]),
    .cluster_nw_out_valid(cluster_out_valid[NW]),
    .cluster_nw_out_ready(cluster_out_ready[NW]),
    .cluster_nw_out_data(cluster_out_data[NW]),
    .cluster_ne_clk(cluster_clk[NE]),
    .cluster_ne_rst_n(cluster_rst_n[NE]),
    .cluster_ne_in_valid(cluster_in_valid[NE]),
    .cluster_ne_in_ready(cluster_in_ready[NE]),
    .cluster_ne_in_data(cluster_in_data[NE]),
    .cluster_ne_out_valid(cluster_out_valid[NE]),
    .cluster_ne_out_ready(cluster_out_ready[NE]),
    .cluster_ne_out_data(cluster_out_data[NE]),
    .cluster_se_clk(cluster_clk[SE]),
    .cluster_se_rst_n(cluster_rst_n[SE]),
    .cluster_se_in_valid(cluster_in_valid[SE]),
    .cluster_se_in_ready(cluster_in_ready[SE]),
    .cluster_se_in_data(cluster_in_data[SE]),
    .cluster_se_out_valid(cluster_out_valid[SE]),
    .cluster_se_out_ready(cluster_out_ready[SE]),
    .cluster_se_out_data(cluster_out_data[SE]),
    .cluster_sw_clk(cluster_clk[SW]),
    .cluster_sw_rst_n(cluster_rst_n[SW]),
    .cluster_sw_in_valid(cluster_in_valid[SW]),
    .cluster_sw_in_ready(cluster_in_ready[SW]),
    .cluster_sw_in_data(cluster_in_data[SW]),
    .cluster_sw_out_valid(cluster_out_valid[SW]),
    .cluster_sw_out_ready(cluster_out_ready[SW]),
    .cluster_sw_out_data(cluster_out_data[SW]),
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

  // run settings
  string test;
  int seed;
  real net_period;
  real cfg_period;
  real cfg_phase;
  real cluster_period [4];
  real cluster_phase [4];

  // state of the bench
  noc_network model;
  int errors;
  longint cycle;
  bit judging;
  bit garbage;
  int agent_hold;
  int net_low_cycles;
  int cfg_low_cycles;
  int cfg_since_reset;
  int cluster_low_cycles [4];
  int cluster_net_low_cycles [4];

  // agent and cluster drivers, by endpoint
  credit_counter source_credits [ENDPOINTS];
  bit source_enable [ENDPOINTS];
  int source_left [ENDPOINTS];
  int source_rate [ENDPOINTS];
  bit source_lossy [ENDPOINTS];
  bit credit_timed [ENDPOINTS];
  int sink_depth [ENDPOINTS];
  int sink_count [ENDPOINTS];
  int sink_rate [ENDPOINTS];
  bit stray_request [ENDPOINTS];
  bit ingress_offer [BUFFERS];
  logic [31:0] ingress_word [BUFFERS];
  int ingress_gap [BUFFERS];
  int ingress_idle [BUFFERS];
  logic [31:0] tx_last [AGENT_LANES];
  int egress_rate [BUFFERS];
  bit egress_reset_seen [BUFFERS];
  int egress_lost_before [BUFFERS];
  int handshakes [BUFFERS];

  // rate window
  realtime window_start;
  realtime window_end;
  longint window_sent [ENDPOINTS];
  longint window_delivered [ENDPOINTS];

  // configuration bookkeeping
  int cfg_requests;
  int cfg_acknowledges;
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
  } cfg_request_t;
  cfg_request_t cfg_queue[$];
  int cfg_issued;
  int cfg_completed;
  event cfg_done;
  logic [31:0] cfg_result;
  bit cfg_result_acked;
  bit bench_idle;
  int trace_endpoint;
  bit trace_cfg;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR t=%0t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic logic [15:0] tile_address(int tile, int offset);
    return 16'(tile * 'h100 + offset);
  endfunction

  function automatic logic [15:0] buffer_address(int buffer, int offset);
    return 16'(BUFFER_BASE + 16 * buffer + offset);
  endfunction

  function automatic bit in_window();
    return $realtime >= window_start && $realtime < window_end;
  endfunction

  // clocks

  task automatic start_clocks();
    fork
      forever begin
        net_clk = 1;
        #(net_period * 0.5ns);
        net_clk = 0;
        #(net_period * 0.5ns);
      end
      begin
        #(cfg_phase * 1ns);
        forever begin
          cfg_clk = 1;
          #(cfg_period * 0.5ns);
          cfg_clk = 0;
          #(cfg_period * 0.5ns);
        end
      end
    join_none
    for (int p = 0; p < 4; p++) begin
      fork
        automatic int q = p;
        begin
          #(cluster_phase[q] * 1ns);
          forever begin
            cluster_clk[q] = 1;
            #(cluster_period[q] * 0.5ns);
            cluster_clk[q] = 0;
            #(cluster_period[q] * 0.5ns);
          end
        end
      join_none
    end
  endtask

  function automatic real slowest_period();
    real slowest = net_period;
    if (cfg_period > slowest) slowest = cfg_period;
    foreach (cluster_period[p]) if (cluster_period[p] > slowest) slowest = cluster_period[p];
    return slowest;
  endfunction

  // minimum low times of the resets
  function automatic real net_reset_length();
    return 8 * slowest_period();
  endfunction

  function automatic real cluster_reset_length(int p);
    return 8 * ((cluster_period[p] > net_period) ? cluster_period[p] : net_period);
  endfunction

  function automatic real cfg_reset_length();
    return 8 * cfg_period;
  endfunction

  // network domain: drive a quarter period after the edge, sample at three quarters

  function automatic void drive_agents();
    bit quiet;
    if (!net_rst_n) begin
      agent_hold = 8;
      for (int e = 0; e < AGENT_LANES; e++) begin
        source_credits[e].clear();
        sink_count[e] = 0;
      end
    end else if (agent_hold > 0) begin
      agent_hold--;
    end
    quiet = !net_rst_n || agent_hold > 0;
    for (int link = 0; link < LINKS; link++) begin
      for (int lane = 0; lane < L; lane++) begin
        int e = agent_endpoint(link, lane);
        logic valid = 0;
        logic credit = 0;
        logic [31:0] data = $urandom;
        if (garbage) begin
          valid = $urandom_range(1);
          credit = $urandom_range(1);
        end else if (!quiet) begin
          if (source_enable[e] && source_left[e] != 0 && source_credits[e].can_send() && chance(source_rate[e])) begin
            valid = 1;
            source_credits[e].send();
            if (source_left[e] > 0) source_left[e]--;
            model.record_send(e, data, cycle, 0, source_lossy[e]);
            if (e == trace_endpoint) $display("trace cycle %0d: %s sends %h", cycle, endpoint_name(e), data);
            if (in_window()) window_sent[e]++;
          end
          if (sink_count[e] > 0 && chance(sink_rate[e])) begin
            int source = model.source_of[e];
            credit = 1;
            sink_count[e]--;
            model.sink_held[e]--;
            if (source >= 0 && credit_timed[source]) begin
              credit_counter counter = source_credits[source];
              counter.expect_at(cycle + 2 * model.route_of[source].length());
            end
            if (source == trace_endpoint && source >= 0)
              $display("trace cycle %0d: %s returns a credit", cycle, endpoint_name(e));
          end
          if (stray_request[e]) begin
            credit = 1;
            stray_request[e] = 0;
          end
        end
        agent_rx_valid[link][lane] = valid;
        agent_rx_data[link][32*lane+:32] = data;
        agent_tx_credit[link][lane] = credit;
      end
    end
  endfunction

  function automatic void sample_agents();
    if (!net_rst_n) net_low_cycles++;
    else net_low_cycles = 0;
    if (net_low_cycles >= RESET_SETTLE) foreach (tx_last[e]) tx_last[e] = '0;
    if (!judging) return;
    for (int link = 0; link < LINKS; link++) begin
      for (int lane = 0; lane < L; lane++) begin
        int e = agent_endpoint(link, lane);
        logic credit = agent_rx_credit[link][lane];
        logic valid = agent_tx_valid[link][lane];
        logic [31:0] data = agent_tx_data[link][32*lane+:32];

        // credits back to the source
        if ($isunknown(credit)) fail($sformatf("rx_credit of %s is unknown", endpoint_name(e)));
        if (credit === 1'b1 && net_low_cycles >= RESET_SETTLE)
          fail($sformatf("rx_credit of %s during network reset", endpoint_name(e)));
        if (credit === 1'b1 && e == trace_endpoint) $display("trace cycle %0d: %s gets a credit", cycle, endpoint_name(e));
        if (credit === 1'b1 && net_rst_n) begin
          credit_counter counter = source_credits[e];
          if (!counter.credit()) fail($sformatf("credit on %s with no word outstanding", endpoint_name(e)));
          if (!counter.due_now(cycle) && credit_timed[e])
            fail($sformatf("credit on %s in cycle %0d, next due in %0d", endpoint_name(e), cycle, counter.next_due()));
        end
        begin
          credit_counter counter = source_credits[e];
          longint missed = counter.overdue(cycle);
          if (missed >= 0 && net_rst_n) fail($sformatf("credit due on %s in cycle %0d did not come", endpoint_name(e), missed));
        end

        // tx_data reads 0 after a network reset and otherwise holds the last word sent
        if (valid === 1'b1) begin
          tx_last[e] = data;
        end else if (net_low_cycles >= RESET_SETTLE) begin
          if (data !== '0) fail($sformatf("tx_data of %s is %h in network reset", endpoint_name(e), data));
          tx_last[e] = '0;
        end else if (net_low_cycles > 0 && data === '0) begin
          tx_last[e] = '0;
        end else if (data !== tx_last[e]) begin
          fail($sformatf("tx_data of %s changed to %h with no word, last word %h", endpoint_name(e), data, tx_last[e]));
          tx_last[e] = data;
        end

        // words to the sink
        if ($isunknown(valid)) fail($sformatf("tx_valid of %s is unknown", endpoint_name(e)));
        if (valid === 1'b1) begin
          int latency;
          int hops;
          string message;
          if (net_low_cycles >= RESET_SETTLE) fail($sformatf("tx_valid of %s during network reset", endpoint_name(e)));
          if (sink_count[e] >= sink_depth[e])
            fail($sformatf("word on %s beyond the sink depth of %0d", endpoint_name(e), sink_depth[e]));
          if (model.source_of[e] == trace_endpoint && trace_endpoint >= 0)
            $display("trace cycle %0d: %s receives %h", cycle, endpoint_name(e), data);
          message = model.record_delivery(e, data, cycle, latency, hops);
          if (message != "") begin
            fail(message);
          end else begin
            int source = model.source_of[e];
            if (is_agent(source) && !source_lossy[source]) begin
              hop_latency : assert (latency == 2 * hops)
              else fail($sformatf("%s took %0d cycles through %0d tiles", model.route_of[source].name(), latency, hops));
            end
          end
          sink_count[e]++;
          model.sink_held[e]++;
          if (in_window()) window_delivered[e]++;
        end
      end
    end
  endfunction

  // cluster domain

  function automatic void drive_cluster(int p);
    for (int k = 0; k < 2; k++) begin
      int e = cluster_endpoint(p, k);
      int b = 2 * p + k;
      if (garbage) begin
        cluster_in_valid[p][k] = $urandom_range(1);
        cluster_in_data[p][32*k+:32] = $urandom;
        cluster_out_ready[p][k] = $urandom_range(1);
      end else begin
        if (!ingress_offer[b] && ingress_idle[b] < ingress_gap[b]) begin
          ingress_idle[b]++;
        end else if (!ingress_offer[b] && source_enable[e] && source_left[e] != 0 && chance(source_rate[e])) begin
          ingress_offer[b] = 1;
          ingress_word[b] = $urandom;
          if (source_left[e] > 0) source_left[e]--;
        end
        cluster_in_valid[p][k] = ingress_offer[b];
        cluster_in_data[p][32*k+:32] = ingress_offer[b] ? ingress_word[b] : $urandom;
        cluster_out_ready[p][k] = chance(egress_rate[b]);
      end
    end
  endfunction

  function automatic void sample_cluster(int p);
    bit in_reset;
    if (!cluster_rst_n[p]) cluster_low_cycles[p]++;
    else cluster_low_cycles[p] = 0;
    if (!net_rst_n) cluster_net_low_cycles[p]++;
    else cluster_net_low_cycles[p] = 0;
    if (!judging) return;
    // the network reset reaches the cluster side through two more flip-flops of the cluster clock
    in_reset = cluster_low_cycles[p] >= RESET_SETTLE || cluster_net_low_cycles[p] >= RESET_SETTLE + 2;
    for (int k = 0; k < 2; k++) begin
      int e = cluster_endpoint(p, k);
      int b = 2 * p + k;
      logic ready = cluster_in_ready[p][k];
      logic valid = cluster_out_valid[p][k];
      if ($isunknown(ready)) fail($sformatf("in_ready of %s is unknown", endpoint_name(e)));
      if ($isunknown(valid)) fail($sformatf("out_valid of %s is unknown", endpoint_name(e)));
      if (in_reset && ready === 1'b1) fail($sformatf("in_ready of %s high in reset", endpoint_name(e)));
      if (in_reset && valid === 1'b1) fail($sformatf("out_valid of %s high in reset", endpoint_name(e)));

      // ingress handshake at the coming edge
      if (ingress_offer[b] && ready === 1'b1) begin
        bit lost = !net_rst_n;
        bit skip = !cluster_rst_n[p] || source_lossy[e];
        model.record_send(e, ingress_word[b], cycle, lost, skip);
        ingress_offer[b] = 0;
        ingress_idle[b] = 0;
        if (in_window()) window_sent[e]++;
        handshakes[b]++;
      end

      // egress handshake
      if (valid === 1'b1 && cluster_out_ready[p][k]) begin
        int latency;
        int hops;
        string message;
        if (model.source_of[e] == trace_endpoint && trace_endpoint >= 0)
          $display("trace cycle %0d: %s receives %h", cycle, endpoint_name(e), cluster_out_data[p][32*k+:32]);
        message = model.record_delivery(e, cluster_out_data[p][32*k+:32], cycle, latency, hops);
        if (message != "") fail(message);
        if (egress_reset_seen[b] && cluster_rst_n[p] && model.source_of[e] >= 0) begin
          int source = model.source_of[e];
          int lost = model.streams[source].lost - egress_lost_before[b];
          if (lost > EGRESS_DEPTH)
            fail($sformatf("cluster reset discarded %0d words of %s", lost, endpoint_name(e)));
          model.clear_skippable(source);
          egress_reset_seen[b] = 0;
        end
        if (in_window()) window_delivered[e]++;
      end
    end
  endfunction

  task automatic cluster_loop(int p);
    forever begin
      @(posedge cluster_clk[p]);
      #(cluster_period[p] * 0.25ns);
      drive_cluster(p);
      #(cluster_period[p] * 0.5ns);
      sample_cluster(p);
    end
  endtask

  task automatic net_loop();
    forever begin
      @(posedge net_clk);
      cycle++;
      #(net_period * 0.25ns);
      drive_agents();
      #(net_period * 0.5ns);
      sample_agents();
    end
  endtask

  // configuration port: one acknowledge per request, data held while acknowledged

  task automatic cfg_monitor();
    logic previous_ack = 0;
    logic previous_req = 0;
    int acks = 0;
    logic [31:0] held = 0;
    forever begin
      @(posedge cfg_clk);
      #(cfg_period * 0.75ns);
      if (!cfg_rst_n) begin
        cfg_low_cycles++;
        cfg_since_reset = 0;
      end else begin
        cfg_low_cycles = 0;
        cfg_since_reset++;
      end
      if (judging) begin
        if ($isunknown(cfg_ack)) fail("cfg_ack is unknown");
        if (cfg_low_cycles >= RESET_SETTLE && (cfg_ack !== 1'b0 || cfg_rdata !== 32'd0))
          fail("cfg_ack or cfg_rdata not low in configuration reset");
        if (cfg_req && !previous_req) acks = 0;
        if (cfg_ack === 1'b1 && previous_ack !== 1'b1) begin
          // the requester drops its request in a configuration reset, which the port may not have seen yet
          if (!cfg_req && cfg_rst_n && cfg_since_reset > RESET_SETTLE) fail("cfg_ack rose with no request");
          acks++;
          cfg_acknowledges++;
          if (acks > 1) fail("second acknowledge for one request");
          held = cfg_rdata;
        end else if (cfg_ack === 1'b1 && cfg_rdata !== held) begin
          fail("cfg_rdata changed while cfg_ack is high");
        end
        if (cfg_ack !== 1'b1 && previous_ack === 1'b1 && cfg_req && cfg_since_reset > 8)
          fail("cfg_ack fell while cfg_req is high");
      end
      previous_ack = cfg_ack;
      previous_req = cfg_req;
    end
  endtask

  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked);
    int waited = 0;
    acked = 0;
    rdata = 'x;
    @(posedge cfg_clk);
    #(cfg_period * 0.25ns);
    while (!cfg_rst_n) begin
      @(posedge cfg_clk);
      #(cfg_period * 0.25ns);
    end
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    cfg_req = 1;
    cfg_requests++;
    if (trace_cfg) $display("trace %0t: request %s %h %h", $realtime, write ? "write" : "read", address, wdata);
    forever begin
      #(cfg_period * 0.5ns);
      // the requester is reset with the port and gives up
      if (!cfg_rst_n) break;
      if (cfg_ack === 1'b1) begin
        acked = 1;
        rdata = cfg_rdata;
        if (trace_cfg) $display("trace %0t: acknowledge %h", $realtime, rdata);
        break;
      end
      if (++waited > 300) begin
        fail($sformatf("no acknowledge for address %h", address));
        break;
      end
      @(posedge cfg_clk);
      #(cfg_period * 0.25ns);
    end
    @(posedge cfg_clk);
    #(cfg_period * 0.25ns);
    cfg_req = 0;
    cfg_write = $urandom;
    cfg_addr = $urandom;
    cfg_wdata = $urandom;
    waited = 0;
    forever begin
      #(cfg_period * 0.5ns);
      if (cfg_ack !== 1'b1) break;
      if (++waited > 2000) begin
        fail("cfg_ack stays high");
        break;
      end
      @(posedge cfg_clk);
      #(cfg_period * 0.25ns);
    end
  endtask

  // every access goes through one agent process, so the handshake code exists once
  task automatic cfg_agent();
    forever begin
      cfg_request_t request;
      logic [31:0] rdata;
      bit acked;
      wait (cfg_issued > cfg_completed);
      request = cfg_queue.pop_front();
      cfg_access(request.write, request.address, request.data, rdata, acked);
      cfg_result = rdata;
      cfg_result_acked = acked;
      cfg_completed++;
      ->cfg_done;
    end
  endtask

  task automatic cfg_do(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output bit acked);
    cfg_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.data = data;
    cfg_queue.push_back(request);
    ticket = ++cfg_issued;
    // Waits on the shared event, not on the ticket. Verilator makes a trigger of every inlined wait
    // expression and evaluates all of them at each time step, which made the bench several times slower.
    while (cfg_completed < ticket) @(cfg_done);
    rdata = cfg_result;
    acked = cfg_result_acked;
  endtask

  task automatic cfg_read(input logic [15:0] address, output logic [31:0] value);
    bit acked;
    cfg_do(0, address, $urandom, value, acked);
    if (!acked) fail($sformatf("read of %h not acknowledged", address));
  endtask

  // a read that must match the model
  task automatic check_read(input logic [15:0] address);
    logic [31:0] value;
    logic [31:0] expected = model.read(address);
    cfg_read(address, value);
    if (value !== expected) fail($sformatf("read %h gave %h, expected %h", address, value, expected));
  endtask

  // a write whose result code must match the model; the upper half of a tile write is noise
  task automatic check_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic [31:0] expected;
    bit acked;
    if (address < 16'h0400) data[31:16] = $urandom;
    expected = model.write(address, data);
    cfg_do(1, address, data, value, acked);
    if (!acked) fail($sformatf("write of %h not acknowledged", address));
    else if (value !== expected) fail($sformatf("write %h to %h gave %h, expected %h", data, address, value, expected));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [31:0] code);
    logic [31:0] expected;
    expected = model.write(address, data);
    if (expected !== code) fail($sformatf("model gives %h for %h to %h, the test expects %h", expected, data, address, code));
    begin
      logic [31:0] value;
      bit acked;
      cfg_do(1, address, data, value, acked);
      if (!acked) fail($sformatf("write of %h not acknowledged", address));
      else if (value !== code) fail($sformatf("write %h to %h gave %h, expected %h", data, address, value, code));
    end
  endtask

  // circuits

  function automatic circuit make_circuit(int source, int destination, int route[$], int lanes[$]);
    circuit c = new(source, destination, route, lanes);
    return c;
  endfunction

  // the model knows the circuit before its source hop is enabled, since words flow before the acknowledge
  function automatic circuit make_local(int source, int destination);
    int none[$];
    int route[$];
    circuit c;
    route.push_back(endpoint_tile(source));
    c = new(source, destination, route, none);
    return c;
  endfunction

  // agent lane, agent lane of the other link, then ingress or egress lane, by index within a tile
  function automatic int tile_endpoint(int tile, int index);
    if (index < L) return agent_endpoint(2 * tile, index);
    if (index < 2 * L) return agent_endpoint(2 * tile + 1, index - L);
    return cluster_endpoint(tile, index - 2 * L);
  endfunction

  // Every lane of every link and every cluster lane carries one circuit. Half the inner lanes carry
  // first hops and half second hops of three-tile circuits, an odd lane count adds a two-tile
  // circuit each way, and the rest stay within their tile. The turns rotate lanes and endpoints,
  // so that another turn pairs other inputs with other outputs. With spare set, the last local
  // circuit of each tile is left out and its input stays free.
  task automatic every_lane(input int turn, input int source_turn, input int sink_turn, input bit spare,
                            output circuit list[$]);
    int n = 2 * L + 2;
    int half = L / 2;
    int odd = L % 2;
    int last = 2 * half + 2 * odd;
    list.delete();
    for (int t = 0; t < TILES; t++) begin
      int x = x_neighbour(t);
      int y = y_neighbour(t);
      int diagonal = y_neighbour(x);
      int straight = (2 * half + turn) % L;
      for (int j = 0; j < half; j++) begin
        int first = (j + turn) % L;
        int second = (half + j + turn) % L;
        list.push_back(make_circuit(tile_endpoint(t, (j + turn * source_turn) % n),
                                    tile_endpoint(diagonal, (j + turn * sink_turn) % n), '{t, x, diagonal},
                                    '{first, second}));
        list.push_back(make_circuit(tile_endpoint(t, (half + j + turn * source_turn) % n),
                                    tile_endpoint(diagonal, (half + j + turn * sink_turn) % n), '{t, y, diagonal},
                                    '{first, second}));
      end
      if (odd) begin
        list.push_back(make_circuit(tile_endpoint(t, (2 * half + turn * source_turn) % n),
                                    tile_endpoint(x, (2 * half + turn * sink_turn) % n), '{t, x}, '{straight}));
        list.push_back(make_circuit(tile_endpoint(t, (2 * half + 1 + turn * source_turn) % n),
                                    tile_endpoint(y, (2 * half + 1 + turn * sink_turn) % n), '{t, y}, '{straight}));
      end
      for (int j = last; j < (spare ? n - 1 : n); j++)
        list.push_back(make_local(tile_endpoint(t, (j + turn * source_turn) % n),
                                  tile_endpoint(t, (j + turn * sink_turn) % n)));
    end
  endtask

  task automatic setup_circuit(circuit c, int depth);
    if (!is_agent(c.source))
      expect_write(tile_address(endpoint_tile(c.source), PRELOAD_OFFSET + endpoint_port(c.source) - INGRESS), depth,
                   RESULT_OK);
    for (int i = c.hops.size() - 1; i > 0; i--)
      expect_write(tile_address(c.hops[i].tile, SELECT_OFFSET + c.hops[i].out_port), 32'h20 | c.hops[i].in_port,
                   RESULT_OK);
    if (is_agent(c.destination)) begin
      sink_depth[c.destination] = depth;
      sink_count[c.destination] = 0;
    end
    model.add_circuit(c);
    expect_write(tile_address(c.hops[0].tile, SELECT_OFFSET + c.hops[0].out_port), 32'h20 | c.hops[0].in_port,
                 RESULT_OK);
    if (is_agent(c.source)) source_credits[c.source].load(depth);
    credit_timed[c.source] = is_agent(c.source) && is_agent(c.destination) && !source_lossy[c.source];
  endtask

  task automatic teardown_circuit(int source);
    circuit c = model.route_of[source];
    if (c == null) return;
    source_enable[source] = 0;
    for (int i = 0; i < c.hops.size(); i++)
      expect_write(tile_address(c.hops[i].tile, SELECT_OFFSET + c.hops[i].out_port), 0, RESULT_OK);
    model.remove_circuit(source);
    credit_timed[source] = 0;
  endtask

  task automatic start_source(int source, int words, int rate);
    source_left[source] = words;
    source_rate[source] = rate;
    source_enable[source] = 1;
  endtask

  function automatic bit idle();
    for (int e = 0; e < ENDPOINTS; e++) begin
      if (source_enable[e] && source_left[e] != 0) return 0;
      if (model.streams[e].pending() > 0) return 0;
      if (is_agent(e) && (source_credits[e].outstanding > 0 || sink_count[e] > 0)) return 0;
    end
    foreach (ingress_offer[b]) if (ingress_offer[b]) return 0;
    return 1;
  endfunction

  function automatic string busy_report();
    string report = "";
    for (int e = 0; e < ENDPOINTS; e++) begin
      if (model.streams[e].pending() > 0)
        report = {report, $sformatf(" %s:%0d undelivered", endpoint_name(e), model.streams[e].pending())};
      if (is_agent(e) && source_credits[e].outstanding > 0)
        report = {report, $sformatf(" %s:%0d credits", endpoint_name(e), source_credits[e].outstanding)};
    end
    return report;
  endfunction

  // polled at the cluster's own edges; an event array with a computed index trips Verilator
  task automatic wait_handshake(int b);
    int seen = handshakes[b];
    while (handshakes[b] == seen) @(posedge cluster_clk[b / 2]);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge net_clk);
  endtask

  // idleness is judged in one process, every few cycles
  task automatic idle_watch();
    forever begin
      repeat (8) @(posedge net_clk);
      bench_idle = idle();
    end
  endtask

  task automatic wait_idle(int limit);
    int waited = 0;
    wait_cycles(20);
    while (!bench_idle) begin
      wait_cycles(8);
      waited += 8;
      if (waited > limit) begin
        fail({"traffic did not drain:", busy_report()});
        break;
      end
    end
    // credits inside the tiles settle
    wait_cycles(60);
  endtask

  // every register against the model, at rest
  task automatic check_all_registers();
    for (int t = 0; t < TILES; t++) begin
      for (int o = 0; o < PORTS; o++) check_read(tile_address(t, SELECT_OFFSET + o));
      for (int o = 0; o < PORTS; o++) check_read(tile_address(t, INFLIGHT_OFFSET + o));
      for (int k = 0; k < 2; k++) begin
        check_read(tile_address(t, PRELOAD_OFFSET + k));
        check_read(tile_address(t, CREDIT_OFFSET + k));
      end
      check_read(tile_address(t, ERROR_OFFSET));
      check_read(tile_address(t, INGRESS_OFFSET));
      check_read(tile_address(t, TILE_PARAMS_OFFSET));
    end
    for (int b = 0; b < BUFFERS; b++) begin
      check_read(buffer_address(b, LEVEL_OFFSET));
      check_read(buffer_address(b, STATUS_OFFSET));
      check_read(buffer_address(b, PENDING_OFFSET));
    end
    check_read(BLOCK_PARAMS_ADDRESS);
  endtask

  // counters and status of every tile and buffer, at rest
  task automatic check_counters();
    for (int tile = 0; tile < TILES; tile++) begin
      for (int o = 0; o < PORTS; o++) check_read(tile_address(tile, INFLIGHT_OFFSET + o));
      for (int k = 0; k < 2; k++) check_read(tile_address(tile, CREDIT_OFFSET + k));
      check_read(tile_address(tile, ERROR_OFFSET));
      check_read(tile_address(tile, INGRESS_OFFSET));
    end
    for (int b = 0; b < BUFFERS; b++) begin
      check_read(buffer_address(b, LEVEL_OFFSET));
      check_read(buffer_address(b, STATUS_OFFSET));
      check_read(buffer_address(b, PENDING_OFFSET));
    end
  endtask

  // registers along a circuit, at rest
  task automatic check_circuit_registers(circuit c);
    foreach (c.hops[i]) begin
      check_read(tile_address(c.hops[i].tile, SELECT_OFFSET + c.hops[i].out_port));
      check_read(tile_address(c.hops[i].tile, INFLIGHT_OFFSET + c.hops[i].out_port));
    end
    if (!is_agent(c.source)) begin
      int lane = endpoint_port(c.source) - INGRESS;
      check_read(tile_address(endpoint_tile(c.source), CREDIT_OFFSET + lane));
      check_read(tile_address(endpoint_tile(c.source), INGRESS_OFFSET));
    end
    if (!is_agent(c.destination)) begin
      check_read(buffer_address(endpoint_buffer(c.destination), LEVEL_OFFSET));
      check_read(buffer_address(endpoint_buffer(c.destination), STATUS_OFFSET));
    end
  endtask

  function automatic void stop_all_sources();
    foreach (source_enable[e]) source_enable[e] = 0;
  endfunction

  // resets, each changed a little after a quarter period of its own clock

  task automatic net_reset_pulse(real length);
    @(posedge net_clk);
    #(net_period * 0.3ns);
    net_rst_n = 0;
    model.net_reset_fall();
    foreach (credit_timed[e]) credit_timed[e] = 0;
    foreach (egress_reset_seen[b]) egress_reset_seen[b] = 0;
    #(length * 1ns);
    net_rst_n = 1;
    model.net_reset();
  endtask

  // ingress words in the FIFO at the fall may be lost from the tail of their stream
  task automatic cluster_reset_fall(int p);
    // under a network reset every word is already counted as lost
    for (int k = 0; k < 2 && net_rst_n; k++) model.mark_tail_skippable(cluster_endpoint(p, k), INGRESS_DEPTH);
    cluster_rst_n[p] = 0;
  endtask

  // egress words read before the reset and not delivered are at the head of their stream at the rise
  task automatic cluster_reset_rise(int p);
    cluster_rst_n[p] = 1;
    for (int k = 0; k < 2 && net_rst_n; k++) begin
      int b = 2 * p + k;
      int source = model.source_of[cluster_endpoint(p, k)];
      if (source >= 0) begin
        model.mark_skippable(source, 0, EGRESS_DEPTH + 4);
        egress_reset_seen[b] = 1;
        egress_lost_before[b] = model.streams[source].lost;
      end
    end
  endtask

  task automatic cluster_reset_pulse(int p, real length);
    @(posedge cluster_clk[p]);
    #(cluster_period[p] * 0.3ns);
    cluster_reset_fall(p);
    if (trace_endpoint >= 0) $display("trace cycle %0d: cluster_%s_rst_n falls", cycle, tile_name(p));
    #(length * 1ns);
    cluster_reset_rise(p);
    if (trace_endpoint >= 0) $display("trace cycle %0d: cluster_%s_rst_n rises", cycle, tile_name(p));
  endtask

  task automatic cfg_reset_pulse(real length);
    @(posedge cfg_clk);
    #(cfg_period * 0.3ns);
    cfg_rst_n = 0;
    if (trace_cfg) $display("trace %0t: cfg_rst_n falls", $realtime);
    #(length * 1ns);
    cfg_rst_n = 1;
    if (trace_cfg) $display("trace %0t: cfg_rst_n rises", $realtime);
  endtask

  // start of every run

  task automatic quiet_inputs();
    foreach (agent_rx_valid[i]) begin
      agent_rx_valid[i] = '0;
      agent_rx_data[i] = '0;
      agent_tx_credit[i] = '0;
    end
    foreach (cluster_in_valid[p]) begin
      cluster_in_valid[p] = '0;
      cluster_in_data[p] = '0;
      cluster_out_ready[p] = '0;
    end
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
  endtask

  task automatic first_reset(real length);
    net_rst_n = 0;
    cfg_rst_n = 0;
    foreach (cluster_rst_n[p]) cluster_rst_n[p] = 0;
    #(length * 1ns);
    @(posedge net_clk);
    #(net_period * 0.3ns);
    net_rst_n = 1;
    cfg_rst_n = 1;
    foreach (cluster_rst_n[p]) cluster_rst_n[p] = 1;
  endtask

  // the block leaves reset with nothing on its outputs
  task automatic check_clean(int cycles);
    repeat (cycles) begin
      @(posedge net_clk);
      #(net_period * 0.75ns);
      foreach (agent_tx_valid[i]) begin
        if (agent_tx_valid[i] !== '0) fail($sformatf("tx_valid of link %0d is %b after reset", i, agent_tx_valid[i]));
        if (agent_rx_credit[i] !== '0) fail($sformatf("rx_credit of link %0d is %b after reset", i, agent_rx_credit[i]));
      end
      foreach (cluster_out_valid[p])
        if (cluster_out_valid[p] !== '0) fail($sformatf("out_valid of cluster %s is %b after reset", tile_name(p),
                                                        cluster_out_valid[p]));
      if (cfg_ack !== 1'b0 && !cfg_req) fail("cfg_ack is not low after reset");
    end
  endtask

  // tests

  // clock plans: cluster clocks at or below 110 MHz, edges kept off the network clock's
  task automatic choose_clocks();
    cfg_period = 20.0;
    cfg_phase = 3.337;
    if (test == "workload" || test == "lanes") begin
      // every cluster at 110 MHz, at its own phase against net_clk
      for (int p = 0; p < 4; p++) begin
        cluster_period[p] = net_period;
        cluster_phase[p] = net_period * ((seed * 29 + p * 23 + 7) % 97) / 97.0 + 0.0017;
      end
    end else begin
      cluster_period = '{net_period, 10.73, 13.31, 19.07};
      cluster_phase = '{1.237, 4.411, 7.093, 2.551};
    end
  endtask

  task automatic run_test();
    if (test == "random_start") begin
      test_random_start();
      finish_checks();
      return;
    end
    first_reset(net_reset_length() * 1.5);
    wait_cycles(4);
    judging = 1;
    check_clean(20);
    case (test)
      "paths": test_paths();
      "config": test_config();
      "teardown": test_teardown();
      // the sign-off takes at most 12 runs, so the orphan run carries the credit checks too
      "orphan": begin
        test_orphan();
        test_credits();
      end
      "credits": test_credits();
      "reset_net": test_reset_net();
      "reset_cluster": test_reset_cluster();
      "reset_cfg": test_reset_cfg();
      "reset_all": test_reset_all();
      "workload": test_workload();
      "lanes": test_lanes();
      default: fail({"unknown test ", test});
    endcase
    finish_checks();
  endtask

  task automatic finish_checks();
    stop_all_sources();
    foreach (egress_rate[b]) egress_rate[b] = 100;
    foreach (sink_rate[e]) sink_rate[e] = 100;
    wait_idle(40000);
    foreach (model.streams[e]) model.purge_skippable(e);
    foreach (source_credits[e])
      if (is_agent(e) && source_credits[e].outstanding != 0)
        fail($sformatf("%s ends with %0d credits missing", endpoint_name(e), source_credits[e].outstanding));
    check_counters();
  endtask

  // circuits of every kind and length, random rates and depths
  task automatic test_paths();
    circuit list[$];
    list.push_back(make_local(agent_endpoint(NW_N, 0), agent_endpoint(NW_W, 0)));
    list.push_back(make_circuit(agent_endpoint(NW_N, 1), agent_endpoint(NE_N, 1), '{NW, NE}, '{0}));
    list.push_back(make_circuit(agent_endpoint(NW_W, 2), agent_endpoint(SE_S, 2), '{NW, NE, SE}, '{1, 1}));
    list.push_back(make_local(cluster_endpoint(SE, 1), cluster_endpoint(SE, 1)));
    // with fewer lanes the circuits on the higher lanes are left out
    if (L > 3) begin
      list.push_back(make_circuit(agent_endpoint(NE_E, 3), agent_endpoint(SE_E, 3), '{NE, NW, SW, SE}, '{2, 2, 2}));
      list.push_back(make_circuit(agent_endpoint(SW_S, 0), cluster_endpoint(SE, 0), '{SW, SE}, '{3}));
      list.push_back(make_circuit(agent_endpoint(NW_N, 3), cluster_endpoint(SW, 0), '{NW, NE, SE, SW}, '{3, 3, 3}));
    end
    if (L > 4) begin
      list.push_back(make_circuit(cluster_endpoint(NE, 1), agent_endpoint(NW_N, 4), '{NE, NW}, '{4}));
      list.push_back(make_circuit(cluster_endpoint(NW, 0), cluster_endpoint(SW, 1), '{NW, SW}, '{4}));
      list.push_back(make_local(agent_endpoint(NE_N, 4), cluster_endpoint(NE, 0)));
      list.push_back(make_circuit(cluster_endpoint(SW, 0), agent_endpoint(NE_E, 4), '{SW, NW, NE}, '{0, 4}));
    end

    foreach (list[i]) setup_circuit(list[i], is_agent(list[i].destination) ? $urandom_range(1, 48) : 512);
    foreach (list[i]) begin
      if (is_agent(list[i].destination)) sink_rate[list[i].destination] = $urandom_range(30, 100);
      else egress_rate[endpoint_buffer(list[i].destination)] = $urandom_range(20, 100);
      start_source(list[i].source, 500, $urandom_range(40, 100));
    end
    wait_idle(40000);
    foreach (list[i]) check_circuit_registers(list[i]);

    // words held at stalled sinks show in flight on every hop
    foreach (list[i]) begin
      if (is_agent(list[i].destination)) begin
        sink_rate[list[i].destination] = 0;
      end else begin
        egress_rate[endpoint_buffer(list[i].destination)] = 0;
        model.set_stalled(endpoint_buffer(list[i].destination), 1);
      end
      start_source(list[i].source, 60, 100);
    end
    wait_cycles(600);
    foreach (list[i]) check_circuit_registers(list[i]);
    foreach (list[i]) begin
      if (is_agent(list[i].destination)) begin
        sink_rate[list[i].destination] = 100;
      end else begin
        egress_rate[endpoint_buffer(list[i].destination)] = 100;
        model.set_stalled(endpoint_buffer(list[i].destination), 0);
      end
    end
    wait_idle(40000);
    foreach (list[i]) check_circuit_registers(list[i]);
  endtask

  // every refusal, every register kind
  task automatic test_config();
    circuit c;
    int source;
    int destination;
    hop_t first;
    hop_t last;
    logic [15:0] unmapped[$];

    // select codes that name no input on every lane, enabled, then disabled and stored as 0
    for (int t = 0; t < TILES; t++) begin
      for (int o = 0; o < PORTS; o++) begin
        int code = PORTS + (o + t) % (32 - PORTS);
        expect_write(tile_address(t, SELECT_OFFSET + o), 32'h20 | code, RESULT_NO_INPUT);
        if (o == t) check_read(tile_address(t, SELECT_OFFSET + o));
        expect_write(tile_address(t, SELECT_OFFSET + o), code, RESULT_OK);
        check_read(tile_address(t, SELECT_OFFSET + o));
      end
    end

    // every input of one tile taken twice, and a few of the other tiles
    for (int t = 0; t < TILES; t++) begin
      for (int i = (t == NE) ? 0 : $urandom_range(3); i < PORTS; i += (t == NE) ? 1 : 5) begin
        int owner = (i + 1 + $urandom_range(PORTS - 3)) % PORTS;
        int other = (owner + 1 + $urandom_range(PORTS - 2)) % PORTS;
        expect_write(tile_address(t, SELECT_OFFSET + owner), 32'h20 | i, RESULT_OK);
        expect_write(tile_address(t, SELECT_OFFSET + other), 32'h20 | i, RESULT_CONFLICT);
        check_read(tile_address(t, SELECT_OFFSET + other));
        expect_write(tile_address(t, SELECT_OFFSET + owner), 32'h20 | i, RESULT_OK);
        expect_write(tile_address(t, SELECT_OFFSET + owner), 0, RESULT_OK);
        expect_write(tile_address(t, SELECT_OFFSET + other), 32'h20 | i, RESULT_OK);
        check_read(tile_address(t, SELECT_OFFSET + other));
        expect_write(tile_address(t, SELECT_OFFSET + other), 0, RESULT_OK);
      end
    end

    // change and disable with words in flight
    source = agent_endpoint(SE_S, 1);
    destination = agent_endpoint(SW_W, 1);
    c = make_circuit(source, destination, '{SE, SW}, '{L - 2});
    setup_circuit(c, 6);
    sink_rate[destination] = 0;
    start_source(source, 6, 100);
    wait_cycles(60);
    check_circuit_registers(c);
    first = c.hops[0];
    last = c.hops[1];
    expect_write(tile_address(SE, SELECT_OFFSET + first.out_port), 32'h20 | (OUTER_Y + 2), RESULT_BUSY);
    expect_write(tile_address(SE, SELECT_OFFSET + first.out_port), 0, RESULT_BUSY);
    expect_write(tile_address(SE, SELECT_OFFSET + first.out_port), 32'h20 | first.in_port, RESULT_OK);
    expect_write(tile_address(SE, SELECT_OFFSET + first.out_port), 32'h20 | 31, RESULT_NO_INPUT);
    expect_write(tile_address(SE, SELECT_OFFSET + OUTER_X + 2), 32'h20 | (OUTER_Y + 2), RESULT_OK);
    expect_write(tile_address(SE, SELECT_OFFSET + first.out_port), 32'h20 | (OUTER_Y + 2), RESULT_CONFLICT);
    expect_write(tile_address(SE, SELECT_OFFSET + OUTER_X + 2), 0, RESULT_OK);
    expect_write(tile_address(SW, SELECT_OFFSET + last.out_port), 32'h20 | (OUTER_Y + 1), RESULT_BUSY);
    expect_write(tile_address(SW, SELECT_OFFSET + last.out_port), 0, RESULT_BUSY);
    check_circuit_registers(c);
    sink_rate[destination] = 100;
    wait_idle(4000);
    check_circuit_registers(c);
    teardown_circuit(source);
    check_circuit_registers(c);

    // preload of a selected ingress lane
    source = cluster_endpoint(NW, 1);
    c = make_local(source, agent_endpoint(NW_W, L - 1));
    setup_circuit(c, 10);
    expect_write(tile_address(NW, PRELOAD_OFFSET + 1), 20, RESULT_SELECTED);
    expect_write(tile_address(NW, PRELOAD_OFFSET + 0), 20, RESULT_OK);
    check_read(tile_address(NW, PRELOAD_OFFSET + 1));
    check_read(tile_address(NW, PRELOAD_OFFSET + 0));
    start_source(source, 50, 100);
    wait_idle(4000);
    check_circuit_registers(c);
    teardown_circuit(source);
    expect_write(tile_address(NW, PRELOAD_OFFSET + 1), 20, RESULT_OK);
    check_read(tile_address(NW, PRELOAD_OFFSET + 1));

    // read-only registers
    for (int t = 0; t < TILES; t++) begin
      expect_write(tile_address(t, INFLIGHT_OFFSET + $urandom_range(PORTS - 1)), $urandom, RESULT_READ_ONLY);
      expect_write(tile_address(t, CREDIT_OFFSET + $urandom_range(1)), $urandom, RESULT_READ_ONLY);
      expect_write(tile_address(t, INGRESS_OFFSET), $urandom, RESULT_READ_ONLY);
      expect_write(tile_address(t, TILE_PARAMS_OFFSET), $urandom, RESULT_READ_ONLY);
    end
    for (int b = 0; b < BUFFERS; b++) begin
      expect_write(buffer_address(b, LEVEL_OFFSET), $urandom, RESULT_READ_ONLY);
      expect_write(buffer_address(b, PENDING_OFFSET), $urandom, RESULT_READ_ONLY);
      expect_write(buffer_address(b, STATUS_OFFSET), 32'hFFFF_FFFF, RESULT_OK);
    end
    expect_write(BLOCK_PARAMS_ADDRESS, $urandom, RESULT_READ_ONLY);

    // unmapped addresses: every tile offset in one of the tiles, written or read, then the edges of every
    // tile, of the buffers and of the block, written and read
    for (int offset = 0; offset < 256; offset++) begin
      logic [15:0] address = tile_address(offset % TILES, offset);
      if (decode(address).kind != REG_UNMAPPED) continue;
      if ((offset / TILES) % 2) expect_write(address, $urandom, RESULT_UNMAPPED);
      else check_read(address);
    end
    for (int t = 0; t < TILES; t++) begin
      unmapped.push_back(tile_address(t, PORTS));
      unmapped.push_back(tile_address(t, PRELOAD_OFFSET + 2));
      unmapped.push_back(tile_address(t, INFLIGHT_OFFSET + PORTS));
      unmapped.push_back(tile_address(t, CREDIT_OFFSET + 2));
      unmapped.push_back(tile_address(t, ERROR_OFFSET + 2));
      unmapped.push_back(tile_address(t, TILE_PARAMS_OFFSET - 1));
      unmapped.push_back(tile_address(t, TILE_PARAMS_OFFSET + 1));
      unmapped.push_back(tile_address(t, 'hFF));
    end
    for (int b = 0; b < BUFFERS; b++)
      for (int offset = PENDING_OFFSET + 1; offset < 16; offset += 1 + $urandom_range(3))
        unmapped.push_back(buffer_address(b, offset));
    unmapped.push_back(16'h0400);
    unmapped.push_back(16'h0FFF);
    unmapped.push_back(16'h1080);
    unmapped.push_back(16'h10FE);
    unmapped.push_back(16'h1100);
    unmapped.push_back(16'h10F0);
    unmapped.push_back(16'h8000);
    unmapped.push_back(16'hFFFF);
    unmapped.push_back(16'h20FF);
    unmapped.push_back(16'h00FF | 16'h0400);
    repeat (8) unmapped.push_back(16'($urandom_range(16'h1100, 16'hFFFF)));
    foreach (unmapped[i]) begin
      if (decode(unmapped[i]).kind != REG_UNMAPPED) fail($sformatf("address %h is mapped in the model", unmapped[i]));
      expect_write(unmapped[i], $urandom, RESULT_UNMAPPED);
      check_read(unmapped[i]);
    end
  endtask

  // teardown and re-use, overflow and its drop credits
  task automatic test_teardown();
    circuit c;
    circuit d;
    int buffer_c;
    int buffer_d;

    // refused while words are in flight, then torn down and the lanes re-used
    c = make_circuit(agent_endpoint(NE_N, 0), agent_endpoint(SW_W, 0), '{NE, NW, SW}, '{0, 0});
    setup_circuit(c, 16);
    start_source(c.source, -1, 100);
    wait_cycles(200);
    sink_rate[c.destination] = 0;
    wait_cycles(60);
    expect_write(tile_address(NE, SELECT_OFFSET + c.hops[0].out_port), 0, RESULT_BUSY);
    expect_write(tile_address(NW, SELECT_OFFSET + c.hops[1].out_port), 0, RESULT_BUSY);
    check_circuit_registers(c);
    source_enable[c.source] = 0;
    sink_rate[c.destination] = 100;
    wait_idle(4000);
    teardown_circuit(c.source);
    check_circuit_registers(c);

    c = make_circuit(cluster_endpoint(NE, 0), agent_endpoint(SW_W, 0), '{NE, NW, SW}, '{0, 0});
    setup_circuit(c, 16);
    start_source(c.source, 300, 100);
    wait_idle(8000);
    check_circuit_registers(c);
    teardown_circuit(c.source);

    c = make_circuit(agent_endpoint(SW_W, 0), agent_endpoint(NE_N, 0), '{SW, NW, NE}, '{0, 0});
    setup_circuit(c, 12);
    start_source(c.source, 300, 100);
    wait_idle(8000);
    check_circuit_registers(c);
    teardown_circuit(c.source);
    check_circuit_registers(c);

    // preload above 512 into stalled clusters: 512 in the SRAM, 16 in the FIFO, the rest dropped
    c = make_circuit(cluster_endpoint(NW, 0), cluster_endpoint(SE, 1), '{NW, NE, SE}, '{2, 2});
    d = make_circuit(agent_endpoint(NW_W, 1), cluster_endpoint(NE, 0), '{NW, NE}, '{3 % L});
    buffer_c = endpoint_buffer(c.destination);
    buffer_d = endpoint_buffer(d.destination);
    egress_rate[buffer_c] = 0;
    egress_rate[buffer_d] = 0;
    model.set_stalled(buffer_c, 1);
    model.set_stalled(buffer_d, 1);
    setup_circuit(c, 600);
    setup_circuit(d, 700);
    start_source(c.source, 700, 100);
    start_source(d.source, 800, 100);
    while (source_left[c.source] != 0 || source_left[d.source] != 0 || ingress_offer[cluster_endpoint(NW, 0) - AGENT_LANES])
      wait_cycles(50);
    wait_cycles(400);
    check_circuit_registers(c);
    check_circuit_registers(d);
    check_read(buffer_address(buffer_c, PENDING_OFFSET));
    check_read(buffer_address(buffer_d, PENDING_OFFSET));
    if (source_credits[d.source].outstanding != BUFFER_WORDS)
      fail($sformatf("%0d credits outstanding at an overflowing buffer, expected %0d",
                     source_credits[d.source].outstanding, BUFFER_WORDS));

    // overflow stays until written with 1
    expect_write(buffer_address(buffer_c, STATUS_OFFSET), 0, RESULT_OK);
    check_read(buffer_address(buffer_c, STATUS_OFFSET));
    expect_write(buffer_address(buffer_c, STATUS_OFFSET), 1, RESULT_OK);
    check_read(buffer_address(buffer_c, STATUS_OFFSET));

    // the kept words come out in order once the clusters read
    egress_rate[buffer_c] = 100;
    egress_rate[buffer_d] = 60;
    model.set_stalled(buffer_c, 0);
    model.set_stalled(buffer_d, 0);
    wait_idle(20000);
    if (model.streams[c.source].delivered != BUFFER_WORDS + EGRESS_DEPTH)
      fail($sformatf("%0d words delivered after overflow, expected %0d", model.streams[c.source].delivered,
                     BUFFER_WORDS + EGRESS_DEPTH));
    check_circuit_registers(c);
    check_circuit_registers(d);
    teardown_circuit(c.source);
    teardown_circuit(d.source);
    expect_write(buffer_address(buffer_d, STATUS_OFFSET), 1, RESULT_OK);

    // the same buffer after overflow, with a reading cluster
    c = make_local(agent_endpoint(SE_S, 0), cluster_endpoint(SE, 1));
    setup_circuit(c, 512);
    egress_rate[buffer_c] = 50;
    start_source(c.source, 1500, 100);
    wait_idle(20000);
    check_circuit_registers(c);
    teardown_circuit(c.source);

    // drops while the cluster reads slowly, so drops and reads meet
    c = make_local(agent_endpoint(SW_S, 2), cluster_endpoint(SW, 0));
    buffer_c = endpoint_buffer(c.destination);
    source_lossy[c.source] = 1;
    setup_circuit(c, 900);
    egress_rate[buffer_c] = 25;
    start_source(c.source, 3000, 100);
    while (source_left[c.source] != 0) wait_cycles(100);
    egress_rate[buffer_c] = 100;
    wait_idle(20000);
    model.purge_skippable(c.source);
    if (model.streams[c.source].lost == 0) fail("no word was dropped with a preload of 900 and a slow cluster");
    model.set_drained(buffer_c, 1);
    check_circuit_registers(c);
    check_read(buffer_address(buffer_c, PENDING_OFFSET));
    teardown_circuit(c.source);
    source_lossy[c.source] = 0;
    expect_write(buffer_address(buffer_c, STATUS_OFFSET), 1, RESULT_OK);
    check_read(buffer_address(buffer_c, STATUS_OFFSET));
  endtask

  // words that meet no select, and credits that meet no word
  task automatic test_orphan();
    int source = agent_endpoint(NW_N, 2);
    int destination = agent_endpoint(NE_N, 2);
    int ingress = cluster_endpoint(NW, 1);
    circuit c = make_circuit(source, destination, '{NW, NE}, '{2});

    // source side enabled before the destination
    expect_write(tile_address(NW, SELECT_OFFSET + INNER_X + 2), 32'h20 | (OUTER_Y + 2), RESULT_OK);
    source_credits[source].load(3);
    start_source(source, 3, 100);
    wait_cycles(60);
    repeat (3) model.record_orphan(source, NE);
    if (source_credits[source].outstanding != 0)
      fail($sformatf("%0d credits of orphaned words did not come back", source_credits[source].outstanding));
    check_read(tile_address(NE, ERROR_OFFSET));
    check_read(tile_address(NW, ERROR_OFFSET));
    check_read(tile_address(NW, INFLIGHT_OFFSET + INNER_X + 2));

    // the lane can still be changed, and each error bit clears alone
    expect_write(tile_address(NW, SELECT_OFFSET + INNER_X + 2), 32'h20 | (OUTER_Y + 3 % L), RESULT_OK);
    expect_write(tile_address(NW, SELECT_OFFSET + INNER_X + 2), 32'h20 | (OUTER_Y + 2), RESULT_OK);
    expect_write(tile_address(NE, ERROR_OFFSET), 2, RESULT_OK);
    check_read(tile_address(NE, ERROR_OFFSET));
    expect_write(tile_address(NE, ERROR_OFFSET), 1, RESULT_OK);
    check_read(tile_address(NE, ERROR_OFFSET));

    // then the destination, and the circuit works
    expect_write(tile_address(NE, SELECT_OFFSET + c.hops[1].out_port), 32'h20 | c.hops[1].in_port, RESULT_OK);
    model.add_circuit(c);
    source_credits[source].load(8);
    sink_depth[destination] = 8;
    credit_timed[source] = 1;
    start_source(source, 200, 100);
    wait_idle(4000);
    check_circuit_registers(c);

    // an ingress lane whose words are orphaned gets its credits back
    expect_write(tile_address(NW, PRELOAD_OFFSET + 1), 2, RESULT_OK);
    expect_write(tile_address(NW, SELECT_OFFSET + INNER_X + 3 % L), 32'h20 | (INGRESS + 1), RESULT_OK);
    start_source(ingress, 2, 100);
    wait_cycles(100);
    repeat (2) model.record_orphan(ingress, NE);
    check_read(tile_address(NW, CREDIT_OFFSET + 1));
    check_read(tile_address(NE, ERROR_OFFSET));
    check_read(tile_address(NW, INFLIGHT_OFFSET + INNER_X + 3 % L));
    expect_write(tile_address(NW, SELECT_OFFSET + INNER_X + 3 % L), 0, RESULT_OK);
    expect_write(tile_address(NE, ERROR_OFFSET), 3, RESULT_OK);
    check_read(tile_address(NE, ERROR_OFFSET));

    // stray credits on a disabled lane and on an enabled lane with nothing in flight
    stray_request[agent_endpoint(SE_S, L - 1)] = 1;
    model.set_stray(SE);
    wait_cycles(30);
    check_read(tile_address(SE, ERROR_OFFSET));
    stray_request[destination] = 1;
    model.set_stray(NE);
    wait_cycles(30);
    check_read(tile_address(NE, ERROR_OFFSET));
    check_read(tile_address(NE, INFLIGHT_OFFSET + c.hops[1].out_port));
    check_read(tile_address(NW, INFLIGHT_OFFSET + c.hops[0].out_port));
    expect_write(tile_address(NE, ERROR_OFFSET), 1, RESULT_OK);
    check_read(tile_address(NE, ERROR_OFFSET));
    expect_write(tile_address(NE, ERROR_OFFSET), 2, RESULT_OK);
    expect_write(tile_address(SE, ERROR_OFFSET), 3, RESULT_OK);
    check_read(tile_address(NE, ERROR_OFFSET));
    check_read(tile_address(SE, ERROR_OFFSET));

    // the circuit still counts right
    start_source(source, 200, 70);
    wait_idle(4000);
    check_circuit_registers(c);
    teardown_circuit(source);
  endtask

  // a circuit from crossbar input index of a tile, inner inputs from an outer_x agent lane of the neighbour
  function automatic circuit return_circuit(int tile, int index, int destination);
    int x = x_neighbour(tile);
    int y = y_neighbour(tile);
    if (index < INNER_X) return make_local(tile_endpoint(tile, index), destination);
    if (index < INNER_Y)
      return make_circuit(agent_endpoint(2 * x + 1, index - INNER_X), destination, '{x, tile}, '{index - INNER_X});
    if (index < INGRESS)
      return make_circuit(agent_endpoint(2 * y + 1, index - INNER_Y), destination, '{y, tile}, '{index - INNER_Y});
    return make_local(cluster_endpoint(tile, index - INGRESS), destination);
  endfunction

  // Inner inputs of the tile come from the neighbour's outer_y rx lanes, and inner outputs leave through
  // the neighbour's outer_x tx lanes, so that every pairing runs between agents or cluster lanes.
  function automatic circuit pairing_circuit(int tile, int in_port, int out_port);
    int route[$];
    int lanes[$];
    int source;
    int destination;
    if (in_port >= INNER_X && in_port < INGRESS) begin
      int near = (in_port < INNER_Y) ? x_neighbour(tile) : y_neighbour(tile);
      int lane = (in_port - INNER_X) % L;
      source = agent_endpoint(2 * near, lane);
      route.push_back(near);
      lanes.push_back(lane);
    end else begin
      source = (in_port < INGRESS) ? tile_endpoint(tile, in_port) : cluster_endpoint(tile, in_port - INGRESS);
    end
    route.push_back(tile);
    if (out_port >= INNER_X && out_port < INGRESS) begin
      int near = (out_port < INNER_Y) ? x_neighbour(tile) : y_neighbour(tile);
      int lane = (out_port - INNER_X) % L;
      destination = agent_endpoint(2 * near + 1, lane);
      route.push_back(near);
      lanes.push_back(lane);
    end else begin
      destination = (out_port < INGRESS) ? tile_endpoint(tile, out_port) : cluster_endpoint(tile, out_port - INGRESS);
    end
    return make_circuit(source, destination, route, lanes);
  endfunction

  // every input of a tile into every output lane, one rotation of all selects per turn
  task automatic test_pairings(int tile);
    localparam int WORDS = 8;
    localparam int PRELOAD = 3;
    int x = x_neighbour(tile);
    int y = y_neighbour(tile);
    circuit list[$];

    // neighbour hops and preloads stay for every turn
    for (int k = 0; k < L; k++) begin
      expect_write(tile_address(x, SELECT_OFFSET + INNER_X + k), 32'h20 | (OUTER_Y + k), RESULT_OK);
      expect_write(tile_address(x, SELECT_OFFSET + OUTER_X + k), 32'h20 | (INNER_X + k), RESULT_OK);
      expect_write(tile_address(y, SELECT_OFFSET + INNER_Y + k), 32'h20 | (OUTER_Y + k), RESULT_OK);
      expect_write(tile_address(y, SELECT_OFFSET + OUTER_X + k), 32'h20 | (INNER_Y + k), RESULT_OK);
    end
    for (int k = 0; k < 2; k++) expect_write(tile_address(tile, PRELOAD_OFFSET + k), PRELOAD, RESULT_OK);

    for (int turn = 0; turn < PORTS; turn++) begin
      // Output o takes input o + turn. Output 0 is disabled first and every other lane then takes the
      // input that the lane above it has just left, so that no write meets a conflict.
      if (turn == 0) begin
        for (int o = 0; o < PORTS; o++) expect_write(tile_address(tile, SELECT_OFFSET + o), 32'h20 | o, RESULT_OK);
      end else begin
        expect_write(tile_address(tile, SELECT_OFFSET), 0, RESULT_OK);
        for (int o = PORTS - 1; o >= 0; o--)
          expect_write(tile_address(tile, SELECT_OFFSET + o), 32'h20 | ((o + turn) % PORTS), RESULT_OK);
      end

      // one circuit on every output, a few credits each
      list.delete();
      for (int o = 0; o < PORTS; o++) list.push_back(pairing_circuit(tile, (o + turn) % PORTS, o));
      foreach (list[j]) begin
        circuit c = list[j];
        int depth = is_agent(c.source) ? $urandom_range(2, 4) : PRELOAD;
        model.add_circuit(c);
        if (is_agent(c.source)) source_credits[c.source].load(depth);
        if (is_agent(c.destination)) begin
          sink_depth[c.destination] = depth;
          sink_count[c.destination] = 0;
          sink_rate[c.destination] = $urandom_range(40, 100);
        end else begin
          egress_rate[endpoint_buffer(c.destination)] = $urandom_range(30, 100);
        end
        credit_timed[c.source] = is_agent(c.source) && is_agent(c.destination);
        start_source(c.source, WORDS, $urandom_range(50, 100));
      end
      wait_idle(4000);

      // a credit sent to the wrong input sets an error bit or shows in an ingress counter
      check_read(tile_address(tile, ERROR_OFFSET));
      check_read(tile_address(x, ERROR_OFFSET));
      check_read(tile_address(y, ERROR_OFFSET));
      for (int k = 0; k < 2; k++) check_read(tile_address(tile, CREDIT_OFFSET + k));
      foreach (list[j]) begin
        source_enable[list[j].source] = 0;
        credit_timed[list[j].source] = 0;
        model.remove_circuit(list[j].source);
      end
    end

    // every lane free again
    for (int o = 0; o < PORTS; o++) expect_write(tile_address(tile, SELECT_OFFSET + o), 0, RESULT_OK);
    for (int k = 0; k < L; k++) begin
      expect_write(tile_address(x, SELECT_OFFSET + INNER_X + k), 0, RESULT_OK);
      expect_write(tile_address(x, SELECT_OFFSET + OUTER_X + k), 0, RESULT_OK);
      expect_write(tile_address(y, SELECT_OFFSET + INNER_Y + k), 0, RESULT_OK);
      expect_write(tile_address(y, SELECT_OFFSET + OUTER_X + k), 0, RESULT_OK);
    end
    foreach (sink_rate[e]) sink_rate[e] = 100;
    foreach (egress_rate[b]) egress_rate[b] = 100;
  endtask

  // INFLIGHT of every outer_y tx lane, against the count that the test holds there
  task automatic expect_outer_y(int count);
    for (int t = 0; t < TILES; t++) begin
      for (int k = 0; k < L; k++) begin
        logic [15:0] address = tile_address(t, INFLIGHT_OFFSET + OUTER_Y + k);
        if (model.read(address) != count)
          fail($sformatf("model gives %0d in flight at %h, the test expects %0d", model.read(address), address, count));
        expect_read(address, count, "words held at an outer_y tx lane");
      end
    end
  endtask

  // credit return from every input of a tile, and long counts of words in flight
  task automatic test_credits();
    circuit list[$];
    localparam int HELD = 1000;

    // every pairing of input and output lane in each tile
    for (int t = 0; t < TILES; t++) test_pairings(t);

    // each input in turn into outer_y tx lane 0, the input half way round into egress lane 0
    for (int i = 0; i < PORTS; i++) begin
      list.delete();
      for (int t = 0; t < TILES; t++) begin
        list.push_back(return_circuit(t, i, agent_endpoint(2 * t, 0)));
        list.push_back(return_circuit(t, (i + PORTS / 2) % PORTS, cluster_endpoint(t, 0)));
      end
      foreach (list[j]) begin
        int destination = list[j].destination;
        if (is_agent(destination)) begin
          setup_circuit(list[j], $urandom_range(2, 6));
          sink_rate[destination] = $urandom_range(40, 90);
        end else begin
          setup_circuit(list[j], $urandom_range(4, 16));
          egress_rate[endpoint_buffer(destination)] = $urandom_range(30, 90);
        end
        start_source(list[j].source, 64, 100);
      end
      wait_idle(4000);
      foreach (list[j]) check_circuit_registers(list[j]);
      for (int t = 0; t < TILES; t++) begin
        check_read(tile_address(t, ERROR_OFFSET));
        for (int k = 0; k < 2; k++) check_read(tile_address(t, CREDIT_OFFSET + k));
      end
      foreach (list[j]) begin
        int destination = list[j].destination;
        teardown_circuit(list[j].source);
        if (is_agent(destination)) sink_rate[destination] = 100;
        else egress_rate[endpoint_buffer(destination)] = 100;
      end
    end

    // Every inner lane and every outer_x tx lane holds 200, then 1000 words at stalled agents. Each
    // outer_y tx lane does the same from the outer_x rx lane of its own tile.
    list.delete();
    for (int t = 0; t < TILES; t++) begin
      int x = x_neighbour(t);
      int diagonal = y_neighbour(x);
      for (int k = 0; k < L; k++)
        list.push_back(make_circuit(agent_endpoint(2 * t, k), agent_endpoint(2 * diagonal + 1, k), '{t, x, diagonal},
                                    '{k, k}));
    end
    for (int t = 0; t < TILES; t++)
      for (int k = 0; k < L; k++) list.push_back(make_local(agent_endpoint(2 * t + 1, k), agent_endpoint(2 * t, k)));
    foreach (list[j]) begin
      setup_circuit(list[j], HELD);
      sink_rate[list[j].destination] = 0;
      start_source(list[j].source, 200, 100);
    end
    wait_sources(list);
    wait_cycles(60);
    foreach (list[j]) check_circuit_registers(list[j]);
    expect_outer_y(200);
    foreach (list[j]) start_source(list[j].source, HELD - 200, 100);
    wait_sources(list);
    wait_cycles(60);
    foreach (list[j]) check_circuit_registers(list[j]);
    expect_outer_y(HELD);
    for (int t = 0; t < TILES; t++) check_read(tile_address(t, ERROR_OFFSET));

    // sinks drain, every credit on time
    foreach (list[j]) sink_rate[list[j].destination] = 100;
    wait_idle(8000);
    foreach (list[j]) check_circuit_registers(list[j]);
    expect_outer_y(0);
    for (int t = 0; t < TILES; t++) check_read(tile_address(t, ERROR_OFFSET));
    foreach (list[j]) teardown_circuit(list[j].source);
  endtask

  // circuits for the reset runs: agent to agent, every ingress and egress FIFO, and each mixed kind
  task automatic reset_circuits(output circuit list[$]);
    list.delete();
    list.push_back(make_circuit(agent_endpoint(NW_N, 0), agent_endpoint(NE_N, 0), '{NW, NE}, '{0}));
    list.push_back(make_circuit(cluster_endpoint(SW, 0), cluster_endpoint(NE, 1), '{SW, SE, NE}, '{1, 1}));
    list.push_back(make_circuit(agent_endpoint(SE_E, 1), cluster_endpoint(SW, 0), '{SE, SW}, '{2}));
    list.push_back(make_circuit(cluster_endpoint(NW, 1), agent_endpoint(SW_W, 2), '{NW, SW}, '{3 % L}));
    list.push_back(make_local(cluster_endpoint(NW, 0), cluster_endpoint(NW, 1)));
    list.push_back(make_circuit(cluster_endpoint(NE, 0), cluster_endpoint(NW, 0), '{NE, NW}, '{L - 1}));
    list.push_back(make_local(cluster_endpoint(NE, 1), cluster_endpoint(NE, 0)));
    list.push_back(make_local(cluster_endpoint(SE, 0), cluster_endpoint(SE, 1)));
    list.push_back(make_circuit(cluster_endpoint(SE, 1), cluster_endpoint(SW, 1), '{SE, SW}, '{0}));
    list.push_back(make_circuit(cluster_endpoint(SW, 1), cluster_endpoint(SE, 0), '{SW, SE}, '{0}));
    foreach (list[i]) begin
      setup_circuit(list[i], is_agent(list[i].destination) ? 24 : 512);
      start_source(list[i].source, -1, 100);
    end
  endtask

  task automatic test_reset_net();
    circuit list[$];

    // network reset at every second cycle of an ingress and an egress transfer
    for (int i = 0; i < 24; i += 2) begin
      reset_circuits(list);
      egress_rate[endpoint_buffer(cluster_endpoint(NE, 1))] = $urandom_range(60, 100);
      wait_cycles(60 + $urandom_range(40));
      wait_handshake(endpoint_buffer(cluster_endpoint(SW, 0)));
      repeat (i) @(posedge net_clk);
      net_reset_pulse(net_reset_length());

      // first access in the first cycle after the reset
      check_read(tile_address(NW, SELECT_OFFSET + INNER_X));
      check_read(tile_address(SW, CREDIT_OFFSET));
      check_read(buffer_address(endpoint_buffer(cluster_endpoint(NE, 1)), LEVEL_OFFSET));
      check_read(tile_address(NE, ERROR_OFFSET));
    end

    // network reset against a request held high
    for (int j = -2; j <= 8; j++) begin
      logic [15:0] address = tile_address(SE, SELECT_OFFSET + OUTER_X + 3 % L);
      logic [31:0] data = 32'h20 | (OUTER_Y + 4 % L);
      logic [31:0] value;
      logic [31:0] back;
      bit acked;
      fork
        begin
          if (j < 0) begin
            wait (net_rst_n === 1'b0);
            repeat (-j) @(posedge cfg_clk);
          end
          cfg_do(1, address, data, value, acked);
        end
        begin
          if (j >= 0) begin
            wait (cfg_req === 1'b1);
            repeat (j) @(posedge cfg_clk);
          end
          net_reset_pulse(net_reset_length());
        end
      join
      cfg_read(address, back);
      if (!acked) fail("request held across a network reset was not acknowledged");
      else if (value !== RESULT_OK && value !== RESULT_ABORTED)
        fail($sformatf("request met by a network reset gave %h", value));
      if (j >= 0 && back !== 0) fail($sformatf("a write met by a network reset left %h", back));
      if (j < 0 && back !== 0 && !(back === data[5:0] && value === RESULT_OK))
        fail($sformatf("a write made in network reset gave %h and left %h", value, back));
      if (back === data[5:0]) begin
        void'(model.write(address, data));
        expect_write(address, 0, RESULT_OK);
      end
    end
    reset_circuits(list);
    wait_cycles(300);
  endtask

  task automatic test_reset_cluster();
    for (int p = 0; p < 4; p++) begin
      int x = x_neighbour(p);
      circuit list[$];
      list.push_back(make_local(cluster_endpoint(p, 0), agent_endpoint(2 * p, 0)));
      list.push_back(make_local(agent_endpoint(2 * p + 1, 1), cluster_endpoint(p, 1)));
      list.push_back(make_circuit(cluster_endpoint(p, 1), cluster_endpoint(x, 0), '{p, x}, '{1}));
      list.push_back(make_circuit(cluster_endpoint(x, 1), cluster_endpoint(p, 0), '{x, p}, '{2}));
      list.push_back(make_circuit(agent_endpoint(2 * p, L - 1), agent_endpoint(2 * x, L - 1), '{p, x}, '{L - 1}));
      foreach (list[i]) begin
        setup_circuit(list[i], is_agent(list[i].destination) ? 20 : 512);
        start_source(list[i].source, -1, 100);
      end
      egress_rate[2 * p] = 70;
      egress_rate[2 * p + 1] = 90;

      // cluster reset at each cycle of an ingress and an egress transfer
      for (int i = 0; i < 12; i++) begin
        wait_cycles(40 + $urandom_range(30));
        wait_handshake(2 * p);
        repeat (i) @(posedge cluster_clk[p]);
        cluster_reset_pulse(p, cluster_reset_length(p));
      end
      wait_cycles(100);
      foreach (list[i]) source_enable[list[i].source] = 0;
      egress_rate[2 * p] = 100;
      egress_rate[2 * p + 1] = 100;
      wait_idle(20000);
      foreach (model.streams[e]) model.purge_skippable(e);
      foreach (list[i]) check_circuit_registers(list[i]);
      foreach (list[i]) teardown_circuit(list[i].source);
    end
  endtask

  task automatic test_reset_cfg();
    circuit list[$];
    logic [15:0] address = tile_address(SW, SELECT_OFFSET + OUTER_X + L - 1);
    list.push_back(make_circuit(agent_endpoint(NE_E, 0), agent_endpoint(SW_S, 0), '{NE, NW, SW}, '{L - 2, L - 2}));
    list.push_back(make_circuit(cluster_endpoint(SE, 0), cluster_endpoint(NW, 1), '{SE, NE, NW}, '{L - 1, L - 1}));
    foreach (list[i]) begin
      setup_circuit(list[i], is_agent(list[i].destination) ? 24 : 512);
      start_source(list[i].source, -1, 100);
    end

    // configuration reset at each cycle of a write handshake
    for (int j = 0; j < 12; j++) begin
      logic [31:0] old = model.read(address);
      logic [31:0] data = old[5] ? 32'h0 : 32'h20 | (OUTER_Y + L - 1);
      logic [31:0] value;
      logic [31:0] back;
      bit acked;
      bit write_acked;
      fork
        cfg_do(1, address, data, value, write_acked);
        begin
          wait (cfg_req === 1'b1);
          repeat (j) @(posedge cfg_clk);
          cfg_reset_pulse(cfg_reset_length());
        end
      join

      // first access in the first cycle after the reset, then once more if that was lost
      cfg_do(0, address, $urandom, back, acked);
      if (!acked) begin
        fail("first access after a configuration reset not acknowledged");
        cfg_do(0, address, $urandom, back, acked);
      end
      if (!acked) fail("access after a configuration reset not acknowledged");
      if (write_acked && value !== RESULT_OK) fail($sformatf("write before a configuration reset gave %h", value));
      if (write_acked && back !== data[5:0]) fail("an acknowledged write was lost in a configuration reset");
      if (back === data[5:0]) void'(model.write(address, data));
      else if (back !== old) fail($sformatf("register holds %h after a configuration reset, expected %h or %h",
                                            back, old, data[5:0]));
    end
    // The port sees the reset two cycles after the pin, so a request raised up to two cycles after the
    // fall is high in every cycle of the reset. It is not taken while it stays high.
    for (int j = 0; j < 3; j++) begin
      wait (cfg_issued == cfg_completed);
      @(posedge cfg_clk);
      fork
        cfg_reset_pulse(cfg_reset_length());
        begin
          @(posedge cfg_clk);
          repeat (j) @(posedge cfg_clk);
          #(cfg_period * 0.25ns);
          cfg_write = 0;
          cfg_addr = BLOCK_PARAMS_ADDRESS;
          cfg_req = 1;
        end
      join
      repeat (12) begin
        @(posedge cfg_clk);
        #(cfg_period * 0.75ns);
        if (cfg_ack === 1'b1) fail($sformatf("request raised %0d cycles after the reset pin fell was taken", j));
      end
      #(cfg_period * 0.5ns);
      cfg_req = 0;
      check_read(BLOCK_PARAMS_ADDRESS);
    end

    cfg_reset_pulse(cfg_reset_length());
    check_read(BLOCK_PARAMS_ADDRESS);
    foreach (list[i]) check_read(tile_address(list[i].hops[0].tile, SELECT_OFFSET + list[i].hops[0].out_port));
    wait_cycles(200);
  endtask

  task automatic test_reset_all();
    circuit list[$];
    for (int i = 0; i < 6; i++) begin
      reset_circuits(list);
      wait_cycles(80 + $urandom_range(60));
      fork
        net_reset_pulse(net_reset_length());
        begin
          #($urandom_range(100) * 1ns);
          cluster_reset_pulse(NW, cluster_reset_length(NW));
        end
        begin
          #($urandom_range(100) * 1ns);
          cluster_reset_pulse(NE, cluster_reset_length(NE));
        end
        begin
          #($urandom_range(100) * 1ns);
          cluster_reset_pulse(SE, cluster_reset_length(SE));
        end
        begin
          #($urandom_range(100) * 1ns);
          cluster_reset_pulse(SW, cluster_reset_length(SW));
        end
        begin
          #($urandom_range(100) * 1ns);
          cfg_reset_pulse(cfg_reset_length());
        end
      join
      check_read(tile_address(SE, SELECT_OFFSET + INNER_X + 1));
      check_read(tile_address(NW, PRELOAD_OFFSET + 1));
    end
    reset_circuits(list);
    wait_cycles(400);
  endtask

  // random inputs and configuration traffic before the first reset
  task automatic test_random_start();
    circuit list[$];
    garbage = 1;
    fork
      repeat (40) begin
        @(posedge cfg_clk);
        #(cfg_period * 0.25ns);
        cfg_req = $urandom_range(1);
        cfg_write = $urandom_range(1);
        cfg_addr = $urandom_range(1) ? 16'($urandom_range('h3FF)) : 16'($urandom);
        cfg_wdata = $urandom;
      end
    join
    @(posedge net_clk);
    #(net_period * 0.3ns);
    garbage = 0;
    cfg_req = 0;
    net_rst_n = 0;
    foreach (cluster_rst_n[p]) cluster_rst_n[p] = 0;
    cfg_rst_n = 0;
    fork
      begin
        #(net_reset_length() * 1ns);
        net_rst_n = 1;
      end
      begin
        #(cfg_reset_length() * 1ns);
        cfg_rst_n = 1;
      end
      begin
        #(cluster_reset_length(NW) * 1ns);
        cluster_rst_n[NW] = 1;
      end
      begin
        #(cluster_reset_length(NE) * 1ns);
        cluster_rst_n[NE] = 1;
      end
      begin
        #(cluster_reset_length(SE) * 1ns);
        cluster_rst_n[SE] = 1;
      end
      begin
        #(cluster_reset_length(SW) * 1ns);
        cluster_rst_n[SW] = 1;
      end
    join
    judging = 1;
    check_clean(40);
    check_all_registers();
    reset_circuits(list);
    wait_cycles(500);
  endtask

  // a register read that must give a value the test knows
  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    cfg_read(address, value);
    if (value !== expected) fail($sformatf("%s: read %h gave %h, expected %h", what, address, value, expected));
  endtask

  task automatic wait_sources(ref circuit list[$]);
    bit sending = 1;
    while (sending) begin
      wait_cycles(20);
      sending = 0;
      foreach (list[i]) begin
        int e = list[i].source;
        if (source_enable[e] && source_left[e] != 0) sending = 1;
        if (!is_agent(e) && ingress_offer[endpoint_buffer(e)]) sending = 1;
      end
    end
  endtask

  // cluster cycles from the rise of a cluster reset pin until both ingress lanes are ready
  task automatic cluster_release(input int p, output int cycles);
    cluster_reset_pulse(p, cluster_reset_length(p));
    cycles = 0;
    while (cluster_in_ready[p] !== 2'b11 && cycles < 40) begin
      @(posedge cluster_clk[p]);
      #(cluster_period[p] * 0.75ns);
      cycles++;
    end
  endtask

  // scan resets, overflow in every buffer, then every lane of every tile with words in flight
  task automatic test_lanes();
    circuit list[$];
    int functional [4];
    int scan [4];

    // cluster resets leave reset sooner with scan_mode set, which stays set to the end
    for (int p = 0; p < 4; p++) cluster_release(p, functional[p]);
    @(posedge net_clk);
    #(net_period * 0.3ns);
    scan_mode = 1;
    for (int p = 0; p < 4; p++) begin
      cluster_release(p, scan[p]);
      if (scan[p] >= functional[p])
        fail($sformatf("cluster %s left reset after %0d cycles with scan_mode set and after %0d without",
                       tile_name(p), scan[p], functional[p]));
    end

    // A drop that meets a read queues a credit. While the cluster reads in every cycle and a word
    // arrives in every cycle, the buffer stays at 511 words and the queued credit stays.
    for (int b = 0; b < BUFFERS; b++) begin
      circuit c = make_local(agent_endpoint(b / 2 * 2, b % 2), cluster_endpoint(b / 2, b % 2));
      list.push_back(c);
      source_lossy[c.source] = 1;
      egress_rate[b] = 0;
      model.set_stalled(b, 1);
      setup_circuit(c, BUFFER_WORDS + 100);
      start_source(c.source, -1, 100);
    end
    wait_cycles(BUFFER_WORDS + EGRESS_DEPTH + 60);
    for (int b = 0; b < BUFFERS; b++) begin
      egress_rate[b] = 100;
      model.set_stalled(b, 0);
    end
    wait_cycles(40);
    for (int b = 0; b < BUFFERS; b++) begin
      expect_read(buffer_address(b, PENDING_OFFSET), 1, "drop and read met");
      expect_read(buffer_address(b, LEVEL_OFFSET), BUFFER_WORDS - 1, "drop and read met");
      expect_read(buffer_address(b, STATUS_OFFSET), 1, "drop and read met");
    end
    stop_all_sources();
    wait_idle(4000);
    for (int b = 0; b < BUFFERS; b++) begin
      model.purge_skippable(list[b].source);
      model.set_drained(b, 1);
      check_read(buffer_address(b, PENDING_OFFSET));
      expect_write(buffer_address(b, STATUS_OFFSET), 1, RESULT_OK);
      teardown_circuit(list[b].source);
      source_lossy[list[b].source] = 0;
    end

    // words held at stalled sinks on every lane
    every_lane(9, 1, 7, 1, list);
    foreach (list[i]) setup_circuit(list[i], is_agent(list[i].destination) ? 12 : BUFFER_WORDS);
    foreach (list[i]) begin
      int destination = list[i].destination;
      if (is_agent(destination)) begin
        sink_rate[destination] = 0;
      end else begin
        egress_rate[endpoint_buffer(destination)] = 0;
        model.set_stalled(endpoint_buffer(destination), 1);
      end
      start_source(list[i].source, is_agent(destination) ? 5 : EGRESS_DEPTH + 7, 100);
    end
    wait_sources(list);
    wait_cycles(60);
    check_counters();

    // own value is OK, a change or a disable is BUSY, on every lane
    for (int t = 0; t < TILES; t++) begin
      int free = 0;
      while (model.tiles[t].user_of(free) >= 0) free++;
      for (int o = 0; o < PORTS; o++) begin
        logic [15:0] address = tile_address(t, SELECT_OFFSET + o);
        if (!model.tiles[t].enabled(o)) continue;
        expect_write(address, 32'h20 | model.tiles[t].selected_input(o), RESULT_OK);
        expect_write(address, (o % 2) ? 32'h0 : 32'h20 | free, RESULT_BUSY);
      end
    end

    // sinks drain
    foreach (list[i]) begin
      int destination = list[i].destination;
      if (is_agent(destination)) begin
        sink_rate[destination] = 100;
      end else begin
        egress_rate[endpoint_buffer(destination)] = 100;
        model.set_stalled(endpoint_buffer(destination), 0);
      end
    end

    // A word written every second cycle between equal clocks reaches the input register in the
    // cycle after the FIFO shows it, so INGRESS reads 1 in every cycle with the FIFO empty in half.
    for (int b = 0; b < BUFFERS; b++) begin
      ingress_gap[b] = 1;
      start_source(cluster_endpoint(b / 2, b % 2), -1, 100);
    end
    wait_cycles(80);
    repeat (3) for (int t = 0; t < TILES; t++) expect_read(tile_address(t, INGRESS_OFFSET), 3, "lanes written every second cycle");
    for (int b = 0; b < BUFFERS; b++) begin
      source_enable[cluster_endpoint(b / 2, b % 2)] = 0;
      ingress_gap[b] = 0;
    end
    wait_idle(4000);

    // every agent tx lane has carried a word, and reads 0 after a network reset
    net_reset_pulse(net_reset_length());
    wait_cycles(20);
  endtask

  // every lane busy, every sink always ready
  task automatic test_workload();
    circuit list[$];
    int lowest = 1000000;
    string slowest = "";
    localparam int WARMUP = 400;
    localparam int WINDOW = 2000;

    every_lane(11, 9, 1, 0, list);
    foreach (list[i]) setup_circuit(list[i], is_agent(list[i].destination) ? 32 : 512);
    foreach (list[i]) start_source(list[i].source, -1, 100);

    @(posedge net_clk);
    window_start = $realtime + WARMUP * net_period * 1ns;
    window_end = window_start + WINDOW * net_period * 1ns;
    wait_cycles(WARMUP + WINDOW + 4);
    foreach (list[i]) begin
      longint sent = window_sent[list[i].source];
      longint delivered = window_delivered[list[i].destination];
      int rate = ((sent < delivered) ? sent : delivered) * 1000 / WINDOW;
      if (rate < lowest) begin
        lowest = rate;
        slowest = list[i].name();
      end
    end
    $display("lowest lane rate on %s over %0d cycles", slowest, WINDOW);
    $display("FIGURE lane_rate_permille %0d", lowest);
    if (lowest < 1000) fail($sformatf("lane rate %0d per mille on %s is below 1000", lowest, slowest));

    // every agent tx lane reads 0 after a network reset, and no word waits in an ingress FIFO for it
    stop_all_sources();
    wait_cycles(20);
    net_reset_pulse(net_reset_length());
    wait_cycles(20);
  endtask

  // watchdog
  initial begin
    real limit_us;
    limit_us = 600;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1us);
    $display("ERROR: watchdog expired after %0.0f us in test %s", limit_us, test);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    errors = 0;
    cycle = 0;
    judging = 0;
    garbage = 0;
    agent_hold = 0;
    net_low_cycles = 0;
    cfg_low_cycles = 0;
    cfg_since_reset = 0;
    cfg_requests = 0;
    cfg_acknowledges = 0;
    cfg_issued = 0;
    cfg_completed = 0;
    bench_idle = 0;
    window_start = 0;
    window_end = 0;
    net_clk = 0;
    cfg_clk = 0;
    foreach (cluster_clk[p]) begin
      cluster_clk[p] = 0;
      cluster_rst_n[p] = 1;
      cluster_low_cycles[p] = 0;
      cluster_net_low_cycles[p] = 0;
    end
    net_rst_n = 1;
    cfg_rst_n = 1;
    quiet_inputs();
    model = new();
    for (int e = 0; e < ENDPOINTS; e++) begin
      source_credits[e] = new();
      source_enable[e] = 0;
      source_left[e] = 0;
      source_rate[e] = 100;
      source_lossy[e] = 0;
      credit_timed[e] = 0;
      sink_depth[e] = 0;
      sink_count[e] = 0;
      sink_rate[e] = 100;
      stray_request[e] = 0;
      if (e < AGENT_LANES) tx_last[e] = '0;
      window_sent[e] = 0;
      window_delivered[e] = 0;
    end
    foreach (ingress_offer[b]) begin
      ingress_offer[b] = 0;
      ingress_word[b] = 0;
      ingress_gap[b] = 0;
      ingress_idle[b] = 0;
      egress_rate[b] = 100;
      egress_reset_seen[b] = 0;
      egress_lost_before[b] = 0;
      handshakes[b] = 0;
    end

    if (!$value$plusargs("test=%s", test)) test = "paths";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%d", trace_endpoint)) trace_endpoint = -1;
    trace_cfg = $test$plusargs("trace_cfg");
    if (!$value$plusargs("period_ns=%f", net_period)) net_period = 9.09;
    void'($urandom(seed));
    choose_clocks();
    start_clocks();
    fork
      net_loop();
      cfg_monitor();
      cfg_agent();
      idle_watch();
      cluster_loop(0);
      cluster_loop(1);
      cluster_loop(2);
      cluster_loop(3);
    join_none

    run_test();

    begin
      longint sent;
      longint delivered;
      longint lost;
      sent = 0;
      delivered = 0;
      lost = 0;
      foreach (model.streams[e]) begin
        word_stream stream;
        stream = model.streams[e];
        sent += stream.sent;
        delivered += stream.delivered;
        lost += stream.lost + stream.dropped;
      end
      $display("test %s: %0d words sent, %0d delivered, %0d dropped or lost in resets, %0d configuration accesses",
               test, sent, delivered, lost, cfg_requests);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
