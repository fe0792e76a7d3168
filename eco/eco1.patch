ECO 1 of crake_dth: configuration bit [57] sets the bit-plane polarity.
Applied with patch -p1 by make eco1-sources to a copy of the sources in
build/eco1/src, whose bench reads the cases written there from the patched
model. The frozen sources of release 1.3 are not touched.

diff -ruN -x __pycache__ -x '*.hex' base/model/crake_model.py src/model/crake_model.py
--- base/model/crake_model.py
+++ src/model/crake_model.py
@@ -45,6 +45,7 @@
     threshold: int
     share: int
     first: int
+    polarity: int = 0
 
     @property
     def words(self):
@@ -52,7 +53,7 @@
 
     def describe(self):
         return (f"{self.columns}x{4 * self.bands} T={self.threshold} "
-                f"share={SHARE_NAMES[self.share]} first={self.first}")
+                f"share={SHARE_NAMES[self.share]} first={self.first} polarity={self.polarity}")
 
 
 def decode_config(data):
@@ -71,16 +72,18 @@
         share = 2
 
     first = (data >> 56) & 0x1
-    return Config(columns, bands, threshold, share, first)
+    polarity = (data >> 57) & 0x1
+    return Config(columns, bands, threshold, share, first, polarity)
 
 
-def encode_config(columns, bands, threshold, share, first, reserved=0):
+def encode_config(columns, bands, threshold, share, first, polarity=0, reserved=0):
     data = reserved
     data |= columns & 0x7FF
     data |= (bands & 0xFF) << 16
     data |= (threshold & 0x3FF) << 32
     data |= (share & 0x3) << 48
     data |= (first & 0x1) << 56
+    data |= (polarity & 0x1) << 57
     return data
 
 
@@ -127,7 +130,8 @@
     """Dither W received beats; return (residue beats, bit-plane beats).
 
     Each residue beat is (first, data48) and each bit-plane beat
-    (first, data64), in transfer order.
+    (first, data64), in transfer order. With polarity 1 every bit of a
+    bit-plane beat is inverted, the padding of a truncated last beat too.
     """
     columns = config.columns
     pairs = columns // 2
@@ -177,6 +181,8 @@
             w = WORDS_PER_BITPLANE * g + i
             if w < count:
                 data |= decision_data[w] << (2 * i)
+        if config.polarity:
+            data ^= MASK64
         bitplanes.append((1 if g == 0 else 0, data))
     return residues, bitplanes
 
@@ -334,6 +340,32 @@
     expect("truncated bit-plane count", len(bitplanes), 2)
     expect("padding", bitplanes[1][1] & ~0x003F003F003F003F, 0)
 
+    # Polarity: bit-plane beats inverted, padding included, residues and flags kept
+    expect("polarity field", decode_config(encode_config(64, 1, 0, 0, 0, 1)).polarity, 1)
+    expect("polarity bit", encode_config(64, 1, 0, 0, 0, 1) ^ encode_config(64, 1, 0, 0, 0, 0), 1 << 57)
+    reserved = (((1 << 128) - 1) ^ ((1 << 58) - 1)) | (0x1F << 11) | (0xFF << 24) | (0x3F << 42) | (0x3F << 50)
+    for polarity in (0, 1):
+        expect(f"reserved bits ignored, polarity {polarity}",
+               decode_config(encode_config(100, 3, 333, 2, 1, polarity, reserved)),
+               Config(96, 3, 333, 2, 1, polarity))
+    inverted = Config(64, 1, 512, 0, 0, 1)
+    for count in (32, 11):
+        plain_residues, plain_bitplanes = dither_subframe(config, [word] * count)
+        residues, bitplanes = dither_subframe(inverted, [word] * count)
+        expect(f"polarity residues, {count} words", residues, plain_residues)
+        expect(f"polarity first flags, {count} words", [f for f, _ in bitplanes],
+               [f for f, _ in plain_bitplanes])
+        expect(f"polarity data, {count} words", [d ^ MASK64 for _, d in bitplanes],
+               [d for _, d in plain_bitplanes])
+    expect("polarity padding", bitplanes[1][1] & ~0x003F003F003F003F & MASK64,
+           ~0x003F003F003F003F & MASK64)
+
+    beats = [(1, encode_config(64, 1, 512, 0, 0, 1)), (0, word), (1, encode_config(64, 1, 512, 0, 0))]
+    beats += [(0, word)] * 32
+    subframes = run_stream(beats)
+    expect("polarity of each subframe", [(s.config.polarity, s.bitplanes[0][1] & 0x1)
+                                          for s in subframes], [(1, 1), (0, 0)])
+
     beats = [(0, 1), (1, encode_config(64, 1, 512, 0, 0))] + [(0, word)] * 40
     subframes = run_stream(beats)
     expect("discard before configuration", len(subframes[0].words), 32)
diff -ruN -x __pycache__ -x '*.hex' base/rtl/crake_collector.sv src/rtl/crake_collector.sv
--- base/rtl/crake_collector.sv
+++ src/rtl/crake_collector.sv
@@ -25,6 +25,7 @@
   input  logic                                res_out_ready,
 
   // bit-plane stream
+  input  logic                                polarity,
   output logic [BP_WIDTH-1:0]                 bp_out_data,
   output logic                                bp_out_first,
   output logic                                bp_out_valid,
@@ -164,6 +165,7 @@
   logic                                  gathering;
   logic                                  gather_clk;
   logic [BP_WIDTH-1:0]                   plane;
+  logic [BP_WIDTH-1:0]                   head_plane;
   logic [CREDIT_WIDTH-1:0]               unused_bp_count;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_decision
@@ -233,11 +235,15 @@
     .push_data ({first_group, plane}),
     .pop       (bp_pop),
     .out_valid (bp_out_valid),
-    .out_data  ({bp_out_first, bp_out_data}),
+    .out_data  ({bp_out_first, head_plane}),
     .count     (unused_bp_count)
   );
 
-  assign bp_pop = bp_out_valid & bp_out_ready;
+  // The polarity is applied behind the head register and changes only while
+  // the collector is idle, so a beat held in the skid keeps the polarity of
+  // its own subframe.
+  assign bp_out_data = head_plane ^ {BP_WIDTH{polarity}};
+  assign bp_pop      = bp_out_valid & bp_out_ready;
 
   // ---------------------------------------------------------------------------
   // Drained
diff -ruN -x __pycache__ -x '*.hex' base/rtl/crake_config.sv src/rtl/crake_config.sv
--- base/rtl/crake_config.sv
+++ src/rtl/crake_config.sv
@@ -12,6 +12,7 @@
   input  logic                 load_pending,
   input  logic                 apply_pending,
   output crake_config_t        active,
+  output logic                 polarity,
   output logic                 pending_valid
 );
 
@@ -53,24 +54,30 @@
 
   crake_config_t decoded;
   crake_config_t pending;
+  logic          pending_polarity;
   logic          unused_reserved;
 
   assign decoded         = decode(beat[10:0], beat[23:16], beat[41:32], beat[49:48], beat[56]);
-  assign unused_reserved = ^{beat[PIX_WIDTH-1:57], beat[55:50], beat[47:42], beat[31:24], beat[15:11]};
+  assign unused_reserved = ^{beat[PIX_WIDTH-1:58], beat[55:50], beat[47:42], beat[31:24], beat[15:11]};
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      active        <= '0;
-      pending       <= '0;
-      pending_valid <= 1'b0;
+      active           <= '0;
+      polarity         <= 1'b0;
+      pending          <= '0;
+      pending_polarity <= 1'b0;
+      pending_valid    <= 1'b0;
     end else begin
       if (load_active) begin
-        active <= decoded;
+        active   <= decoded;
+        polarity <= beat[57];
       end else if (apply_pending) begin
-        active <= pending;
+        active   <= pending;
+        polarity <= pending_polarity;
       end
       if (load_pending) begin
-        pending <= decoded;
+        pending          <= decoded;
+        pending_polarity <= beat[57];
       end
       if (load_pending) begin
         pending_valid <= 1'b1;
diff -ruN -x __pycache__ -x '*.hex' base/rtl/crake_dth.sv src/rtl/crake_dth.sv
--- base/rtl/crake_dth.sv
+++ src/rtl/crake_dth.sv
@@ -78,6 +78,7 @@
 
   crake_state_t                          state;
   crake_config_t                         settings;
+  logic                                  polarity;
   logic                                  accepting_next;
   logic                                  start;
   logic                                  load_active;
@@ -148,6 +149,7 @@
     .load_pending  (load_pending),
     .apply_pending (apply_pending),
     .active        (settings),
+    .polarity      (polarity),
     .pending_valid (pending_valid)
   );
 
@@ -431,6 +433,7 @@
     .res_out_first   (res_out_first),
     .res_out_valid   (res_out_valid),
     .res_out_ready   (res_out_ready),
+    .polarity        (polarity),
     .bp_out_data     (bp_out_data),
     .bp_out_first    (bp_out_first),
     .bp_out_valid    (bp_out_valid),
@@ -480,6 +483,14 @@
     end
   end
 
+  // Settings load only while the collector is idle, because the bit-plane
+  // polarity acts on beats already in the output skid.
+  always @(posedge clk) begin
+    if (reset_n) begin
+      assert (!start || collector_idle);
+    end
+  end
+
   // No stream transfer while the logic of the dither domain is in reset
   always @(posedge clk) begin
     if (!reset_n) begin
diff -ruN -x __pycache__ -x '*.hex' base/tb/crake_dth_tb.sv src/tb/crake_dth_tb.sv
--- base/tb/crake_dth_tb.sv
+++ src/tb/crake_dth_tb.sv
@@ -202,10 +202,10 @@
     for (int i = 0; i < PLAN_DEPTH; i++) begin
       plan[i] = '1;
     end
-    $readmemh({"tests/cases/", test_name, "_plan.hex"}, plan);
-    $readmemh({"tests/cases/", test_name, "_res.hex"}, expected_residue);
-    $readmemh({"tests/cases/", test_name, "_bp.hex"}, expected_bitplane);
-    $readmemh({"tests/cases/", test_name, "_sum.hex"}, expected_checksum);
+    $readmemh({"build/eco1/src/tests/cases/", test_name, "_plan.hex"}, plan);
+    $readmemh({"build/eco1/src/tests/cases/", test_name, "_res.hex"}, expected_residue);
+    $readmemh({"build/eco1/src/tests/cases/", test_name, "_bp.hex"}, expected_bitplane);
+    $readmemh({"build/eco1/src/tests/cases/", test_name, "_sum.hex"}, expected_checksum);
 
     // Epoch table
     epoch_total = 0;
diff -ruN -x __pycache__ -x '*.hex' base/tests/cases/generate_cases.py src/tests/cases/generate_cases.py
--- base/tests/cases/generate_cases.py
+++ src/tests/cases/generate_cases.py
@@ -126,8 +126,8 @@
         if self.beats_since_reset is not None:
             self.beats_since_reset += 1
 
-    def config(self, columns, bands, threshold=512, share=1, first=0, reserved=0):
-        data = model.encode_config(columns, bands, threshold, share, first, reserved)
+    def config(self, columns, bands, threshold=512, share=1, first=0, polarity=0, reserved=0):
+        data = model.encode_config(columns, bands, threshold, share, first, polarity, reserved)
         self.record(CONFIG, value=data)
         self.beat(1, data)
         return model.decode_config(data)
@@ -137,8 +137,8 @@
         for index in range(start, start + count):
             self.beat(0, model.pattern_beat(seed, index, mask, value))
 
-    def subframe(self, seed, columns, bands, threshold=512, share=1, first=0, fill=None):
-        config = self.config(columns, bands, threshold, share, first)
+    def subframe(self, seed, columns, bands, threshold=512, share=1, first=0, polarity=0, fill=None):
+        config = self.config(columns, bands, threshold, share, first, polarity)
         mask, value = fill if fill else (ALL_ONES, 0)
         self.pixels(config.words, seed, mask, value)
         return config
@@ -163,6 +163,8 @@
 
     def idle(self, cycles):
         self.record(IDLE, cycles)
+        if self.beats_since_reset is not None:
+            self.beats_since_reset += cycles
 
     def wait(self, cycles=8):
         if cycles < 8:
@@ -238,7 +240,7 @@
 def plan_frame():
     plan = Plan("frame", 100000)
     plan.epoch(checksum=True, residue_stride=512, bitplane_stride=64)
-    plan.subframe(202, 1024, 150, threshold=480, share=2)
+    plan.subframe(202, 1024, 150, threshold=480, share=2, polarity=1)
     plan.wait(16)
     return plan
 
@@ -280,7 +282,7 @@
     # Bit-plane stream alone
     plan.stall(RESIDUE, ALWAYS)
     plan.stall(BITPLANE, RANDOM, 64, 1)
-    plan.subframe(403, 128, 8, share=1)
+    plan.subframe(403, 128, 8, share=1, polarity=1)
     plan.stall(BITPLANE, RANDOM, 32, 40)
     plan.subframe(404, 64, 8, share=0)
 
@@ -298,7 +300,7 @@
     plan.pixels(1448, 406, start=600)
 
     # Bit-plane stream held over 512 clocks at 1024 columns
-    plan.config(1024, 4, threshold=400, share=2)
+    plan.config(1024, 4, threshold=400, share=2, polarity=1)
     plan.pixels(700, 407)
     plan.stall(BITPLANE, HOLD, 0, 800)
     plan.pixels(1348, 407, start=700)
@@ -344,10 +346,16 @@
     plan.pixels(512, 507)
     plan.config(1025, 1, threshold=100, share=3, first=1)
     plan.pixels(512, 508)
-    reserved = ((0x1F << 11) | (0xFF << 24) | (0x3F << 42) | (0x3F << 50) | (0x7F << 57)
+
+    # Every reserved bit set, with both polarities, then the same subframe clean
+    reserved = ((0x1F << 11) | (0xFF << 24) | (0x3F << 42) | (0x3F << 50) | (0x3F << 58)
                 | (ALL_ONES << 64)) & ALL_ONES
     plan.config(100, 3, threshold=333, share=2, reserved=reserved)
     plan.pixels(144, 509)
+    plan.config(100, 3, threshold=333, share=2, polarity=1, reserved=reserved)
+    plan.pixels(144, 509)
+    plan.config(96, 3, threshold=333, share=2)
+    plan.pixels(144, 509)
 
     # Configuration beat inside a subframe, partial bit-plane beat
     plan.config(128, 4, threshold=512, share=1)
@@ -386,6 +394,63 @@
     plan.stall(BITPLANE, HOLD, 0, 200)
     plan.pixels(56, 520, start=200)
     plan.wait(8)
+
+    # Polarity set in IDLE, with and without the first-subframe flag
+    plan.subframe(530, 128, 2, threshold=512, share=1, polarity=1)
+    plan.wait(8)
+    plan.subframe(531, 128, 2, threshold=512, share=1, first=1, polarity=1)
+    plan.wait(8)
+    plan.subframe(532, 128, 2, threshold=512, share=1, first=1)
+    plan.wait(8)
+
+    # Back-to-back subframes, each configuration beat waiting out the drain
+    plan.subframe(533, 64, 2, threshold=400, share=2, polarity=1)
+    plan.subframe(534, 64, 2, threshold=400, share=2)
+    plan.subframe(535, 64, 2, threshold=400, share=2, polarity=1)
+    plan.subframe(536, 64, 2, threshold=400, share=2, polarity=1)
+
+    # Polarity pending within a subframe, applied to the next one only
+    # Each truncated subframe ends inside a bit-plane group, so its flushed
+    # last beat shows the padding under the old polarity.
+    plan.config(256, 2, threshold=512, share=1)
+    plan.pixels(100, 537)
+    plan.config(256, 2, threshold=450, share=1, polarity=1)
+    plan.pixels(45, 538)
+    plan.config(256, 2, threshold=512, share=2, polarity=1)
+    plan.pixels(1, 539)
+    plan.config(256, 2, threshold=512, share=1)
+    plan.pixels(129, 540)
+    plan.config(256, 2, threshold=600, share=0, polarity=1)
+    plan.pixels(256, 541)
+
+    # Empty subframes between polarities, where the second beat applies
+    plan.config(64, 2, threshold=512, share=1, polarity=1)
+    plan.config(64, 2, threshold=512, share=2)
+    plan.pixels(64, 542)
+    plan.config(64, 2, threshold=512, share=1)
+    plan.config(64, 2, threshold=300, share=1, polarity=1)
+    plan.pixels(64, 543)
+
+    # Polarity changed while old beats wait behind a held bit-plane sink
+    # The hold starts 56 to 63 words before each subframe ends, so the
+    # bit-plane skid is full of old beats when the next configuration beat
+    # arrives. The last two subframes are truncated inside a group.
+    plan.config(256, 2, threshold=512, share=1, polarity=1)
+    plan.pixels(200, 544)
+    plan.stall(BITPLANE, HOLD, 0, 300)
+    plan.pixels(56, 544, start=200)
+    plan.subframe(545, 256, 2, threshold=512, share=2)
+    plan.config(256, 2, threshold=600, share=1)
+    plan.pixels(150, 546)
+    plan.stall(BITPLANE, HOLD, 0, 300)
+    plan.pixels(61, 546, start=150)
+    plan.subframe(547, 128, 2, threshold=512, share=1, polarity=1)
+    plan.config(256, 2, threshold=500, share=2, polarity=1)
+    plan.pixels(150, 548)
+    plan.stall(BITPLANE, HOLD, 0, 300)
+    plan.pixels(63, 548, start=150)
+    plan.subframe(549, 128, 2, threshold=512, share=1)
+    plan.wait(8)
     return plan
 
 
@@ -521,6 +586,33 @@
     plan.epoch()
     plan.subframe(732, 64, 2, threshold=512, share=2)
     plan.wait(8)
+
+    # Dither reset in mid-subframe with polarity 1, configuration beat at F3
+    # The idle cycles hold the next beat back until F3, the first edge at
+    # which the engine accepts a beat again, and its polarity 0 applies.
+    plan.stall(INPUT, ALWAYS)
+    plan.stall(RESIDUE, ALWAYS)
+    plan.stall(BITPLANE, ALWAYS)
+    plan.config(256, 4, threshold=512, share=1, polarity=1)
+    plan.pixels(150, 740)
+    plan.reset(DITHER_RESET, delay=2, dither_phase=0x60)
+    plan.idle(10)
+    plan.epoch()
+    plan.subframe(741, 128, 2, threshold=512, share=1)
+    plan.wait(8)
+
+    # Dither reset in a drain, polarity 1 active and pending
+    # The bit-plane sink holds the drain, so the configuration beat that
+    # follows is offered from before the reset and taken at F3.
+    plan.config(256, 2, threshold=512, share=2, polarity=1)
+    plan.pixels(120, 742)
+    plan.stall(BITPLANE, HOLD, 0, 400)
+    plan.config(128, 2, threshold=512, share=1, polarity=1)
+    plan.idle(2)
+    plan.reset(DITHER_RESET, delay=30, dither_phase=0xB0, quiet=True)
+    plan.epoch()
+    plan.subframe(743, 128, 2, threshold=512, share=1)
+    plan.wait(8)
     return plan
 
 
@@ -560,6 +652,7 @@
 def plan_random():
     plan = Plan("random", 60000)
     generator = random.Random(906)
+    polarities = random.Random(907)
     plan.epoch()
     plan.fabric(96)
     for index in range(24):
@@ -572,7 +665,7 @@
         share = generator.randrange(4)
         first = generator.randrange(2)
         threshold = generator.randrange(1024)
-        config = plan.config(columns, bands, threshold, share, first)
+        config = plan.config(columns, bands, threshold, share, first, polarities.randrange(2))
         words = config.words
         if generator.random() < 0.3:
             words = generator.randrange(0, words)
@@ -580,7 +673,7 @@
         if words:
             plan.pixels(words, 900 + index)
         if words < config.words and generator.random() < 0.5:
-            plan.config(64, 1, generator.randrange(1024), 1, 0)
+            plan.config(64, 1, generator.randrange(1024), 1, 0, polarities.randrange(2))
             plan.pixels(32, 950 + index)
         if generator.random() < 0.2:
             plan.pixels(generator.randrange(1, 12), 980 + index)
@@ -669,6 +762,7 @@
 def plan_soak():
     plan = Plan("soak", 80000)
     generator = random.Random(1107)
+    polarities = random.Random(1108)
     seed = 1200
     for epoch in range(14):
         plan.epoch()
@@ -683,7 +777,7 @@
             columns = generator.choice([64, 128, 192, 256, 512, 1024, generator.randrange(0, 2048)])
             bands = generator.choice([1, 2, 3, 4, 0])
             config = plan.config(columns, bands, generator.randrange(1024), generator.randrange(4),
-                                 generator.randrange(2))
+                                 generator.randrange(2), polarities.randrange(2))
             words = min(config.words, 1024)
             if generator.random() < 0.25:
                 words = generator.randrange(words)
@@ -701,11 +795,13 @@
         which = DITHER_RESET | (FABRIC_RESET if generator.random() < 0.3 else 0)
         if generator.random() < 0.5:
             config = plan.config(generator.choice([64, 128, 256]), generator.choice([2, 4]),
-                                 generator.randrange(1024), generator.randrange(3), 0)
+                                 generator.randrange(1024), generator.randrange(3), 0,
+                                 polarities.randrange(2))
             seed += 1
             plan.pixels(generator.randrange(8, 200), seed)
         else:
-            plan.config(64, 1, generator.randrange(1024), generator.randrange(3), 0)
+            plan.config(64, 1, generator.randrange(1024), generator.randrange(3), 0,
+                        polarities.randrange(2))
             seed += 1
             plan.pixels(32, seed)
             plan.wait(8)
