# Release 1.1 change of the RTL and tests, against release 1.0.
# Written by scripts/eco_patch.sh; applied by make eco-src.
--- a/rtl/dmap.v
+++ b/rtl/dmap.v
@@ -152,6 +152,7 @@
     wire [12*LANES-1:0]   lane_dec_label;
     wire [LANES-1:0]      lane_dec_valid;
     wire [32*LANES-1:0]   lane_dec_sym;
+    wire [32*LANES-1:0]   clip_count;
 
     // ------------------------------------------------------------------------
     // Table copies and lanes
@@ -208,6 +209,21 @@
     assign llr_valid = lane_llr_valid[0];
 
     // ------------------------------------------------------------------------
+    // Clip counts
+    // ------------------------------------------------------------------------
+
+    dmap_clip_count #(
+        .LANES (LANES)
+    ) u_clip (
+        .clk       (clk),
+        .rst_n     (main_rst_n),
+        .scan_en   (scan_en),
+        .llr_valid (llr_valid),
+        .llr_data  (llr_data),
+        .count     (clip_count)
+    );
+
+    // ------------------------------------------------------------------------
     // Adaptation
     // ------------------------------------------------------------------------
 
@@ -264,7 +280,8 @@
         .lookup_rd      (lookup_rd),
         .rb_en          (rb_en),
         .rb_addr        (rb_addr),
-        .rb_word        (rb_word)
+        .rb_word        (rb_word),
+        .clip_count     (clip_count)
     );
 
     // ------------------------------------------------------------------------
--- a/rtl/dmap_clip_count.v
+++ b/rtl/dmap_clip_count.v
@@ -0,0 +1,85 @@
+// ----------------------------------------------------------------------------
+// dmap_clip_count.v   Clipped-LLR count of each lane
+// ----------------------------------------------------------------------------
+
+module dmap_clip_count #(
+    parameter LANES = 2,
+    parameter WIDTH = 32
+) (
+    input                  clk,
+    input                  rst_n,
+    input                  scan_en,
+    input                  llr_valid,
+    input  [72*LANES-1:0]  llr_data,
+    output [WIDTH*LANES-1:0] count
+);
+
+    genvar lane;
+
+    // ------------------------------------------------------------------------
+    // Clipped LLRs per pair
+    // ------------------------------------------------------------------------
+
+    wire [4*LANES-1:0] clip_sum;
+    wire [LANES-1:0]   clip_any;
+
+    generate
+        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_sum
+            reg [3:0] clip_number;
+            reg [3:0] clip_sum_q;
+            integer   field;
+
+            always @* begin
+                clip_number = 4'd0;
+
+                for (field = 0; field < 12; field = field + 1) begin
+                    if (llr_data[72*lane + 6*field +: 6] == 6'b011111 ||
+                        llr_data[72*lane + 6*field +: 6] == 6'b100001)
+                        clip_number = clip_number + 4'd1;
+                end
+            end
+
+            always @(posedge clk) begin
+                if (!rst_n)
+                    clip_sum_q <= 4'd0;
+                else if (llr_valid)
+                    clip_sum_q <= clip_number;
+                else
+                    clip_sum_q <= 4'd0;
+            end
+
+            assign clip_sum[4*lane +: 4] = clip_sum_q;
+            assign clip_any[lane]        = |clip_sum_q;
+        end
+    endgenerate
+
+    // ------------------------------------------------------------------------
+    // Counts
+    // ------------------------------------------------------------------------
+
+    wire count_gclk;
+
+    dmap_clock_gate u_count_gate (
+        .clk     (clk),
+        .en      (|clip_any),
+        .rst_n   (rst_n),
+        .scan_en (scan_en),
+        .gclk    (count_gclk)
+    );
+
+    generate
+        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_count
+            reg [WIDTH-1:0] count_q;
+
+            always @(posedge count_gclk) begin
+                if (!rst_n)
+                    count_q <= {WIDTH{1'b0}};
+                else
+                    count_q <= count_q + {{(WIDTH-4){1'b0}}, clip_sum[4*lane +: 4]};
+            end
+
+            assign count[WIDTH*lane +: WIDTH] = count_q;
+        end
+    endgenerate
+
+endmodule
--- a/rtl/dmap_ctrl.v
+++ b/rtl/dmap_ctrl.v
@@ -31,7 +31,8 @@
     input  [LANES-1:0]     lookup_rd,
     output [LANES-1:0]     rb_en,
     output [6:0]           rb_addr,
-    input  [64*LANES-1:0]  rb_word
+    input  [64*LANES-1:0]  rb_word,
+    input  [32*LANES-1:0]  clip_count
 );
 
     // Register map
@@ -46,6 +47,7 @@
     localparam [7:0] ADDR_RB_LO     = 8'h08;
     localparam [7:0] ADDR_RB_HI     = 8'h09;
     localparam [7:0] ADDR_STATUS    = 8'h0A;
+    localparam [7:0] ADDR_CLIP0     = 8'h10;
 
     localparam [31:0] BLOCK_ID      = 32'h444D4150;
     localparam [3:0]  LANE_COUNT    = LANES;
@@ -493,6 +495,23 @@
         endcase
     end
 
+    // Clip counts, one address per lane, selected ahead of the read word
+    reg [31:0] count_value;
+    reg        count_read;
+    integer    count_lane;
+
+    always @* begin
+        count_value = 32'd0;
+        count_read  = 1'b0;
+
+        for (count_lane = 0; count_lane < LANES; count_lane = count_lane + 1) begin
+            if (port_addr == ADDR_CLIP0 + count_lane[7:0]) begin
+                count_value = clip_count[32*count_lane +: 32];
+                count_read  = 1'b1;
+            end
+        end
+    end
+
     // Never reset, and loaded only by a read, so it holds while ack is high
     reg [31:0] read_word_q;
 
@@ -507,7 +526,7 @@
     );
 
     always @(posedge word_gclk) begin
-        read_word_q <= read_value;
+        read_word_q <= count_read ? count_value : read_value;
     end
 
     assign read_word = read_word_q;
--- a/model/dmap_model.py
+++ b/model/dmap_model.py
@@ -21,6 +21,7 @@
 SCALE_MAX      = 65535
 ERROR_MAX      = 127
 LLR_MAX        = 31
+LLR_BITS       = 6
 READBACK_LIMIT = 256
 
 # stage edges, counted from the edge that sampled the pair
@@ -54,6 +55,8 @@
 ADDR_RB_LO     = 0x08
 ADDR_RB_HI     = 0x09
 ADDR_STATUS    = 0x0A
+ADDR_CLIP0     = 0x10
+ADDR_CLIP1     = 0x11
 
 ID_VALUE       = 0x444D4150
 FULL_MASK      = 0xFFFFFFFF
@@ -139,6 +142,16 @@
     return data
 
 
+def clipped_llrs(data, lane):
+    """Number of fields of the lane at +31 or -31 (0 to 12)."""
+    fields = (data >> (72 * lane + 6 * index) & 0x3F for index in range(DIMENSIONS * LABEL_BITS))
+    return sum(field in (LLR_MAX, (1 << LLR_BITS) - LLR_MAX) for field in fields)
+
+
+def add_clips(count, number):
+    return (count + number) & FULL_MASK
+
+
 def unpack_llrs(data):
     return [[[signed(data >> (72 * lane + 18 * d + 6 * k), 6)
               for k in range(LABEL_BITS)]
@@ -173,6 +186,7 @@
         self.rb_lo = 0
         self.rb_hi = 0
         self.served = 0
+        self.clips = [0] * LANES
 
     @property
     def priors(self):
@@ -208,6 +222,8 @@
                 mask &= ~0x1
             else:
                 value |= self.served
+        elif address in (ADDR_CLIP0, ADDR_CLIP1):
+            value = self.clips[address - ADDR_CLIP0]
         else:
             value = 0
         return value, mask
@@ -262,6 +278,12 @@
         self.mask = mask
         self.check = (not write) if check is None else check
 
+    @property
+    def counted(self):
+        """A read of a clip count, which is checked against the count of
+        one of the edges in its window rather than against one word."""
+        return not self.write and self.address in (ADDR_CLIP0, ADDR_CLIP1)
+
 
 class Pair:
     __slots__ = ("edge", "valid", "values", "windows", "bins", "scales", "llrs",
@@ -286,6 +308,7 @@
     def __init__(self):
         self.outputs = []
         self.care = []
+        self.clips = []
         self.reads = []
         self.performed = []
         self.completed = []
@@ -335,6 +358,7 @@
         self.held = [None] * LANES
         self.out_valid = 0
         self.out_data = 0
+        self.clip_numbers = [0] * LANES
         self.pair0 = None
         self.pairs = []
         self.prefix = [0]
@@ -444,6 +468,21 @@
         self.out_valid = 1
         self.out_data = pack_llrs(pair.llrs)
 
+    def _clip_numbers(self):
+        """Register the clip numbers of the output loaded at the edge before,
+        and return those registered one edge earlier, to be added now."""
+        adding = self.clip_numbers
+        if self.out_valid:
+            self.clip_numbers = [clipped_llrs(self.out_data, lane) for lane in range(LANES)]
+        else:
+            self.clip_numbers = [0] * LANES
+        return adding
+
+    def _add_clips(self, adding):
+        clips = self.registers.clips
+        for lane in range(LANES):
+            clips[lane] = add_clips(clips[lane], adding[lane])
+
     # ------------------------------------------------------------------
     # Table operations
     # ------------------------------------------------------------------
@@ -549,6 +588,7 @@
                 self._clear()
                 result.outputs.append((0, 0))
                 result.care.append(edge > 0)
+                result.clips.append(tuple(self.registers.clips))
                 continue
 
             if self.pair0 is None:
@@ -562,15 +602,19 @@
             self._demap(edge)
             self._freeze_sample(edge)
             self._accumulate(edge)
+            adding = self._clip_numbers()
             self._output(edge)
             result.outputs.append((self.out_valid, self.out_data))
             result.care.append(True)
 
+            # A read at this edge sees the counts before this edge's addition.
+            result.clips.append(tuple(self.registers.clips))
             if next_op < count and self.table_op is None:
                 access_edge = self._access_edge(next_op)
                 if access_edge is not None and edge >= access_edge:
                     self._access(edge, next_op)
                     next_op += 1
+            self._add_clips(adding)
 
         self._check_spacing()
         return result
@@ -592,13 +636,18 @@
     return Row(value >> 66 & 1, value >> 65 & 1, value >> 64 & 1, value & ((1 << 64) - 1))
 
 
-def encode_output(care, valid, data):
-    return (care << 145) | (valid << 144) | data
+def encode_output(care, valid, data, clips=(0, 0)):
+    return (clips[1] << 178) | (clips[0] << 146) | (care << 145) | (valid << 144) | data
+
+
+def decode_clips(value):
+    return (value >> 146 & FULL_MASK, value >> 178 & FULL_MASK)
 
 
 def encode_op(op, expected=0, mask=0):
     return ((op.start << 128) | (mask << 96) | (expected << 64) | (op.data << 32)
-            | (int(op.check) << 16) | (int(op.write) << 8) | op.address)
+            | (int(op.check and op.counted) << 17) | (int(op.check) << 16)
+            | (int(op.write) << 8) | op.address)
 
 
 def decode_op(value):
@@ -643,6 +692,8 @@
     failures = list(result.problems)
     for cycle, (valid, data) in enumerate(result.outputs):
         stored = expected[cycle]
+        if decode_clips(stored) != result.clips[cycle]:
+            failures.append(f"cycle {cycle}: clip counts differ")
         if not stored >> 145 & 1 or not flags & 1:
             continue
         if (valid, data) != (stored >> 144 & 1, stored & ((1 << 144) - 1)):
@@ -650,7 +701,12 @@
     for index, (op, stored) in enumerate(decoded):
         if op.check and result.reads[index] is not None:
             value, _ = result.reads[index]
-            if (value ^ stored) & op.mask:
+            if op.counted:
+                edge = result.performed[index]
+                stored = decode_clips(expected[edge])[op.address - ADDR_CLIP0]
+                if value != stored:
+                    failures.append(f"op {index}: count {value}, stored {stored} at edge {edge}")
+            elif (value ^ stored) & op.mask:
                 failures.append(f"op {index}: read {value:08x}, stored {stored:08x}")
     return result, failures
 
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -44,6 +44,8 @@
 RB_LO            = model.ADDR_RB_LO
 RB_HI            = model.ADDR_RB_HI
 STATUS           = model.ADDR_STATUS
+CLIP0            = model.ADDR_CLIP0
+CLIP1            = model.ADDR_CLIP1
 
 UNIFORM = (1,) * model.LEVELS
 
@@ -209,7 +211,9 @@
                 self.idle(gap)
 
     def finish(self):
+        # The last output stays on llr_data while these reads run.
         self.idle(DRAIN_CYCLES)
+        self.read_clips()
         self.idle_until(max(self.next_access, self.init_end) + QUIET_AFTER)
 
     # ------------------------------------------------------------------
@@ -250,6 +254,10 @@
     def read(self, address, at=None):
         return self.access(False, address, at=at)
 
+    def read_clips(self, at=None):
+        self.read(CLIP0, at=at)
+        return self.read(CLIP1)
+
     def write(self, address, data, at=None, spacing=REGISTER_SPACING):
         return self.access(True, address, data, at=at, spacing=spacing)
 
@@ -272,13 +280,14 @@
         folder.mkdir(parents=True, exist_ok=True)
         model.write_hex(folder / "meta.hex", [len(self.rows), len(self.ops), FLAGS], 8)
         model.write_hex(folder / "in.hex", [model.encode_row(row) for row in self.rows], 17)
-        outputs = [model.encode_output(int(care), valid, data)
-                   for care, (valid, data) in zip(result.care, result.outputs)]
-        model.write_hex(folder / "out.hex", outputs, 37)
+        outputs = [model.encode_output(int(care), valid, data, clips)
+                   for care, (valid, data), clips
+                   in zip(result.care, result.outputs, result.clips)]
+        model.write_hex(folder / "out.hex", outputs, 53)
         words = []
         for index, op in enumerate(self.ops):
             read = result.reads[index]
-            if op.check and read is not None:
+            if op.check and read is not None and not op.counted:
                 value, known = read
                 words.append(model.encode_op(op, value & op.mask & known, op.mask & known))
             else:
@@ -297,6 +306,7 @@
     case.read(model.ADDR_ID, at=release)
     case.read(STATUS)
     case.read(CTRL)
+    case.read_clips()
     case.stream(360, lambda index: qam_symbol(rng, 1.0, 6))
     case.finish()
     return case
@@ -317,6 +327,8 @@
         sigma = 10 + 5 * math.sin(2 * math.pi * index / 1100 + 1)
         return qam_symbol(rng, gain, sigma, weights)
 
+    case.read_clips(at=case.now + 900)
+    case.read_clips(at=case.now + 2600)
     case.stream(4000, symbol)
     case.finish()
     return case
@@ -327,7 +339,8 @@
     rng = case.rng
     shift = 20
     bin_word = shift << 16
-    readback = (("w", TABLE_CMD, 0x100 | 10), ("r", RB_LO), ("r", RB_HI))
+    readback = (("w", TABLE_CMD, 0x100 | 10), ("r", RB_LO), ("r", RB_HI),
+                ("r", CLIP0), ("r", CLIP1))
     case.power_up()
 
     # rate 1, sigma 8
@@ -389,7 +402,7 @@
     case.write(TABLE_CMD, 0x100 | 3)
     case.read(RB_LO)
     case.read(STATUS)
-    case.configure(("r", TABLE_CMD), ("w", PRE_LO, (2600 << 16) | 1300),
+    case.configure(("r", TABLE_CMD), ("r", CLIP1), ("w", PRE_LO, (2600 << 16) | 1300),
                    ("w", BIN, (SAWTOOTH_SHIFT << 16) | SAWTOOTH_OFFSET), ("w", CTRL, 0x10))
 
     # Bins change on both lanes every cycle: the readback times out, and the
@@ -401,7 +414,7 @@
     case.stream(780, lambda index: sawtooth_symbol(rng, index))
     run_start = [edge for edge in write_runs(case, SAWTOOTH_PERIOD) if edge > case.next_access][0]
     case.write(TABLE_CMD, 120, at=run_start, spacing=PRELOAD_SPACING)
-    case.configure(("r", STATUS), ("r", RB_LO), ("r", RB_HI),
+    case.configure(("r", STATUS), ("r", RB_LO), ("r", RB_HI), ("r", CLIP0),
                    ("w", TABLE_CMD, 0x100 | 120), ("r", RB_LO),
                    ("w", BIN, 0x00100068), ("w", CTRL, 0x70),
                    ("w", PRE_LO, (1500 << 16) | 700), ("w", PRE_HI, (12000 << 16) | 5000))
@@ -441,21 +454,23 @@
     release = case.power_up()
 
     # reset values, read under traffic from the first accepted pair
-    for address in range(0x0C):
+    for address in list(range(0x0C)) + [0x0F, CLIP0, CLIP1, 0x12]:
         case.read(address, at=release)
     case.stream(300, lambda index: qam_symbol(rng, 1.0, 8))
 
     # writes that leave the datapath alone, under traffic
     for address, data in ((PRE_LO, 0xDEADBEEF), (PRE_HI, 0x12345678),
                           (model.ADDR_ID, 0xFFFFFFFF), (RB_LO, 0xFFFFFFFF),
-                          (STATUS, 0xFFFFFFFF), (0x0B, 0xFFFFFFFF)):
+                          (STATUS, 0xFFFFFFFF), (0x0B, 0xFFFFFFFF),
+                          (CLIP0, 0xFFFFFFFF), (CLIP1, 0x00000000)):
         case.write(address, data)
-    for address in (model.ADDR_ID, PRE_LO, PRE_HI):
+    for address in (model.ADDR_ID, PRE_LO, PRE_HI, CLIP0, CLIP1):
         case.read(address)
     case.stream(300, lambda index: qam_symbol(rng, 1.0, 8))
 
     # fields and unused bits
-    case.configure(("w", CTRL, 0x0), ("r", CTRL), ("w", CTRL, 0xFFFFFFFF), ("r", CTRL),
+    case.configure(("r", CLIP0), ("w", CLIP0, 0), ("r", CLIP0), ("r", CLIP1),
+                   ("w", CTRL, 0x0), ("r", CTRL), ("w", CTRL, 0xFFFFFFFF), ("r", CTRL),
                    ("w", BIN, 0xFFFFFFFF), ("r", BIN),
                    ("w", PRIOR13, 0xFFFFFFFF), ("r", PRIOR13),
                    ("w", PRIOR57, 0x5555AAAA), ("r", PRIOR57),
@@ -494,7 +509,8 @@
     case.bursts(extreme, (1, 2, 3, 5, 9, 17, 60, 133, 139, 140, 300))
 
     low, high = prior_words((511, 0, -512, 0))
-    case.configure(("w", PRE_LO, (65535 << 16) | 65535), ("w", PRE_HI, (2 << 16) | 0),
+    case.configure(("r", CLIP0), ("r", CLIP1),
+                   ("w", PRE_LO, (65535 << 16) | 65535), ("w", PRE_HI, (2 << 16) | 0),
                    ("w", TABLE_CMD, 0), ("w", PRIOR13, low), ("w", PRIOR57, high))
     case.bursts(extreme, (1, 1, 2, 4, 128, 129, 255))
 
@@ -503,7 +519,8 @@
     for low, high, priors in (((11 << 16) | 3, (250 << 16) | 97, (0, 0, 0, 0)),
                               ((7 << 16) | 40, (180 << 16) | 2, (5, -3, 8, -6))):
         prior_low, prior_high = prior_words(priors)
-        case.configure(("w", PRE_LO, low), ("w", PRE_HI, high), ("w", TABLE_CMD, 0),
+        case.configure(("r", CLIP0), ("r", CLIP1),
+                       ("w", PRE_LO, low), ("w", PRE_HI, high), ("w", TABLE_CMD, 0),
                        ("w", PRIOR13, prior_low), ("w", PRIOR57, prior_high))
         case.stream(256, sweep_symbol)
 
@@ -514,7 +531,8 @@
         return extreme_symbol(rng)
 
     # With offset 0 the sparse windows spread over the middle bins.
-    case.configure(("w", BIN, 16 << 16), ("w", PRIOR13, 0), ("w", PRIOR57, 0),
+    case.configure(("r", CLIP0), ("r", CLIP1),
+                   ("w", BIN, 16 << 16), ("w", PRIOR13, 0), ("w", PRIOR57, 0),
                    ("w", CTRL, 0x10))
     case.bursts(mixed, (1, 2, 3, 1, 1, 150, 256, 257, 1, 7, 299, 300, 1, 1, 2),
                 lengths=(1, 2, 5, 20, 40, 60))
@@ -533,16 +551,20 @@
     case.power_up()
     case.configure(("w", CTRL, 0x20), ("w", PRIOR13, low), ("w", PRIOR57, high),
                    ("w", PRE_LO, 0x01234567))
+    case.read_clips(at=case.now + 300)
     case.stream(600, symbol)
 
-    # minimum length in mid-traffic, access in the first cycle after
+    # Minimum length in mid-traffic, access in the first cycle after. The
+    # counts restart from zero, and the first pairs leave the port while
+    # they are read.
     release = case.resets(RESET_CYCLES, 0, symbol)
-    case.read(CTRL, at=release)
+    case.read_clips(at=release)
+    case.read(CTRL)
     case.read(PRIOR13)
     case.read(PRE_LO)
     case.write(PRE_HI, 0x89ABCDEF)
     case.read(STATUS)
-    case.stream(800, symbol)
+    case.stream(1050, symbol)
 
     # a second reset during initialization
     case.resets(RESET_CYCLES, 0, symbol)
@@ -550,6 +572,7 @@
     release = case.resets(RESET_CYCLES + 3, 0, symbol)
     case.read(PRE_HI, at=release)
     case.read(BIN)
+    case.read_clips()
     case.stream(500, symbol)
     case.finish()
     return case
@@ -568,20 +591,23 @@
     case.power_up()
     case.configure(("w", BIN, (15 << 16) | 112), ("w", PRIOR13, low), ("w", PRIOR57, high),
                    ("w", CTRL, 0x30))
+    case.read_clips(at=case.now + 300)
     case.stream(600, symbol)
 
     release = case.resets(0, RESET_CYCLES, symbol)
-    case.read(PRIOR13, at=release)
+    case.read_clips(at=release)
+    case.read(PRIOR13)
     case.read(CTRL)
     case.write(PRE_LO, 0x0BADF00D)
     case.read(PRE_LO)
-    case.stream(600, lambda index: symbol(600 + index))
+    case.stream(850, lambda index: symbol(600 + index))
 
     release = case.resets(0, 40, symbol)
     case.write(PRE_HI, 0x00C0FFEE, at=release)
     case.read(PRE_HI)
     case.read(BIN)
-    case.stream(500, lambda index: symbol(1200 + index))
+    case.read_clips()
+    case.stream(500, lambda index: symbol(1450 + index))
     case.finish()
     return case
 
@@ -600,16 +626,18 @@
 
     # control released first
     release = case.resets(RESET_CYCLES + 8, RESET_CYCLES, symbol)
-    case.read(CTRL, at=release)
+    case.read_clips(at=release)
+    case.read(CTRL)
     case.write(PRE_LO, 0x5A5A5A5A)
     case.read(PRE_LO)
-    case.stream(600, symbol)
+    case.stream(850, symbol)
 
     # main released first
     release = case.resets(RESET_CYCLES, RESET_CYCLES + 6, symbol)
     case.read(PRE_LO, at=release)
     case.read(PRIOR13)
     case.read(STATUS)
+    case.read_clips()
     case.stream(500, symbol)
     case.finish()
     return case
@@ -645,7 +673,11 @@
                 break
         for index, op in enumerate(case.ops):
             first, second = nominal.reads[index], result.reads[index]
-            if op.check and first is not None:
+            if op.counted and second is not None:
+                edge = result.performed[index]
+                if second[0] != result.clips[edge][op.address - CLIP0]:
+                    failures.append(f"delay {delay}: count read of op {index} differs")
+            elif op.check and first is not None:
                 known = op.mask & first[1] & second[1]
                 if (first[0] ^ second[0]) & known:
                     failures.append(f"delay {delay}: read of op {index} differs")
@@ -670,6 +702,16 @@
             f"readbacks {kinds.get('readback', 0)}/{kinds.get('readback timeout', 0)}")
     if waits:
         text += f"  preload wait {max(waits)}"
+
+    # clipped LLRs, outputs where one lane alone clips, nonzero count reads
+    numbers = [[model.clipped_llrs(data, lane) for lane in range(model.LANES)]
+               for valid, data in result.outputs if valid]
+    clipped = [sum(number[lane] for number in numbers) for lane in range(model.LANES)]
+    alone = sum(1 for number in numbers if (number[0] == 0) != (number[1] == 0))
+    counted = [index for index, op in enumerate(case.ops) if op.counted]
+    nonzero = sum(1 for index in counted if result.reads[index] and result.reads[index][0])
+    text += (f"  clipped {clipped[0]}/{clipped[1]}  one lane {alone}"
+             f"  count reads {nonzero}/{len(counted)}")
     return text
 
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -317,3 +317,91 @@
     result = run({}, ops)
     assert result.reads[4] == (0x00040003, model.FULL_MASK)
     assert result.reads[5] == (0x203, model.FULL_MASK)
+
+# ---------------------------------------------------------------------------
+# Clip counts
+# ---------------------------------------------------------------------------
+
+
+def clip_read(address, edge):
+    return model.Op(edge, False, address)
+
+
+def test_clipped_fields():
+    llrs = [[[31, -31, 30] for _ in range(model.DIMENSIONS)],
+            [[-30, 0, -32 & 0x3F] for _ in range(model.DIMENSIONS)]]
+    data = model.pack_llrs(llrs)
+    assert model.clipped_llrs(data, 0) == 8
+    assert model.clipped_llrs(data, 1) == 0
+    assert model.clipped_llrs((1 << 144) - 1, 0) == 0
+    everything = model.pack_llrs([[[31] * 3] * 4, [[-31] * 3] * 4])
+    assert [model.clipped_llrs(everything, lane) for lane in range(2)] == [12, 12]
+
+
+def test_clip_count_wraps():
+    assert model.add_clips(0xFFFFFFFA, 12) == 6
+    assert model.add_clips(0xFFFFFFFF, 0) == 0xFFFFFFFF
+    assert model.add_clips(5, 7) == 12
+
+
+def test_clip_registers_ignore_writes():
+    registers = model.Registers()
+    registers.clips = [7, 9]
+    registers.write(model.ADDR_CLIP0, 0)
+    registers.write(model.ADDR_CLIP1, 0xFFFFFFFF)
+    assert registers.read(model.ADDR_CLIP0) == (7, model.FULL_MASK)
+    assert registers.read(model.ADDR_CLIP1) == (9, model.FULL_MASK)
+
+
+# Lane 0 of r = 0 gives [31, -31, 0] in every dimension (8 clipped), and
+# lane 1 of r = 16 gives [31, -31, -31] (12 clipped).
+CLIP_WORD   = pack((0,) * 4, (16,) * 4)
+CLIP_PAIR   = 200
+CLIP_LOADED = PAIR0 + CLIP_PAIR + model.LATENCY
+
+
+def test_clip_read_sees_pairs_up_to_three_edges_back():
+    # The count grows at CLIP_LOADED + 2, and a read there sees the count before.
+    for offset, expected in ((2, 0), (3, 8)):
+        result = run({CLIP_PAIR: CLIP_WORD}, [clip_read(model.ADDR_CLIP0, CLIP_LOADED + offset)])
+        assert result.performed[0] == CLIP_LOADED + offset
+        assert result.reads[0] == (expected, model.FULL_MASK)
+    result = run({CLIP_PAIR: CLIP_WORD}, [clip_read(model.ADDR_CLIP1, CLIP_LOADED + 3)])
+    assert result.reads[0] == (12, model.FULL_MASK)
+
+
+def test_clip_trace_matches_reads():
+    pairs = {CLIP_PAIR + index: CLIP_WORD for index in range(5)}
+    result = run(pairs, cycles=CLIP_LOADED + 40)
+    trace = [clips for clips in result.clips[CLIP_LOADED:CLIP_LOADED + 10]]
+    assert trace == [(0, 0), (0, 0), (0, 0), (8, 12), (16, 24), (24, 36), (32, 48),
+                     (40, 60), (40, 60), (40, 60)]
+    for offset in range(10):
+        ops = [clip_read(model.ADDR_CLIP1, CLIP_LOADED + offset)]
+        assert run(pairs, ops, cycles=CLIP_LOADED + 40).reads[0][0] == trace[offset][1]
+
+
+def test_held_output_is_not_counted():
+    result = run({CLIP_PAIR: CLIP_WORD}, cycles=CLIP_LOADED + 300)
+    assert result.outputs[CLIP_LOADED][0] == 1
+    assert result.outputs[-1] == (0, result.outputs[CLIP_LOADED][1])
+    assert set(result.clips[CLIP_LOADED + 3:]) == {(8, 12)}
+
+
+def test_main_reset_clears_clip_counts_and_control_reset_does_not():
+    rows = [model.Row(0, 0, 0, 0) for _ in range(RELEASE)]
+    rows += [model.Row(1, 1, int(edge >= PAIR0), CLIP_WORD) for edge in range(RELEASE, PAIR0 + 10)]
+    rows += [model.Row(1, 1, 0, 0) for _ in range(200)]
+    rows += [model.Row(0, 1, 0, 0) for _ in range(17)]
+    control = len(rows)
+    rows += [model.Row(1, 1, 0, 0) for _ in range(50)]
+    rows += [model.Row(1, 0, 0, 0) for _ in range(17)]
+    main = len(rows)
+    # Pairs count again from the second edge after release.
+    rows += [model.Row(1, 1, int(2 <= index < 5), CLIP_WORD) for index in range(300)]
+    result = model.simulate(rows, [])
+    assert result.clips[control - 18] == (80, 120)
+    assert result.clips[control + 40] == (80, 120)
+    assert set(result.clips[main - 17:main + 2 + model.LATENCY + 3]) == {(0, 0)}
+    assert result.clips[main + 2 + model.LATENCY + 3 + 2] == (24, 36)
+    assert result.clips[-1] == (24, 36)
