diff --git a/model/fhg_model.py b/model/fhg_model.py
index 06977c5..e1d3cde 100644
--- a/model/fhg_model.py
+++ b/model/fhg_model.py
@@ -71,6 +71,13 @@ class Deframer:
     cycle its last bit arrives; IQ words 14 and 29 complete two samples and
     the second is written one cycle later. The pointer changes in the cycle
     after the last write of the frame.
+
+    Out of sync the deframer searches for a clean K28.5, confirms it at the
+    same position one hyperframe later and only then publishes. In sync it
+    rides through two bad expected K28.5 and loses sync on the third. A
+    misplaced K28.5 in sync stops publishing at once; the old count runs on
+    beside a confirm of the new position, and a clean K28.5 at the old
+    position returns to sync there.
     """
 
     def __init__(self):
@@ -78,6 +85,10 @@ class Deframer:
         self.ul_sync = False
         self.word = 0
         self.frame = 0
+        self.confirming = False
+        self.old_position = False
+        self.confirm_count = 0
+        self.bad = 0
         self.since_frame = 0
         self.bits = 0
         self.nbits = 0
@@ -87,6 +98,7 @@ class Deframer:
         self.wr_frame = 0
         self.sync_losses = 0
         self.rx_errors = 0
+        self.measured = 0
 
     def lose(self):
         self.in_sync = False
@@ -95,6 +107,12 @@ class Deframer:
         self.held = None
         self.publish = None
 
+    def advance(self):
+        self.word += 1
+        if self.word == WORDS_PER_BF:
+            self.word = 0
+            self.frame = (self.frame + 1) % BF_PER_HF
+
     def step(self, valid, data, k, err):
         writes = []
         events = []
@@ -116,17 +134,47 @@ class Deframer:
         if err:
             self.rx_errors += 1
         comma = (data & 0xFF) == K28_5 and (k & 1) and not err
+        at_old = self.word == 0 and self.frame == 0
         if not self.in_sync:
-            if comma:
+            confirm_point = self.confirming and self.confirm_count == 0
+            if comma and (confirm_point or (self.old_position and at_old)):
                 self.in_sync = True
+                self.confirming = False
+                self.old_position = False
+                self.bad = 0
+                self.since_frame = 0
                 self.word = 1
                 self.frame = 0
-                self.since_frame = 0
+                self.bits = 0
+                self.nbits = 0
+                self.sample = 0
+                return writes, events
+            if confirm_point:
+                self.confirming = False
+            elif comma:
+                self.confirming = True
+                self.confirm_count = 0
+            self.confirm_count = (self.confirm_count + 1) % (WORDS_PER_BF * BF_PER_HF)
+            if self.old_position:
+                self.old_position = not at_old
+                self.advance()
             return writes, events
-        expect_comma = self.word == 0 and self.frame == 0
-        if expect_comma != bool(comma):
+        if at_old and comma:
+            self.bad = 0
+            self.measured += 1
+        elif at_old:
+            self.bad += 1
+            if self.bad == 3:
+                self.lose()
+                events.append(("loss", None))
+                return writes, events
+        elif comma:
             self.lose()
             events.append(("loss", None))
+            self.confirming = True
+            self.confirm_count = 1
+            self.old_position = True
+            self.advance()
             return writes, events
         if self.word == 0:
             self.bits = 0
diff --git a/model/fhg_selftest.py b/model/fhg_selftest.py
index c539a74..0acfef9 100644
--- a/model/fhg_selftest.py
+++ b/model/fhg_selftest.py
@@ -21,33 +21,86 @@ def test_gearbox():
     check([w for w, _ in words[2:]] == m.pack_iq(samples), "framer words")
 
 
-def test_deframer():
-    rng = random.Random(2)
-    frames = [[rng.getrandbits(30) for _ in range(m.READS)] for _ in range(3)]
-    stream = []
-    for x, samples in enumerate(frames):
-        stream += m.basic_frame_words(x, 0, 0, samples)
+def link_words(hyperframes, rng):
+    """(data, k, err) of whole hyperframes with random IQ."""
+    words = []
+    for hfn in range(hyperframes):
+        for x in range(m.BF_PER_HF):
+            samples = [rng.getrandbits(30) for _ in range(m.READS)]
+            words += [(data, k, False) for data, k in m.basic_frame_words(x, hfn, 0, samples)]
+    return words
+
+
+def run_deframer(words, frames=None):
+    """Feeds words on 8 of 9 cycles; returns the pointers, the losses and the deframer."""
     deframer = m.Deframer()
     buffer = {}
     pointers = []
     cycle = 0
     index = 0
-    while index < len(stream) or cycle < 200:
-        valid = cycle % 9 != 8 and index < len(stream)
-        data, k = stream[index] if valid else (0, 0)
-        writes, events = deframer.step(valid, data, k, False)
+    while index < len(words) or cycle % 9 or cycle < 9 * len(words) // 8 + 200:
+        valid = cycle % 9 != 8 and index < len(words)
+        data, k, err = words[index] if valid else (0, 0, False)
+        writes, events = deframer.step(valid, data, k, err)
         for axc, address, word in writes:
             buffer[(axc, address)] = word
         for kind, value in events:
             if kind == "pointer":
                 pointers.append(value)
-                x = value
-                got = [buffer[(n // 8, ((x % 32) << 3) | (n % 8))] & 0x3FFFFFFF for n in range(m.READS)]
-                check(got == frames[x], f"skew buffer contents of frame {x}")
+                if frames is not None:
+                    got = [buffer[(n // 8, ((value % 32) << 3) | (n % 8))] & 0x3FFFFFFF for n in range(m.READS)]
+                    check(got == frames[value], f"skew buffer contents of frame {value}")
         index += valid
         cycle += 1
-    check(pointers == [0, 1, 2], f"pointer sequence {pointers}")
-    check(deframer.sync_losses == 1 and not deframer.ul_sync, "sync lost when the words stop")
+    return pointers, deframer.sync_losses, deframer
+
+
+def test_deframer():
+    rng = random.Random(2)
+    frames = [[rng.getrandbits(30) for _ in range(m.READS)] for _ in range(3)]
+    confirm = link_words(1, rng)
+    stream = []
+    for x, samples in enumerate(frames):
+        stream += [(data, k, False) for data, k in m.basic_frame_words(x, 1, 0, samples)]
+    pointers, losses, deframer = run_deframer(confirm + stream, frames)
+    check(pointers == [0, 1, 2], f"pointers after the confirming hyperframe {pointers}")
+    check(losses == 1 and not deframer.ul_sync, "sync lost when the words stop")
+
+
+def test_sync_rules():
+    hyperframe = m.WORDS_PER_BF * m.BF_PER_HF
+    clean = link_words(7, random.Random(3))
+    frames = list(range(m.BF_PER_HF))
+
+    # two bad K28.5 in a row are ridden through, one flagged and one missing
+    words = list(clean)
+    words[2 * hyperframe] = (m.K28_5, 1, True)
+    words[3 * hyperframe] = (0, 0, False)
+    pointers, losses, _ = run_deframer(words)
+    check(losses == 1 and pointers == frames * 6, f"two bad K28.5: {len(pointers)} frames, {losses} losses")
+
+    # the third drops sync, which returns two hyperframes later
+    words[4 * hyperframe] = (m.K28_5, 1, True)
+    pointers, losses, _ = run_deframer(words)
+    check(losses == 2 and pointers == frames * 4, f"third bad K28.5: {len(pointers)} frames, {losses} losses")
+
+    # a false K28.5 in sync costs the frames up to the true one
+    words = list(clean)
+    words[2 * hyperframe + 100 * 32 + 5] = (m.K28_5, 1, False)
+    pointers, losses, _ = run_deframer(words)
+    check(losses == 2 and pointers == frames + frames[:100] + frames * 4,
+          f"false K28.5 in sync: {len(pointers)} frames, {losses} losses")
+
+    # a slip loses sync at once and takes the new position a hyperframe later
+    words = clean[:2 * hyperframe - 4] + clean[2 * hyperframe:]
+    pointers, losses, _ = run_deframer(words)
+    check(losses == 2 and pointers == frames[:255] + frames * 4, f"slip: {len(pointers)} frames, {losses} losses")
+
+    # a false K28.5 out of sync publishes nothing
+    words = list(clean)
+    words[50 * 32 + 7] = (m.K28_5, 1, False)
+    pointers, losses, _ = run_deframer(words)
+    check(losses == 1 and pointers == frames * 5, f"false K28.5 in search: {len(pointers)} frames, {losses} losses")
 
 
 def run_skew(offsets):
@@ -108,6 +161,7 @@ def test_playout():
 if __name__ == "__main__":
     test_gearbox()
     test_deframer()
+    test_sync_rules()
     test_alignment()
     test_combiner()
     test_playout()
diff --git a/model/fhg_vectors.py b/model/fhg_vectors.py
index 58e0c8e..3dde7aa 100644
--- a/model/fhg_vectors.py
+++ b/model/fhg_vectors.py
@@ -60,6 +60,24 @@ def downlink_samples(rng):
     return table
 
 
+def first_published_hyperframe():
+    """The hyperframe of the first basic frame that the deframer publishes on a clean link."""
+    words = [(hfn, data, k) for hfn in range(3) for x in range(m.BF_PER_HF)
+             for data, k in m.basic_frame_words(x, hfn, 0, [0] * m.READS)]
+    deframer = m.Deframer()
+    index = 0
+    cycle = 0
+    while index < len(words):
+        valid = cycle % 9 != 8
+        _, data, k = words[index] if valid else (0, 0, 0)
+        _, events = deframer.step(valid, data, k, False)
+        if any(kind == "pointer" for kind, _ in events):
+            return words[index - 1][0]
+        index += valid
+        cycle += 1
+    raise RuntimeError("the deframer published nothing in three hyperframes")
+
+
 def write(path, width, values, script):
     with open(path, "w") as out:
         out.write(f"// generated by {script}, do not edit\n")
@@ -88,9 +106,10 @@ def main():
             samples += ul[link][c]
     write(os.path.join(cases, "ul_rx_words.hex"), 8, words, script)
 
-    # workload frames with every link in the sum, hfn 0 and 1
+    # workload frames with every link in the sum, for the first two hyperframes published
     frames = []
-    for hfn in range(2):
+    first = first_published_hyperframe()
+    for hfn in range(first, first + 2):
         for x in range(m.BF_PER_HF):
             c = content_index(x, hfn)
             combined = [m.combine([ul[link][c][n] | (1 << 30) for link in range(m.NUM_LINKS)],
diff --git a/rtl/fhg_deframer.sv b/rtl/fhg_deframer.sv
index 49d4402..0d924d8 100644
--- a/rtl/fhg_deframer.sv
+++ b/rtl/fhg_deframer.sv
@@ -20,30 +20,52 @@ module fhg_deframer
   output logic        sync_loss_pulse
 );
 
-  logic       in_sync;
-  logic [4:0] word_count;
-  logic [7:0] frame_count;
-  logic [6:0] stall_cycles;
-  logic [7:0] bfn_low;
-
-  logic       k28_5;
-  logic       hyperframe_start;
-  logic       acquired;
-  logic       word_in_sync;
-  logic       frame_complete;
-  logic       misplaced;
-  logic       timed_out;
-  logic       control_word;
-  logic       control_clk;
+  logic        in_sync;
+  logic [4:0]  word_count;
+  logic [7:0]  frame_count;
+  logic [6:0]  stall_cycles;
+  logic [7:0]  bfn_low;
+  logic        confirming;
+  logic        old_position;
+  logic [12:0] confirm_count;
+  logic [1:0]  bad_hyperframes;
+
+  logic        k28_5;
+  logic        hyperframe_start;
+  logic        confirm_point;
+  logic        counting;
+  logic        returned;
+  logic        confirmed;
+  logic        acquired;
+  logic        confirm_failed;
+  logic        confirm_start;
+  logic        word_in_sync;
+  logic        frame_complete;
+  logic        misplaced;
+  logic        missed;
+  logic        timed_out;
+  logic        control_word;
+  logic        control_clk;
 
   assign k28_5 = rx_k && (rx_data[7:0] == K28_5) && !rx_error;
   assign hyperframe_start = (word_count == 5'd0) && (frame_count == 8'd0);
-  assign acquired = !in_sync && rx_valid && k28_5;
+  assign confirm_point = (confirm_count == 13'd0);
+  assign counting = (in_sync || old_position) && rx_valid;
   assign word_in_sync = in_sync && rx_valid;
   assign frame_complete = word_in_sync && (word_count == 5'd31);
-  assign misplaced = word_in_sync && (hyperframe_start ? !k28_5 : k28_5);
+
+  // out of sync: back to the old position, or a new one confirmed a hyperframe on
+  assign returned = old_position && rx_valid && hyperframe_start && k28_5;
+  assign confirmed = confirming && rx_valid && confirm_point && k28_5;
+  assign acquired = returned || confirmed;
+  assign confirm_failed = confirming && rx_valid && confirm_point && !k28_5;
+  assign confirm_start = misplaced || (!in_sync && rx_valid && k28_5 && !acquired);
+
+  // in sync: a bad expected K28.5 is ridden through twice, a misplaced one drops sync at once
+  assign misplaced = word_in_sync && !hyperframe_start && k28_5;
+  assign missed = word_in_sync && hyperframe_start && !k28_5;
   assign timed_out = in_sync && !frame_complete && (stall_cycles == 7'(2 * CYCLES_PER_BF - 1));
-  assign sync_lost = misplaced || timed_out;
+  assign sync_lost = misplaced || (missed && (bad_hyperframes == 2'd2)) || timed_out;
   assign hyperframe_received = word_in_sync && hyperframe_start && k28_5;
   assign control_word = word_in_sync && !sync_lost && (word_count == 5'd0);
 
@@ -51,6 +73,8 @@ module fhg_deframer
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       in_sync <= 1'b0;
+      confirming <= 1'b0;
+      old_position <= 1'b0;
       word_count <= 5'd0;
       frame_count <= 8'd0;
       stall_cycles <= 7'd0;
@@ -61,10 +85,22 @@ module fhg_deframer
         in_sync <= 1'b0;
       end
 
+      if (acquired || confirm_failed) begin
+        confirming <= 1'b0;
+      end else if (confirm_start) begin
+        confirming <= 1'b1;
+      end
+
+      if (misplaced) begin
+        old_position <= 1'b1;
+      end else if (rx_valid && hyperframe_start) begin
+        old_position <= 1'b0;
+      end
+
       if (acquired) begin
         word_count <= 5'd1;
         frame_count <= 8'd0;
-      end else if (word_in_sync) begin
+      end else if (counting) begin
         word_count <= word_count + 5'd1;
         if (word_count == 5'd31) begin
           frame_count <= frame_count + 8'd1;
@@ -79,6 +115,22 @@ module fhg_deframer
     end
   end
 
+  // Neither register is reset, to keep loads off rst_n. Each is loaded before it is read:
+  // the count when a confirm starts, the bad count when sync is taken.
+  always_ff @(posedge clk) begin
+    if (confirm_start) begin
+      confirm_count <= 13'd1;
+    end else if (confirming && rx_valid) begin
+      confirm_count <= confirm_count + 13'd1;
+    end
+
+    if (acquired || hyperframe_received) begin
+      bad_hyperframes <= 2'd0;
+    end else if (missed) begin
+      bad_hyperframes <= bad_hyperframes + 2'd1;
+    end
+  end
+
   // iq words to the unpacker
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/tb/fhg_tb.sv b/tb/fhg_tb.sv
index 7e92598..515a1ba 100644
--- a/tb/fhg_tb.sv
+++ b/tb/fhg_tb.sv
@@ -7,6 +7,8 @@ module fhg_tb;
   localparam int BEATS = 19;
   localparam int QSIZE = 512;
   localparam int F_EST = 12;
+  // the first of the two hyperframes in ul_expect, which the vector generator takes from the model
+  localparam int EXPECT_HF = 1;
 
   localparam logic [11:0] A_ID = 12'h000;
   localparam logic [11:0] A_CTRL = 12'h004;
@@ -145,12 +147,13 @@ module fhg_tb;
   real period_ns;
   int cycle = 0;
   int fails = 0;
+  int fails_shown = 30;
   int max_cycles = 200000;
   event tick;
 
   task automatic fail(input string what);
     fails++;
-    if (fails <= 30)
+    if (fails <= fails_shown)
       $display("BENCH FAIL %0d: %s", cycle, what);
   endtask
 
@@ -233,6 +236,9 @@ module fhg_tb;
   bit err_word1 [NL];
   bit err_iq [NL];
   bit err_idle [NL];
+  bit drop_comma [NL];
+  bit idle_comma [NL];
+  int false_at [NL];
   int tx_pos [NL];
   int tx_x [NL];
   int tx_g [NL];
@@ -241,6 +247,7 @@ module fhg_tb;
   logic [31:0] line_data [NL][LINE];
   logic [3:0] line_k [NL][LINE];
   int line_pos [NL][LINE];
+  int line_x [NL][LINE];
   bit line_comma [NL][LINE];
   int line_g [NL][LINE];
   int last_sent [NL];
@@ -255,6 +262,10 @@ module fhg_tb;
   bit df_ul_sync [NL];
   int df_word [NL];
   int df_frame [NL];
+  bit df_confirm [NL];
+  bit df_old [NL];
+  int df_count [NL];
+  int df_bad [NL];
   int df_last [NL];
   int df_ptr [NL];
   bit df_published [NL];
@@ -277,6 +288,8 @@ module fhg_tb;
     df_ul_sync[n] = 1'b0;
     df_word[n] = 0;
     df_frame[n] = 0;
+    df_confirm[n] = 1'b0;
+    df_old[n] = 1'b0;
     df_ptr[n] = 0;
     df_published[n] = 1'b0;
     delay_measured[n] = 0;
@@ -308,6 +321,7 @@ module fhg_tb;
         k = 4'h0;
       end
       line_pos[n][idx] = tx_pos[n];
+      line_x[n][idx] = tx_x[n];
       line_comma[n][idx] = tx_pos[n] == 0 && tx_x[n] == 0;
       if (tx_pos[n] >= 0) begin
         tx_pos[n]++;
@@ -327,9 +341,18 @@ module fhg_tb;
     df_losses[n]++;
   endtask
 
+  task automatic deframer_advance(input int n);
+    df_word[n]++;
+    if (df_word[n] == 32) begin
+      df_word[n] = 0;
+      df_frame[n] = (df_frame[n] + 1) % 256;
+    end
+  endtask
+
   task automatic deframer_word(input int n, input logic [31:0] data, input logic [3:0] k, input bit err);
     bit comma;
-    bit expect_comma;
+    bit at_old;
+    bit confirm_point;
     logic [959:0] bits;
     int slot;
     if (df_sync[n] && cycle - df_last[n] > 72)
@@ -337,27 +360,60 @@ module fhg_tb;
     if (err)
       df_rx_errors[n]++;
     comma = data[7:0] == 8'hBC && k[0] && !err;
+    at_old = df_word[n] == 0 && df_frame[n] == 0;
+
+    // search, confirm, and the old count beside the confirm after a misplaced K28.5
     if (!df_sync[n]) begin
-      if (comma) begin
+      confirm_point = df_confirm[n] && df_count[n] == 0;
+      if (comma && (confirm_point || (df_old[n] && at_old))) begin
         df_sync[n] = 1'b1;
+        df_confirm[n] = 1'b0;
+        df_old[n] = 1'b0;
+        df_bad[n] = 0;
         df_word[n] = 1;
         df_frame[n] = 0;
         df_last[n] = cycle;
+        return;
+      end
+      if (confirm_point)
+        df_confirm[n] = 1'b0;
+      else if (comma) begin
+        df_confirm[n] = 1'b1;
+        df_count[n] = 0;
+      end
+      df_count[n] = (df_count[n] + 1) % 8192;
+      if (df_old[n]) begin
+        df_old[n] = !at_old;
+        deframer_advance(n);
       end
       return;
     end
-    expect_comma = df_word[n] == 0 && df_frame[n] == 0;
-    if (expect_comma != comma) begin
-      deframer_lose(n);
-      return;
-    end
-    if (comma) begin
+
+    // in sync: two bad expected K28.5 are ridden through
+    if (at_old && comma) begin
+      df_bad[n] = 0;
       if (delay_measured[n] == 0 || delay[n] < delay_least[n])
         delay_least[n] = delay[n];
       if (delay_measured[n] == 0 || delay[n] > delay_most[n])
         delay_most[n] = delay[n];
+      delay_seen[n] = delay[n];
       delay_measured[n]++;
     end
+    else if (at_old) begin
+      df_bad[n]++;
+      if (df_bad[n] == 3) begin
+        deframer_lose(n);
+        return;
+      end
+    end
+    else if (comma) begin
+      deframer_lose(n);
+      df_confirm[n] = 1'b1;
+      df_count[n] = 1;
+      df_old[n] = 1'b1;
+      deframer_advance(n);
+      return;
+    end
     if (df_word[n] == 0 && df_frame[n] == 1)
       df_hfn[n] = int'(data[7:0]);
     if (df_word[n] >= 2)
@@ -400,6 +456,10 @@ module fhg_tb;
       err = 1'b1;
       err_idle[n] = 1'b0;
     end
+    if (idle_comma[n]) begin
+      data[7:0] = 8'hBC;
+      k = 4'h1;
+    end
     if (tau > last_sent[n] && tau >= 0 && line_time[n][idx] == tau) begin
       last_sent[n] = tau;
       if (!stop[n] && line_valid[n][idx]) begin
@@ -409,7 +469,6 @@ module fhg_tb;
         err = 1'b0;
         if (line_comma[n][idx]) begin
           comma_sent[n]++;
-          delay_seen[n] = delay[n];
           if (err_comma[n]) begin
             err = 1'b1;
             err_comma[n] = 1'b0;
@@ -423,6 +482,18 @@ module fhg_tb;
           err = 1'b1;
           err_iq[n] = 1'b0;
         end
+        // a K28.5 lost in the PCS, and one made by a bit error
+        if (line_comma[n][idx] && drop_comma[n]) begin
+          data[7:0] = 8'h5C;
+          k = 4'h0;
+          drop_comma[n] = 1'b0;
+        end
+        if (line_pos[n][idx] >= 0 && 32 * line_x[n][idx] + line_pos[n][idx] == false_at[n]) begin
+          data[7:0] = 8'hBC;
+          k = 4'h1;
+          err = 1'b0;
+          false_at[n] = -1;
+        end
         df_tag[n] = line_g[n][idx];
       end
     end
@@ -595,7 +666,8 @@ module fhg_tb;
     for (int s = 0; s < 32; s++)
       d.samples[1023 - 32 * s -: 32] = combine(sb_sample[0][slot][s], sb_sample[1][slot][s], sb_sample[2][slot][s],
                                                sb_sample[3][slot][s], d.in_sum, reg_shift);
-    d.python_index = (d.in_sum == 4'hF && same_g && g >= 0 && g < 2 && python_check) ? 32'(g * 256 + al_read[a]) : '1;
+    d.python_index = (d.in_sum == 4'hF && same_g && g >= EXPECT_HF && g < EXPECT_HF + 2 && python_check) ?
+                     32'((g - EXPECT_HF) * 256 + al_read[a]) : '1;
     if (dq_tail[a] - dq_head[a] < QSIZE) begin
       dq[a][dq_tail[a] % QSIZE] = d;
       dq_tail[a]++;
@@ -663,6 +735,7 @@ module fhg_tb;
   endtask
 
   int mask_frames [16];
+  int left_out [NL];
 
   function automatic int model_index();
     if (al_alive[0])
@@ -688,8 +761,11 @@ module fhg_tb;
         if (frame_matches(d)) begin
           matched = 1'b1;
           al_matched[a]++;
-          if (a == model_index())
+          if (a == model_index()) begin
             mask_frames[d.in_sum]++;
+            for (int n = 0; n < NL; n++)
+              left_out[n] += int'(!d.in_sum[n]);
+          end
           for (int n = 0; n < NL; n++) begin
             al_late[a][n] += int'(d.late[n]);
             al_early[a][n] += int'(d.early[n]);
@@ -1136,6 +1212,9 @@ module fhg_tb;
     if (tm_pos < 2) begin
       expect_data = 32'h0;
       expect_k = 4'h0;
+      // the transmit timing restarts at BIST exit, inside the skip window
+      if (tm_pos == 0 && tm_x == 1 && cycle <= tm_skip_until)
+        tm_g = int'(data[7:0]);
       if (tm_pos == 0) begin
         case (tm_x)
           0: begin
@@ -1207,6 +1286,7 @@ module fhg_tb;
       $display("BENCH FAIL watchdog at cycle %0d", cycle);
       $finish;
     end
+    power_window();
     ->tick;
   end
 
@@ -1527,6 +1607,20 @@ module fhg_tb;
              pm_played_frames, pm_ok, pm_format, pm_late, pm_early, pm_duplicate, pm_underflow);
   endtask
 
+  // ALIGN_STATUS from the models, read while no link changes state
+  task automatic expect_align_status(input string what);
+    logic [31:0] expected;
+    int a;
+    a = model_index();
+    expected = '0;
+    for (int n = 0; n < NL; n++) begin
+      expected[n] = al_joined[a][n];
+      expected[4 + n] = df_ul_sync[n];
+    end
+    expected[16] = al_active[a];
+    expect_read(A_ALIGN_STATUS, 32'h100FF, expected, what);
+  endtask
+
   task automatic start_traffic(input int shift, input logic [3:0] links, input int late_limit, input int first_seq,
                                input logic [31:0] dl_cfg = 32'h0804);
     shadow_reset();
@@ -1571,6 +1665,23 @@ module fhg_tb;
     final_counters(1'b0);
   endtask
 
+  // Release 1.1 publishes nothing until a link's hyperframe is confirmed, a
+  // hyperframe after its first K28.5, so the workload prints the time from
+  // which every link is in sync and summed: sign-off's power window starts there.
+  bit window_shown = 1'b0;
+  function automatic void power_window();
+    bit all_in;
+    if (test_name != "workload" || window_shown)
+      return;
+    all_in = 1'b1;
+    for (int n = 0; n < NL; n++)
+      all_in &= df_ul_sync[n] && al_joined[model_index()][n];
+    if (all_in) begin
+      window_shown = 1'b1;
+      $display("FIGURE synced_ns %0.1f", $realtime);
+    end
+  endfunction
+
   task automatic run_workload();
     int window;
     int from;
@@ -1598,7 +1709,7 @@ module fhg_tb;
       fail($sformatf("downlink rate %0.1f samples per 1000 cycles, full rate is 888.9", dl_rate));
 
     // status under traffic
-    expect_read(A_ALIGN_STATUS, 32'h100FF, 32'h100FF, "ALIGN_STATUS in traffic");
+    expect_align_status("ALIGN_STATUS in traffic");
     expect_read(A_DL_STATUS, 32'h3, 32'h3, "DL_STATUS in traffic");
 
     // The delay is measured on a K28.5 received in sync. A K28.5 looped back from before
@@ -1769,6 +1880,21 @@ module fhg_tb;
     else if (tm_pos == 1 && tm_x == 0 && tm_w0 == cycle)
       hf_start = tm_w0;
 
+  // the datapath restarts, and the models with it
+  task automatic bist_leave();
+    bist_quiet = 1'b0;
+    tm_skip_until = cycle + 200;
+    axil_write(A_BIST_CTRL, 32'h0);
+    wait_cycles(4);
+    bist_mode = 1'b0;
+    bist_zero_from = 1 << 30;
+    for (int n = 0; n < NL; n++)
+      radio_reset_model(n);
+    aligner_reset();
+    playout_clear();
+    drop_window_until = cycle;
+  endtask
+
   task automatic bist_run(input bit mid_traffic);
     logic [31:0] data;
     int march_start;
@@ -1808,17 +1934,7 @@ module fhg_tb;
     wait_start = cycle;
     while (!quiet_for_commas(cycle, 300, 200) && cycle < wait_start + 20000)
       @(tick);
-    bist_quiet = 1'b0;
-    tm_skip_until = cycle + 200;
-    axil_write(A_BIST_CTRL, 32'h0);
-    wait_cycles(4);
-    bist_mode = 1'b0;
-    bist_zero_from = 1 << 30;
-    for (int n = 0; n < NL; n++)
-      radio_reset_model(n);
-    aligner_reset();
-    playout_clear();
-    drop_window_until = cycle;
+    bist_leave();
     expect_read(A_BIST_DONE, 32'h1F, 32'h1F, "BIST_DONE after exit");
     expect_read(A_BIST_FAIL, 32'hFFFFF, 32'h0, "BIST_FAIL after exit");
     dl_stream = 1'b1;
@@ -1929,7 +2045,7 @@ module fhg_tb;
       fail($sformatf("uplink rate fell to %0d frames in 32 frame times with one link stopped",
                      count_in(ul_last_cycle, from, 36 * 32)));
     expect_read(A_LINK + 12'h0C0, 32'h1, 32'h0, "LINK_STATUS3 sync after its words stopped");
-    expect_read(A_ALIGN_STATUS, 32'hFF, 32'h77, "ALIGN_STATUS with link 3 stopped");
+    expect_align_status("ALIGN_STATUS with link 3 stopped");
     // link 0 falls behind while in sync and counts late
     axil_write(A_ALIGN_CFG, 32'h0);
     wait_cycles(100);
@@ -1958,7 +2074,6 @@ module fhg_tb;
 
   task automatic run_resync();
     int t;
-    int losses;
     // link 2 leads the others by nine frames
     set_delays(629, 641, 300, 652);
     start_traffic(2, 4'h7, 29, 90);
@@ -1973,31 +2088,38 @@ module fhg_tb;
       err_iq[n] = 1'b1;
       err_idle[n] = 1'b1;
     end
-    // link 2 loses sync near frame 240 and regains it at the next hyperframe
+    // link 2 loses sync near frame 240 and regains it two hyperframes later, after a confirm
     while (!(df_ptr[2] == 238 && df_ul_sync[2]))
       @(tick);
     wait_cycles(10);
     stop[2] = 1'b1;
     wait_cycles(150);
     stop[2] = 1'b0;
-    // link 1 sees its next K28.5 flagged by the PCS and resyncs a hyperframe later
+    // link 1 sees its next K28.5 flagged by the PCS and rides through it
     err_comma[1] = 1'b1;
     t = cycle;
-    while (df_losses[1] == 0 && cycle < t + 12000)
-      @(tick);
-    while (!df_ul_sync[2] && cycle < t + 12000)
+    while (!df_ul_sync[2] && cycle < t + 24000)
       @(tick);
-    // link 2 then loses its next K28.5 the same way, two cycles after the last word of frame 255
+    if (err_comma[1])
+      fail("bench: no K28.5 was flagged on link 1");
+    // link 2 then sees its next K28.5 flagged the same way, two cycles after the last word of frame 255
     err_comma[2] = 1'b1;
-    losses = df_losses[2];
     wait_ul_frames(40);
-    while (df_losses[2] == losses && cycle < t + 24000)
+    while (err_comma[2] && cycle < t + 36000)
       @(tick);
-    if (df_losses[2] == losses)
-      fail("bench: link 2 kept sync through a flagged K28.5");
+    if (err_comma[2])
+      fail("bench: no K28.5 was flagged on link 2");
     wait_cycles(100);
-    expect_read(A_LINK + 12'h080, 32'h1, 32'h0, "LINK_STATUS2 sync after a flagged K28.5");
-    while (!df_ul_sync[1] && cycle < t + 24000)
+    expect_read(A_LINK + 12'h080, 32'h1, 32'(df_ul_sync[2]), "LINK_STATUS2 sync after a flagged K28.5");
+    // a false K28.5 two cycles after the last word of frame 199 drops sync before that frame is published
+    false_at[2] = 32 * 200;
+    while (false_at[2] >= 0 && cycle < t + 48000)
+      @(tick);
+    if (false_at[2] >= 0)
+      fail("bench: the false K28.5 never reached link 2");
+    wait_cycles(100);
+    expect_read(A_LINK + 12'h080, 32'h1, 32'(df_ul_sync[2]), "LINK_STATUS2 sync after a false K28.5");
+    while (!df_ul_sync[2] && cycle < t + 60000)
       @(tick);
     wait_ul_frames(10);
     final_counters(1'b0);
@@ -2260,12 +2382,347 @@ module fhg_tb;
       end
   endtask
 
+
+  // ------------------------------------------------------------------
+  // hyperframe sync, every case in one run or the one named by +case=
+  task automatic wait_comma(input int n);
+    int count;
+    int start;
+    count = comma_sent[n];
+    start = cycle;
+    while (comma_sent[n] == count && cycle < start + 10000)
+      @(tick);
+    if (comma_sent[n] == count)
+      fail($sformatf("bench: no K28.5 reached link %0d", n));
+  endtask
+
+  task automatic wait_false(input int n);
+    int start;
+    start = cycle;
+    while (false_at[n] >= 0 && cycle < start + 12000)
+      @(tick);
+    if (false_at[n] >= 0)
+      fail($sformatf("bench: the false K28.5 never reached link %0d", n));
+  endtask
+
+  task automatic wait_frame_of(input int n, input int x);
+    int start;
+    start = cycle;
+    while (!(df_sync[n] && df_frame[n] == x) && cycle < start + 20000)
+      @(tick);
+    if (!df_sync[n])
+      fail($sformatf("bench: link %0d never reached frame %0d in sync", n, x));
+  endtask
+
+  task automatic expect_link_sync(input int n, input string what);
+    bit expected;
+    expected = df_ul_sync[n];
+    expect_read(A_LINK + 12'(64 * n), 32'h1, 32'(expected), $sformatf("LINK_STATUS%0d %s", n, what));
+    expect_read(A_LINK + 12'(64 * n) + 12'h18, 32'hFFFF, 32'(df_losses[n]), $sformatf("SYNC_LOSS_COUNT%0d %s", n, what));
+  endtask
+
+  // traffic until every link is in sync and summed
+  task automatic sync_start(input int d0, input int d1, input int d2, input int d3);
+    int start;
+    bit all_in;
+    set_delays(d0, d1, d2, d3);
+    start_traffic(0, 4'hF, 29, 40);
+    ul_frames = 0;
+    ul_last_cycle.delete();
+    start = cycle;
+    do begin
+      @(tick);
+      all_in = 1'b1;
+      for (int n = 0; n < NL; n++)
+        all_in &= df_ul_sync[n] && al_joined[model_index()][n];
+    end while (!all_in && cycle < start + 30000);
+    if (!all_in)
+      fail("bench: the links did not all take sync");
+    wait_ul_frames(8);
+    for (int n = 0; n < NL; n++)
+      left_out[n] = 0;
+  endtask
+
+  task automatic expect_summed(input int n, input string what);
+    if (left_out[n] != 0)
+      fail($sformatf("bench: the model left link %0d out of %0d frames %s", n, left_out[n], what));
+  endtask
+
+  task automatic expect_full_rate(input string what);
+    int from;
+    from = cycle;
+    wait_cycles(36 * 32);
+    if (count_in(ul_last_cycle, from, 36 * 32) < 32)
+      fail($sformatf("uplink rate fell to %0d frames in 32 frame times %s", count_in(ul_last_cycle, from, 36 * 32), what));
+  endtask
+
+  // one bad expected K28.5 costs no sample
+  task automatic case_ride_one();
+    sync_start(400, 410, 420, 430);
+    wait_frame_of(0, 200);
+    err_comma[0] = 1'b1;
+    wait_comma(0);
+    wait_cycles(200);
+    expect_link_sync(0, "after a flagged K28.5");
+    expect_full_rate("after a flagged K28.5 on link 0");
+    expect_summed(0, "around a flagged K28.5");
+    final_counters(1'b1);
+  endtask
+
+  // two in a row keep sync, and a good one between clears the count, on every link
+  task automatic case_ride_two();
+    sync_start(400, 410, 420, 430);
+    wait_frame_of(3, 200);
+    err_comma = '{default: 1'b1};
+    wait_comma(3);
+    wait_comma(3);
+    drop_comma = '{default: 1'b1};
+    wait_comma(3);
+    err_comma = '{default: 1'b1};
+    wait_comma(3);
+    wait_cycles(200);
+    for (int n = 0; n < NL; n++) begin
+      expect_link_sync(n, "after a missing and a flagged K28.5");
+      expect_summed(n, "around two bad K28.5");
+    end
+    expect_align_status("ALIGN_STATUS after two bad K28.5 on every link");
+    expect_full_rate("after two bad K28.5 on every link");
+    final_counters(1'b1);
+  endtask
+
+  // the third in a row drops sync, which returns after a confirm
+  task automatic case_third();
+    sync_start(400, 410, 420, 430);
+    wait_frame_of(0, 200);
+    drop_comma[0] = 1'b1;
+    wait_comma(0);
+    err_comma[0] = 1'b1;
+    wait_comma(0);
+    drop_comma[0] = 1'b1;
+    wait_comma(0);
+    wait_cycles(36 * 10);
+    expect_link_sync(0, "after the third bad K28.5");
+    expect_align_status("ALIGN_STATUS after the third bad K28.5 on link 0");
+    wait_comma(0);
+    wait_cycles(36 * 10);
+    expect_link_sync(0, "a hyperframe after the third bad K28.5");
+    wait_comma(0);
+    wait_cycles(36 * 10);
+    expect_link_sync(0, "two hyperframes after the third bad K28.5");
+    if (!df_ul_sync[0])
+      fail("bench: link 0 did not return two hyperframes after the third bad K28.5");
+    wait_ul_frames(8);
+    final_counters(1'b1);
+  endtask
+
+  // Out of sync a false K28.5 starts a confirm that publishes nothing. A second one restarts
+  // it, the true K28.5 after them is flagged, so the confirm fails and the next true one starts afresh.
+  task automatic case_false_search();
+    sync_start(400, 410, 420, 430);
+    wait_frame_of(0, 100);
+    stop[0] = 1'b1;
+    wait_cycles(150);
+    stop[0] = 1'b0;
+    false_at[0] = 32 * 200 + 7;
+    wait_false(0);
+    wait_cycles(36 * 10);
+    expect_link_sync(0, "after a false K28.5 out of sync");
+    false_at[0] = 32 * 230 + 9;
+    wait_false(0);
+    err_comma[0] = 1'b1;
+    wait_comma(0);
+    wait_cycles(36 * 10);
+    expect_link_sync(0, "after a flagged K28.5 in confirm");
+    wait_comma(0);
+    wait_cycles(36 * 10);
+    expect_link_sync(0, "after the confirm failed and restarted");
+    expect_align_status("ALIGN_STATUS with link 0 in confirm");
+    wait_comma(0);
+    wait_cycles(36 * 10);
+    expect_link_sync(0, "once the true K28.5 is confirmed");
+    if (!df_ul_sync[0])
+      fail("bench: link 0 did not take sync after the false K28.5");
+    wait_ul_frames(8);
+    final_counters(1'b1);
+  endtask
+
+  // A false K28.5 in sync loses the frames up to the true one, and sync returns there. A second
+  // one before the true K28.5 moves the confirm of the new position but not the old count.
+  task automatic case_false_sync();
+    sync_start(400, 410, 420, 430);
+    for (int n = 0; n < NL; n++)
+      false_at[n] = 32 * (100 + n) + 5;
+    wait_false(3);
+    wait_cycles(36 * 10);
+    for (int n = 0; n < NL; n++)
+      expect_link_sync(n, "after a false K28.5 in sync");
+    expect_align_status("ALIGN_STATUS after a false K28.5 on every link");
+    for (int n = 0; n < NL; n++)
+      false_at[n] = 32 * (150 + n) + 9;
+    wait_false(3);
+    wait_cycles(36 * 10);
+    expect_link_sync(0, "after a second false K28.5");
+    wait_comma(3);
+    wait_cycles(36 * 10);
+    for (int n = 0; n < NL; n++) begin
+      expect_link_sync(n, "at the old position after a false K28.5");
+      if (!df_ul_sync[n])
+        fail($sformatf("bench: link %0d did not return at the old position", n));
+      left_out[n] = 0;
+    end
+    expect_full_rate("after the links returned");
+    for (int n = 0; n < NL; n++)
+      expect_summed(n, "after it returned");
+    final_counters(1'b1);
+  endtask
+
+  // The PCS slips just before a K28.5, first losing five cycles of words and then repeating five.
+  // An early K28.5 drops sync at once. A late one leaves the expected K28.5 missing, which is
+  // ridden through, and drops sync where it comes. Each new position is taken a hyperframe later.
+  task automatic case_slip();
+    sync_start(400, 410, 420, 430);
+    wait_frame_of(0, 255);
+    while (df_word[0] < 8)
+      @(tick);
+    delay[0] -= 5;
+    wait_comma(0);
+    wait_cycles(36 * 10);
+    expect_link_sync(0, "after an early K28.5");
+    wait_comma(0);
+    wait_cycles(36 * 10);
+    expect_link_sync(0, "a hyperframe after an early K28.5");
+    if (!df_ul_sync[0])
+      fail("bench: link 0 did not take the position of the early K28.5");
+    wait_frame_of(0, 255);
+    while (df_word[0] < 8)
+      @(tick);
+    delay[0] += 5;
+    last_sent[0] -= 5;
+    wait_comma(0);
+    wait_cycles(36 * 10);
+    expect_link_sync(0, "after a late K28.5");
+    wait_comma(0);
+    wait_cycles(36 * 10);
+    expect_link_sync(0, "a hyperframe after a late K28.5");
+    if (!df_ul_sync[0])
+      fail("bench: link 0 did not take the position of the late K28.5");
+    wait_ul_frames(8);
+    final_counters(1'b1);
+  endtask
+
+  // a pause of 72 cycles between frames keeps sync, 73 drop it, and sync returns after a confirm
+  task automatic case_stall();
+    sync_start(400, 410, 420, 430);
+    wait_frame_of(0, 40);
+    wait_link_frame(0);
+    wait_cycles(4);
+    delay[0] += 36;
+    wait_cycles(200);
+    expect_link_sync(0, "after a pause of one frame time");
+    wait_link_frame(0);
+    wait_cycles(4);
+    delay[0] += 37;
+    wait_cycles(200);
+    expect_link_sync(0, "after a pause of one frame time and a cycle");
+    wait_comma(0);
+    wait_cycles(36 * 10);
+    expect_link_sync(0, "at the K28.5 after the time-out");
+    wait_comma(0);
+    wait_cycles(36 * 10);
+    expect_link_sync(0, "a hyperframe after the time-out");
+    if (!df_ul_sync[0])
+      fail("bench: link 0 did not return after the time-out");
+    wait_ul_frames(8);
+    final_counters(1'b1);
+  endtask
+
+  // With a long round trip a K28.5 sent before the restart is still on the line after it, and
+  // lands where the confirm cut short by the restart expects it. It must start a new confirm only.
+  task automatic restart_in_confirm(input bit bist, input string what);
+    int start;
+    set_delays(1200, 1210, 1220, 1230);
+    start_traffic(0, 4'hF, 29, 40);
+    ul_frames = 0;
+    ul_last_cycle.delete();
+    start = cycle;
+    while (tm_g < 1 && cycle < start + 12000)
+      @(tick);
+    wait_cycles(60);
+    if (!(df_confirm[0] && !df_sync[0]))
+      fail($sformatf("bench: link 0 is not in confirm at the %s", what));
+    if (bist) begin
+      dl_drain();
+      bist_mode = 1'b1;
+      axil_write(A_BIST_CTRL, 32'h1);
+      bist_zero_from = cycle + 40;
+      wait_cycles(40);
+      bist_quiet = 1'b1;
+      wait_cycles(40);
+      bist_leave();
+      dl_stream = 1'b1;
+    end
+    else begin
+      dl_drain();
+      start_traffic(0, 4'hF, 29, 40);
+    end
+    wait_comma(0);
+    wait_cycles(45);
+    expect_link_sync(0, $sformatf("after a K28.5 sent before the %s", what));
+    wait_comma(0);
+    wait_comma(0);
+    wait_cycles(36 * 10);
+    expect_link_sync(0, $sformatf("a hyperframe after the %s", what));
+    if (!df_ul_sync[0])
+      fail($sformatf("bench: link 0 did not take sync after the %s", what));
+    wait_ul_frames(8);
+    final_counters(1'b0);
+  endtask
+
+  // every idle word in these cases is a clean K28.5, which must count for nothing
+  task automatic run_sync();
+    string only;
+    string names [9] = '{"ride_one", "ride_two", "third", "false_search", "false_sync", "slip", "stall",
+                         "reset_confirm", "bist_confirm"};
+    int earlier;
+    bit found;
+    if (!$value$plusargs("case=%s", only))
+      only = "";
+    max_cycles = 400000;
+    found = only == "";
+    for (int n = 0; n < NL; n++)
+      idle_comma[n] = 1'b1;
+    foreach (names[i]) begin
+      if (only != "" && only != names[i])
+        continue;
+      found = 1'b1;
+      $display("bench: %0d case %s", cycle, names[i]);
+      earlier = fails;
+      case (names[i])
+        "ride_one": case_ride_one();
+        "ride_two": case_ride_two();
+        "third": case_third();
+        "false_search": case_false_search();
+        "false_sync": case_false_sync();
+        "slip": case_slip();
+        "stall": case_stall();
+        "reset_confirm": restart_in_confirm(1'b0, "core reset");
+        "bist_confirm": restart_in_confirm(1'b1, "BIST exit");
+        default: ;
+      endcase
+      $display("bench: %0d case %s %s", cycle, names[i], fails == earlier ? "passed" : "failed");
+    end
+    if (!found)
+      fail({"unknown case ", only});
+  endtask
+
   // ------------------------------------------------------------------
   initial begin
     $readmemh("tests/cases/ul_rx_words.hex", ul_words);
     $readmemh("tests/cases/ul_expect.hex", ul_expect);
     $readmemh("tests/cases/dl_payload.hex", dl_payload);
     $readmemh("tests/cases/dl_tx_words.hex", dl_tx_words);
+    if (!$value$plusargs("fails=%d", fails_shown))
+      fails_shown = 30;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     python_check = 1'b0;
@@ -2275,6 +2732,9 @@ module fhg_tb;
       err_word1[n] = 1'b0;
       err_iq[n] = 1'b0;
       err_idle[n] = 1'b0;
+      drop_comma[n] = 1'b0;
+      idle_comma[n] = 1'b0;
+      false_at[n] = -1;
       tx_pos[n] = -1;
       tx_g[n] = -1;
       last_sent[n] = -1;
@@ -2307,6 +2767,7 @@ module fhg_tb;
       "skew_29_9": run_skew(400, 700, 1100, 1476, 2);
       "skew_30_5": run_skew_early();
       "round_trip": run_round_trip();
+      "sync": run_sync();
       default: fail({"unknown test ", test_name});
     endcase
     $display("FIGURE cycles %0d", cycle);
