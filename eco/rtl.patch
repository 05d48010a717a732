diff --git a/rtl/cfg_decoder.sv b/rtl/cfg_decoder.sv
index 0232726..c0cd246 100644
--- a/rtl/cfg_decoder.sv
+++ b/rtl/cfg_decoder.sv
@@ -27,6 +27,11 @@ module cfg_decoder
 
   localparam logic [15:0] BLOCK_PARAMS = {8'd0, 4'd4, 4'(LANES)};
 
+  // Revision of the block, read at REVISION as major.minor. A later revision changes these two values alone.
+  localparam logic [7:0] REVISION_MAJOR = 8'd1;
+  localparam logic [7:0] REVISION_MINOR = 8'd1;
+  localparam logic [15:0] REVISION = {REVISION_MAJOR, REVISION_MINOR};
+
   logic                    port_ready;
   logic                    handshake_rst_n;
   logic                    request_seen;
@@ -44,6 +49,8 @@ module cfg_decoder
   logic                    status_hit;
   logic                    pending_hit;
   logic                    params_hit;
+  logic                    revision_hit;
+  logic [15:0]             revision;
   logic [15:0]             block_value;
 
   // port reset seen from this side
@@ -119,6 +126,22 @@ module cfg_decoder
   assign status_hit = buffer_hit & (access_address[3:0] == 4'h1);
   assign pending_hit = buffer_hit & (access_address[3:0] == 4'h2);
   assign params_hit = access_address == 16'h10FF;
+  assign revision_hit = access_address == 16'h10FE;
+
+  // Each bit of the revision comes from a tie cell of its own, kept through synthesis and layout, so that a
+  // metal-only change can set the bit by moving its net to the cell's other output.
+  for (genvar b = 0; b < 16; b++) begin : g_revision
+    logic high;
+    logic low;
+
+    (* keep, dont_touch = "true" *)
+    sky130_fd_sc_hd__conb_1 u_tie (
+      .HI(high),
+      .LO(low)
+    );
+
+    assign revision[b] = REVISION[b] ? high : low;
+  end
 
   // status clear
   always_ff @(posedge clk) begin
@@ -137,7 +160,7 @@ module cfg_decoder
     if (access_write) begin
       if (status_hit) begin
         block_value = RESULT_OK;
-      end else if (level_hit || pending_hit || params_hit) begin
+      end else if (level_hit || pending_hit || params_hit || revision_hit) begin
         block_value = RESULT_READ_ONLY;
       end else begin
         block_value = RESULT_UNMAPPED;
@@ -150,6 +173,8 @@ module cfg_decoder
       block_value = 16'(buffer_pending[buffer_index]);
     end else if (params_hit) begin
       block_value = BLOCK_PARAMS;
+    end else if (revision_hit) begin
+      block_value = revision;
     end
   end
 
