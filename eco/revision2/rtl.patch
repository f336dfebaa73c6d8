--- a/rtl/pacd_ahb.sv
+++ b/rtl/pacd_ahb.sv
@@ -31,7 +31,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5041_4344;
-  localparam logic [15:0] REVISION = 16'h0001;
+  localparam logic [15:0] REVISION = 16'h0002;
   localparam logic [9:0] ID = 10'h000;
   localparam logic [9:0] CTRL = 10'h001;
   localparam logic [9:0] STATUS = 10'h002;
@@ -80,11 +80,13 @@
     end
   end
 
-  // Step the data phase
+  // Step the data phase. A transfer taken while the fab domain is in reset is held and answered ERROR
+  // once the domain leaves reset, or at once while the core is in reset too, so that a power-up value
+  // drains while both resets are active.
   always_comb begin
     unique case (phase)
       HOLD: begin
-        phase_next = fab_close ? HOLD : ERROR1;
+        phase_next = fab_close && !core_reset_seen ? HOLD : ERROR1;
       end
       ERROR1: begin
         phase_next = ERROR2;
@@ -104,11 +106,6 @@
         end
       end
     endcase
-
-    // Clear a power-up value while both domains are in reset
-    if (fab_close && core_reset_seen) begin
-      phase_next = IDLE;
-    end
   end
 
   always_ff @(posedge fab_clk) begin
--- a/rtl/pacd_cdc.sv
+++ b/rtl/pacd_cdc.sv
@@ -46,6 +46,7 @@
   logic [31:0] parity_errors;
   logic        enable_seen;
   logic        reload_wait;
+  logic        take_payload;
   logic        mask_held_seen;
 
   // Queue the requests one deep. No handshake starts in the first cycle after a fab reset, because the
@@ -146,24 +147,26 @@
     .q   (mask_held_seen)
   );
 
-  // Acknowledge each request the cycle it is seen
+  // Acknowledge each request the cycle it is seen, outside a core reset. A core reset takes back no
+  // acknowledge before the core has seen its request fall, so that the fab domain never starts the next
+  // handshake while the core still sees the last one.
   assign seen = request_seen & ~acknowledge;
 
   always_ff @(posedge clk) begin
-    if (rst) begin
-      acknowledge <= 3'b000;
-    end
-    else begin
-      acknowledge <= request_seen;
-    end
+    acknowledge <= request_seen & (acknowledge | {3{!rst}});
   end
 
+  // Take the payload when a commit request is seen, and again after a reset while the request is still
+  // seen. The payload holds until the acknowledge falls, so a handshake that a core reset cut off gives
+  // its mask back at once, without waiting for the next reload.
+  assign take_payload = seen[COMMIT] || (reload_wait && request_seen[COMMIT]);
+
   // Wait for the held mask after a reset, and start no codeword until it is back
   always_ff @(posedge clk) begin
     if (rst) begin
       reload_wait <= 1'b1;
     end
-    else if (seen[COMMIT]) begin
+    else if (take_payload) begin
       reload_wait <= 1'b0;
     end
   end
@@ -175,7 +178,7 @@
     if (rst) begin
       staged_mask <= 256'd0;
     end
-    else if (seen[COMMIT]) begin
+    else if (take_payload) begin
       staged_mask <= commit_payload;
     end
   end
