# Release 1.2 change of the RTL and tests, against release 1.1.
# Written by scripts/eco_patch.sh; applied by make v12-src.
--- a/rtl/dmap_ctrl.v
+++ b/rtl/dmap_ctrl.v
@@ -47,6 +47,7 @@
     localparam [7:0] ADDR_RB_LO     = 8'h08;
     localparam [7:0] ADDR_RB_HI     = 8'h09;
     localparam [7:0] ADDR_STATUS    = 8'h0A;
+    localparam [7:0] ADDR_VERSION   = 8'h0B;
     localparam [7:0] ADDR_CLIP0     = 8'h10;
 
     localparam [31:0] BLOCK_ID      = 32'h444D4150;
@@ -512,6 +513,18 @@
         end
     end
 
+    // Release number, selected ahead of the read word like the counts
+    wire        version_read;
+    wire [31:0] version_value;
+
+    dmap_version #(
+        .ADDR  (ADDR_VERSION)
+    ) u_version (
+        .addr  (port_addr),
+        .hit   (version_read),
+        .value (version_value)
+    );
+
     // Never reset, and loaded only by a read, so it holds while ack is high
     reg [31:0] read_word_q;
 
@@ -526,7 +539,8 @@
     );
 
     always @(posedge word_gclk) begin
-        read_word_q <= count_read ? count_value : read_value;
+        read_word_q <= count_read   ? count_value   :
+                       version_read ? version_value : read_value;
     end
 
     assign read_word = read_word_q;
--- a/rtl/dmap_version.v
+++ b/rtl/dmap_version.v
@@ -0,0 +1,21 @@
+// ----------------------------------------------------------------------------
+// dmap_version.v   Release number, read at control address 0x0B
+// ----------------------------------------------------------------------------
+
+// A constant: bits [15:8] the major and [7:0] the minor release number,
+// every other bit zero. Writes to its address are ignored, and it reads
+// the same after every reset.
+module dmap_version #(
+    parameter [7:0] ADDR  = 8'h0B,
+    parameter [7:0] MAJOR = 8'd1,
+    parameter [7:0] MINOR = 8'd2
+) (
+    input  [7:0]  addr,
+    output        hit,
+    output [31:0] value
+);
+
+    assign hit   = (addr == ADDR);
+    assign value = {16'd0, MAJOR, MINOR};
+
+endmodule
