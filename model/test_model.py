#!/usr/bin/env python3
"""Hand-worked examples of every arithmetic rule of the model."""

import unittest
from dataclasses import replace

import dbf_model as m
from cases import Picture as CasePicture
from gen_cases import build_picture

DEFAULT = dict(thresh=0x0010_0602, y_stride=0, c_stride=0, y_base=0, cb_base=0x10_0000, cr_base=0x20_0000)


def registers(width, height, ctrl=0x3, **fields):
    values = dict(DEFAULT, ctrl=ctrl, size=(height << 16) | width, **fields)
    values["y_stride"] = values["y_stride"] or width
    values["c_stride"] = values["c_stride"] or width // 2
    return values


def meta_word(qp, mb_type=m.MB_INTRA, cbp=0, sop=False):
    return qp | (mb_type << 5) | (cbp << 7) | (int(sop) << 13)


def pack(pixels):
    return sum(p << (8 * i) for i, p in enumerate(pixels))


def mb_words(luma_rows, cb_rows, cr_rows):
    """48 words of one MB from 16 luma rows of 16, and 8 rows of 8 for each chroma plane."""
    words = []
    for row in luma_rows:
        words += [pack(row[:8]), pack(row[8:])]
    words += [pack(row) for row in cb_rows]
    words += [pack(row) for row in cr_rows]
    return words


def constant_mb(luma, cb, cr):
    return mb_words([[luma] * 16] * 16, [[cb] * 8] * 8, [[cr] * 8] * 8)


def word_map(words):
    return dict(words)


class Decode(unittest.TestCase):
    def test_registers(self):
        config = m.decode_config(dict(
            ctrl=0xFFFF_FFFE, size=0x0438_0780 | 0xF800_F800, thresh=0xFFA5_F9A4,
            y_stride=0xFFFF_1007, c_stride=0x0000_03C5, y_base=0x1000_0007,
            cb_base=0x2000_000F, cr_base=0xFFFF_FFFF))
        self.assertEqual((config.dbk_en, config.dr_en), (False, True))
        self.assertEqual((config.width, config.height), (1920, 1080))
        self.assertEqual((config.thr1, config.thr2, config.dr_range), (4, 9, 0xA5))
        self.assertEqual((config.y_stride, config.c_stride), (0x1000, 0x3C0))
        self.assertEqual((config.y_base, config.cb_base, config.cr_base), (0x1000_0000, 0x2000_0008, 0xFFFF_FFF8))
        self.assertEqual((config.mb_columns, config.mb_rows), (120, 68))

    def test_refused_sizes(self):
        for width, height in ((8, 16), (24, 16), (1936, 16), (16, 14), (16, 17), (16, 1090)):
            with self.assertRaises(ValueError):
                m.decode_config(registers(width, height))

    def test_metadata(self):
        word = 0xFFFF_C000 | (1 << 13) | (0b101101 << 7) | (3 << 5) | 0
        info = m.decode_meta(word)
        self.assertEqual((info.qp, info.mb_type, info.cbp), (1, m.MB_INTER, 0b101101))
        self.assertEqual(m.decode_meta(31 | (2 << 5)).qp, 31)

    def test_block_active(self):
        intra = m.decode_meta(meta_word(4, m.MB_INTRA, 0))
        inter = m.decode_meta(meta_word(4, m.MB_INTER, 0b000100))
        skipped = m.decode_meta(meta_word(4, m.MB_SKIPPED, 0b111111))
        self.assertTrue(intra.block_active(3))
        self.assertTrue(inter.block_active(2))
        self.assertFalse(inter.block_active(1))
        self.assertFalse(skipped.block_active(0))

    def test_edge_qp(self):
        self.assertEqual(m.edge_qp(4, 7), 6)
        self.assertEqual(m.edge_qp(4, 8), 6)
        self.assertEqual(m.edge_qp(31, 31), 31)
        self.assertEqual(m.edge_qp(m.decode_meta(0).qp, 2), 2)


class Mode(unittest.TestCase):
    def test_threshold_counts(self):
        # Pair differences 0 1 2 3 3 2 1 0 9: with THR1 = 2 there are 6 near-equal pairs
        v = [10, 10, 11, 13, 16, 19, 21, 22, 22, 31]
        self.assertTrue(m.is_flat(v, 2, 6))
        self.assertFalse(m.is_flat(v, 2, 7))
        self.assertFalse(m.is_flat(v, 1, 6))
        self.assertTrue(m.is_flat(v, 3, 8))


class Flat(unittest.TestCase):
    STEP = [10, 10, 10, 10, 10, 40, 40, 40, 40, 40]

    def test_step(self):
        # P is 10 for k <= 4 and 40 for k >= 5, for example v5' = (10+10+20+20+160+80+80+40+40+8) >> 4
        self.assertEqual(m.smooth_flat(self.STEP, 31), [10, 12, 14, 18, 21, 29, 33, 36, 38, 40])

    def test_range_limit(self):
        self.assertEqual(m.smooth_flat(self.STEP, 15), self.STEP)
        self.assertEqual(m.smooth_flat(self.STEP, 16), [10, 12, 14, 18, 21, 29, 33, 36, 38, 40])

    def test_end_padding(self):
        # |v1 - v0| = 10 is not below QP 10, so p0 = v1 and the ends read as 10 and 12
        v = [0, 10, 10, 10, 10, 12, 12, 12, 12, 12]
        self.assertEqual(m.smooth_flat(v, 10), [0, 10, 10, 11, 11, 11, 12, 12, 12, 12])

        # With QP 11 p0 = v0 = 0, so v1' = (0+0+0+0+40+20+20+10+12+8) >> 4
        self.assertEqual(m.smooth_flat(v, 11), [0, 6, 8, 9, 10, 11, 12, 12, 12, 12])

        # The same segment mirrored tests p9
        v.reverse()
        self.assertEqual(m.smooth_flat(v, 10), [12, 12, 12, 12, 11, 11, 11, 10, 10, 0])
        self.assertEqual(m.smooth_flat(v, 11), [12, 12, 12, 12, 11, 10, 9, 8, 6, 0])


class Textured(unittest.TestCase):
    def test_correction(self):
        # a0 = 60, a1 = 42, a2 = -42, dv = -20: d = min((5 * 18) >> 6, 10) = 1
        v = [60, 66, 60, 66, 60, 80, 86, 80, 86, 80]
        self.assertEqual(m.correct_textured(v, 10), [60, 66, 60, 66, 61, 79, 86, 80, 86, 80])

    def test_larger_correction(self):
        # a0 = 60, m = 5, d = min(275 >> 6, 10) = 4
        v = [60, 60, 61, 60, 60, 80, 80, 81, 80, 80]
        self.assertEqual(m.correct_textured(v, 10), [60, 60, 61, 60, 64, 76, 80, 81, 80, 80])

    def test_neighbour_minimum(self):
        # a0 = 48, a1 = -5, a2 = -42: m = 5 and d = min(215 >> 6, 10) = 3
        v = [60, 60, 61, 60, 60, 80, 86, 80, 86, 80]
        self.assertEqual(m.correct_textured(v, 10)[4:6], [63, 77])

        # a0 = 72, a1 = 42, a2 = 5: m = 5 and d = min(335 >> 6, 10) = 5
        v = [60, 66, 60, 66, 60, 80, 80, 81, 80, 80]
        self.assertEqual(m.correct_textured(v, 10)[4:6], [65, 75])

    def test_quantizer_limit(self):
        # |a0| = 60 must be below 8 * QP
        v = [60, 60, 61, 60, 60, 80, 80, 81, 80, 80]
        self.assertEqual(m.correct_textured(v, 7), v)
        self.assertEqual(m.correct_textured(v, 8)[4:6], [64, 76])

        # a0 = 64 at QP 8 is not below the limit, at QP 9 it is
        v = [60, 60, 61, 60, 60, 80, 78, 81, 80, 80]
        self.assertEqual(m.correct_textured(v, 8), v)
        self.assertEqual(m.correct_textured(v, 9)[4:6], [64, 76])

    def test_small_a0(self):
        # a0 = 9 and m = 0 give d = 45 >> 6 = 0
        v = [50, 50, 50, 50, 50, 53, 53, 53, 53, 53]
        self.assertEqual(m.correct_textured(v, 10), v)

    def test_half_step_limit(self):
        # a0 = 49, m = 20, dv = -3: d = min(145 >> 6, 3 >> 1) = 1, so the step never turns over
        v = [60, 60, 60, 60, 50, 53, 43, 43, 43, 43]
        self.assertEqual(m.correct_textured(v, 10), [60, 60, 60, 60, 51, 52, 43, 43, 43, 43])

    def test_same_sign(self):
        # a0 = 150 and dv = 10 have the same sign
        v = [100, 100, 100, 100, 60, 50, 0, 0, 0, 0]
        self.assertEqual(m.correct_textured(v, 31), v)

    def test_neighbour_activity(self):
        # a0 = 60 but a1 = a2 = 80
        v = [60, 100, 60, 60, 60, 80, 80, 80, 40, 80]
        self.assertEqual(m.correct_textured(v, 10), v)

    def test_mode_choice(self):
        v = [60, 60, 61, 60, 60, 80, 80, 81, 80, 80]
        stats = m.Stats()
        self.assertEqual(m.filter_segment(v, 11, 0, 6, stats)[4:6], [64, 76])
        self.assertEqual(m.filter_segment(v, 11, 2, 6, stats)[1:9], [61, 63, 65, 68, 73, 75, 78, 79])
        self.assertEqual((stats.flat, stats.flat_smoothed, stats.textured, stats.textured_corrected), (1, 1, 1, 1))


class Dering(unittest.TestCase):
    def block(self):
        rows = [[20] * 4 + [100] * 4 for _ in range(8)]
        rows[1][1] = 30
        rows[5][6] = 90
        return rows

    def test_smooth_and_clip(self):
        # max 100, min 20, threshold 60. Columns 3 and 4 are never uniform. qp 7 clips by 3
        pixels = self.block()
        m.dering_block(pixels, 7, 80)
        expected = [[20] * 4 + [100] * 4 for _ in range(8)]
        for r in range(3):
            expected[r][0:3] = [21, 21, 21]
        expected[1][1] = 27
        for r in range(4, 7):
            expected[r][5:8] = [99, 99, 99]
        expected[5][6] = 93
        self.assertEqual(pixels, expected)

    def test_range_limit(self):
        pixels = self.block()
        stats = m.Stats()
        m.dering_block(pixels, 7, 81, stats)
        self.assertEqual(pixels, self.block())
        self.assertEqual((stats.dering_blocks, stats.dering_skipped), (0, 1))

    def test_threshold_rounding(self):
        # max 101, min 0: the threshold is 51, so column 3 (50) is binarised to 0
        pixels = [[0, 0, 0, 50, 101, 101, 101, 101] for _ in range(8)]
        m.dering_block(pixels, 31, 0)
        self.assertEqual(pixels, [[0, 0, 13, 50, 101, 101, 101, 101] for _ in range(8)])

    def test_cut_block(self):
        # Two visible rows: row 1 is replicated below and the padding is never read
        pixels = [[0, 0, 0, 0, 200, 200, 200, 200], [0, 10, 0, 0, 200, 200, 200, 200]]
        m.dering_block(pixels, 31, 0)
        self.assertEqual(pixels, [[1, 1, 1, 0, 200, 200, 200, 200], [2, 4, 2, 0, 200, 200, 200, 200]])

    def test_picture_bottom_block(self):
        # A 16x18 picture: the luma block at line 16 has two visible rows, with 255 below them
        luma = [[50] * 16 for _ in range(16)] + [[0] * 4 + [200] * 12, [0, 10] + [0] * 2 + [200] * 12]
        luma += [[255] * 16 for _ in range(14)]
        first = mb_words(luma[:16], [[128] * 8] * 8, [[128] * 8] * 8)
        second = mb_words(luma[16:], [[128] * 8] * 8, [[128] * 8] * 8)
        cfg = registers(16, 18, ctrl=0x2, thresh=0x0000_0602)
        words = word_map(m.process_picture(cfg, [meta_word(31, sop=True), meta_word(31)], first + second))
        self.assertEqual(words[16 * 16], pack([1, 1, 1, 0, 200, 200, 200, 200]))
        self.assertEqual(words[17 * 16], pack([2, 4, 2, 0, 200, 200, 200, 200]))
        self.assertNotIn(18 * 16, words)


class Picture(unittest.TestCase):
    def test_constant_picture(self):
        cfg = registers(16, 16)
        words = m.process_picture(cfg, [meta_word(8, sop=True)], constant_mb(50, 60, 70))
        self.assertEqual(len(words), 48)
        self.assertEqual(words[0], (0, pack([50] * 8)))
        self.assertEqual(words[32], (0x10_0000, pack([60] * 8)))
        self.assertEqual(words[40], (0x20_0000, pack([70] * 8)))

    def test_row_order(self):
        # Row 10 x 8, 40 x 24 at QP 31: the edge at 16 reads pixel 11 as the edge at 8 left it (38)
        row = [10] * 8 + [40] * 24
        luma = [row] * 16
        mbs = [mb_words([r[0:16] for r in luma], [[128] * 8] * 8, [[128] * 8] * 8),
               mb_words([r[16:32] for r in luma], [[128] * 8] * 8, [[128] * 8] * 8)]
        cfg = registers(32, 16, ctrl=0x1)
        words = word_map(m.process_picture(cfg, [meta_word(31, sop=True), meta_word(31)], mbs[0] + mbs[1]))
        filtered = [10, 10, 10, 10, 12, 14, 18, 21, 29, 33, 36, 38, 39] + [40] * 19
        for y in range(16):
            self.assertEqual([words[32 * y + 8 * cw] for cw in range(4)],
                             [pack(filtered[8 * cw:8 * cw + 8]) for cw in range(4)])

    def test_edges_and_enables(self):
        # Vertical step at x = 16 between two MBs, filtered unless both are skipped or uncoded
        row = [10] * 16 + [20] * 16
        luma = [row] * 16
        mbs = [mb_words([r[0:16] for r in luma], [[128] * 8] * 8, [[128] * 8] * 8),
               mb_words([r[16:32] for r in luma], [[128] * 8] * 8, [[128] * 8] * 8)]
        cfg = registers(32, 16, ctrl=0x1)
        plain = pack([10] * 8)
        unfiltered = word_map(m.process_picture(registers(32, 16, ctrl=0x0), [meta_word(8)] * 2, mbs[0] + mbs[1]))

        def left_words(meta):
            words = word_map(m.process_picture(cfg, meta, mbs[0] + mbs[1]))
            return words[8], words[16]

        # cbp bits 0 and 2 are the two blocks of MB 1 at the edge
        meta = [meta_word(8, m.MB_SKIPPED, 0b111111), meta_word(8, m.MB_INTER, 0b111010)]
        self.assertEqual(word_map(m.process_picture(cfg, meta, mbs[0] + mbs[1])), unfiltered)
        self.assertNotEqual(left_words([meta_word(8, m.MB_SKIPPED), meta_word(8, m.MB_INTER, 0b000001)])[0], plain)
        self.assertNotEqual(left_words([meta_word(8, m.MB_INTRA), meta_word(8, m.MB_SKIPPED)])[0], plain)
        self.assertEqual(left_words([meta_word(8, m.MB_INTRA), meta_word(8)]),
                         (pack([10, 10, 10, 10, 11, 11, 13, 14]), pack([16, 18, 19, 19, 20, 20, 20, 20])))

        cfg["ctrl"] = 0x0
        self.assertEqual(left_words([meta_word(8, m.MB_INTRA), meta_word(8)]), (plain, pack([20] * 8)))

    def test_edge_quantizer(self):
        # Step 10 to 40 at x = 16 is smoothed only when QP = (qp_p + qp_q + 1) >> 1 = 16 exceeds 15
        row = [10] * 16 + [40] * 16
        luma = [row] * 16
        mbs = [mb_words([r[0:16] for r in luma], [[128] * 8] * 8, [[128] * 8] * 8),
               mb_words([r[16:32] for r in luma], [[128] * 8] * 8, [[128] * 8] * 8)]
        cfg = registers(32, 16, ctrl=0x1)
        for qp_p, qp_q, expected in ((20, 12, [10, 10, 10, 10, 12, 14, 18, 21]), (12, 20, [10, 10, 10, 10, 12, 14, 18, 21]),
                                     (12, 18, [10] * 8), (18, 12, [10] * 8)):
            words = word_map(m.process_picture(cfg, [meta_word(qp_p, sop=True), meta_word(qp_q)], mbs[0] + mbs[1]))
            self.assertEqual(words[8], pack(expected), (qp_p, qp_q))

    def test_edge_lines(self):
        plane = m.Plane("y", 16, 1080, [], 1)
        self.assertEqual(list(m.horizontal_edge_lines(plane))[-1], 1072)
        plane = m.Plane("cb", 8, 540, [], 1)
        self.assertEqual(list(m.horizontal_edge_lines(plane))[-1], 528)
        plane = m.Plane("y", 16, 1076, [], 1)
        self.assertEqual(list(m.horizontal_edge_lines(plane))[-1], 1064)
        plane = m.Plane("y", 16, 1078, [], 1)
        self.assertEqual(list(m.horizontal_edge_lines(plane))[-1], 1072)

    def test_chroma_order(self):
        # A 16x32 picture, Cb 8x16. Block (0, 0) has rows 0-3 at 200 and rows 4-7 at 100 and 104 in
        # alternate columns. Deringing sets rows 5-7 of column 2 to 102 first. The edge at line 8
        # then sees v0 = v1 = 100, v2 to v9 = 102, and gives 101 101 102 102 in rows 4-7.
        cb_top = [[200] * 8 for _ in range(4)] + [[100, 104] * 4 for _ in range(4)]
        cb_bottom = [[102] * 8 for _ in range(8)]
        flat_luma = [[50] * 16] * 16
        mbs = mb_words(flat_luma, cb_top, [[128] * 8] * 8) + mb_words(flat_luma, cb_bottom, [[128] * 8] * 8)
        cfg = registers(16, 32, thresh=0x0000_0602)
        words = word_map(m.process_picture(cfg, [meta_word(4, sop=True), meta_word(4)], mbs))
        cb_column2 = [(words[0x10_0000 + 8 * y] >> 16) & 0xFF for y in range(16)]
        self.assertEqual(cb_column2, [200] * 4 + [101, 101, 102, 102] + [102] * 8)

    def chroma_edge_picture(self, row3, lower, qp, thresh):
        """Cb of a 16x32 picture: rows 0-3 at row3, rows 4-7 at 100, rows 8-15 at lower."""
        cb_top = [[row3] * 8 for _ in range(4)] + [[100] * 8 for _ in range(4)]
        cb_bottom = [[lower] * 8 for _ in range(8)]
        flat_luma = [[50] * 16] * 16
        mbs = mb_words(flat_luma, cb_top, [[128] * 8] * 8) + mb_words(flat_luma, cb_bottom, [[128] * 8] * 8)
        cfg = registers(16, 32, ctrl=0x1, thresh=thresh)
        words = word_map(m.process_picture(cfg, [meta_word(qp, sop=True), meta_word(qp)], mbs))
        return [words[0x10_0000 + 8 * y] & 0xFF for y in range(16)]

    def test_chroma_end_padding(self):
        # v0 = 90 would give p0 = 90 at QP 16, but it is replaced by v1 = 100
        column = self.chroma_edge_picture(90, 104, 16, 0x0010_0602)
        self.assertEqual(column, [90] * 4 + [100, 101, 101, 102, 103, 103, 104, 104] + [104] * 4)

    def test_chroma_near_equal_count(self):
        # With THR2 = 9 the segment is flat only because the pair (v0, v1) counts as near-equal
        column = self.chroma_edge_picture(90, 102, 4, 0x0010_0902)
        self.assertEqual(column, [90] * 4 + [100, 100, 101, 101, 101, 102, 102, 102] + [102] * 4)

    def test_chroma_enable_bits(self):
        # A 32x16 picture with a step at chroma column 8, where one MB has only its Cb block coded
        cb = [[10] * 8 for _ in range(8)]
        luma = [[50] * 16] * 16
        mbs = mb_words(luma, cb, cb) + mb_words(luma, [[20] * 8] * 8, [[20] * 8] * 8)
        for cbp_left, cbp_right in ((0b010000, 0), (0, 0b010000)):
            meta = [meta_word(8, m.MB_INTER, cbp_left, sop=True), meta_word(8, m.MB_INTER, cbp_right)]
            words = word_map(m.process_picture(registers(32, 16, ctrl=0x1), meta, mbs))
            self.assertEqual(words[0x10_0000], pack([10, 10, 10, 10, 11, 11, 13, 14]))
            self.assertEqual(words[0x20_0000], pack([10] * 8))


class ChromaOff(unittest.TestCase):
    """CTRL bits 2 (C_DBK_OFF) and 3 (C_DR_OFF) on a 32x32 intra picture at qp 4.

    Cb block (0, 0) is the one of test_chroma_order, with 102 below it. Cr steps from 100 to 104 at
    column 8, and luma from 50 to 53 at column 16.
    """

    CB_INPUT = [200] * 4 + [100] * 4 + [102] * 8
    CR_INPUT = [100] * 8 + [104] * 8
    LUMA_INPUT = [50] * 16 + [53] * 16

    # Deringing sets rows 5-7 of Cb column 2 to 102 before the edge at line 8
    CB_DERINGED = [200] * 4 + [100, 102, 102, 102] + [102] * 8

    # The edge at line 8 reads rows 4-7 as deringing left them
    CB_BOTH = [200] * 4 + [101, 101, 102, 102] + [102] * 8

    # The edge at line 8 reads rows 4-7 as they left deblocking: v1 to v4 at 100, v5 to v9 at 102
    CB_DEBLOCKED = [200] * 4 + [100, 100, 101, 101, 101, 102, 102, 102] + [102] * 4

    # The edge at column 8 smooths a step of 4, below 2 * QP
    CR_DEBLOCKED = [100] * 5 + [101, 101, 102, 103, 103] + [104] * 6

    LUMA_DEBLOCKED = [50] * 14 + [51, 51, 52, 52] + [53] * 14

    def words(self, ctrl):
        cb_top = [[200] * 8 for _ in range(4)] + [[100, 104] * 4 for _ in range(4)]
        cb_bottom = [[102] * 8 for _ in range(8)]
        left = mb_words([[50] * 16] * 16, cb_top, [[100] * 8] * 8)
        right = mb_words([[53] * 16] * 16, cb_top, [[104] * 8] * 8)
        left_below = mb_words([[50] * 16] * 16, cb_bottom, [[100] * 8] * 8)
        right_below = mb_words([[53] * 16] * 16, cb_bottom, [[104] * 8] * 8)
        meta = [meta_word(4, sop=True)] + [meta_word(4)] * 3
        pix = left + right + left_below + right_below
        return word_map(m.process_picture(registers(32, 32, ctrl=ctrl), meta, pix))

    def lines(self, ctrl):
        """Cb column 2 from top to bottom, Cr line 0 and luma line 0."""
        words = self.words(ctrl)

        def unpack(word):
            return [(word >> (8 * i)) & 0xFF for i in range(8)]

        cb = [unpack(words[0x10_0000 + 16 * y])[2] for y in range(16)]
        cr = unpack(words[0x20_0000]) + unpack(words[0x20_0008])
        luma = sum((unpack(words[8 * cw]) for cw in range(4)), [])
        return cb, cr, luma

    def test_decode(self):
        for ctrl, bits in ((0x4, (False, False, True, False)), (0x8, (False, False, False, True)),
                           (0xF, (True, True, True, True)), (0xFFFF_FFF3, (True, True, False, False))):
            config = m.decode_config(registers(16, 16, ctrl=ctrl))
            fields = (config.dbk_en, config.dr_en, config.chroma_dbk_off, config.chroma_dr_off)
            self.assertEqual(fields, bits, hex(ctrl))

    def test_both_clear(self):
        self.assertEqual(self.lines(0x3), (self.CB_BOTH, self.CR_DEBLOCKED, self.LUMA_DEBLOCKED))
        self.assertEqual(self.lines(0x0), (self.CB_INPUT, self.CR_INPUT, self.LUMA_INPUT))

        # Bits 31 to 4 are not fields
        for ctrl in range(16):
            self.assertEqual(self.words(ctrl | 0xFFFF_FFF0), self.words(ctrl), hex(ctrl))

    def test_chroma_deblocking_off(self):
        self.assertEqual(self.lines(0x7), (self.CB_DERINGED, self.CR_INPUT, self.LUMA_DEBLOCKED))

        # Without DBK_EN there is no chroma edge to switch off
        self.assertEqual(self.words(0x6), self.words(0x2))

    def test_chroma_deringing_off(self):
        self.assertEqual(self.lines(0xB), (self.CB_DEBLOCKED, self.CR_DEBLOCKED, self.LUMA_DEBLOCKED))
        self.assertEqual(self.words(0x9), self.words(0x1))

    def test_both_off(self):
        self.assertEqual(self.lines(0xF), (self.CB_INPUT, self.CR_INPUT, self.LUMA_DEBLOCKED))
        self.assertEqual(self.words(0xC), self.words(0x0))

    def test_natural_picture(self):
        # Luma follows DBK_EN and DR_EN alone, and chroma is filtered as if the enable were clear
        picture = CasePicture(48, 32, 1601, qp_range=(12, 31))
        chroma_base = picture.cb_base

        def planes(ctrl):
            words = build_picture(replace(picture, ctrl=ctrl))[3]
            return ([word for word in words if word[0] < chroma_base],
                    [word for word in words if word[0] >= chroma_base])

        luma, _ = planes(0x3)
        self.assertNotEqual(luma, planes(0x0)[0])
        for ctrl, same_chroma in ((0x7, 0x2), (0xB, 0x1), (0xF, 0x0)):
            luma_off, chroma_off = planes(ctrl)
            self.assertEqual(luma_off, luma, hex(ctrl))
            self.assertEqual(chroma_off, planes(same_chroma)[1], hex(ctrl))
            self.assertNotEqual(chroma_off, planes(0x3)[1], hex(ctrl))


class Output(unittest.TestCase):
    def test_addresses_and_drop(self):
        # 32x24 with strides of 256 and 128: 24 luma lines of 4 words and 12 chroma lines of 2 words a plane
        meta = [meta_word(8, sop=True)] + [meta_word(8)] * 3
        pix = constant_mb(1, 2, 3) * 4
        cfg = registers(32, 24, y_stride=256, c_stride=128, y_base=0x1000_0000, cb_base=0x2000_0000,
                        cr_base=0xFFFF_FF00)
        words = m.process_picture(cfg, meta, pix)
        self.assertEqual(len(words), 24 * 4 + 2 * 12 * 2)
        addresses = [addr for addr, _ in words]
        self.assertEqual(addresses, sorted(addresses))
        self.assertIn(0x1000_0000 + 23 * 256 + 24, addresses)
        self.assertNotIn(0x1000_0000 + 24 * 256, addresses)
        self.assertIn(0x2000_0000 + 11 * 128 + 8, addresses)
        self.assertNotIn(0x2000_0000 + 12 * 128, addresses)

        # The Cr plane wraps at 32 bits
        self.assertIn(0xFFFF_FF00 + 128 + 8, addresses)
        self.assertIn(11 * 128 - 0x100 + 8, addresses)

    def test_word_packing(self):
        row = list(range(16))
        mb = mb_words([row] * 16, [[128] * 8] * 8, [[128] * 8] * 8)
        words = m.process_picture(registers(16, 16, ctrl=0x0), [meta_word(8, sop=True)], mb)
        self.assertEqual(words[0], (0, 0x0706_0504_0302_0100))
        self.assertEqual(words[1], (8, 0x0F0E_0D0C_0B0A_0908))


if __name__ == "__main__":
    unittest.main()
