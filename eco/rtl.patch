--- a/rtl/pacd_ahb.sv
+++ b/rtl/pacd_ahb.sv
@@ -31,6 +31,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5041_4344;
+  localparam logic [15:0] REVISION = 16'h0001;
   localparam logic [9:0] ID = 10'h000;
   localparam logic [9:0] CTRL = 10'h001;
   localparam logic [9:0] STATUS = 10'h002;
@@ -138,17 +139,26 @@
 
   always_ff @(posedge fab_clk) begin
     if (fab_rst) begin
-      ctrl_enable <= 1'b0;
       mask <= '0;
       counter <= '0;
     end
     else begin
-      ctrl_enable <= enable_next;
       mask <= mask_next;
       counter <= counter_next;
     end
   end
 
+  // Clear ENABLE a cycle ahead of the held mask in the crossing unit, so that the core stops first beats
+  // no later than it learns that the mask is gone
+  always_ff @(posedge fab_clk) begin
+    if (fab_rst || fab_close) begin
+      ctrl_enable <= 1'b0;
+    end
+    else begin
+      ctrl_enable <= enable_next;
+    end
+  end
+
   assign mask_words = mask;
 
   // Read the values the registers take at this edge
@@ -160,7 +170,7 @@
       ID: read_value = ID_VALUE;
       CTRL: read_value = {31'd0, enable_next};
       STATUS: read_value = {28'd0, core_reset_seen, snap_busy || snap_request, clear_busy || clear_request, commit_busy || commit_request};
-      CONFIG: read_value = {16'd0, 8'(SCAN_CHAINS), 6'd0, 2'(SURV)};
+      CONFIG: read_value = {REVISION, 8'(SCAN_CHAINS), 6'd0, 2'(SURV)};
       CODEWORDS: read_value = counter_next[0];
       FRAME_ERRORS: read_value = counter_next[1];
       PARITY_ERRORS: read_value = counter_next[2];
--- a/rtl/pacd_cdc.sv
+++ b/rtl/pacd_cdc.sv
@@ -33,6 +33,10 @@
   logic [2:0]   acknowledge_seen;
   logic [2:0]   start;
   logic [255:0] commit_payload;
+  logic         fab_rst_held;
+  logic         mask_held;
+  logic         reload_seen;
+  logic         reload_start;
 
   logic [2:0]  request_seen;
   logic [2:0]  acknowledge;
@@ -40,10 +44,22 @@
   logic [31:0] codewords;
   logic [31:0] frame_errors;
   logic [31:0] parity_errors;
+  logic        enable_seen;
+  logic        reload_wait;
+  logic        mask_held_seen;
 
-  // Queue the requests one deep
+  // Queue the requests one deep. No handshake starts in the first cycle after a fab reset, because the
+  // core can still act on a request that the reset withdrew while a new payload is loaded.
   assign fab_pulse = {snap_request, clear_request, commit_request};
-  assign start = (pending | fab_pulse) & ~request & ~acknowledge_seen;
+  assign start = (pending | fab_pulse) & ~request & ~acknowledge_seen & {3{!fab_rst_held}};
+
+  always_ff @(posedge fab_clk) begin
+    fab_rst_held <= fab_rst;
+  end
+
+  // Send the held mask again when the core asks for it after its reset. The reload takes the commit
+  // handshake with the payload as it stands, so it never samples MASKn.
+  assign reload_start = reload_seen && mask_held && !request[COMMIT] && !acknowledge_seen[COMMIT];
 
   always_ff @(posedge fab_clk) begin
     if (fab_rst) begin
@@ -52,7 +68,17 @@
     end
     else begin
       pending <= (pending | fab_pulse) & ~start;
-      request <= (request | start) & ~(request & acknowledge_seen);
+      request <= (request | start | {2'b00, reload_start}) & ~(request & acknowledge_seen);
+    end
+  end
+
+  // Note a mask held by the core, from the first acknowledged commit until the fab reset
+  always_ff @(posedge fab_clk) begin
+    if (fab_rst) begin
+      mask_held <= 1'b0;
+    end
+    else if (request[COMMIT] && acknowledge_seen[COMMIT]) begin
+      mask_held <= 1'b1;
     end
   end
 
@@ -87,6 +113,14 @@
     .q   (core_reset_seen)
   );
 
+  pacd_sync #(
+    .WIDTH (1)
+  ) u_reload_sync (
+    .clk (fab_clk),
+    .d   (reload_wait),
+    .q   (reload_seen)
+  );
+
   // Synchronize into the core domain
   pacd_sync #(
     .WIDTH (3)
@@ -101,7 +135,15 @@
   ) u_enable_sync (
     .clk (clk),
     .d   (ctrl_enable),
-    .q   (enable)
+    .q   (enable_seen)
+  );
+
+  pacd_sync #(
+    .WIDTH (1)
+  ) u_mask_held_sync (
+    .clk (clk),
+    .d   (mask_held),
+    .q   (mask_held_seen)
   );
 
   // Acknowledge each request the cycle it is seen
@@ -116,6 +158,18 @@
     end
   end
 
+  // Wait for the held mask after a reset, and start no codeword until it is back
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      reload_wait <= 1'b1;
+    end
+    else if (seen[COMMIT]) begin
+      reload_wait <= 1'b0;
+    end
+  end
+
+  assign enable = enable_seen && !((reload_wait || rst) && mask_held_seen);
+
   // Stage the committed mask
   always_ff @(posedge clk) begin
     if (rst) begin
