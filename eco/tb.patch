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
index ff7bcf3..bc5b41f 100644
--- a/tb/noc_tb.sv
+++ b/tb/noc_tb.sv
@@ -852,6 +852,7 @@ module noc_tb;
       check_read(buffer_address(b, PENDING_OFFSET));
     end
     check_read(BLOCK_PARAMS_ADDRESS);
+    check_read(REVISION_ADDRESS);
   endtask
 
   // counters and status of every tile and buffer, at rest
@@ -1117,6 +1118,7 @@ module noc_tb;
     hop_t first;
     hop_t last;
     logic [15:0] unmapped[$];
+    logic [31:0] revision_writes[3] = '{$urandom, 32'hFFFF_FFFF, 32'h0000_0000};
 
     // select codes that name no input on every lane, enabled, then disabled and stored as 0
     for (int t = 0; t < TILES; t++) begin
@@ -1201,6 +1203,25 @@ module noc_tb;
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
@@ -1225,7 +1246,7 @@ module noc_tb;
     unmapped.push_back(16'h0400);
     unmapped.push_back(16'h0FFF);
     unmapped.push_back(16'h1080);
-    unmapped.push_back(16'h10FE);
+    unmapped.push_back(16'h10FD);
     unmapped.push_back(16'h1100);
     unmapped.push_back(16'h10F0);
     unmapped.push_back(16'h8000);
