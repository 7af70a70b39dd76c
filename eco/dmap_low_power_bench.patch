# Low-power grade bench change, against the release 1.2 benches: rules for
# the six SRAM port clock gates in both clock gating benches. Every rule is
# derived from the benches' own model of lookups, readbacks, writes and
# initialization, so none reads an enable inside the design. Applied by
# make low-power-src after the RTL patch.
--- a/tb/dmap_gating_tb.sv
+++ b/tb/dmap_gating_tb.sv
@@ -271,6 +271,9 @@
     BIN_CARRY,      // t + 133 to t + 138 of every valid pair
     ACCUMULATED,    // u + stage of every accumulated lane-0 pair
     FIRING,         // u + stage of every firing pair
+    COPY_READ,      // lookup read of the lane's copy, or a readback read of it
+    COPY_WRITE,     // initialization, adaptation write or preload
+    ACCUM_WRITE,    // initialization, or u + stage of every accumulated pair
     CLIP_COUNTS,    // two edges after a clipped LLR leaves the port
     REGISTER,       // performed write to the register
     READBACK_WORD,  // the edge after the table read of a readback
@@ -322,6 +325,14 @@
     for (int stage = 1; stage <= 8; stage++)
       add_gate($sformatf("u_adapt.g_stage[%0d].u_gate", stage), FIRING, WRITTEN_STAGE + stage);
 
+    // SRAM port clocks of the table copies and the accumulator
+    for (int lane = 0; lane < 2; lane++) begin
+      add_gate($sformatf("u_table_gen[%0d].u_table.u_sram.g_gated.u_rclk_gate", lane), COPY_READ,  lane);
+      add_gate($sformatf("u_table_gen[%0d].u_table.u_sram.g_gated.u_wclk_gate", lane), COPY_WRITE, lane);
+    end
+    add_gate("u_adapt.u_accum.g_gated.u_rclk_gate", ACCUMULATED, ERROR_STAGE);
+    add_gate("u_adapt.u_accum.g_gated.u_wclk_gate", ACCUM_WRITE, WRITTEN_STAGE);
+
     add_gate("u_clip.u_count_gate",  CLIP_COUNTS,   0);
 
     add_gate("u_ctrl.u_ctrl_gate",   REGISTER,      ADDR_CTRL);
@@ -516,6 +527,18 @@
     return energy;
   endfunction
 
+  // Initialization writes the table copies and the accumulator at each of
+  // the first INIT_EDGES edges after a main reset.
+  function automatic bit initializing(input longint at);
+    return at <= last_reset_edge + INIT_EDGES;
+  endfunction
+
+  // A readback reads copy 0, or copy 1 where lane 0 looks up at that edge.
+  // It is captured at the edge after its read.
+  function automatic bit readback_read(input int lane, input longint at);
+    return readback_capture == at + 1 && lookup_at(0, at - LOOKUP_READ) == (lane == 1);
+  endfunction
+
   // Expected gate states of one clk edge out of reset
   task automatic model_edge(input longint at);
     access_t  access;
@@ -631,6 +654,11 @@
                                          access.address == gate_detail[gate];
         READBACK_WORD: gate_want[gate] = readback_capture == at;
         READ_WORD:     gate_want[gate] = performed && !access.write;
+        COPY_READ:     gate_want[gate] = lookup_at(gate_detail[gate], at - LOOKUP_READ) ||
+                                         readback_read(gate_detail[gate], at);
+        COPY_WRITE:    gate_want[gate] = initializing(at) || adapt_write || preload_write;
+        ACCUM_WRITE:   gate_want[gate] = initializing(at) ||
+                                         accumulated_at(at - gate_detail[gate]);
         default:       gate_want[gate] = 1'b0;
       endcase
     end
--- a/tb/dmap_gating_cases_tb.sv
+++ b/tb/dmap_gating_cases_tb.sv
@@ -280,6 +280,9 @@
     BIN_CARRY,      // t + 133 to t + 138 of every valid pair
     ACCUMULATED,    // u + stage of every accumulated lane-0 pair
     FIRING,         // u + stage of every firing pair
+    COPY_READ,      // lookup read of the lane's copy, or a readback read of it
+    COPY_WRITE,     // initialization, adaptation write or preload
+    ACCUM_WRITE,    // initialization, or u + stage of every accumulated pair
     CLIP_COUNTS,    // two edges after a clipped LLR leaves the port
     REGISTER,       // performed write to the register
     READBACK_WORD,  // the edge after the table read of a readback
@@ -331,6 +334,14 @@
     for (int stage = 1; stage <= 8; stage++)
       add_gate($sformatf("u_adapt.g_stage[%0d].u_gate", stage), FIRING, WRITTEN_STAGE + stage);
 
+    // SRAM port clocks of the table copies and the accumulator
+    for (int lane = 0; lane < 2; lane++) begin
+      add_gate($sformatf("u_table_gen[%0d].u_table.u_sram.g_gated.u_rclk_gate", lane), COPY_READ,  lane);
+      add_gate($sformatf("u_table_gen[%0d].u_table.u_sram.g_gated.u_wclk_gate", lane), COPY_WRITE, lane);
+    end
+    add_gate("u_adapt.u_accum.g_gated.u_rclk_gate", ACCUMULATED, ERROR_STAGE);
+    add_gate("u_adapt.u_accum.g_gated.u_wclk_gate", ACCUM_WRITE, WRITTEN_STAGE);
+
     add_gate("u_clip.u_count_gate",  CLIP_COUNTS,   0);
     add_gate("u_ctrl.u_ctrl_gate",   REGISTER,      ADDR_CTRL);
     add_gate("u_ctrl.u_bin_gate",    REGISTER,      ADDR_BIN);
@@ -572,6 +583,18 @@
     return energy;
   endfunction
 
+  // Initialization writes the table copies and the accumulator at each of
+  // the first INIT_EDGES edges after a main reset.
+  function automatic bit initializing(input longint at);
+    return at <= last_reset_edge + INIT_EDGES;
+  endfunction
+
+  // A readback reads copy 0, or copy 1 where lane 0 looks up at that edge.
+  // It is captured at the edge after its read.
+  function automatic bit readback_read(input int lane, input longint at);
+    return readback_capture == at + 1 && lookup_at(0, at - LOOKUP_READ) == (lane == 1);
+  endfunction
+
   // Names the case behind a gate's state at an edge, for the messages
   function automatic string note_of(input int gate, input longint at, input bit hit, input bit written);
     int lane;
@@ -720,6 +743,11 @@
                                          access.address == gate_detail[gate];
         READBACK_WORD: gate_want[gate] = readback_capture == at;
         READ_WORD:     gate_want[gate] = performed && !access.write;
+        COPY_READ:     gate_want[gate] = lookup_at(gate_detail[gate], at - LOOKUP_READ) ||
+                                         readback_read(gate_detail[gate], at);
+        COPY_WRITE:    gate_want[gate] = initializing(at) || adapt_write || preload_write;
+        ACCUM_WRITE:   gate_want[gate] = initializing(at) ||
+                                         accumulated_at(at - gate_detail[gate]);
         default:       gate_want[gate] = 1'b0;
       endcase
       gate_note[gate] = note_of(gate, at, write_hit[gate_detail[gate] % 2], adapt_write || preload_write);
