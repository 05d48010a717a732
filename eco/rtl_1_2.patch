--- a/rtl/cfg_port.sv
+++ b/rtl/cfg_port.sv
@@ -76,9 +76,11 @@
   end
 
   // acknowledge
-  // A request held high through the whole reset waits for cfg_req low, so it is never taken twice.
-  // Once cfg_req is seen low in any reset cycle the port leaves reset idle, because the requester
-  // may raise it again while the synchronized reset is still asserted.
+  // A request that is high at every edge at which the port sees the reset leaves it in RELEASE and is answered
+  // once with RESULT_ABORTED in the first cycle out of reset, while in_reset is still high. It is never taken
+  // again, because the port cannot tell whether its access was made. Once cfg_req is seen low in a reset cycle
+  // the port leaves reset idle, and a request raised after that is taken as new. An unknown state at power-up
+  // counts as held.
   // The network reset is checked first because it also clears the acknowledge toggle.
   always_ff @(posedge clk) begin
     in_reset <= !rst_n;
@@ -88,7 +90,9 @@
     if (!rst_n) begin
       if (!cfg_req) begin
         state <= IDLE;
-      end else if (!in_reset || state != IDLE) begin
+      end else if (in_reset && state == IDLE) begin
+        state <= IDLE;
+      end else begin
         state <= RELEASE;
       end
       cfg_ack <= 1'b0;
@@ -115,6 +119,9 @@
           if (!cfg_req) begin
             state <= IDLE;
             cfg_ack <= 1'b0;
+          end else if (in_reset) begin
+            cfg_ack <= 1'b1;
+            cfg_rdata <= RESULT_ABORTED;
           end
         end
       endcase
--- a/rtl/cfg_decoder.sv
+++ b/rtl/cfg_decoder.sv
@@ -29,7 +29,7 @@
 
   // Revision of the block, read at REVISION as major.minor. A later revision changes these two values alone.
   localparam logic [7:0] REVISION_MAJOR = 8'd1;
-  localparam logic [7:0] REVISION_MINOR = 8'd1;
+  localparam logic [7:0] REVISION_MINOR = 8'd2;
   localparam logic [15:0] REVISION = {REVISION_MAJOR, REVISION_MINOR};
 
   logic                    port_ready;
