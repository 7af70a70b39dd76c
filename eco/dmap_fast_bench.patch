# Speed grade bench change, against the release 1.2 bench.
# Applied by make fast-src to a copy of build/eco12/src.
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -33,6 +33,9 @@
 ``+seed=N``     seed of the random traffic and data of directed runs
 =============== ======================================================
 
+The reset runs of the project checks (``tb/dmap_xcheck_tb.sv``) take the
+same ``+period_ns``, and run at 941 ps without it.
+
 2 Runs
 ======
 
@@ -147,9 +150,10 @@
 every pair in both lanes, beginning in bin 0. Neither copy is free while they
 are read, so the readback times out if the first of them reads at the first
 edge after the readback starts, and is served if it reads later. Trials start
-where both clocks return to the same phase (every 4000 edges at 941 ps), so
-the readback starts at the same clk edge in each of them. With a single pair
-in bin 127 sent well ahead of the stream, a bisection over the stream start
+where both clocks return to the same phase (every 4000 edges at 941 ps and
+every 2000 at 842 ps, never fewer than 1500), so the readback starts at the
+same clk edge in each of them. With a single pair in bin 127 sent well
+ahead of the stream, a bisection over the stream start
 finds the last offset that times out and the first that is served. The same
 two offsets are then run without that early pair and must give the same
 results, because no bin is held after a reset. RB_LO must hold the default
@@ -295,13 +299,37 @@
 access to the rise of ``cfg_ack`` (12.0 ns). Every readback of the run must
 then give STATUS[0] and RB_LO as listed and raise ``cfg_ack`` exactly at the
 time that its end edge gives. That checks 14 readbacks, which end between
-``w + 2`` and ``w + 257``.
+``w + 2`` and ``w + 257`` (15 at 800 ps, where the bisection takes one more
+trial).
 
-The readback is raised at edge 592 of a trial, because a cfg_clk edge then
-falls 465 ps after edge ``w + 256``. A readback served at ``w + 256`` that
-ends at ``w + 256``, like a time-out, therefore raises ``cfg_ack`` one
-cfg_clk cycle early. The run fails if a change of period or phase takes that
-cfg_clk edge away.
+A readback served at ``w + 256`` that ends at ``w + 256``, like a time-out,
+raises ``cfg_ack`` one cfg_clk cycle early only if a cfg_clk edge falls
+between ``w + 256`` and ``w + 257``. Edge ``w + 256`` is always the 258th clk
+edge after the first clk edge that follows the rise of the internal request,
+which is a cfg_clk edge. Whether such an edge exists therefore depends on
+the clk period alone, and at 842 ps it never does, whatever the phase of the
+trial.
+
+The time-out trials therefore hold ``cfg_clk`` low for longer in one cycle,
+the first after edge 720 of the trial, when the readback is waiting. Every
+later cfg_clk edge moves by the same amount, chosen so that one falls
+midway between ``w + 256`` and ``w + 257``. After the reads of STATUS and
+RB_LO a second stretch makes the two up to 4 ns, so that the next trial
+starts in the usual phase. A longer cycle keeps to the cfg_clk constraint,
+and the clocks are asynchronous. No stretch is taken where a cfg_clk edge
+already lies in the middle half of that clk cycle. At 941 ps it falls 475 ps
+after ``w + 256``, so the run keeps every edge that it had before. The run
+still fails if no cfg_clk edge falls between the two edges. The stretches
+at the periods that have been run are listed below.
+
+=========== ========= =========== ====================================
+Period (ns) ``lower`` Stretch     cfg_clk edge after ``w + 256``
+=========== ========= =========== ====================================
+0.800       14        3,066 ps    399.5 ps
+0.842       12        1,964 ps    420.5 ps
+0.941       12        none        475.5 ps
+1.000       12        3,266 ps    499.5 ps
+=========== ========= =========== ====================================
 
 2.3 Test mode
 -------------
@@ -311,22 +339,23 @@
 two main resets. ``test_mode`` changes only while both resets are asserted,
 because with it high the resets act straight from their ports. Each main
 reset trial asserts both resets under a stream of valid pairs, sets
-``test_mode``, and releases both resets together at 235 or 705 ps after a
-rising edge of ``clk``. The first output gives the first accepted pair
-through the latency of 139 cycles (interface description, Section 2.2).
-With ``test_mode`` high it must be the pair sampled at the first rising
-edge of ``clk`` at which ``rst_n`` is high, and with ``test_mode`` low the
-pair sampled two edges later. ID and VERSION are read after each release.
-The trials are listed below in the order of the run.
+``test_mode``, and releases both resets together a quarter or three
+quarters of the clk period after a rising edge of ``clk`` (235 or 705 ps at
+941 ps). The first output gives the first accepted pair through the latency
+of 139 cycles (interface description, Section 2.2). With ``test_mode`` high
+it must be the pair sampled at the first rising edge of ``clk`` at which
+``rst_n`` is high, and with ``test_mode`` low the pair sampled two edges
+later. ID and VERSION are read after each release. The trials are listed
+below in the order of the run.
 
 ===== ============= ========================= =================================
 Trial ``test_mode`` Release after a clk edge  First accepted pair
 ===== ============= ========================= =================================
-1     low           235 ps (high phase)       second edge after the first edge
+1     low           1/4 period (high phase)   second edge after the first edge
                                               with ``rst_n`` high
-2     high          235 ps (high phase)       first edge with ``rst_n`` high
-3     high          705 ps (low phase)        first edge with ``rst_n`` high
-4     low           705 ps (low phase)        second edge after the first edge
+2     high          1/4 period (high phase)   first edge with ``rst_n`` high
+3     high          3/4 period (low phase)    first edge with ``rst_n`` high
+4     low           3/4 period (low phase)    second edge after the first edge
                                               with ``rst_n`` high
 ===== ============= ========================= =================================
 
--- a/tb/dmap_tb.sv
+++ b/tb/dmap_tb.sv
@@ -158,6 +158,9 @@
   // Clocks
   // ========================================================================
 
+  // Extra low time of the next cfg_clk cycle, set by stretch_cfg_clk
+  int       cfg_stretch_ps    = 0;
+
   task automatic start_clocks();
     period_ns = 0.941;
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -181,12 +184,23 @@
           cfg_clk = 1'b1;
           #(CFG_PERIOD_PS / 2);
           cfg_clk = 1'b0;
-          #(CFG_PERIOD_PS / 2);
+          #(CFG_PERIOD_PS / 2 + cfg_stretch_ps);
+          cfg_stretch_ps = 0;
         end
       end
     join_none
   endtask
 
+  // Holds cfg_clk low for `extra` ps more in its first cycle after clk edge
+  // `from`, which moves every later cfg_clk edge by that much. A longer
+  // cycle keeps to the cfg_clk period, and the two clocks are asynchronous.
+  task automatic stretch_cfg_clk(input int extra, input longint from = 0);
+    wait (edge_index >= from);
+    @(posedge cfg_clk);
+    cfg_stretch_ps = extra;
+    @(posedge cfg_clk);
+  endtask
+
   // ========================================================================
   // Reset tracking
   // ========================================================================
@@ -691,11 +705,15 @@
   bit main_pulse_busy    = 1'b0;
   bit control_pulse_busy = 1'b0;
 
+  // Pulses are often set up at a cfg_clk edge, half a picosecond off the
+  // whole picoseconds to which $time rounds, so the delay counts from
+  // $realtime. Otherwise the reset lands on the cfg_clk grid and can meet
+  // a cfg_clk edge (at 850 and 950 ps).
   task automatic pulse_main_reset(input longint moment);
     main_pulse_busy = 1'b1;
     fork
       begin
-        #(moment - $time);
+        #(moment - $realtime);
         rst_n = 1'b0;
         #(RESET_MIN_PS);
         rst_n = 1'b1;
@@ -708,7 +726,7 @@
     control_pulse_busy = 1'b1;
     fork
       begin
-        #(moment - $time);
+        #(moment - $realtime);
         cfg_rst_n = 1'b0;
         #(RESET_MIN_PS);
         cfg_rst_n = 1'b1;
@@ -1041,9 +1059,12 @@
   localparam int          TRIAL_RESET     = 20;
   localparam int          TRIAL_BIN_EDGE  = 160;
   // Raised at this edge, a readback starts at w = 604 at 941 ps, and a
-  // cfg_clk edge falls 465 ps after its time-out edge w + 256, so a readback
-  // that ends one clk edge early or late moves cfg_ack.
+  // cfg_clk edge falls 475 ps after its time-out edge w + 256, so a readback
+  // that ends one clk edge early or late moves cfg_ack. At other periods the
+  // time-out trials stretch one cfg_clk cycle after TRIAL_STRETCH to put a
+  // cfg_clk edge there.
   localparam int          TRIAL_READBACK  = 592;
+  localparam int          TRIAL_STRETCH   = 720;
   localparam int          TRIAL_EARLY_GAP = 200;
   localparam int          TRIAL_PAIRS     = 384;
   localparam int          TRIAL_OFFSETS   = 48;
@@ -1145,27 +1166,34 @@
   endtask
 
   // Outcome of every lookup trial, for the acknowledge checks
-  longint  trial_bases   [$];
-  int      trial_offsets [$];
-  bit      trial_served  [$];
-  realtime trial_acks    [$];
+  longint  trial_bases     [$];
+  int      trial_offsets   [$];
+  bit      trial_served    [$];
+  realtime trial_acks      [$];
+  int      trial_stretches [$];
 
   function automatic realtime edge_moment(input longint edge_number);
     return realtime'(clk_high_ps + edge_number * clk_period_ps);
   endfunction
 
-  // First rising edge of cfg_clk after a moment
-  function automatic realtime cfg_edge_after(input realtime moment);
+  // First rising edge of cfg_clk after a moment, with every edge moved
+  // `stretch` ps later by a stretched cycle before it
+  function automatic realtime cfg_edge_after(input realtime moment, input int stretch = 0);
     longint cycles;
 
-    cycles = longint'($floor((moment - CFG_PHASE_PS) / CFG_PERIOD_PS)) + 1;
-    return CFG_PHASE_PS + cycles * CFG_PERIOD_PS;
+    cycles = longint'($floor((moment - CFG_PHASE_PS - stretch) / CFG_PERIOD_PS)) + 1;
+    return CFG_PHASE_PS + stretch + cycles * CFG_PERIOD_PS;
   endfunction
 
   // One trial: both resets, the bin setting, a readback that starts at a
   // fixed edge, and the climbing stream from `offset` edges after the point
-  // where its first lookup would meet the start of the readback.
-  task automatic lookup_trial(input bit early_pair, input int offset, output bit served);
+  // where its first lookup would meet the start of the readback. A
+  // `stretch` moves the cfg_clk edges from TRIAL_STRETCH on, and a second
+  // one at the end of the trial restores the phase of the next trial.
+  task automatic lookup_trial(input  bit early_pair,
+                              input  int offset,
+                              output bit served,
+                              input  int stretch = 0);
     longint      base;
     longint      first_edge;
     logic [31:0] status_word;
@@ -1173,6 +1201,11 @@
     int          cycles;
 
     start_trial(base);
+    if (stretch != 0) begin
+      fork
+        stretch_cfg_clk(stretch, base + TRIAL_STRETCH);
+      join_none
+    end
 
     // bin setting, then the stream and the readback
     wait (edge_index >= base + TRIAL_BIN_EDGE);
@@ -1195,6 +1228,7 @@
     served = status_word[0];
     trial_offsets.push_back(offset);
     trial_served.push_back(served);
+    trial_stretches.push_back(stretch);
 
     // A served readback finds the initialized bin, and a timed-out one
     // leaves RB_LO at its reset value.
@@ -1202,6 +1236,8 @@
       fail($sformatf("lookup trial (early pair %0d, offset %0d): served %0d, RB_LO 0x%08h",
                      early_pair, offset, served, low_word));
     wait (!stream_busy);
+    if (stretch != 0)
+      stretch_cfg_clk(CFG_PERIOD_PS - stretch);
   endtask
 
   // The readback times out exactly when both lanes read at each of the 256
@@ -1296,14 +1332,30 @@
     ack_delay = ack_time - cfg_edge_after(edge_moment(base + TRIAL_READBACK + lower));
   endtask
 
+  // Extra cfg_clk low time that moves a cfg_clk edge to the middle of the
+  // time-out edge and the edge after it. None is taken where an edge already
+  // lies in the middle half of that cycle, as at 941 ps.
+  function automatic int timeout_stretch(input longint timeout_edge);
+    realtime timeout_time;
+    realtime gap;
+
+    timeout_time = edge_moment(timeout_edge);
+    gap          = cfg_edge_after(timeout_time) - timeout_time;
+    if (gap >= clk_period_ps / 4.0 && gap <= clk_period_ps * 3.0 / 4.0)
+      return 0;
+    return int'(longint'($floor(timeout_time + clk_period_ps / 2.0 - CFG_PHASE_PS)) % CFG_PERIOD_PS);
+  endfunction
+
   // Readbacks whose lanes read last at w + 253 to w + 256, then the outcome
   // and acknowledge of every lookup trial against the edge at which its
   // readback ends.
   task automatic run_timeout(input int lower);
     realtime ack_delay;
     realtime expected;
+    realtime timeout_time;
     int      last_served;
     int      end_edge;
+    int      stretch;
     bit      served;
     bit      expect_served;
 
@@ -1314,21 +1366,28 @@
       fail($sformatf("lookup: a write performed at edge %0d is acknowledged %0.1f ns after the next cfg_clk edge",
                      TRIAL_READBACK + lower, ack_delay / 1000.0));
 
+    // The trials share the phase of the first, so one stretch serves them all
+    end_edge     = TRIAL_READBACK + lower + READBACK_LIMIT;
+    stretch      = timeout_stretch(trial_bases[0] + end_edge);
+    timeout_time = edge_moment(trial_bases[0] + end_edge);
+    $display("NOTE lookup: cfg_clk stretched by %0d ps in the time-out trials, its edge %0.1f ps after edge w + %0d",
+             stretch, cfg_edge_after(timeout_time, stretch) - timeout_time, READBACK_LIMIT);
+
     last_served = lower + READBACK_LIMIT - READ_RUN - 1;
     for (int offset = last_served - 2; offset <= last_served + 1; offset++)
-      lookup_trial(1'b0, offset, served);
+      lookup_trial(1'b0, offset, served, stretch);
 
     // A readback served at the last edge ends one clk edge after a time-out.
-    // The trial phase must put a cfg_clk edge between the two, or an
-    // acknowledge one edge early would go unseen.
-    end_edge = TRIAL_READBACK + lower + READBACK_LIMIT;
-    if (cfg_edge_after(edge_moment(trial_bases[0] + end_edge)) ==
-        cfg_edge_after(edge_moment(trial_bases[0] + end_edge + 1)))
+    // A cfg_clk edge must fall between the two, or an acknowledge one edge
+    // early would go unseen.
+    if (cfg_edge_after(timeout_time, stretch) ==
+        cfg_edge_after(edge_moment(trial_bases[0] + end_edge + 1), stretch))
       fail("lookup: no cfg_clk edge between the time-out edge and the edge after it");
 
     foreach (trial_offsets[index]) begin
       end_edge = readback_end(trial_offsets[index], lower, expect_served);
-      expected = cfg_edge_after(edge_moment(trial_bases[index] + end_edge)) + ack_delay;
+      expected = cfg_edge_after(edge_moment(trial_bases[index] + end_edge), trial_stretches[index]) +
+                 ack_delay;
       if (trial_served[index] !== expect_served)
         fail($sformatf("lookup: offset %0d, served %0d, expected %0d (end at w + %0d)",
                        trial_offsets[index], trial_served[index], expect_served,
@@ -1893,8 +1952,6 @@
   localparam int FIRST_ACK_LIMIT  = 40;
   localparam int MAIN_RESET_EDGES = 20;
   localparam int STREAM_AFTER     = 8;
-  localparam int CLK_HIGH_RELEASE = 235;
-  localparam int CLK_LOW_RELEASE  = 705;
 
   // Release points in ps after a rising edge of cfg_clk, two in each phase
   int release_offsets [4] = '{500, 1500, 2500, 3500};
@@ -2122,6 +2179,9 @@
   endtask
 
   task automatic run_testmode();
+    int high_release;
+    int low_release;
+
     // power-up in functional mode
     rst_n     = 1'b0;
     cfg_rst_n = 1'b0;
@@ -2131,16 +2191,19 @@
     @(negedge cfg_clk);
     expect_register(ADDR_ID, RESET_ID);
 
-    // main reset in both modes
-    main_release_trial(1'b0, CLK_HIGH_RELEASE);
-    main_release_trial(1'b1, CLK_HIGH_RELEASE);
-    main_release_trial(1'b1, CLK_LOW_RELEASE);
+    // main reset in both modes, released a quarter of the period into
+    // either phase of clk (235 and 705 ps at 941 ps)
+    high_release = int'(clk_period_ps / 4);
+    low_release  = int'(3 * clk_period_ps / 4);
+    main_release_trial(1'b0, high_release);
+    main_release_trial(1'b1, high_release);
+    main_release_trial(1'b1, low_release);
 
     // control reset in test mode
     release_sweep(0, "testmode");
 
     // back to functional mode
-    main_release_trial(1'b0, CLK_LOW_RELEASE);
+    main_release_trial(1'b0, low_release);
     traffic_on = 1'b0;
 
     if (output_count == 0)
--- a/tb/dmap_xcheck_tb.sv
+++ b/tb/dmap_xcheck_tb.sv
@@ -55,7 +55,17 @@
     .scan_out  (scan_out)
   );
 
-  always #(CLK_PERIOD_PS / 2.0) clk = ~clk;
+  // clk runs at 941 ps unless +period_ns gives another period
+  initial begin
+    real     period_ns;
+    realtime half_period;
+
+    half_period = CLK_PERIOD_PS / 2.0;
+    if ($value$plusargs("period_ns=%f", period_ns))
+      half_period = period_ns * 500.0;
+    $display("XCHECK clk period %0.1f ps", 2 * half_period);
+    forever #(half_period) clk = ~clk;
+  end
 
   initial begin
     #(CFG_PHASE_PS);
