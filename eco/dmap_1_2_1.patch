Release 1.2.1: control port under a main reset.

The handshake sequencer takes the main reset through a two-flop
synchronizer, and only the rise of cfg_ack and the read data capture take
it unsynchronized, with a held-back acknowledge repeated; a preload that a
main reset cuts is acknowledged without being written, and a write
captures zero into the read data. Applied after the release 1.1
and 1.2 patches.

--- a/rtl/dmap_ctrl.v
+++ b/rtl/dmap_ctrl.v
@@ -70,8 +70,24 @@
     reg  [2:0]  port_state;
     reg         request;
     reg         ack_out;
+    reg         port_again;
     wire        ack;
     wire        ack_seen;
+    wire        main_run;
+
+    // The main reset is asserted at once, asynchronously to cfg_clk, and
+    // the handshake flops keep their state through it. The sequencer takes
+    // it only through this synchronizer, so that its flops see one settled
+    // value at every edge. The stages have no reset of their own and are
+    // low after two edges of a main reset.
+    dmap_sync #(
+        .WIDTH (1)
+    ) u_main_sync (
+        .clk   (cfg_clk),
+        .rst_n (1'b1),
+        .d     (cfg_main_rst_n),
+        .q     (main_run)
+    );
 
     // The synchronizer clears only with the main reset. After a control
     // reset it must still report a high acknowledge, which keeps the next
@@ -80,13 +96,13 @@
         .WIDTH (1)
     ) u_ack_sync (
         .clk   (cfg_clk),
-        .rst_n (cfg_main_rst_n),
+        .rst_n (main_run),
         .d     (ack),
         .q     (ack_seen)
     );
 
-    wire port_load    = (port_state == PORT_IDLE) && cfg_req && !ack_seen && cfg_main_rst_n;
-    wire port_capture = (port_state == PORT_WAIT) && ack_seen && cfg_main_rst_n;
+    wire port_load    = (port_state == PORT_IDLE) && cfg_req && !ack_seen && main_run;
+    wire port_capture = (port_state == PORT_WAIT) && ack_seen && main_run;
 
     always @(posedge cfg_clk) begin
         if (!cfg_rst_n) begin
@@ -109,20 +125,27 @@
                         request    <= 1'b0;
                     end
                 end
-                // A main reset between capture and cfg_ack repeats the access,
-                // so that cfg_ack never rises before initialization has ended.
+                // A main reset seen between capture and cfg_ack repeats the
+                // access after initialization. cfg_ack must not rise while the
+                // reset is asserted, so its rise takes the unsynchronized
+                // reset, and an acknowledge held back so is repeated from
+                // PORT_ACK whatever the synchronizer showed at that edge.
                 PORT_CAPTURE: begin
-                    if (cfg_main_rst_n) begin
+                    if (main_run) begin
                         port_state <= PORT_ACK;
-                        ack_out    <= 1'b1;
+                        ack_out    <= cfg_main_rst_n;
                     end else begin
                         port_state <= PORT_WAIT;
                         request    <= 1'b1;
                     end
                 end
                 PORT_ACK: begin
-                    if (!cfg_req)
+                    if (!ack_out) begin
+                        port_state <= PORT_WAIT;
+                        request    <= 1'b1;
+                    end else if (!cfg_req) begin
                         port_state <= PORT_DROP;
+                    end
                 end
                 default: begin
                     port_state <= PORT_IDLE;
@@ -134,6 +157,19 @@
 
     assign cfg_ack = ack_out;
 
+    // Set when the port sees a main reset while it holds a request, and
+    // cleared when it is idle again. The main reset has cleared PRE_LO and
+    // PRE_HI by then, so the clk side acknowledges a preload marked so
+    // without writing it. The flag changes only while the clk side is in
+    // reset or initializes, so it crosses as qualified data like the port
+    // registers.
+    always @(posedge cfg_clk) begin
+        if (!cfg_rst_n || port_state == PORT_IDLE)
+            port_again <= 1'b0;
+        else if (!main_run)
+            port_again <= 1'b1;
+    end
+
     // ------------------------------------------------------------------------
     // cfg_clk side: port and read data registers
     // ------------------------------------------------------------------------
@@ -168,12 +204,15 @@
     wire [31:0] read_word;
 
     // A control reset clears the read data, so the port is never unknown
-    // after it. A main reset leaves it as captured.
+    // after it. A main reset leaves it as captured, so the capture also
+    // takes the unsynchronized reset. A capture that it holds back is
+    // repeated with its access. A write captures zero, since the read word
+    // holds only the last read and is unknown before the first.
     wire read_gclk;
 
     dmap_clock_gate u_read_gate (
         .clk     (cfg_clk),
-        .en      (port_capture),
+        .en      (port_capture && cfg_main_rst_n),
         .rst_n   (cfg_rst_n),
         .scan_en (scan_en),
         .gclk    (read_gclk)
@@ -183,7 +222,7 @@
         if (!cfg_rst_n)
             read_data <= 32'd0;
         else
-            read_data <= read_word;
+            read_data <= port_write ? 32'd0 : read_word;
     end
 
     assign cfg_rdata = read_data;
@@ -219,6 +258,11 @@
     wire reg_write  = perform && port_write;
     wire reg_read   = perform && !port_write;
 
+    // A preload cut by a main reset is acknowledged and not written, so its
+    // bin keeps the default scale of initialization.
+    wire preload_cmd  = perform && table_cmd && !port_wdata[8];
+    wire preload_drop = preload_cmd && port_again;
+
     // Readback slot: copy 0 first, else the next copy whose lane does not read
     reg [LANES-1:0] readback_en;
     reg             slot_taken;
@@ -249,8 +293,8 @@
             wait_count    <= 8'd0;
             served        <= 1'b0;
         end else begin
-            ack_q         <= request_seen && (ack_q || reg_access || preload_write || readback_capture || readback_timeout);
-            preload_wait  <= request_seen && !preload_write && (preload_wait || (perform && table_cmd && !port_wdata[8]));
+            ack_q         <= request_seen && (ack_q || reg_access || preload_drop || preload_write || readback_capture || readback_timeout);
+            preload_wait  <= request_seen && !preload_write && (preload_wait || (preload_cmd && !port_again));
             readback_wait <= request_seen && !readback_read && !readback_timeout && (readback_wait || (perform && table_cmd && port_wdata[8]));
             readback_hit  <= readback_en;
             wait_count    <= (readback_wait && !readback_read) ? (wait_count + 8'd1) : 8'd0;
