--- a/tb/noc_model.sv
+++ b/tb/noc_model.sv
@@ -45,9 +45,9 @@
   localparam int PENDING_OFFSET = 2;
   localparam int BLOCK_PARAMS_ADDRESS = 'h10FF;
   localparam int REVISION_ADDRESS = 'h10FE;
-  // release 1.1: [15:8] major, [7:0] minor
+  // release 1.2: [15:8] major, [7:0] minor
   localparam logic [7:0] REVISION_MAJOR = 8'd1;
-  localparam logic [7:0] REVISION_MINOR = 8'd1;
+  localparam logic [7:0] REVISION_MINOR = 8'd2;
 
   typedef enum int {
     REG_UNMAPPED,
--- a/tb/noc_tb.sv
+++ b/tb/noc_tb.sv
@@ -6,7 +6,9 @@
   localparam int CFG_RESET_MINIMUM_CYCLES = 8;
   localparam real CFG_PERIOD_OF_RESET_OUTCOMES_NS = 20.0;
   localparam real NET_PERIOD_OF_RESET_OUTCOMES_NS = 9.09;
-  localparam int LAST_RESET_CYCLE_WHOSE_HELD_REQUEST_WAITS = 2;
+  localparam int LAST_RESET_CYCLE_OF_HELD_REQUEST = 2;
+  localparam int CFG_ACK_CYCLE_OF_HELD_REQUEST = CFG_RESET_MINIMUM_CYCLES + 3;
+  localparam int SECOND_CFG_RESET_FALL_CYCLE = CFG_RESET_MINIMUM_CYCLES + 1;
   localparam int CFG_ACK_CYCLE_OF_REQUEST_TAKEN_FROM_RESET = CFG_RESET_MINIMUM_CYCLES + 8;
   localparam int CFG_ACK_LATENCY_OUT_OF_RESET = 6;
   localparam int CFG_ACK_BOUND_FOR_RULE_KEEPER = 7;
@@ -1024,13 +1026,106 @@
     end
   endtask
 
+  // Power-up with a write of PRELOAD[0] of the north-west tile held on the configuration port from time zero and
+  // every reset low for its minimum time. The request is answered once, with the write's result or with
+  // RESULT_ABORTED, and the write is made once or not at all.
+  task automatic power_up_with_held_request();
+    logic [15:0] address = tile_address(NW, PRELOAD_OFFSET);
+    logic [31:0] data = 5;
+    logic [31:0] old = model.read(address);
+    logic [31:0] rdata = 'x;
+    logic [31:0] back;
+    int acks = 0;
+    int ack_cycle = -1;
+    logic previous_ack = 1'b0;
+    cfg_write = 1;
+    cfg_addr = address;
+    cfg_wdata = data;
+    cfg_req = 1;
+    cfg_requests++;
+    net_rst_n = 0;
+    cfg_rst_n = 0;
+    foreach (cluster_rst_n[p]) cluster_rst_n[p] = 0;
+    fork
+      begin
+        #(net_reset_length() * 1ns);
+        net_rst_n = 1;
+      end
+      begin
+        #(cfg_reset_length() * 1ns);
+        cfg_rst_n = 1;
+      end
+      begin
+        #(cluster_reset_length(NW) * 1ns);
+        cluster_rst_n[NW] = 1;
+      end
+      begin
+        #(cluster_reset_length(NE) * 1ns);
+        cluster_rst_n[NE] = 1;
+      end
+      begin
+        #(cluster_reset_length(SE) * 1ns);
+        cluster_rst_n[SE] = 1;
+      end
+      begin
+        #(cluster_reset_length(SW) * 1ns);
+        cluster_rst_n[SW] = 1;
+      end
+      begin
+        wait (cfg_rst_n === 1'b1);
+        for (int cycles = 0; cycles < 2 * WAITING_REQUEST_WATCH_CYCLES; cycles++) begin
+          @(posedge cfg_clk);
+          #(cfg_period * 0.75ns);
+          if (cfg_ack === 1'b1 && previous_ack !== 1'b1) begin
+            acks++;
+            if (acks == 1) begin
+              ack_cycle = cycles;
+              rdata = cfg_rdata;
+            end
+          end
+          if ($isunknown(cfg_ack)) fail($sformatf("cfg_ack is %b %0d cycles after cfg_rst_n rose at power-up", cfg_ack, cycles));
+          previous_ack = cfg_ack;
+          // the requester lowers cfg_req after the edge that follows the acknowledge
+          if (acks > 0 && cycles == ack_cycle) begin
+            @(posedge cfg_clk);
+            #(cfg_period * 0.25ns);
+            cfg_req = 0;
+            cfg_write = $urandom;
+            cfg_addr = $urandom;
+            cfg_wdata = $urandom;
+            #(cfg_period * 0.5ns);
+            previous_ack = cfg_ack;
+            cycles++;
+          end
+        end
+      end
+    join
+    if (acks != 1)
+      fail($sformatf("write held through the power-up reset got %0d acknowledges, expected 1", acks));
+    else if (ack_cycle + 1 > CFG_ACK_CYCLE_OF_REQUEST_TAKEN_FROM_RESET - CFG_RESET_MINIMUM_CYCLES)
+      fail($sformatf("write held through the power-up reset was acknowledged %0d cycles after the cycle in which cfg_rst_n rose, bound %0d",
+                     ack_cycle + 1, CFG_ACK_CYCLE_OF_REQUEST_TAKEN_FROM_RESET - CFG_RESET_MINIMUM_CYCLES));
+    else if (rdata !== RESULT_OK && rdata !== RESULT_ABORTED)
+      fail($sformatf("write held through the power-up reset gave %h, expected %h or %h", rdata, RESULT_OK, RESULT_ABORTED));
+    else if (cfg_ack !== 1'b0)
+      fail("cfg_ack still high after the write held through the power-up reset");
+    cfg_read(address, back);
+    if (back === data[9:0]) void'(model.write(address, data));
+    else if (back !== old || rdata === RESULT_OK)
+      fail($sformatf("write held through the power-up reset gave %h and left %h, expected %h or %h", rdata, back, old,
+                     data[9:0]));
+    if (trace_cfg) $display("trace: power-up request answered %0d cycles after cfg_rst_n rose, with %h, PRELOAD reads %h",
+                            ack_cycle, rdata, back);
+  endtask
+
   task automatic run_test();
     if (test == "random_start") begin
       test_random_start();
       finish_checks();
       return;
     end
-    first_reset(net_reset_length() * 1.5);
+    if (test == "reset_cfg") power_up_with_held_request();
+    else first_reset(net_reset_length() * 1.5);
     wait_cycles(4);
     judging = 1;
     check_clean(20);
@@ -1213,17 +1308,17 @@
     end
     expect_write(BLOCK_PARAMS_ADDRESS, $urandom, RESULT_READ_ONLY);
 
-    // REVISION reads 1.1 against the model and against the release's own value, is refused a write of
+    // REVISION reads 1.2 against the model and against the release's own value, is refused a write of
     // random data, of all ones and of all zeros, and reads the same after each. Every address one bit away
     // from it, PARAMS among them, is read and written against the model, so a decode that moves or widens
     // answers wrongly there.
     check_read(REVISION_ADDRESS);
-    expect_read(REVISION_ADDRESS, 32'h0000_0101, "REVISION of release 1.1");
+    expect_read(REVISION_ADDRESS, 32'h0000_0102, "REVISION of release 1.2");
     foreach (revision_writes[i]) begin
       expect_write(REVISION_ADDRESS, revision_writes[i], RESULT_READ_ONLY);
       check_read(REVISION_ADDRESS);
     end
-    expect_read(REVISION_ADDRESS, 32'h0000_0101, "REVISION after writes");
+    expect_read(REVISION_ADDRESS, 32'h0000_0102, "REVISION after writes");
     for (int bit_index = 0; bit_index < 16; bit_index++) begin
       logic [15:0] address = 16'(REVISION_ADDRESS) ^ (16'd1 << bit_index);
       check_read(address);
@@ -1791,15 +1886,15 @@
     return tile_address(c.hops[0].tile, SELECT_OFFSET + c.hops[0].out_port);
   endfunction
 
-  task automatic timed_cfg_read(input logic [15:0] address, input int watch_cycles, output int ack_latency,
-                                output logic [31:0] rdata);
+  task automatic timed_cfg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
+                                  input int watch_cycles, output int ack_latency, output logic [31:0] rdata);
     int cycles_since_req_fell = 0;
     ack_latency = -1;
     rdata = 'x;
     #(cfg_period * 0.25ns);
-    cfg_write = 0;
+    cfg_write = write;
     cfg_addr = address;
-    cfg_wdata = $urandom;
+    cfg_wdata = wdata;
     cfg_req = 1;
     cfg_requests++;
     for (int waited = 0; waited < watch_cycles && ack_latency < 0; waited++) begin
@@ -1834,29 +1929,82 @@
     int ack_latency;
     wait (cfg_issued == cfg_completed);
     @(posedge cfg_clk);
-    timed_cfg_read(address, WAITING_REQUEST_WATCH_CYCLES, ack_latency, rdata);
+    timed_cfg_access(0, address, $urandom, WAITING_REQUEST_WATCH_CYCLES, ack_latency, rdata);
     if (ack_latency != expected_latency)
       fail($sformatf("%s: cfg_ack after %0d cycles, expected %0d", what, ack_latency, expected_latency));
     else if (rdata !== expected_rdata)
       fail($sformatf("%s: read %h from %h, expected %h", what, rdata, address, expected_rdata));
   endtask
 
-  task automatic raise_read_in_cfg_reset_cycle(input int raise_cycle, input logic [15:0] address,
-                                               output int ack_cycle, output logic [31:0] rdata);
+  typedef enum {
+    NO_OTHER_RESET,
+    SECOND_CFG_RESET,
+    NET_RESET_IN_CFG_RESET
+  } other_reset_t;
+
+  task automatic raise_access_in_cfg_reset_cycle(input int raise_cycle, input bit write, input logic [15:0] address,
+                                                 input logic [31:0] wdata, input other_reset_t other,
+                                                 output int ack_cycle, output logic [31:0] rdata);
     int ack_latency;
     wait (cfg_issued == cfg_completed);
     @(posedge cfg_clk);
     fork
-      cfg_reset_pulse(cfg_reset_length());
+      begin
+        cfg_reset_pulse(cfg_reset_length());
+        if (other == SECOND_CFG_RESET) begin
+          repeat (SECOND_CFG_RESET_FALL_CYCLE - CFG_RESET_MINIMUM_CYCLES - 1) @(posedge cfg_clk);
+          cfg_reset_pulse(cfg_reset_length());
+        end
+      end
       begin
         @(posedge cfg_clk);
         repeat (raise_cycle) @(posedge cfg_clk);
-        timed_cfg_read(address, WAITING_REQUEST_WATCH_CYCLES, ack_latency, rdata);
+        timed_cfg_access(write, address, wdata, WAITING_REQUEST_WATCH_CYCLES, ack_latency, rdata);
       end
+      if (other == NET_RESET_IN_CFG_RESET) net_reset_pulse(net_reset_length());
     join
     ack_cycle = ack_latency < 0 ? -1 : raise_cycle + ack_latency;
   endtask
 
+  task automatic raise_read_in_cfg_reset_cycle(input int raise_cycle, input logic [15:0] address,
+                                               output int ack_cycle, output logic [31:0] rdata);
+    raise_access_in_cfg_reset_cycle(raise_cycle, 0, address, $urandom, NO_OTHER_RESET, ack_cycle, rdata);
+  endtask
+
+  // cfg_ack stays low with cfg_req low
+  task automatic expect_no_cfg_ack(input int cycles, input string what);
+    repeat (cycles) begin
+      @(posedge cfg_clk);
+      #(cfg_period * 0.75ns);
+      if (cfg_ack !== 1'b0) begin
+        fail($sformatf("%s: cfg_ack is %b with no request", what, cfg_ack));
+        break;
+      end
+    end
+  endtask
+
+  // a held request is answered once, with RESULT_ABORTED
+  task automatic expect_held_request_answer(input int ack_cycle, input int expected_cycle, input logic [31:0] rdata,
+                                            input string what);
+    if (ack_cycle < 0)
+      fail($sformatf("%s got no cfg_ack in %0d cycles, expected P%0d", what, WAITING_REQUEST_WATCH_CYCLES,
+                     expected_cycle));
+    else if (ack_cycle != expected_cycle)
+      fail($sformatf("%s was acknowledged in P%0d, expected P%0d", what, ack_cycle, expected_cycle));
+    else if (rdata !== RESULT_ABORTED)
+      fail($sformatf("%s gave %h, expected %h", what, rdata, RESULT_ABORTED));
+    expect_no_cfg_ack(WAITING_REQUEST_WATCH_CYCLES, what);
+  endtask
+
+  // the write of a held request is made once or not at all
+  task automatic check_held_write(input logic [15:0] address, input logic [31:0] data, input logic [31:0] old,
+                                  input string what);
+    logic [31:0] back;
+    cfg_read(address, back);
+    if (back === data[9:0]) void'(model.write(address, data));
+    else if (back !== old) fail($sformatf("%s left %h at %h, expected %h or %h", what, back, address, old, data[9:0]));
+  endtask
+
   task automatic rule_keeper_read_after_cfg_reset(input int cycles_after_rise, input logic [15:0] address,
                                                   output int raise_cycle, output int ack_latency,
                                                   output logic [31:0] rdata);
@@ -1875,7 +2023,7 @@
           @(posedge cfg_clk);
           raise_cycle++;
         end
-        timed_cfg_read(address, WAITING_REQUEST_WATCH_CYCLES, ack_latency, rdata);
+        timed_cfg_access(0, address, $urandom, WAITING_REQUEST_WATCH_CYCLES, ack_latency, rdata);
       end
     join
   endtask
@@ -1929,12 +2077,11 @@
       logic [31:0] rdata;
       int ack_cycle;
       raise_read_in_cfg_reset_cycle(raise_cycle, ingress_address, ack_cycle, rdata);
-      if (raise_cycle <= LAST_RESET_CYCLE_WHOSE_HELD_REQUEST_WAITS) begin
-        if (ack_cycle >= 0)
-          fail($sformatf("request held from P%0d of a configuration reset was acknowledged in P%0d, expected none in %0d cycles",
-                         raise_cycle, ack_cycle, WAITING_REQUEST_WATCH_CYCLES));
+      if (raise_cycle <= LAST_RESET_CYCLE_OF_HELD_REQUEST) begin
+        expect_held_request_answer(ack_cycle, CFG_ACK_CYCLE_OF_HELD_REQUEST, rdata,
+                                   $sformatf("read held from P%0d of a configuration reset", raise_cycle));
         expect_timed_read(circuit_select_address(list, raise_cycle), CFG_ACK_LATENCY_OUT_OF_RESET,
-                          $sformatf("first request after cfg_req fell on the request held from P%0d", raise_cycle));
+                          $sformatf("first request after the read held from P%0d", raise_cycle));
       end else begin
         if (ack_cycle < 0)
           fail($sformatf("request held from P%0d of a configuration reset got no cfg_ack in %0d cycles, expected P%0d",
@@ -1948,6 +2095,26 @@
       end
     end
 
+    // writes held from P0 to P2, alone, with a second configuration reset falling in P9, and with a network
+    // reset that starts in P0
+    for (int raise_cycle = 0; raise_cycle <= LAST_RESET_CYCLE_OF_HELD_REQUEST; raise_cycle++) begin
+      for (int other = NO_OTHER_RESET; other <= NET_RESET_IN_CFG_RESET; other++) begin
+        logic [15:0] preload_address = tile_address(NW, PRELOAD_OFFSET);
+        logic [31:0] old = model.read(preload_address);
+        logic [31:0] data = old == 5 ? 6 : 5;
+        logic [31:0] rdata;
+        int ack_cycle;
+        string what = $sformatf("write held from P%0d of a configuration reset%s", raise_cycle,
+                                other == SECOND_CFG_RESET ? " and a second one" :
+                                other == NET_RESET_IN_CFG_RESET ? " and a network reset" : "");
+        raise_access_in_cfg_reset_cycle(raise_cycle, 1, preload_address, data, other_reset_t'(other), ack_cycle, rdata);
+        expect_held_request_answer(ack_cycle, CFG_ACK_CYCLE_OF_HELD_REQUEST, rdata, what);
+        if (other == NET_RESET_IN_CFG_RESET) old = model.read(preload_address);
+        check_held_write(preload_address, data, old, what);
+      end
+    end
+    reset_circuits(list);
+
     for (int cycles_after_rise = 0; cycles_after_rise < RULE_KEEPER_RAISE_CYCLES_AFTER_RISE; cycles_after_rise++) begin
       logic [15:0] address = circuit_select_address(list, cycles_after_rise);
       logic [31:0] expected_rdata = model.read(address);
