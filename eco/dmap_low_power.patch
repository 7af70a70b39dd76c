# Low-power grade RTL change, against the release 1.2 RTL: each port clock
# of the two table copies and the accumulator goes through its own clock
# gate, opened by that port's enable. Applied by make low-power-src to a
# copy of build/eco12/src.
--- a/rtl/dmap_adapt.v
+++ b/rtl/dmap_adapt.v
@@ -192,15 +192,18 @@
     wire [63:0] accum_wdata;
 
     dmap_sram_2p #(
-        .FORWARD (0)
+        .FORWARD (0),
+        .GATED   (1)
     ) u_accum (
-        .clk   (clk),
-        .ren   (accumulate),
-        .raddr (decision_bin),
-        .rdata (accum_rdata),
-        .wen   (accum_wen),
-        .waddr (accum_waddr),
-        .wdata (accum_wdata)
+        .clk     (clk),
+        .rst_n   (rst_n),
+        .scan_en (scan_en),
+        .ren     (accumulate),
+        .raddr   (decision_bin),
+        .rdata   (accum_rdata),
+        .wen     (accum_wen),
+        .waddr   (accum_waddr),
+        .wdata   (accum_wdata)
     );
 
     // ------------------------------------------------------------------------
--- a/rtl/dmap_energy.v
+++ b/rtl/dmap_energy.v
@@ -82,15 +82,18 @@
     wire [63:0] history_word;
 
     dmap_sram_2p #(
-        .FORWARD (0)
+        .FORWARD (0),
+        .GATED   (0)
     ) u_history (
-        .clk   (clk),
-        .ren   (1'b1),
-        .raddr (read_address),
-        .rdata (history_word),
-        .wen   (1'b1),
-        .waddr (pointer),
-        .wdata (centre_energy)
+        .clk     (clk),
+        .rst_n   (rst_n),
+        .scan_en (scan_en),
+        .ren     (1'b1),
+        .raddr   (read_address),
+        .rdata   (history_word),
+        .wen     (1'b1),
+        .waddr   (pointer),
+        .wdata   (centre_energy)
     );
 
     // ------------------------------------------------------------------------
--- a/rtl/dmap_lookahead.v
+++ b/rtl/dmap_lookahead.v
@@ -37,15 +37,18 @@
     wire [63:0] delayed_data;
 
     dmap_sram_2p #(
-        .FORWARD (0)
+        .FORWARD (0),
+        .GATED   (0)
     ) u_lookahead (
-        .clk   (clk),
-        .ren   (1'b1),
-        .raddr (read_address),
-        .rdata (delayed_data),
-        .wen   (1'b1),
-        .waddr (pointer),
-        .wdata (in_data)
+        .clk     (clk),
+        .rst_n   (rst_n),
+        .scan_en (scan_en),
+        .ren     (1'b1),
+        .raddr   (read_address),
+        .rdata   (delayed_data),
+        .wen     (1'b1),
+        .waddr   (pointer),
+        .wdata   (in_data)
     );
 
     // ------------------------------------------------------------------------
--- a/rtl/dmap_sram_2p.v
+++ b/rtl/dmap_sram_2p.v
@@ -3,9 +3,12 @@
 // ----------------------------------------------------------------------------
 
 module dmap_sram_2p #(
-    parameter FORWARD = 0
+    parameter FORWARD = 0,
+    parameter GATED   = 0
 ) (
     input         clk,
+    input         rst_n,
+    input         scan_en,
     input         ren,
     input  [6:0]  raddr,
     output [63:0] rdata,
@@ -16,12 +19,55 @@
 
     wire [63:0] macro_rdata;
 
+    // ------------------------------------------------------------------------
+    // Port clocks
+    // ------------------------------------------------------------------------
+
+    // The macro charges each clock pin at every edge, whatever its enables,
+    // so a port that is idle at most edges takes its clock through a gate
+    // opened by its own enable. Like every gate of the main domain, each
+    // also opens at every edge of a main reset and while scan_en is high.
+    // A port that reads or writes at every edge keeps the free clock.
+    wire rclk;
+    wire wclk;
+
+    generate
+        if (GATED != 0) begin : g_gated
+
+            dmap_clock_gate u_rclk_gate (
+                .clk     (clk),
+                .en      (ren),
+                .rst_n   (rst_n),
+                .scan_en (scan_en),
+                .gclk    (rclk)
+            );
+
+            dmap_clock_gate u_wclk_gate (
+                .clk     (clk),
+                .en      (wen),
+                .rst_n   (rst_n),
+                .scan_en (scan_en),
+                .gclk    (wclk)
+            );
+
+        end else begin : g_free
+
+            assign rclk = clk;
+            assign wclk = clk;
+
+        end
+    endgenerate
+
+    // ------------------------------------------------------------------------
+    // Macro
+    // ------------------------------------------------------------------------
+
     fakeregfile_128x64 u_macro (
-        .rclk      (clk),
+        .rclk      (rclk),
         .ren_in    (ren),
         .raddr_in  (raddr),
         .rdata_out (macro_rdata),
-        .wclk      (clk),
+        .wclk      (wclk),
         .wen_in    (wen),
         .waddr_in  (waddr),
         .wdata_in  (wdata),
--- a/rtl/dmap_table.v
+++ b/rtl/dmap_table.v
@@ -77,15 +77,18 @@
     wire [63:0] read_word;
 
     dmap_sram_2p #(
-        .FORWARD (1)
+        .FORWARD (1),
+        .GATED   (1)
     ) u_sram (
-        .clk   (clk),
-        .ren   (lookup_rd || rb_en),
-        .raddr (lookup_rd ? bin : rb_addr),
-        .rdata (read_word),
-        .wen   (wen),
-        .waddr (waddr),
-        .wdata (wdata)
+        .clk     (clk),
+        .rst_n   (rst_n),
+        .scan_en (scan_en),
+        .ren     (lookup_rd || rb_en),
+        .raddr   (lookup_rd ? bin : rb_addr),
+        .rdata   (read_word),
+        .wen     (wen),
+        .waddr   (waddr),
+        .wdata   (wdata)
     );
 
     assign rb_word = read_word;
