diff --git a/tb/noc_model.sv b/tb/noc_model.sv
index 3ab3cc2..fc97191 100644
--- a/tb/noc_model.sv
+++ b/tb/noc_model.sv
@@ -44,6 +44,10 @@ package noc_model;
   localparam int STATUS_OFFSET = 1;
   localparam int PENDING_OFFSET = 2;
   localparam int BLOCK_PARAMS_ADDRESS = 'h10FF;
+  localparam int REVISION_ADDRESS = 'h10FE;
+  // release 1.1: [15:8] major, [7:0] minor
+  localparam logic [7:0] REVISION_MAJOR = 8'd1;
+  localparam logic [7:0] REVISION_MINOR = 8'd1;
 
   typedef enum int {
     REG_UNMAPPED,
@@ -57,7 +61,8 @@ package noc_model;
     REG_LEVEL,
     REG_STATUS,
     REG_PENDING,
-    REG_BLOCK_PARAMS
+    REG_BLOCK_PARAMS,
+    REG_REVISION
   } register_kind_t;
 
   typedef struct {
@@ -119,6 +124,8 @@ package noc_model;
       endcase
     end else if (address == BLOCK_PARAMS_ADDRESS) begin
       r.kind = REG_BLOCK_PARAMS;
+    end else if (address == REVISION_ADDRESS) begin
+      r.kind = REG_REVISION;
     end
     return r;
   endfunction
@@ -669,6 +676,7 @@ package noc_model;
         REG_STATUS: return {31'd0, buffers[r.index].overflow};
         REG_PENDING: return 32'd0;
         REG_BLOCK_PARAMS: return 32'(LANES) | (32'(TILES) << 4);
+        REG_REVISION: return {16'd0, REVISION_MAJOR, REVISION_MINOR};
         default: return 32'd0;
       endcase
     endfunction
@@ -697,7 +705,8 @@ package noc_model;
           result = RESULT_OK;
           if (data[0]) buffer.overflow = 0;
         end
-        REG_INFLIGHT, REG_CREDIT, REG_INGRESS, REG_TILE_PARAMS, REG_LEVEL, REG_PENDING, REG_BLOCK_PARAMS:
+        REG_INFLIGHT, REG_CREDIT, REG_INGRESS, REG_TILE_PARAMS, REG_LEVEL, REG_PENDING, REG_BLOCK_PARAMS,
+        REG_REVISION:
           result = RESULT_READ_ONLY;
         default: result = RESULT_UNMAPPED;
       endcase
diff --git a/tb/noc_tb.sv b/tb/noc_tb.sv
index ff7bcf3..110d585 100644
--- a/tb/noc_tb.sv
+++ b/tb/noc_tb.sv
@@ -3,6 +3,16 @@ module noc_tb;
 
   localparam int L = noc_pkg::LANES;
   localparam int RESET_SETTLE = 6;
+  localparam int CFG_RESET_MINIMUM_CYCLES = 8;
+  localparam real CFG_PERIOD_OF_RESET_OUTCOMES_NS = 20.0;
+  localparam real NET_PERIOD_OF_RESET_OUTCOMES_NS = 9.09;
+  localparam int LAST_RESET_CYCLE_WHOSE_HELD_REQUEST_WAITS = 2;
+  localparam int CFG_ACK_CYCLE_OF_REQUEST_TAKEN_FROM_RESET = CFG_RESET_MINIMUM_CYCLES + 8;
+  localparam int CFG_ACK_LATENCY_OUT_OF_RESET = 6;
+  localparam int CFG_ACK_BOUND_FOR_RULE_KEEPER = 7;
+  localparam int RULE_KEEPER_RAISE_CYCLES_AFTER_RISE = 5;
+  localparam int WAITING_REQUEST_WATCH_CYCLES = 40;
+  localparam int CFG_ACK_FALL_CYCLES = 1;
   localparam int NW = 0;
   localparam int NE = 1;
   localparam int SE = 2;
@@ -290,7 +300,7 @@ module noc_tb;
   endfunction
 
   function automatic real cfg_reset_length();
-    return 8 * cfg_period;
+    return CFG_RESET_MINIMUM_CYCLES * cfg_period;
   endfunction
 
   // network domain: drive a quarter period after the edge, sample at three quarters
@@ -852,6 +862,7 @@ module noc_tb;
       check_read(buffer_address(b, PENDING_OFFSET));
     end
     check_read(BLOCK_PARAMS_ADDRESS);
+    check_read(REVISION_ADDRESS);
   endtask
 
   // counters and status of every tile and buffer, at rest
@@ -1117,6 +1128,7 @@ module noc_tb;
     hop_t first;
     hop_t last;
     logic [15:0] unmapped[$];
+    logic [31:0] revision_writes[3] = '{$urandom, 32'hFFFF_FFFF, 32'h0000_0000};
 
     // select codes that name no input on every lane, enabled, then disabled and stored as 0
     for (int t = 0; t < TILES; t++) begin
@@ -1201,6 +1213,25 @@ module noc_tb;
     end
     expect_write(BLOCK_PARAMS_ADDRESS, $urandom, RESULT_READ_ONLY);
 
+    // REVISION reads 1.1 against the model and against the release's own value, is refused a write of
+    // random data, of all ones and of all zeros, and reads the same after each. Every address one bit away
+    // from it, PARAMS among them, is read and written against the model, so a decode that moves or widens
+    // answers wrongly there.
+    check_read(REVISION_ADDRESS);
+    expect_read(REVISION_ADDRESS, 32'h0000_0101, "REVISION of release 1.1");
+    foreach (revision_writes[i]) begin
+      expect_write(REVISION_ADDRESS, revision_writes[i], RESULT_READ_ONLY);
+      check_read(REVISION_ADDRESS);
+    end
+    expect_read(REVISION_ADDRESS, 32'h0000_0101, "REVISION after writes");
+    for (int bit_index = 0; bit_index < 16; bit_index++) begin
+      logic [15:0] address = 16'(REVISION_ADDRESS) ^ (16'd1 << bit_index);
+      check_read(address);
+      check_write(address, $urandom);
+      check_read(address);
+    end
+    check_read(REVISION_ADDRESS);
+
     // unmapped addresses: every tile offset in one of the tiles, written or read, then the edges of every
     // tile, of the buffers and of the block, written and read
     for (int offset = 0; offset < 256; offset++) begin
@@ -1225,7 +1256,7 @@ module noc_tb;
     unmapped.push_back(16'h0400);
     unmapped.push_back(16'h0FFF);
     unmapped.push_back(16'h1080);
-    unmapped.push_back(16'h10FE);
+    unmapped.push_back(16'h10FD);
     unmapped.push_back(16'h1100);
     unmapped.push_back(16'h10F0);
     unmapped.push_back(16'h8000);
@@ -1741,6 +1772,114 @@ module noc_tb;
     end
   endtask
 
+  function automatic bit same_period(real period, real stated);
+    return period > stated - 0.001 && period < stated + 0.001;
+  endfunction
+
+  function automatic bit clocks_of_documented_cfg_reset_outcomes();
+    return same_period(cfg_period, CFG_PERIOD_OF_RESET_OUTCOMES_NS) &&
+           same_period(net_period, NET_PERIOD_OF_RESET_OUTCOMES_NS);
+  endfunction
+
+  function automatic int expected_cfg_ack_cycle(int raise_cycle);
+    return raise_cycle + CFG_ACK_LATENCY_OUT_OF_RESET > CFG_ACK_CYCLE_OF_REQUEST_TAKEN_FROM_RESET ?
+           raise_cycle + CFG_ACK_LATENCY_OUT_OF_RESET : CFG_ACK_CYCLE_OF_REQUEST_TAKEN_FROM_RESET;
+  endfunction
+
+  function automatic logic [15:0] circuit_select_address(circuit list[$], int index);
+    circuit c = list[index % list.size()];
+    return tile_address(c.hops[0].tile, SELECT_OFFSET + c.hops[0].out_port);
+  endfunction
+
+  task automatic timed_cfg_read(input logic [15:0] address, input int watch_cycles, output int ack_latency,
+                                output logic [31:0] rdata);
+    int cycles_since_req_fell = 0;
+    ack_latency = -1;
+    rdata = 'x;
+    #(cfg_period * 0.25ns);
+    cfg_write = 0;
+    cfg_addr = address;
+    cfg_wdata = $urandom;
+    cfg_req = 1;
+    cfg_requests++;
+    for (int waited = 0; waited < watch_cycles && ack_latency < 0; waited++) begin
+      #(cfg_period * 0.5ns);
+      if (cfg_ack === 1'b1) begin
+        ack_latency = waited;
+        rdata = cfg_rdata;
+      end
+      @(posedge cfg_clk);
+      #(cfg_period * 0.25ns);
+    end
+    cfg_req = 0;
+    cfg_write = $urandom;
+    cfg_addr = $urandom;
+    cfg_wdata = $urandom;
+    #(cfg_period * 0.5ns);
+    while (cfg_ack !== 1'b0) begin
+      if (cycles_since_req_fell == CFG_ACK_FALL_CYCLES) begin
+        fail($sformatf("cfg_ack still high %0d cycles after the cycle in which cfg_req fell, expected it low after %0d",
+                       cycles_since_req_fell, CFG_ACK_FALL_CYCLES));
+        break;
+      end
+      @(posedge cfg_clk);
+      #(cfg_period * 0.75ns);
+      cycles_since_req_fell++;
+    end
+  endtask
+
+  task automatic expect_timed_read(input logic [15:0] address, input int expected_latency, input string what);
+    logic [31:0] expected_rdata = model.read(address);
+    logic [31:0] rdata;
+    int ack_latency;
+    wait (cfg_issued == cfg_completed);
+    @(posedge cfg_clk);
+    timed_cfg_read(address, WAITING_REQUEST_WATCH_CYCLES, ack_latency, rdata);
+    if (ack_latency != expected_latency)
+      fail($sformatf("%s: cfg_ack after %0d cycles, expected %0d", what, ack_latency, expected_latency));
+    else if (rdata !== expected_rdata)
+      fail($sformatf("%s: read %h from %h, expected %h", what, rdata, address, expected_rdata));
+  endtask
+
+  task automatic raise_read_in_cfg_reset_cycle(input int raise_cycle, input logic [15:0] address,
+                                               output int ack_cycle, output logic [31:0] rdata);
+    int ack_latency;
+    wait (cfg_issued == cfg_completed);
+    @(posedge cfg_clk);
+    fork
+      cfg_reset_pulse(cfg_reset_length());
+      begin
+        @(posedge cfg_clk);
+        repeat (raise_cycle) @(posedge cfg_clk);
+        timed_cfg_read(address, WAITING_REQUEST_WATCH_CYCLES, ack_latency, rdata);
+      end
+    join
+    ack_cycle = ack_latency < 0 ? -1 : raise_cycle + ack_latency;
+  endtask
+
+  task automatic rule_keeper_read_after_cfg_reset(input int cycles_after_rise, input logic [15:0] address,
+                                                  output int raise_cycle, output int ack_latency,
+                                                  output logic [31:0] rdata);
+    wait (cfg_issued == cfg_completed);
+    @(posedge cfg_clk);
+    fork
+      cfg_reset_pulse(cfg_reset_length());
+      begin
+        @(posedge cfg_clk);
+        raise_cycle = 0;
+        do begin
+          @(posedge cfg_clk);
+          raise_cycle++;
+        end while (cfg_rst_n !== 1'b1);
+        repeat (cycles_after_rise) begin
+          @(posedge cfg_clk);
+          raise_cycle++;
+        end
+        timed_cfg_read(address, WAITING_REQUEST_WATCH_CYCLES, ack_latency, rdata);
+      end
+    join
+  endtask
+
   task automatic test_reset_cfg();
     circuit list[$];
     logic [15:0] address = tile_address(SW, SELECT_OFFSET + OUTER_X + L - 1);
@@ -1781,30 +1920,52 @@ module noc_tb;
       else if (back !== old) fail($sformatf("register holds %h after a configuration reset, expected %h or %h",
                                             back, old, data[5:0]));
     end
-    // The port sees the reset two cycles after the pin, so a request raised up to two cycles after the
-    // fall is high in every cycle of the reset. It is not taken while it stays high.
-    for (int j = 0; j < 3; j++) begin
-      wait (cfg_issued == cfg_completed);
-      @(posedge cfg_clk);
-      fork
-        cfg_reset_pulse(cfg_reset_length());
-        begin
-          @(posedge cfg_clk);
-          repeat (j) @(posedge cfg_clk);
-          #(cfg_period * 0.25ns);
-          cfg_write = 0;
-          cfg_addr = BLOCK_PARAMS_ADDRESS;
-          cfg_req = 1;
-        end
-      join
-      repeat (12) begin
-        @(posedge cfg_clk);
-        #(cfg_period * 0.75ns);
-        if (cfg_ack === 1'b1) fail($sformatf("request raised %0d cycles after the reset pin fell was taken", j));
+    if (!clocks_of_documented_cfg_reset_outcomes())
+      fail($sformatf("cfg_clk %0.2f ns, net_clk %0.2f ns: the configuration reset outcomes hold at %0.2f and %0.2f ns",
+                     cfg_period, net_period, CFG_PERIOD_OF_RESET_OUTCOMES_NS, NET_PERIOD_OF_RESET_OUTCOMES_NS));
+    for (int raise_cycle = 0; raise_cycle <= CFG_RESET_MINIMUM_CYCLES; raise_cycle++) begin
+      logic [15:0] ingress_address = tile_address(NW, INGRESS_OFFSET);
+      logic [31:0] expected_rdata = model.read(ingress_address);
+      logic [31:0] rdata;
+      int ack_cycle;
+      raise_read_in_cfg_reset_cycle(raise_cycle, ingress_address, ack_cycle, rdata);
+      if (raise_cycle <= LAST_RESET_CYCLE_WHOSE_HELD_REQUEST_WAITS) begin
+        if (ack_cycle >= 0)
+          fail($sformatf("request held from P%0d of a configuration reset was acknowledged in P%0d, expected none in %0d cycles",
+                         raise_cycle, ack_cycle, WAITING_REQUEST_WATCH_CYCLES));
+        expect_timed_read(circuit_select_address(list, raise_cycle), CFG_ACK_LATENCY_OUT_OF_RESET,
+                          $sformatf("first request after cfg_req fell on the request held from P%0d", raise_cycle));
+      end else begin
+        if (ack_cycle < 0)
+          fail($sformatf("request held from P%0d of a configuration reset got no cfg_ack in %0d cycles, expected P%0d",
+                         raise_cycle, WAITING_REQUEST_WATCH_CYCLES, CFG_ACK_CYCLE_OF_REQUEST_TAKEN_FROM_RESET));
+        else if (ack_cycle != CFG_ACK_CYCLE_OF_REQUEST_TAKEN_FROM_RESET)
+          fail($sformatf("request held from P%0d of a configuration reset was acknowledged in P%0d, expected P%0d",
+                         raise_cycle, ack_cycle, CFG_ACK_CYCLE_OF_REQUEST_TAKEN_FROM_RESET));
+        else if (rdata !== expected_rdata)
+          fail($sformatf("request held from P%0d of a configuration reset read %h from %h, expected %h",
+                         raise_cycle, rdata, ingress_address, expected_rdata));
       end
-      #(cfg_period * 0.5ns);
-      cfg_req = 0;
-      check_read(BLOCK_PARAMS_ADDRESS);
+    end
+
+    for (int cycles_after_rise = 0; cycles_after_rise < RULE_KEEPER_RAISE_CYCLES_AFTER_RISE; cycles_after_rise++) begin
+      logic [15:0] address = circuit_select_address(list, cycles_after_rise);
+      logic [31:0] expected_rdata = model.read(address);
+      logic [31:0] rdata;
+      int raise_cycle;
+      int ack_latency;
+      rule_keeper_read_after_cfg_reset(cycles_after_rise, address, raise_cycle, ack_latency, rdata);
+      if (ack_latency < 0)
+        fail($sformatf("requester keeping the rule raised cfg_req in P%0d and got no cfg_ack in %0d cycles, bound %0d",
+                       raise_cycle, WAITING_REQUEST_WATCH_CYCLES, CFG_ACK_BOUND_FOR_RULE_KEEPER));
+      else if (ack_latency > CFG_ACK_BOUND_FOR_RULE_KEEPER)
+        fail($sformatf("requester keeping the rule raised cfg_req in P%0d and waited %0d cycles for cfg_ack, bound %0d",
+                       raise_cycle, ack_latency, CFG_ACK_BOUND_FOR_RULE_KEEPER));
+      else if (raise_cycle + ack_latency != expected_cfg_ack_cycle(raise_cycle))
+        fail($sformatf("requester keeping the rule raised cfg_req in P%0d and got cfg_ack in P%0d, expected P%0d",
+                       raise_cycle, raise_cycle + ack_latency, expected_cfg_ack_cycle(raise_cycle)));
+      else if (rdata !== expected_rdata)
+        fail($sformatf("requester keeping the rule read %h from %h, expected %h", rdata, address, expected_rdata));
     end
 
     cfg_reset_pulse(cfg_reset_length());
