diff --git a/model/cases.py b/model/cases.py
index 39199b7..b6dbc1c 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -167,3 +167,70 @@ CASES = (
                 cb_base=0x1120_0000, cr_base=0x1130_0000),
     )),
 )
+
+
+# Release 1.1: chroma deblocking and deringing switched off by CTRL bits 2 and 3
+C_DBK_OFF = 0x4
+C_DR_OFF = 0x8
+
+
+def chroma_race_pictures():
+    """Each content under set X and then under set Y, with sets that differ in bits 2 and 3."""
+    pictures = []
+    sets = (
+        (1536, 0x3, 0x3 | C_DBK_OFF | C_DR_OFF),
+        (1519, 0x3 | C_DBK_OFF, 0x3 | C_DR_OFF),
+        (1520, 0x3 | C_DBK_OFF | C_DR_OFF, 0x3),
+    )
+    for seed, ctrl_x, ctrl_y in sets:
+        shared = Picture(32, 32, seed, qp_range=(12, 31))
+        pictures.append(replace(shared, ctrl=ctrl_x, **RACE_X))
+        pictures.append(replace(shared, ctrl=ctrl_y, **RACE_Y))
+    return tuple(pictures)
+
+
+CHROMA_CASES = (
+    Case("chroma_dbk_off", "Natural and flat pictures with C_DBK_OFF set and C_DR_OFF clear.", (
+        Picture(64, 48, 1201, ctrl=0x3 | C_DBK_OFF),
+        Picture(48, 40, 1202, ctrl=0x1 | C_DBK_OFF, thresh=thresh(3, 5, 8), qp_range=(12, 31),
+                **bases(0x1100_0000, 0x1_0000)),
+        Picture(32, 32, 1203, content="flat", ctrl=0x3 | C_DBK_OFF, qp_range=(8, 24),
+                **bases(0x1200_0000, 0x1_0000)),
+    )),
+    Case("chroma_dr_off", "Natural pictures with C_DR_OFF set and C_DBK_OFF clear.", (
+        Picture(64, 48, 1301, ctrl=0x3 | C_DR_OFF),
+        Picture(48, 40, 1302, ctrl=0x2 | C_DR_OFF, thresh=thresh(2, 6, 8), qp_range=(12, 31),
+                **bases(0x1100_0000, 0x1_0000)),
+        Picture(32, 32, 1303, ctrl=0x3 | C_DR_OFF, thresh=thresh(3, 5, 8), qp_range=(16, 31),
+                **bases(0x1200_0000, 0x1_0000)),
+    )),
+    Case("chroma_off", "Natural pictures with C_DBK_OFF and C_DR_OFF both set, with and without "
+         "DBK_EN and DR_EN.", (
+        Picture(64, 48, 1401, ctrl=0x3 | C_DBK_OFF | C_DR_OFF),
+        Picture(48, 32, 1402, ctrl=0x1 | C_DBK_OFF | C_DR_OFF, qp_range=(12, 31),
+                **bases(0x1100_0000, 0x1_0000)),
+        Picture(32, 32, 1403, ctrl=0x2 | C_DBK_OFF | C_DR_OFF, thresh=thresh(2, 6, 8),
+                **bases(0x1200_0000, 0x1_0000)),
+    )),
+    Case("chroma_backtoback", "One natural content under four sets that differ in C_DBK_OFF and "
+         "C_DR_OFF, then a second content under two more.", (
+        Picture(48, 32, 1601, qp_range=(12, 31)),
+        Picture(48, 32, 1601, ctrl=0x3 | C_DBK_OFF | C_DR_OFF, qp_range=(12, 31),
+                **bases(0x1100_0000, 0x1_0000)),
+        Picture(48, 32, 1601, ctrl=0x3 | C_DBK_OFF, qp_range=(12, 31), **bases(0x1200_0000, 0x1_0000)),
+        Picture(48, 32, 1601, ctrl=0x3 | C_DR_OFF, qp_range=(12, 31), **bases(0x1300_0000, 0x1_0000)),
+        Picture(32, 48, 1602, thresh=thresh(3, 5, 8), **bases(0x1400_0000, 0x1_0000)),
+        Picture(32, 48, 1602, ctrl=0x3 | C_DBK_OFF | C_DR_OFF, thresh=thresh(3, 5, 8),
+                **bases(0x1500_0000, 0x1_0000)),
+    )),
+    Case("chroma_race", "Three 32x32 contents, each under set X and then under set Y, where X and Y "
+         "differ in C_DBK_OFF and C_DR_OFF.", chroma_race_pictures()),
+    Case("chroma_resets", "Four 32x32 natural pictures, each with C_DBK_OFF or C_DR_OFF set.", (
+        Picture(32, 32, 1701, ctrl=0x3 | C_DBK_OFF),
+        Picture(32, 32, 1702, ctrl=0x3 | C_DR_OFF, thresh=thresh(2, 6, 8),
+                **bases(0x1100_0000, 0x1_0000)),
+        Picture(32, 32, 1703, ctrl=0x3 | C_DBK_OFF | C_DR_OFF, **bases(0x1200_0000, 0x1_0000)),
+        Picture(32, 32, 1704, ctrl=0x3 | C_DR_OFF, thresh=thresh(2, 6, 8),
+                **bases(0x1300_0000, 0x1_0000)),
+    )),
+)
diff --git a/model/dbf_model.py b/model/dbf_model.py
index 9735ef7..c0cf3a0 100644
--- a/model/dbf_model.py
+++ b/model/dbf_model.py
@@ -35,6 +35,8 @@ DERING_WEIGHTS = ((1, 2, 1), (2, 4, 2), (1, 2, 1))
 class Config:
     dbk_en: bool
     dr_en: bool
+    chroma_dbk_off: bool
+    chroma_dr_off: bool
     width: int
     height: int
     thr1: int
@@ -99,6 +101,8 @@ def decode_config(cfg):
     return Config(
         dbk_en=bool(cfg["ctrl"] & 1),
         dr_en=bool((cfg["ctrl"] >> 1) & 1),
+        chroma_dbk_off=bool((cfg["ctrl"] >> 2) & 1),
+        chroma_dr_off=bool((cfg["ctrl"] >> 3) & 1),
         width=width,
         height=height,
         thr1=cfg["thresh"] & 0xF,
@@ -338,13 +342,15 @@ def filter_luma(plane, config, stats):
 
 def filter_chroma(plane, config, stats):
     """Each block row takes its top edge and is then deringed before the edge below."""
-    if config.dbk_en:
+    deblock = config.dbk_en and not config.chroma_dbk_off
+    dering = config.dr_en and not config.chroma_dr_off
+    if deblock:
         vertical_edges(plane, config, stats)
-    edge_lines = set(horizontal_edge_lines(plane)) if config.dbk_en else set()
+    edge_lines = set(horizontal_edge_lines(plane)) if deblock else set()
     for block_row in block_rows(plane):
         if 8 * block_row in edge_lines:
             horizontal_edge(plane, 8 * block_row, config, stats, chroma=True)
-        if config.dr_en:
+        if dering:
             dering_block_row(plane, block_row, config, stats)
 
 
diff --git a/model/gen_cases.py b/model/gen_cases.py
index f57d16d..ed2b4bb 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -4,10 +4,11 @@
 import argparse
 import random
 import sys
+from dataclasses import replace
 from pathlib import Path
 
 import dbf_model
-from cases import CASES
+from cases import CASES, CHROMA_CASES
 
 ROOT = Path(__file__).resolve().parent.parent
 OUT_DIR = ROOT / "tests" / "cases"
@@ -271,10 +272,29 @@ def hex_file(values, digits):
     return "\n".join(lines) + "\n"
 
 
+# CTRL bits 2 (C_DBK_OFF) and 3 (C_DR_OFF), each with the enable bit that it acts on
+CHROMA_BITS = ((2, 0), (3, 1))
+
+
+def chroma_differences(picture, expected):
+    """Words that change when CTRL bits 2 and 3 are cleared together, then each alone (None if clear)."""
+    if not picture.ctrl & 0xC:
+        return None
+    counts = []
+    for mask in (0xC, 0x4, 0x8):
+        if not picture.ctrl & mask:
+            counts.append(None)
+            continue
+        other = dict(build_picture(replace(picture, ctrl=picture.ctrl & ~mask))[3])
+        counts.append(sum(other[addr] != data for addr, data in expected))
+    return counts
+
+
 def case_files(case):
     """Return the text of every file of one case and its statistics per picture."""
     index, cfg, meta, pix, exp = [], [], [], [], []
     rows = []
+    differences = []
     for picture in case.pictures:
         registers, meta_words, pix_words, expected, stats = build_picture(picture)
         index += [len(meta_words), len(meta), len(pix), len(expected), len(exp)]
@@ -283,6 +303,7 @@ def case_files(case):
         pix += pix_words
         exp += [(addr << 64) | data for addr, data in expected]
         rows.append((picture, stats))
+        differences.append((len(expected), chroma_differences(picture, expected)))
     index.append(0xFFFF_FFFF)
 
     files = {
@@ -291,10 +312,10 @@ def case_files(case):
         "meta.hex": hex_file(meta, 8),
         "pix.hex": hex_file(pix, 16),
         "exp.hex": hex_file(exp, 24),
-        "README": readme(case, rows),
+        "README": readme(case, rows, differences),
     }
     sizes = (len(index), len(cfg), len(meta), len(pix), len(exp))
-    return files, sizes, rows
+    return files, sizes, rows, differences
 
 
 STAT_COLUMNS = (
@@ -324,7 +345,17 @@ def stats_table(rows):
     return ["  ".join(cell.rjust(width) for cell, width in zip(line, widths)).rstrip() for line in lines], total
 
 
-def readme(case, rows):
+def differences_table(rows, differences):
+    header = ["picture", "ctrl", "words", "bits 2, 3 clear", "bit 2 clear", "bit 3 clear"]
+    lines = [header]
+    for number, ((picture, _), (words, counts)) in enumerate(zip(rows, differences)):
+        cells = ["-" if count is None else str(count) for count in counts or (None, None, None)]
+        lines.append([str(number), f"{picture.ctrl:x}", str(words)] + cells)
+    widths = [max(len(line[i]) for line in lines) for i in range(len(header))]
+    return ["  ".join(cell.rjust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
+
+
+def readme(case, rows, differences):
     table, _ = stats_table(rows)
     text = [
         HEADER.capitalize() + ".",
@@ -338,7 +369,16 @@ def readme(case, rows):
         "neighbourhood (dr pixels) and those whose value changed (dr changed).",
         "",
     ]
-    return "\n".join(text + table) + "\n"
+    text += table
+    if any(counts for _, counts in differences):
+        text += [
+            "",
+            "CTRL bits 2 (C_DBK_OFF) and 3 (C_DR_OFF) change the words below, counted against the same",
+            "picture with both bits cleared and with each bit cleared alone (- where the bit is clear).",
+            "",
+        ]
+        text += differences_table(rows, differences)
+    return "\n".join(text) + "\n"
 
 
 def sizes_file(sizes):
@@ -350,9 +390,15 @@ def sizes_file(sizes):
     return "\n".join(lines) + "\n"
 
 
-def check_coverage(case, total):
+def check_coverage(case, total, differences):
     """Names of the outcomes that no picture of the case reached."""
     missing = []
+    for number, (picture, (_, counts)) in enumerate(zip(case.pictures, differences)):
+        if not counts:
+            continue
+        for (bit, enable), count in zip(CHROMA_BITS, counts[1:]):
+            if (picture.ctrl >> bit) & (picture.ctrl >> enable) & 1 and count == 0:
+                missing.append(f"word that CTRL bit {bit} changes in picture {number}")
     if total.flat_smoothed == 0:
         missing.append("flat smoothing")
     if total.textured_corrected == 0:
@@ -374,13 +420,21 @@ def main():
     outputs = {}
     sizes = {}
     failures = []
-    for case in CASES:
-        files, sizes[case.name], rows = case_files(case)
+    for case in CASES + CHROMA_CASES:
+        files, lengths, rows, differences = case_files(case)
+
+        # sizes.txt is frozen with the release 1.0 cases, so it lists only them
+        if case in CASES:
+            sizes[case.name] = lengths
+
         table, total = stats_table(rows)
-        print(f"{case.name}: {len(case.pictures)} pictures, {sizes[case.name][3]} pixel words")
+        print(f"{case.name}: {len(case.pictures)} pictures, {lengths[3]} pixel words")
         for line in table:
             print("  " + line)
-        for outcome in check_coverage(case, total):
+        if any(counts for _, counts in differences):
+            for line in differences_table(rows, differences):
+                print("  " + line)
+        for outcome in check_coverage(case, total, differences):
             failures.append(f"{case.name} reaches no {outcome}")
         for name, text in files.items():
             outputs[OUT_DIR / case.name / name] = text
diff --git a/model/test_model.py b/model/test_model.py
index 87b44ea..eb662d6 100755
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,8 +2,11 @@
 """Hand-worked examples of every arithmetic rule of the model."""
 
 import unittest
+from dataclasses import replace
 
 import dbf_model as m
+from cases import Picture as CasePicture
+from gen_cases import build_picture
 
 DEFAULT = dict(thresh=0x0010_0602, y_stride=0, c_stride=0, y_base=0, cb_base=0x10_0000, cr_base=0x20_0000)
 
@@ -341,6 +344,102 @@ class Picture(unittest.TestCase):
             self.assertEqual(words[0x20_0000], pack([10] * 8))
 
 
+class ChromaOff(unittest.TestCase):
+    """CTRL bits 2 (C_DBK_OFF) and 3 (C_DR_OFF) on a 32x32 intra picture at qp 4.
+
+    Cb block (0, 0) is the one of test_chroma_order, with 102 below it. Cr steps from 100 to 104 at
+    column 8, and luma from 50 to 53 at column 16.
+    """
+
+    CB_INPUT = [200] * 4 + [100] * 4 + [102] * 8
+    CR_INPUT = [100] * 8 + [104] * 8
+    LUMA_INPUT = [50] * 16 + [53] * 16
+
+    # Deringing sets rows 5-7 of Cb column 2 to 102 before the edge at line 8
+    CB_DERINGED = [200] * 4 + [100, 102, 102, 102] + [102] * 8
+
+    # The edge at line 8 reads rows 4-7 as deringing left them
+    CB_BOTH = [200] * 4 + [101, 101, 102, 102] + [102] * 8
+
+    # The edge at line 8 reads rows 4-7 as they left deblocking: v1 to v4 at 100, v5 to v9 at 102
+    CB_DEBLOCKED = [200] * 4 + [100, 100, 101, 101, 101, 102, 102, 102] + [102] * 4
+
+    # The edge at column 8 smooths a step of 4, below 2 * QP
+    CR_DEBLOCKED = [100] * 5 + [101, 101, 102, 103, 103] + [104] * 6
+
+    LUMA_DEBLOCKED = [50] * 14 + [51, 51, 52, 52] + [53] * 14
+
+    def words(self, ctrl):
+        cb_top = [[200] * 8 for _ in range(4)] + [[100, 104] * 4 for _ in range(4)]
+        cb_bottom = [[102] * 8 for _ in range(8)]
+        left = mb_words([[50] * 16] * 16, cb_top, [[100] * 8] * 8)
+        right = mb_words([[53] * 16] * 16, cb_top, [[104] * 8] * 8)
+        left_below = mb_words([[50] * 16] * 16, cb_bottom, [[100] * 8] * 8)
+        right_below = mb_words([[53] * 16] * 16, cb_bottom, [[104] * 8] * 8)
+        meta = [meta_word(4, sop=True)] + [meta_word(4)] * 3
+        pix = left + right + left_below + right_below
+        return word_map(m.process_picture(registers(32, 32, ctrl=ctrl), meta, pix))
+
+    def lines(self, ctrl):
+        """Cb column 2 from top to bottom, Cr line 0 and luma line 0."""
+        words = self.words(ctrl)
+
+        def unpack(word):
+            return [(word >> (8 * i)) & 0xFF for i in range(8)]
+
+        cb = [unpack(words[0x10_0000 + 16 * y])[2] for y in range(16)]
+        cr = unpack(words[0x20_0000]) + unpack(words[0x20_0008])
+        luma = sum((unpack(words[8 * cw]) for cw in range(4)), [])
+        return cb, cr, luma
+
+    def test_decode(self):
+        for ctrl, bits in ((0x4, (False, False, True, False)), (0x8, (False, False, False, True)),
+                           (0xF, (True, True, True, True)), (0xFFFF_FFF3, (True, True, False, False))):
+            config = m.decode_config(registers(16, 16, ctrl=ctrl))
+            fields = (config.dbk_en, config.dr_en, config.chroma_dbk_off, config.chroma_dr_off)
+            self.assertEqual(fields, bits, hex(ctrl))
+
+    def test_both_clear(self):
+        self.assertEqual(self.lines(0x3), (self.CB_BOTH, self.CR_DEBLOCKED, self.LUMA_DEBLOCKED))
+        self.assertEqual(self.lines(0x0), (self.CB_INPUT, self.CR_INPUT, self.LUMA_INPUT))
+
+        # Bits 31 to 4 are not fields
+        for ctrl in range(16):
+            self.assertEqual(self.words(ctrl | 0xFFFF_FFF0), self.words(ctrl), hex(ctrl))
+
+    def test_chroma_deblocking_off(self):
+        self.assertEqual(self.lines(0x7), (self.CB_DERINGED, self.CR_INPUT, self.LUMA_DEBLOCKED))
+
+        # Without DBK_EN there is no chroma edge to switch off
+        self.assertEqual(self.words(0x6), self.words(0x2))
+
+    def test_chroma_deringing_off(self):
+        self.assertEqual(self.lines(0xB), (self.CB_DEBLOCKED, self.CR_DEBLOCKED, self.LUMA_DEBLOCKED))
+        self.assertEqual(self.words(0x9), self.words(0x1))
+
+    def test_both_off(self):
+        self.assertEqual(self.lines(0xF), (self.CB_INPUT, self.CR_INPUT, self.LUMA_DEBLOCKED))
+        self.assertEqual(self.words(0xC), self.words(0x0))
+
+    def test_natural_picture(self):
+        # Luma follows DBK_EN and DR_EN alone, and chroma is filtered as if the enable were clear
+        picture = CasePicture(48, 32, 1601, qp_range=(12, 31))
+        chroma_base = picture.cb_base
+
+        def planes(ctrl):
+            words = build_picture(replace(picture, ctrl=ctrl))[3]
+            return ([word for word in words if word[0] < chroma_base],
+                    [word for word in words if word[0] >= chroma_base])
+
+        luma, _ = planes(0x3)
+        self.assertNotEqual(luma, planes(0x0)[0])
+        for ctrl, same_chroma in ((0x7, 0x2), (0xB, 0x1), (0xF, 0x0)):
+            luma_off, chroma_off = planes(ctrl)
+            self.assertEqual(luma_off, luma, hex(ctrl))
+            self.assertEqual(chroma_off, planes(same_chroma)[1], hex(ctrl))
+            self.assertNotEqual(chroma_off, planes(0x3)[1], hex(ctrl))
+
+
 class Output(unittest.TestCase):
     def test_addresses_and_drop(self):
         # 32x24 with strides of 256 and 128: 24 luma lines of 4 words and 12 chroma lines of 2 words a plane
diff --git a/tb/oconee_dbf_tb.sv b/tb/oconee_dbf_tb.sv
index 58a17aa..f6678d7 100644
--- a/tb/oconee_dbf_tb.sv
+++ b/tb/oconee_dbf_tb.sv
@@ -1,5 +1,10 @@
 `timescale 1ns/1ps
 
+// Folder of the case files, relative to where the bench runs
+`ifndef CASE_FOLDER
+`define CASE_FOLDER "tests/cases"
+`endif
+
 // Oconee-DBF top-level testbench
 module oconee_dbf_tb;
 
@@ -16,6 +21,9 @@ module oconee_dbf_tb;
   localparam logic [11:0] STATUS = 12'h024;
   localparam logic [11:0] ID = 12'h028;
 
+  // Release 1.1
+  localparam logic [31:0] ID_VALUE = 32'h0DBF_0101;
+
   // Status bits
   localparam int BUSY = 0;
   localparam int DROPPED = 1;
@@ -109,6 +117,8 @@ module oconee_dbf_tb;
   int ready_low_max;
   int ready_high_max;
   bit sop_inside;
+  bit ctrl_writes;
+  bit race_idle;
   string case_list;
   string case_name;
   int part;
@@ -218,7 +228,7 @@ module oconee_dbf_tb;
   // Readable bits of CTRL to CR_BASE
   function automatic logic [31:0] field_mask(int register);
     case (register)
-      0: return 32'h0000_0003;
+      0: return 32'h0000_000F;
       1: return 32'h07FF_07FF;
       2: return 32'h00FF_0F0F;
       3, 4: return 32'h0000_FFF8;
@@ -234,7 +244,7 @@ module oconee_dbf_tb;
   endfunction
 
   task automatic load_case(string name);
-    string folder = {"tests/cases/", name, "/"};
+    string folder = {`CASE_FOLDER, "/", name, "/"};
     string files [5] = '{"index.hex", "cfg.hex", "meta.hex", "pix.hex", "exp.hex"};
     int width;
     int height;
@@ -654,7 +664,7 @@ module oconee_dbf_tb;
     apb_expect(CB_BASE, 32'd0);
     apb_expect(CR_BASE, 32'd0);
     apb_expect(COMMIT, 32'd0);
-    apb_expect(ID, 32'h0DBF_0100);
+    apb_expect(ID, ID_VALUE);
     apb_expect(STATUS, 32'd0, whole_status ? 32'hFFFF_FFF7 : 32'hFFFF_FFF3);
   endtask
 
@@ -876,6 +886,13 @@ module oconee_dbf_tb;
         end
       join
 
+      // While X flushes, the next picture starts some hundreds of cycles after its first metadata
+      // word, beyond every offset below. With X ended, the offsets straddle the picture start.
+      if (race_idle) begin
+        wait_outcome(label);
+        wait_status(IDLE, 1, 400, "IDLE before the race");
+      end
+
       // COMMIT of Y at an offset from -30 to +30 clk cycles around the first metadata word
       offset = random_range(-30, 30);
       label = sb_push(x, y);
@@ -892,6 +909,7 @@ module oconee_dbf_tb;
           apb_write(Y_BASE, random_word() & 32'hFFF0_0000);
           apb_write(THRESH, random_word());
           apb_write(SIZE, 32'h0100_0100);
+          if (ctrl_writes) apb_write(CTRL, random_word());
         end
         begin
           if (offset < 0) repeat (-offset) next_cycle();
@@ -1040,7 +1058,7 @@ module oconee_dbf_tb;
             hold_ns(80);
             off_edges();
             presetn = 1'b1;
-            apb_expect(ID, 32'h0DBF_0100);
+            apb_expect(ID, ID_VALUE);
           end
         join
       end
@@ -1208,6 +1226,8 @@ module oconee_dbf_tb;
     if (!$value$plusargs("fbw_low=%d", ready_low_max)) ready_low_max = 4000;
     if (!$value$plusargs("fbw_high=%d", ready_high_max)) ready_high_max = 300;
     sop_inside = $test$plusargs("sop_inside");
+    ctrl_writes = $test$plusargs("ctrl_writes");
+    race_idle = $test$plusargs("race_idle");
     random_state = seed * 32'h9E37_79B9 + 32'h1234_5677;
     fbw_ready = 1'b1;
 
@@ -1239,8 +1259,8 @@ module oconee_dbf_tb;
       load_case(names[n]);
       if (errors != 0) break;
       case (names[n])
-        "race": run_race();
-        "resets": begin
+        "race", "chroma_race": run_race();
+        "resets", "chroma_resets": begin
           if (part != 2) run_resets();
           if (part != 1) run_handshake_resets();
         end
