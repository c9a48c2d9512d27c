diff --git a/model/fhg_model.py b/model/fhg_model.py
index 70ab6a1..b96b67f 100644
--- a/model/fhg_model.py
+++ b/model/fhg_model.py
@@ -270,8 +270,8 @@ class Aligner:
         return decision
 
 
-def combine(words, in_sum, shift):
-    """One combined sample from the skew-buffer words of the four links."""
+def shifted_sums(words, in_sum, shift):
+    """The I and Q sums of the links in the sum whose word is valid, shifted."""
     shift = min(shift, 2)
     total_i = 0
     total_q = 0
@@ -280,13 +280,34 @@ def combine(words, in_sum, shift):
             i, q = split30(word)
             total_i += i
             total_q += q
-    out = []
-    for total in (total_i, total_q):
-        value = total >> shift
-        out.append(max(-32768, min(32767, value)) & 0xFFFF)
+    return total_i >> shift, total_q >> shift
+
+
+def combine(words, in_sum, shift):
+    """One combined sample from the skew-buffer words of the four links."""
+    out = [max(-32768, min(32767, value)) & 0xFFFF for value in shifted_sums(words, in_sum, shift)]
     return (out[0] << 16) | out[1]
 
 
+def clipped(words, in_sum, shift):
+    """True when combine saturates the I or the Q of the sample."""
+    return any(not -32768 <= value <= 32767 for value in shifted_sums(words, in_sum, shift))
+
+
+class Saturation:
+    """ALIGN_STATUS.saturated of release 2.1, one call per core cycle with
+    whether the combiner delivers a clipped sample and whether a register
+    write to ALIGN_STATUS arrives. The write wins over a clipped sample in
+    the same cycle, and a core reset starts a new instance."""
+
+    def __init__(self):
+        self.saturated = False
+
+    def step(self, clip, write):
+        self.saturated = not write and (self.saturated or clip)
+        return self.saturated
+
+
 def packetize(seq_id, samples, dst_mac, src_mac, pc_id):
     frame = dst_mac.to_bytes(6, "big") + src_mac.to_bytes(6, "big")
     frame += bytes([0xAE, 0xFE, 0x10, 0x00]) + PAYLOAD_SIZE.to_bytes(2, "big")
diff --git a/model/fhg_selftest.py b/model/fhg_selftest.py
index 4ad1be4..1d72d57 100644
--- a/model/fhg_selftest.py
+++ b/model/fhg_selftest.py
@@ -147,6 +147,20 @@ def test_combiner():
     check(m.combine([top] * 4, [True] * 4, 0) == 0, "words without the valid bit add zero")
 
 
+def test_saturation():
+    high = m.iq30(16383, 0) | 1 << 30
+    low = m.iq30(0, -16384) | 1 << 30
+    edge = m.iq30(16383, -16384) | 1 << 30
+    check(m.clipped([high] * 4, [True] * 4, 0) and m.clipped([low] * 4, [True] * 4, 0), "clipped at shift 0")
+    check(not any(m.clipped([low] * 4, [True] * 4, shift) for shift in (1, 2, 3)), "no clipping at shift 1 to 3")
+    check(not m.clipped([edge] * 2, [True] * 2, 0), "two links at full scale fit in 16 bits")
+    check(not m.clipped([high] * 4, [True, True, False, False], 0), "links left out add nothing")
+    status = m.Saturation()
+    check([status.step(clip, write) for clip, write in
+           [(False, False), (True, False), (False, False), (False, True), (True, True), (False, False)]]
+          == [False, True, True, False, False, False], "set, held, cleared, and the write wins")
+
+
 def test_playout():
     def message(seq):
         return m.packetize(seq, [seq << 16 | n for n in range(m.READS)], 0, 0, 0x1234)
@@ -172,5 +186,6 @@ if __name__ == "__main__":
     test_sync_rules()
     test_alignment()
     test_combiner()
+    test_saturation()
     test_playout()
     print("model self-test passed")
diff --git a/rtl/fhg_combiner.sv b/rtl/fhg_combiner.sv
index c15354d..ff124b9 100644
--- a/rtl/fhg_combiner.sv
+++ b/rtl/fhg_combiner.sv
@@ -15,6 +15,7 @@ module fhg_combiner
   output logic                          sample_first,
   output logic [7:0]                    sample_frame,
   output logic [31:0]                   sample,
+  output logic                          clipped,
   output logic                          busy
 );
 
@@ -115,6 +116,10 @@ module fhg_combiner
     sample_frame <= sum_frame;
   end
 
+  // only shift 0 can clip: a 17-bit sum shifted by 1 or 2 fits in 16 bits
+  assign clipped = sum_valid && (comb_shift == 2'd0)
+                && ((sum_i[16] != sum_i[15]) || (sum_q[16] != sum_q[15]));
+
   assign busy = (|tag_valid) || sum_valid || sample_valid;
 
 endmodule
diff --git a/rtl/fhg_regs.sv b/rtl/fhg_regs.sv
index a44713f..87b2fa6 100644
--- a/rtl/fhg_regs.sv
+++ b/rtl/fhg_regs.sv
@@ -36,6 +36,7 @@ module fhg_regs
   input  logic [NUM_LINKS-1:0]          align_sync,
   input  logic [7:0]                    align_next_frame,
   input  logic                          align_active,
+  input  logic                          clipped,
   input  logic                          dl_playing,
   input  logic                          dl_acquired,
   input  logic [7:0]                    dl_position,
@@ -331,6 +332,22 @@ module fhg_regs
     );
   end
 
+  // saturation status, cleared by any write to ALIGN_STATUS
+  logic saturated;
+  logic status_clear;
+
+  assign status_clear = write && (access_addr == ALIGN_STATUS_ADDR);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saturated <= 1'b0;
+    end else if (status_clear) begin
+      saturated <= 1'b0;
+    end else begin
+      saturated <= saturated | clipped;
+    end
+  end
+
   // read data
   logic [31:0] read_value;
 
@@ -381,10 +398,14 @@ module fhg_regs
     end
   end
 
+  // Bit 17 is ORed in at the D pin of its read data flop, where the release 2.1
+  // metal ECO joins it. read_value[17] is 0 at ALIGN_STATUS, so this equals a load.
   always_ff @(posedge clk) begin
     if (req) begin
       ack_rdata <= read_value;
     end
+    ack_rdata[17] <= (req ? read_value[17] : ack_rdata[17])
+                  | (req && (access_addr == ALIGN_STATUS_ADDR) && saturated);
   end
 
 endmodule
diff --git a/rtl/fhg_top.sv b/rtl/fhg_top.sv
index d25f945..124b023 100644
--- a/rtl/fhg_top.sv
+++ b/rtl/fhg_top.sv
@@ -301,6 +301,7 @@ module fhg_top
   logic        combined_first;
   logic [7:0]  combined_frame;
   logic [31:0] combined_sample;
+  logic        combined_clipped;
 
   fhg_combiner u_combiner (
     .clk(clk),
@@ -315,6 +316,7 @@ module fhg_top
     .sample_first(combined_first),
     .sample_frame(combined_frame),
     .sample(combined_sample),
+    .clipped(combined_clipped),
     .busy(pipeline_busy)
   );
 
@@ -807,6 +809,7 @@ module fhg_top
     .align_sync(align_sync),
     .align_next_frame(align_next_frame),
     .align_active(align_active),
+    .clipped(combined_clipped),
     .dl_playing(dl_playing),
     .dl_acquired(dl_acquired),
     .dl_position(dl_position),
diff --git a/tb/fhg_tb.sv b/tb/fhg_tb.sv
index b24f4b5..cc725ad 100644
--- a/tb/fhg_tb.sv
+++ b/tb/fhg_tb.sv
@@ -287,6 +287,47 @@ module fhg_tb;
     return (x + HFN_STEP * g) % CONTENTS;
   endfunction
 
+  // IQ content of the radios: the vectors, the vectors halved so that no sum
+  // clips, or halved with one full-scale sample on every link in every fourth
+  // frame, which alone clips. The probe sample steps by one every four frames
+  // and the clipped part (I or Q, either sign) every eight.
+  localparam int IQ_VECTORS = 0;
+  localparam int IQ_HALVED = 1;
+  localparam int IQ_PROBE = 2;
+  localparam int PROBE_SAMPLE = 12;
+
+  int iq_mode = IQ_VECTORS;
+
+  function automatic int probe_sample(input int x);
+    return PROBE_SAMPLE + (x / 4) % 2;
+  endfunction
+
+  function automatic logic [31:0] iq_word(input int n, input int x, input int g, input int w);
+    logic [959:0] bits;
+    logic [29:0] sample;
+    int base;
+    int at;
+    base = (n * CONTENTS + content_index(x, g)) * 30;
+    if (iq_mode == IQ_VECTORS)
+      return ul_words[base + w];
+    for (int v = 0; v < 30; v++)
+      bits[959 - 32 * v -: 32] = ul_words[base + v];
+    for (int s = 0; s < 32; s++) begin
+      sample = bits[959 - 30 * s -: 30];
+      bits[959 - 30 * s -: 30] = {sample[29], sample[29:16], sample[14], sample[14:1]};
+    end
+    if (iq_mode == IQ_PROBE && x % 4 == 0) begin
+      at = 959 - 30 * probe_sample(x);
+      case ((x / 8) % 4)
+        0: bits[at -: 15] = 15'h3FFF;
+        1: bits[at - 15 -: 15] = 15'h3FFF;
+        2: bits[at -: 15] = 15'h4000;
+        default: bits[at - 15 -: 15] = 15'h4000;
+      endcase
+    end
+    return bits[959 - 32 * w -: 32];
+  endfunction
+
   task automatic radio_reset_model(input int n);
     df_sync[n] = 1'b0;
     df_ul_sync[n] = 1'b0;
@@ -322,7 +363,7 @@ module fhg_tb;
         line_g[n][idx] = tx_g[n];
       end
       if (tx_pos[n] >= 2) begin
-        word = ul_words[(n * CONTENTS + content_index(tx_x[n], tx_g[n])) * 30 + tx_pos[n] - 2];
+        word = iq_word(n, tx_x[n], tx_g[n], tx_pos[n] - 2);
         k = 4'h0;
       end
       line_pos[n][idx] = tx_pos[n];
@@ -538,6 +579,7 @@ module fhg_tb;
     logic [3:0] early;
     logic [31:0] python_index;
     logic [31:0] when;
+    logic clipped;
     logic [1023:0] samples;
   } decision_t;
 
@@ -557,6 +599,17 @@ module fhg_tb;
   int al_drops [2];
   int al_matched [2];
 
+  // ALIGN_STATUS.saturated: set by a decision with a clipped sample once its
+  // frame is sent or dropped, cleared by a write to ALIGN_STATUS and by a core
+  // reset. A decision that the design never made, as at a link disable, is
+  // never taken from the queue and sets nothing.
+  bit al_clipped [2];
+  int al_full_scale [2];
+  int al_decisions [2];
+  int al_decided_r [2];
+  int al_when_of [2][256];
+  bit al_clipped_of [2][256];
+
   task automatic aligner_reset();
     for (int a = 0; a < 2; a++) begin
       dq_head[a] = 0;
@@ -598,6 +651,30 @@ module fhg_tb;
     return {oi, oq};
   endfunction
 
+  function automatic bit clips(input logic [29:0] s0, input logic [29:0] s1, input logic [29:0] s2,
+                               input logic [29:0] s3, input logic [3:0] in_sum, input int shift);
+    int si;
+    int sq;
+    logic [29:0] s [NL];
+    s[0] = s0;
+    s[1] = s1;
+    s[2] = s2;
+    s[3] = s3;
+    si = 0;
+    sq = 0;
+    for (int n = 0; n < NL; n++) begin
+      if (in_sum[n]) begin
+        si += int'($signed(s[n][29:15]));
+        sq += int'($signed(s[n][14:0]));
+      end
+    end
+    if (shift > 2)
+      shift = 2;
+    si = si >>> shift;
+    sq = sq >>> shift;
+    return si > 32767 || si < -32768 || sq > 32767 || sq < -32768;
+  endfunction
+
   task automatic aligner_step(input int a);
     bit enable;
     bit changed;
@@ -613,6 +690,8 @@ module fhg_tb;
     int slot;
     int g;
     bit same_g;
+    bit clipped;
+    bit full_scale;
     for (int n = 0; n < NL; n++) begin
       enable = reg_link_enable[n] && reg_ul_enable;
       changed = a == 0 ? df_published[n] : df_ptr[n] != al_last[a][n];
@@ -681,9 +760,22 @@ module fhg_tb;
           same_g = 1'b0;
       end
     end
-    for (int s = 0; s < 32; s++)
+    clipped = 1'b0;
+    full_scale = 1'b0;
+    for (int s = 0; s < 32; s++) begin
       d.samples[1023 - 32 * s -: 32] = combine(sb_sample[0][slot][s], sb_sample[1][slot][s], sb_sample[2][slot][s],
                                                sb_sample[3][slot][s], d.in_sum, reg_shift);
+      clipped |= clips(sb_sample[0][slot][s], sb_sample[1][slot][s], sb_sample[2][slot][s], sb_sample[3][slot][s],
+                       d.in_sum, reg_shift);
+      full_scale |= clips(sb_sample[0][slot][s], sb_sample[1][slot][s], sb_sample[2][slot][s], sb_sample[3][slot][s],
+                          d.in_sum, 0);
+    end
+    d.clipped = clipped;
+    al_full_scale[a] += int'(full_scale);
+    al_decisions[a]++;
+    al_decided_r[a] = al_read[a];
+    al_when_of[a][al_read[a]] = cycle;
+    al_clipped_of[a][al_read[a]] = clipped;
     d.python_index = (d.in_sum == 4'hF && same_g && g >= EXPECT_HF && g < EXPECT_HF + 2 && python_check) ?
                      32'((g - EXPECT_HF) * 256 + al_read[a]) : '1;
     if (dq_tail[a] - dq_head[a] < QSIZE) begin
@@ -776,6 +868,7 @@ module fhg_tb;
       while (dq_head[a] < dq_tail[a]) begin
         d = dq[a][dq_head[a] % QSIZE];
         dq_head[a]++;
+        al_clipped[a] |= d.clipped;
         if (frame_matches(d)) begin
           matched = 1'b1;
           al_matched[a]++;
@@ -1279,6 +1372,7 @@ module fhg_tb;
     if (model_reset) begin
       aligner_reset();
       playout_clear();
+      al_clipped = '{default: 1'b0};
       for (int n = 0; n < NL; n++) begin
         tx_pos[n] = -1;
         tx_g[n] = -1;
@@ -1315,6 +1409,7 @@ module fhg_tb;
   int axil_b_seen = 0;
   int axil_r_seen = 0;
   bit axil_drop_ok = 1'b0;
+  int axil_issue_cycle = -1;
 
   task automatic wait_cycles(input int n);
     repeat (n) @(tick);
@@ -1338,6 +1433,7 @@ module fhg_tb;
     s_axil_wstrb = strb;
     s_axil_awvalid = 1'b1;
     s_axil_wvalid = 1'b1;
+    axil_issue_cycle = cycle;
     aw_done = 1'b0;
     w_done = 1'b0;
     slots = 0;
@@ -1403,6 +1499,8 @@ module fhg_tb;
       fail($sformatf("no write response for %h", addr));
     else if (resp == 2'b00 && strb == 4'hF)
       shadow_write(addr, data);
+    if (got && resp == 2'b00 && addr == A_ALIGN_STATUS)
+      al_clipped = '{default: 1'b0};
   endtask
 
   task automatic axil_write(input logic [11:0] addr, input logic [31:0] data);
@@ -1418,6 +1516,7 @@ module fhg_tb;
     axil_slot();
     s_axil_araddr = addr;
     s_axil_arvalid = 1'b1;
+    axil_issue_cycle = cycle;
     slots = 0;
     resp = 2'b11;
     data = 32'hDEADBEEF;
@@ -1513,6 +1612,7 @@ module fhg_tb;
     for (int a = 0; a < 2; a++) begin
       al_drops[a] = 0;
       al_matched[a] = 0;
+      al_full_scale[a] = 0;
       for (int n = 0; n < NL; n++) begin
         al_late[a][n] = 0;
         al_early[a][n] = 0;
@@ -1620,7 +1720,9 @@ module fhg_tb;
     else if (pm_ok != rx_ok_alt)
       $display("bench: DL_RX_OK counts every message that passes the format checks");
     expect_read(A_DL_STATUS, 32'h3, 32'h0, "DL_STATUS after the stream stopped");
-    expect_read(A_ALIGN_STATUS, 32'h1000F, 32'h0, "ALIGN_STATUS after the links were disabled");
+    expect_read(A_ALIGN_STATUS, 32'h3000F, 32'(al_clipped[a]) << 17, "ALIGN_STATUS after the links were disabled");
+    if (reg_shift != 0 && al_matched[a] > 0 && al_full_scale[a] == 0)
+      fail($sformatf("bench: no sum exceeded 16 bits, so comb_shift %0d was not tried at full scale", reg_shift));
     $display("bench: downlink %0d played, ok %0d format %0d late %0d early %0d duplicate %0d underflow %0d",
              pm_played_frames, pm_ok, pm_format, pm_late, pm_early, pm_duplicate, pm_underflow);
   endtask
@@ -1636,7 +1738,8 @@ module fhg_tb;
       expected[4 + n] = df_ul_sync[n];
     end
     expected[16] = al_active[a];
-    expect_read(A_ALIGN_STATUS, 32'h100FF, expected, what);
+    expected[17] = al_clipped[a];
+    expect_read(A_ALIGN_STATUS, 32'h300FF, expected, what);
   endtask
 
   task automatic start_traffic(input int shift, input logic [3:0] links, input int late_limit, input int first_seq,
@@ -1671,14 +1774,16 @@ module fhg_tb;
   // runs
   task automatic run_registers();
     set_delays(400, 410, 420, 430);
-    start_traffic(1, 4'hF, 29, 100);
+    start_traffic(0, 4'hF, 29, 100);
     expect_read(A_ID, 32'hFFFFFFFF, 32'h46484701, "ID");
     expect_read(A_ALIGN_CFG, 32'h1F, 32'd29, "ALIGN_CFG reset value");
     expect_read(A_DL_CFG, 32'hFF1F, 32'h0804, "DL_CFG reset value");
     expect_read(A_LINK + 12'h004, 32'h3, 32'h1, "LINK_CTRL0 reset value");
+    expect_read(A_ALIGN_STATUS, 32'h20000, 32'h0, "ALIGN_STATUS.saturated reset value");
     wait_ul_frames(10);
     wait_played(4);
     register_checks();
+    saturation_checks();
     wait_ul_frames(10);
     final_counters(1'b0);
   endtask
@@ -1876,6 +1981,147 @@ module fhg_tb;
     expect_read(A_BIST_CTRL, 32'h3, 32'h0, "BIST_CTRL after a start outside BIST mode");
   endtask
 
+  task automatic wait_until(input int target, input string what);
+    if (cycle >= target)
+      fail($sformatf("bench: %s at cycle %0d is already past", what, target));
+    while (cycle < target)
+      @(tick);
+  endtask
+
+  // the model's next decision on a frame two before a probe frame, and the cycle at which it will decide the probe frame
+  task automatic next_probe_frame(input int a, output int r, output int base);
+    int count;
+    int start;
+    count = al_decisions[a];
+    start = cycle;
+    while (cycle < start + 2000) begin
+      @(tick);
+      if (al_decisions[a] != count) begin
+        count = al_decisions[a];
+        if (al_decided_r[a] % 4 == 2)
+          break;
+      end
+    end
+    r = (al_decided_r[a] + 2) % 256;
+    base = al_when_of[a][al_decided_r[a]] + 72;
+  endtask
+
+  // the probe frame must be decided on time and alone clip since the frame before the last
+  task automatic check_probe_frame(input int a, input int r, input int base);
+    if (al_when_of[a][r] != base || !al_clipped_of[a][r] || al_clipped_of[a][(r + 255) % 256]
+        || al_clipped_of[a][(r + 254) % 256])
+      fail($sformatf("bench: probe frame %0d was not decided at cycle %0d as the only clipped frame", r, base));
+  endtask
+
+  // A read and a write offered in the same slot reach the register file in the same cycle. Read probes
+  // after a clear find from the ports the offset at which a request meets a probe sample's set cycle,
+  // and writes are then placed in that cycle, which must read 0 after, and in the cycle before, which
+  // must read 1. The probe sample steps by one every four frames, so both cycles can be reached.
+  task automatic write_priority();
+    int a;
+    int r;
+    int k;
+    int base;
+    int rel;
+    int first_rel;
+    int set_rel;
+    int parity;
+    int in_set_cycle;
+    int before_set_cycle;
+    bit found;
+    bit expected;
+    string where;
+    logic [31:0] data;
+    logic [1:0] resp;
+    a = model_index();
+    axil_slot();
+    parity = cycle % 2;
+    rel = -2;
+    first_rel = 1 << 30;
+    found = 1'b0;
+    while (!found && rel <= 16) begin
+      next_probe_frame(a, r, base);
+      k = probe_sample(r);
+      if ((base + k + rel) % 2 != parity)
+        rel++;
+      if (first_rel > rel)
+        first_rel = rel;
+      axil_write(A_ALIGN_STATUS, 32'h0);
+      wait_until(base + k + rel - 1, "a read probe");
+      axil_read(A_ALIGN_STATUS, data);
+      if (axil_issue_cycle != base + k + rel)
+        fail($sformatf("bench: a read probe was offered at cycle %0d, not %0d", axil_issue_cycle, base + k + rel));
+      check_probe_frame(a, r, base);
+      if (data[17] && rel == first_rel)
+        fail("bench: the first read probe already found ALIGN_STATUS.saturated set");
+      if (data[17]) begin
+        found = 1'b1;
+        set_rel = rel - 1;
+      end
+      rel++;
+    end
+    if (!found) begin
+      fail("bench: no read probe found ALIGN_STATUS.saturated set");
+      return;
+    end
+    in_set_cycle = 0;
+    before_set_cycle = 0;
+    for (int trial = 0; trial < 8; trial++) begin
+      next_probe_frame(a, r, base);
+      k = probe_sample(r);
+      rel = (base + k + set_rel) % 2 == parity ? set_rel : set_rel - 1;
+      wait_until(base + k + rel - 1, "a write");
+      axil_write_full(A_ALIGN_STATUS, trial % 2 ? 32'hFFFFFFFF : 32'h0, 4'(3 * trial), resp);
+      if (axil_issue_cycle != base + k + rel)
+        fail($sformatf("bench: a write was offered at cycle %0d, not %0d", axil_issue_cycle, base + k + rel));
+      wait_until(base + 40, "the read after a write");
+      axil_read(A_ALIGN_STATUS, data);
+      check_probe_frame(a, r, base);
+      expected = rel != set_rel;
+      where = expected ? "one cycle before" : "in";
+      if (data[17] !== expected)
+        fail($sformatf("ALIGN_STATUS.saturated reads %0d after a write %s the set cycle of frame %0d", data[17], where, r));
+      if (expected)
+        before_set_cycle++;
+      else
+        in_set_cycle++;
+    end
+    if (in_set_cycle == 0 || before_set_cycle == 0)
+      fail("bench: the writes did not meet both the set cycle and the cycle before");
+    $display("bench: ALIGN_STATUS written %0d times in a set cycle and %0d times a cycle before, probes from offset %0d",
+             in_set_cycle, before_set_cycle, set_rel);
+  endtask
+
+  // ALIGN_STATUS.saturated at comb_shift 0: kept over reads and writes elsewhere, cleared by any write to
+  // ALIGN_STATUS, and a write wins over a clipped sample in the same cycle
+  task automatic saturation_checks();
+    logic [1:0] resp;
+    if (!al_clipped[model_index()])
+      fail("bench: no sample clipped at comb_shift 0; the scenario is wrong");
+    expect_read(A_ALIGN_STATUS, 32'h20000, 32'h20000, "ALIGN_STATUS.saturated after clipping");
+    iq_mode = IQ_HALVED;
+    wait_ul_frames(24);
+    expect_read(A_ALIGN_STATUS, 32'h20000, 32'h20000, "ALIGN_STATUS.saturated after a read of it");
+    axil_write(A_ALIGN_CFG, 32'd29);
+    axil_write(12'h01C, 32'hFFFFFFFF);
+    expect_read(A_ID, 32'hFFFFFFFF, 32'h46484701, "ID while ALIGN_STATUS.saturated is set");
+    expect_read(A_ALIGN_CFG, 32'hFFFFFFFF, 32'd29, "ALIGN_CFG while ALIGN_STATUS.saturated is set");
+    expect_read(12'h01C, 32'hFFFFFFFF, 32'h0, "unmapped word while ALIGN_STATUS.saturated is set");
+    expect_read(A_ALIGN_STATUS, 32'h20000, 32'h20000, "ALIGN_STATUS.saturated after writes elsewhere");
+    axil_write_full(A_ALIGN_STATUS, 32'h0, 4'h0, resp);
+    expect_read(A_ALIGN_STATUS, 32'h20000, 32'h0, "ALIGN_STATUS.saturated after a write with no strobes");
+    wait_ul_frames(8);
+    expect_read(A_ALIGN_STATUS, 32'h20000, 32'h0, "ALIGN_STATUS.saturated with no clipping since a write");
+    iq_mode = IQ_PROBE;
+    wait_ul_frames(24);
+    write_priority();
+    iq_mode = IQ_HALVED;
+    wait_ul_frames(24);
+    axil_write(A_ALIGN_STATUS, 32'h0);
+    expect_read(A_ALIGN_STATUS, 32'h20000, 32'h0, "ALIGN_STATUS.saturated after the probes");
+    iq_mode = IQ_VECTORS;
+  endtask
+
   int hf_start = -1;
 
   // a time at which no rx K28.5 is within margin cycles of [from, from + span]
@@ -2445,6 +2691,7 @@ module fhg_tb;
     bit all_in;
     set_delays(d0, d1, d2, d3);
     start_traffic(0, 4'hF, 29, 40);
+    expect_read(A_ALIGN_STATUS, 32'h20000, 32'h0, "ALIGN_STATUS.saturated after a core reset");
     ul_frames = 0;
     ul_last_cycle.delete();
     start = cycle;
