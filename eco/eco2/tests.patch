--- a/tb/oconee_dbf_tb.sv
+++ b/tb/oconee_dbf_tb.sv
@@ -21,8 +21,13 @@
   localparam logic [11:0] STATUS = 12'h024;
   localparam logic [11:0] ID = 12'h028;
 
-  // Release 1.1
-  localparam logic [31:0] ID_VALUE = 32'h0DBF_0101;
+  // Release 1.2. The comparison of write-port words with release 1.1 builds
+  // the bench with that release's ID.
+`ifdef EXPECTED_ID
+  localparam logic [31:0] ID_VALUE = `EXPECTED_ID;
+`else
+  localparam logic [31:0] ID_VALUE = 32'h0DBF_0102;
+`endif
 
   // Status bits
   localparam int BUSY = 0;
@@ -48,6 +53,8 @@
   // in Verilator an assignment made at the edge can reach the design's flops on that same edge.
   localparam realtime SKEW = 0.5;
 
+  localparam real PCLK_NS = 20.0;
+
   localparam int PROGRESS_LIMIT = 40000;
   localparam longint CYCLE_LIMIT = 3000000;
 
@@ -119,6 +126,12 @@
   bit sop_inside;
   bit ctrl_writes;
   bit race_idle;
+  bit race_both;
+  int race_rounds;
+  bit idle_watch;
+  bit idle_last;
+  int meta_lag;
+  bit test_mode_drop;
   string case_list;
   string case_name;
   int part;
@@ -167,7 +180,7 @@
     pclk_edge = -1.0;
     #3.1;
     forever begin
-      #10.0;
+      #(PCLK_NS / 2.0);
       pclk = ~pclk;
       if (pclk) pclk_edge = $realtime;
     end
@@ -487,6 +500,23 @@
       fail($sformatf("%s: picture %0d ended as %0d, expected %0d", what, sb_picture[label][0], sb_outcome[label], outcome));
   endtask
 
+  // Digest of every word accepted at the write port, in order
+  localparam logic [63:0] DIGEST_PRIME = 64'h0000_0100_0000_01B3;
+
+  int words_count;
+  logic [63:0] words_digest;
+
+  function automatic void fold_word(logic [31:0] address, logic [63:0] data);
+    // Self-test of the comparison with release 1.1
+`ifdef FLIP_WORD
+    if (words_count == `FLIP_WORD) data[0] = ~data[0];
+`endif
+
+    words_digest = (words_digest ^ {32'd0, address}) * DIGEST_PRIME;
+    words_digest = (words_digest ^ data) * DIGEST_PRIME;
+    words_count++;
+  endfunction
+
   // Port checks
   logic fbw_held;
   logic [31:0] held_addr;
@@ -510,8 +540,8 @@
     end else begin
       if (clk_since_reset < 1000000) clk_since_reset++;
 
-      // The reset synchroniser holds the core for two more edges.
-      if (clk_since_reset <= 2 && (pix_ready || meta_ready || fbw_valid))
+      // The reset synchroniser holds the core for two more edges, except in test mode.
+      if (clk_since_reset <= 2 && !test_mode && (pix_ready || meta_ready || fbw_valid))
         fail($sformatf("port active %0d clk edges after rst_n rose", clk_since_reset));
       if (started && $isunknown({pix_ready, meta_ready, fbw_valid})) fail("unknown handshake output after reset");
       if (started && fbw_valid && $isunknown({fbw_addr, fbw_data})) fail("unknown fbw_addr or fbw_data");
@@ -520,6 +550,7 @@
         fail($sformatf("write at %08h dropped or changed while fbw_ready was low", held_addr));
       if (fbw_valid && fbw_ready) begin
         progress_cycle = cycle;
+        fold_word(fbw_addr, fbw_data);
         sb_write(fbw_addr, fbw_data);
       end
       if ((pix_valid && pix_ready) || (meta_valid && meta_ready)) progress_cycle = cycle;
@@ -542,6 +573,8 @@
 
   // Write port: always ready, ready at random, or held low for long stretches
   int ready_stretch;
+  bit port_hold;
+  int idle_holds;
 
   always @(posedge clk) begin
     #SKEW;
@@ -556,15 +589,18 @@
       end
       default: fbw_ready = 1'b1;
     endcase
+    if (port_hold) fbw_ready = 1'b0;
   end
 
   // APB master
   bit apb_lock;
+  bit watch_wants;
+  realtime commit_time;
 
   task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
-                              output logic [31:0] rdata, output bit error);
+                              output logic [31:0] rdata, output bit error, input bit watching = 0);
     int waits = 0;
-    while (apb_lock) @(posedge pclk);
+    while (apb_lock || (watch_wants && !watching)) @(posedge pclk);
     apb_lock = 1;
     @(posedge pclk);
     #SKEW;
@@ -587,6 +623,11 @@
     end
     rdata = apb_prdata;
     error = apb_pslverr;
+    // A picture is in flight from its first word until its last has left the write port.
+    if (!write && address == STATUS && apb_prdata[IDLE] && sb_head < sb_tail && sb_written[sb_head] > 0)
+      fail($sformatf("STATUS.IDLE reads 1 with %0d of %0d words of picture %0d written",
+                     sb_written[sb_head], pic_words[sb_picture[sb_head][0]], sb_picture[sb_head][0]));
+    if (write && address == COMMIT && wdata[0] && !apb_pslverr) commit_time = $realtime;
     if ($isunknown({apb_prdata, apb_pslverr})) fail($sformatf("unknown apb_prdata or apb_pslverr at %03h", address));
 
     // Only the first cycles after an APB reset may stretch a transfer.
@@ -720,6 +761,13 @@
       if (clear_sop) word[13] = 1'b0;
       else if (sop_inside && m > 0) word[13] = 1'b1;
 
+      // Each word after the first waits meta_lag cycles, so that the pixels run ahead.
+      if (meta_lag > 0 && m > first) begin
+        meta_valid = 1'b0;
+        for (int i = 0; i < meta_lag && !decoder_abort; i++) @(posedge clk);
+        #SKEW;
+      end
+
       // The MB sent right after a core reset starts at once.
       gap = clear_sop && m == first ? 0 : gap_cycles();
       if (gap > 0) begin
@@ -810,6 +858,12 @@
       begin
         for (int p = 0; p < pictures && errors == 0; p++) begin
           while (released <= p && errors == 0) next_cycle();
+
+          // The last picture starts on an empty core, which may give it either entry.
+          if (idle_last && p > 0 && p == pictures - 1) begin
+            wait_outcome(labels[p - 1]);
+            wait_status(IDLE, 1, 400, "IDLE before the last picture");
+          end
           send_picture(p);
         end
       end
@@ -829,6 +883,60 @@
     apb_expect(STATUS, 32'd0, 32'd1 << DROPPED);
   endtask
 
+  // Test mode passes the resets straight through, so the DROPPED event is armed two pclk cycles after
+  // rst_n rises. A picture offered across the release is dropped a few clk cycles after it, and its
+  // event must then set DROPPED. Nothing is written, so the run's words stay as they were.
+  task automatic run_test_mode_drop();
+    int label;
+    for (int trial = 0; trial < 3 && errors == 0; trial++) begin
+      @(posedge pclk);
+      test_mode = 1'b1;
+      off_edges();
+      rst_n = 1'b0;
+      hold_ns(80);
+      label = sb_push(-1, -1, 1);
+      fork
+        send_picture(0, 0, 1);
+        begin
+          @(posedge pclk);
+          #((3 + 5 * trial) * 1ns);
+          off_edges();
+          rst_n = 1'b1;
+        end
+      join
+      wait_status(DROPPED, 1, 20, $sformatf("picture dropped after a core reset in test mode, trial %0d", trial));
+      repeat (50) @(posedge clk);
+      if (sb_head == label && sb_written[label] == 0) sb_close(label, DISCARDED);
+      if (sb_outcome[label] != DISCARDED) fail("words written for a picture dropped in test mode");
+      apb_write(STATUS, 32'd1 << DROPPED);
+      test_mode = 1'b0;
+    end
+  endtask
+
+  // The write port holds the last two words of each picture while STATUS is read, and every read must
+  // show IDLE low, because the picture is in flight until its last word has left the port.
+  task automatic watch_idle();
+    int label = -1;
+    logic [31:0] data;
+    bit error;
+    forever begin
+      @(posedge clk);
+      if (sb_head < sb_tail && sb_head != label && sb_candidates[sb_head] > 0 && sb_written[sb_head] > 0
+          && pic_words[sb_picture[sb_head][0]] - sb_written[sb_head] <= 2) begin
+        label = sb_head;
+        port_hold = 1'b1;
+        watch_wants = 1'b1;
+        repeat (20) begin
+          apb_transfer(0, STATUS, 32'd0, data, error, 1);
+          if (error) fail("read of STATUS answered apb_pslverr=1");
+        end
+        watch_wants = 1'b0;
+        port_hold = 1'b0;
+        idle_holds++;
+      end
+    end
+  endtask
+
   // Throughput over one whole MB row, from the first pixel word of MB row 1 to that of row 2.
   // Row 0 fills the pipeline and the last row ends in the picture flush, so row 1 is the steady state.
   task automatic report_throughput();
@@ -848,6 +956,38 @@
       fail($sformatf("%0.2f cycles a MB at %0d lanes is over the 1024 lane cycles allowed", mb_cycles, dbf_pkg::LANES));
   endtask
 
+  // Start of a race picture, seen as its first pixel request after its first metadata word
+  bit race_watch;
+  int race_mark;
+  realtime race_start;
+
+  always @(posedge clk) begin
+    if (race_watch && meta_taken > race_mark && pix_ready) begin
+      race_start = $realtime;
+      race_watch = 0;
+    end
+  end
+
+  // Outcome of a race against the ports' timing
+  // The picture's set is latched two clk cycles before its first pixel request. The committed set is
+  // pending in the core more than 8 clk and 2 pclk cycles after the pclk edge that ends the COMMIT
+  // write, and at most 10 clk and 3 pclk cycles after it when the core held no other pending set.
+  task automatic check_race(int race, int offset, int outcome);
+    real lead = (race_start - commit_time) / 1ns;
+    real earliest_new = 10.0 * period_ns + 2.0 * PCLK_NS;
+    real latest_old = 12.0 * period_ns + 3.0 * PCLK_NS;
+    string set = outcome == 0 ? "earlier" : "later";
+    $display("race %0d: offset %0d, first pixel request %0.1f ns after the COMMIT ended, %s set", race, offset, lead, set);
+    if (race_start == 0 || outcome < 0 || outcome > 1)
+      fail($sformatf("race %0d: no start or no outcome seen", race));
+    else if (outcome == 0 && lead > latest_old)
+      fail($sformatf("race %0d took the earlier set with its first pixel request %0.1f ns after the COMMIT, after %0.1f ns",
+                     race, lead, latest_old));
+    else if (outcome == 1 && lead <= earliest_new)
+      fail($sformatf("race %0d took the later set with its first pixel request %0.1f ns after the COMMIT, not after %0.1f ns",
+                     race, lead, earliest_new));
+  endtask
+
   // Sequence: COMMIT racing picture starts
   // Pictures 2k and 2k+1 of the case carry one content under sets X and Y.
   task automatic run_race();
@@ -869,9 +1009,10 @@
       end
     end
 
-    for (int k = 0; 2 * k + 1 < pictures && errors == 0; k++) begin
-      x = 2 * k;
-      y = 2 * k + 1;
+    // Each pair races race_rounds times.
+    for (int race = 0; race < race_rounds * (pictures / 2) && errors == 0; race++) begin
+      x = 2 * (race % (pictures / 2));
+      y = x + 1;
 
       // X on its own, with Y written to the shadows while X is in flight
       program_set(x);
@@ -896,6 +1037,9 @@
       // COMMIT of Y at an offset from -30 to +30 clk cycles around the first metadata word
       offset = random_range(-30, 30);
       label = sb_push(x, y);
+      race_mark = meta_taken;
+      race_start = 0;
+      race_watch = 1;
       fork
         begin
           if (offset >= 0) begin
@@ -919,6 +1063,7 @@
       wait_outcome(label);
       if (sb_outcome[label] == 0) used_x++;
       else if (sb_outcome[label] == 1) used_y++;
+      check_race(race, offset, sb_outcome[label]);
 
       // Y is now pending or the last set, and either way the next picture takes it.
       wait_not_busy();
@@ -927,6 +1072,9 @@
       expect_outcome(label, 0, "picture after the race");
     end
     $display("race: %0d pictures on the earlier set, %0d on the later", used_x, used_y);
+    $display("RACE old %0d new %0d", used_x, used_y);
+    if (race_both && (used_x == 0 || used_y == 0))
+      fail($sformatf("the races took only the %s set", used_x == 0 ? "later" : "earlier"));
 
     // A COMMIT waits while the core holds a pending set, and one more write to COMMIT is refused.
     y = pictures - 1;
@@ -1199,6 +1347,15 @@
     released = 0;
     ready_stretch = 0;
     fbw_held = 0;
+    port_hold = 0;
+    watch_wants = 0;
+    idle_holds = 0;
+    words_count = 0;
+    words_digest = 64'hCBF2_9CE4_8422_2325;
+    commit_time = 0;
+    race_watch = 0;
+    race_mark = 0;
+    race_start = 0;
     case_name = "";
 
     rst_n = 1'b1;
@@ -1225,6 +1382,12 @@
     if (!$value$plusargs("part=%d", part)) part = 0;
     if (!$value$plusargs("fbw_low=%d", ready_low_max)) ready_low_max = 4000;
     if (!$value$plusargs("fbw_high=%d", ready_high_max)) ready_high_max = 300;
+    if (!$value$plusargs("race_rounds=%d", race_rounds)) race_rounds = 1;
+    if (!$value$plusargs("meta_lag=%d", meta_lag)) meta_lag = 0;
+    race_both = $test$plusargs("race_both");
+    idle_watch = $test$plusargs("idle_watch");
+    idle_last = $test$plusargs("idle_last");
+    test_mode_drop = $test$plusargs("test_mode_drop");
     sop_inside = $test$plusargs("sop_inside");
     ctrl_writes = $test$plusargs("ctrl_writes");
     race_idle = $test$plusargs("race_idle");
@@ -1253,6 +1416,7 @@
     check_defaults(1);
     wait_status(IDLE, 1, 50, "IDLE after reset");
     check_fields();
+    if (idle_watch) fork watch_idle(); join_none
 
     foreach (names[n]) begin
       if (errors != 0) break;
@@ -1263,6 +1427,7 @@
         "resets", "chroma_resets": begin
           if (part != 2) run_resets();
           if (part != 1) run_handshake_resets();
+          if (test_mode_drop && errors == 0) run_test_mode_drop();
         end
         "workload": begin
           run_in_order(1, 1);
@@ -1291,6 +1456,8 @@
     if (errors == 0) wait_status(IDLE, 1, 5000, "IDLE at the end");
     if (errors == 0) apb_expect(STATUS, 32'd0, 32'd1 << BUSY);
     $display("%0d cycles, %0d pictures", cycle, sb_tail);
+    if (idle_watch) $display("write port held with the last words of %0d pictures", idle_holds);
+    $display("WORDS %0d %016h", words_count, words_digest);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", errors);
     $finish;
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -78,6 +78,12 @@
 endmodule
 EOF
       ;;
+    sg13g2_tiehi)
+      echo 'module sg13g2_tiehi (output wire L_HI); assign L_HI = 1'"'"'b1; endmodule' >> "$cells"
+      ;;
+    sg13g2_tielo)
+      echo 'module sg13g2_tielo (output wire L_LO); assign L_LO = 1'"'"'b0; endmodule' >> "$cells"
+      ;;
     *)
       echo "FAIL no model for cell $name"
       echo "0 passed, 1 failed"
--- a/design.json
+++ b/design.json
@@ -41,13 +41,13 @@
       "+case=stalls +seed=1 +gap_pct=20 +fbw=random +fbw_pct=60",
       "+case=pad8 +seed=3 +gap_pct=5 +fbw=random +fbw_pct=80",
       "+case=widths +seed=4 +gap_pct=5 +fbw=long +fbw_low=600 +fbw_high=600",
-      "+case=backtoback +seed=5 +fbw=long",
+      "+case=backtoback +seed=5 +fbw=long +idle_watch",
-      "+case=race +seed=6 +gap_pct=5 +fbw=random +fbw_pct=80",
+      "+case=race +seed=6 +gap_pct=5 +fbw=random +fbw_pct=80 +race_idle +race_rounds=3 +race_both",
       "+case=resets +seed=7 +part=1 +gap_pct=5",
-      "+case=resets +seed=8 +part=2",
-      "+case=w48 +seed=9 +fbw=long",
-      "+case=tall +seed=10 +gap_pct=2 +fbw=random +fbw_pct=95",
-      "+case=mixed,flat +seed=11 +gap_pct=10 +fbw=random +fbw_pct=70 +drop_first +reuse +sop_inside",
+      "+case=resets +seed=8 +part=2 +test_mode_drop",
+      "+case=w48 +seed=9 +fbw=long +idle_watch +meta_lag=2000",
+      "+case=tall,tall_cut +seed=10 +gap_pct=2 +fbw=random +fbw_pct=95",
+      "+case=mixed,flat +seed=11 +gap_pct=10 +fbw=random +fbw_pct=70 +drop_first +reuse +sop_inside +idle_last",
       "+case=stalls +seed=12 +gap_pct=40 +fbw=long +fbw_low=1200 +fbw_high=600"
     ]
   },
--- a/model/cases.py
+++ b/model/cases.py
@@ -234,3 +234,12 @@
                 **bases(0x1300_0000, 0x1_0000)),
     )),
 )
+
+
+# Release 1.2: a chroma plane of 500 lines, whose last block row is cut at
+# line 500. Its cut rows lie between lines 256 and 511 of the plane.
+ECO2_CASES = (
+    Case("tall_cut", "A 32x1000 natural picture, whose chroma planes end four lines into a block row.", (
+        Picture(32, 1000, 1801, thresh=thresh(2, 6, 8), **bases(0x2800_0000, 0x10_0000)),
+    )),
+)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,7 +8,7 @@
 from pathlib import Path
 
 import dbf_model
-from cases import CASES, CHROMA_CASES
+from cases import CASES, CHROMA_CASES, ECO2_CASES
 
 ROOT = Path(__file__).resolve().parent.parent
 OUT_DIR = ROOT / "tests" / "cases"
@@ -420,7 +420,7 @@
     outputs = {}
     sizes = {}
     failures = []
-    for case in CASES + CHROMA_CASES:
+    for case in CASES + CHROMA_CASES + ECO2_CASES:
         files, lengths, rows, differences = case_files(case)
 
         # sizes.txt is frozen with the release 1.0 cases, so it lists only them
