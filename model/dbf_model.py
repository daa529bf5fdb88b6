"""Bit-exact picture-level reference model of Oconee-DBF."""

from dataclasses import dataclass, fields


# Choices on open points
#
# The filter definition is silent on the points below. Each is settled here
# and nowhere else, so that another reading is one edit.

# A chroma edge is enabled by the cbp bit of its own component only (Cb edges
# by bit 11, Cr edges by bit 12), because the blocks either side of it are
# blocks of that plane.
CHROMA_CBP_BIT = {"cb": 4, "cr": 5}

# A qp field of 0 is replaced by 1 before any use, in the edge quantizer and
# in the deringing clip alike.
QP_FLOOR = 1

# Byte addresses are 32 bits wide and wrap.
ADDRESS_MASK = 0xFFFF_FFFF


# Metadata fields
MB_INTRA = 0
MB_INTER = 1
MB_SKIPPED = 2

WORDS_PER_MB = 48
FLAT_TAPS = (1, 1, 2, 2, 4, 2, 2, 1, 1)
DERING_WEIGHTS = ((1, 2, 1), (2, 4, 2), (1, 2, 1))


@dataclass(frozen=True)
class Config:
    dbk_en: bool
    dr_en: bool
    chroma_dbk_off: bool
    chroma_dr_off: bool
    width: int
    height: int
    thr1: int
    thr2: int
    dr_range: int
    y_stride: int
    c_stride: int
    y_base: int
    cb_base: int
    cr_base: int

    @property
    def mb_columns(self):
        return self.width // 16

    @property
    def mb_rows(self):
        return (self.height + 15) // 16


@dataclass(frozen=True)
class MbInfo:
    qp: int
    mb_type: int
    cbp: int

    def block_active(self, bit):
        """True when the block with this cbp bit is intra or coded."""
        if self.mb_type == MB_INTRA:
            return True
        if self.mb_type == MB_SKIPPED:
            return False
        return bool((self.cbp >> bit) & 1)


@dataclass
class Stats:
    flat: int = 0
    flat_smoothed: int = 0
    textured: int = 0
    textured_corrected: int = 0
    dering_blocks: int = 0
    dering_skipped: int = 0
    dering_pixels: int = 0
    dering_changed: int = 0

    def add(self, other):
        for item in fields(self):
            setattr(self, item.name, getattr(self, item.name) + getattr(other, item.name))


def size_is_legal(width, height):
    return 16 <= width <= 1920 and width % 16 == 0 and 16 <= height <= 1088 and height % 2 == 0


def decode_config(cfg):
    """Decode the register values of one configuration set."""
    width = cfg["size"] & 0x7FF
    height = (cfg["size"] >> 16) & 0x7FF
    if not size_is_legal(width, height):
        raise ValueError(f"SIZE 0x{cfg['size']:08x} is refused by the register")
    return Config(
        dbk_en=bool(cfg["ctrl"] & 1),
        dr_en=bool((cfg["ctrl"] >> 1) & 1),
        chroma_dbk_off=bool((cfg["ctrl"] >> 2) & 1),
        chroma_dr_off=bool((cfg["ctrl"] >> 3) & 1),
        width=width,
        height=height,
        thr1=cfg["thresh"] & 0xF,
        thr2=(cfg["thresh"] >> 8) & 0xF,
        dr_range=(cfg["thresh"] >> 16) & 0xFF,
        y_stride=cfg["y_stride"] & 0xFFF8,
        c_stride=cfg["c_stride"] & 0xFFF8,
        y_base=cfg["y_base"] & 0xFFFF_FFF8,
        cb_base=cfg["cb_base"] & 0xFFFF_FFF8,
        cr_base=cfg["cr_base"] & 0xFFFF_FFF8,
    )


def decode_meta(word):
    mb_type = (word >> 5) & 3
    if mb_type == 3:
        mb_type = MB_INTER
    return MbInfo(qp=max(word & 0x1F, QP_FLOOR), mb_type=mb_type, cbp=(word >> 7) & 0x3F)


def edge_qp(qp_p, qp_q):
    return (qp_p + qp_q + 1) >> 1


# Edge filter

def smooth_flat(v, qp):
    """9-tap smoothing of v1 to v8. Returns the new segment."""
    inner = v[1:9]
    if max(inner) - min(inner) >= 2 * qp:
        return list(v)
    p0 = v[0] if abs(v[1] - v[0]) < qp else v[1]
    p9 = v[9] if abs(v[8] - v[9]) < qp else v[8]

    # padded[k + 4] is P[k] for k = -4 to 13
    padded = [p0] * 5 + inner + [p9] * 5
    out = list(v)
    for n in range(1, 9):
        total = sum(tap * padded[n + j] for j, tap in enumerate(FLAT_TAPS))
        out[n] = (total + 8) >> 4
    return out


def correct_textured(v, qp):
    """4-point correction of v4 and v5. Returns the new segment."""
    a0 = 2 * v[3] - 5 * v[4] + 5 * v[5] - 2 * v[6]
    a1 = 2 * v[1] - 5 * v[2] + 5 * v[3] - 2 * v[4]
    a2 = 2 * v[5] - 5 * v[6] + 5 * v[7] - 2 * v[8]
    m = min(abs(a1), abs(a2))
    dv = v[4] - v[5]
    out = list(v)
    if abs(a0) >= 8 * qp or m >= abs(a0) or a0 * dv >= 0:
        return out
    d = min((5 * (abs(a0) - m)) >> 6, abs(dv) >> 1)
    sign = 1 if dv > 0 else -1
    out[4] = v[4] - sign * d
    out[5] = v[5] + sign * d
    return out


def is_flat(v, thr1, thr2):
    eq_cnt = sum(abs(v[i] - v[i + 1]) <= thr1 for i in range(9))
    return eq_cnt >= thr2


def filter_segment(v, qp, thr1, thr2, stats=None):
    """Filter one 10-pixel segment across an edge between v4 and v5."""
    if is_flat(v, thr1, thr2):
        out = smooth_flat(v, qp)
        if stats is not None:
            stats.flat += 1
            stats.flat_smoothed += out != v
    else:
        out = correct_textured(v, qp)
        if stats is not None:
            stats.textured += 1
            stats.textured_corrected += out != v
    return out


# Planes

class Plane:
    """One visible plane with the metadata lookup of its blocks."""

    def __init__(self, name, width, height, mbs, mb_columns):
        self.name = name
        self.width = width
        self.height = height
        self.pixels = [[0] * width for _ in range(height)]
        self.mbs = mbs
        self.mb_columns = mb_columns
        self.mb_size = 16 if name == "y" else 8

    def mb_at(self, x, y):
        return self.mbs[(y // self.mb_size) * self.mb_columns + x // self.mb_size]

    def cbp_bit_at(self, x, y):
        if self.name == "y":
            return ((y % 16) // 8) * 2 + (x % 16) // 8
        return CHROMA_CBP_BIT[self.name]

    def edge_strength(self, p_xy, q_xy):
        """Edge QP, or None when neither block is intra or coded."""
        mb_p = self.mb_at(*p_xy)
        mb_q = self.mb_at(*q_xy)
        if not (mb_p.block_active(self.cbp_bit_at(*p_xy)) or mb_q.block_active(self.cbp_bit_at(*q_xy))):
            return None
        return edge_qp(mb_p.qp, mb_q.qp)


def unpack_planes(config, mbs, pix_words):
    """Place the MB pixel words into the visible planes and drop the padding."""
    columns = config.mb_columns
    if len(pix_words) != WORDS_PER_MB * columns * config.mb_rows:
        raise ValueError(f"{len(pix_words)} pixel words for {columns * config.mb_rows} MBs")
    luma = Plane("y", config.width, config.height, mbs, columns)
    cb = Plane("cb", config.width // 2, config.height // 2, mbs, columns)
    cr = Plane("cr", config.width // 2, config.height // 2, mbs, columns)

    def put(plane, x, y, word):
        if y < plane.height:
            plane.pixels[y][x:x + 8] = [(word >> (8 * i)) & 0xFF for i in range(8)]

    for index in range(columns * config.mb_rows):
        mx = index % columns
        my = index // columns
        words = pix_words[WORDS_PER_MB * index:WORDS_PER_MB * (index + 1)]
        for row in range(16):
            for half in range(2):
                put(luma, 16 * mx + 8 * half, 16 * my + row, words[2 * row + half])
        for row in range(8):
            put(cb, 8 * mx, 8 * my + row, words[32 + row])
            put(cr, 8 * mx, 8 * my + row, words[40 + row])
    return luma, cb, cr


# Passes

def vertical_edges(plane, config, stats):
    """Pass 1: each row edge by edge from left to right."""
    for y in range(plane.height):
        row = plane.pixels[y]
        for x in range(8, plane.width - 4, 8):
            qp = plane.edge_strength((x - 1, y), (x, y))
            if qp is None:
                continue
            row[x - 5:x + 5] = filter_segment(row[x - 5:x + 5], qp, config.thr1, config.thr2, stats)


def horizontal_edge(plane, y, config, stats, chroma):
    """Filter the horizontal edge at line y across the whole plane width."""
    pixels = plane.pixels
    for x in range(plane.width):
        qp = plane.edge_strength((x, y - 1), (x, y))
        if qp is None:
            continue
        segment = [pixels[y - 5 + i][x] for i in range(10)]

        # Row 3 of a chroma block is not held once the block is deringed
        if chroma:
            segment[0] = segment[1]

        filtered = filter_segment(segment, qp, config.thr1, config.thr2, stats)
        for i in range(1, 9):
            pixels[y - 5 + i][x] = filtered[i]


def horizontal_edge_lines(plane):
    """Lines of the horizontal edges whose segment lies inside the plane."""
    return range(8, plane.height - 4, 8)


# Deringing

def dering_block(pixels, qp, dr_range, stats=None):
    """Dering the visible rows of one block (a list of rows of 8) in place."""
    rows = len(pixels)
    high = max(max(row) for row in pixels)
    low = min(min(row) for row in pixels)
    if high - low < dr_range:
        if stats is not None:
            stats.dering_skipped += 1
        return
    if stats is not None:
        stats.dering_blocks += 1

    threshold = (high + low + 1) >> 1
    binary = [[p >= threshold for p in row] for row in pixels]
    clip = qp >> 1
    source = [list(row) for row in pixels]
    for r in range(rows):
        near_rows = (max(r - 1, 0), r, min(r + 1, rows - 1))
        for c in range(8):
            near_columns = (max(c - 1, 0), c, min(c + 1, 7))
            levels = {binary[i][j] for i in near_rows for j in near_columns}
            if len(levels) != 1:
                continue
            total = sum(
                DERING_WEIGHTS[a][b] * source[i][j]
                for a, i in enumerate(near_rows)
                for b, j in enumerate(near_columns)
            )
            p = source[r][c]
            filtered = min(max((total + 8) >> 4, p - clip), p + clip)
            pixels[r][c] = filtered
            if stats is not None:
                stats.dering_pixels += 1
                stats.dering_changed += filtered != p


def dering_block_row(plane, block_row, config, stats):
    y0 = 8 * block_row
    rows = min(8, plane.height - y0)
    for x0 in range(0, plane.width, 8):
        block = [plane.pixels[y0 + r][x0:x0 + 8] for r in range(rows)]
        dering_block(block, plane.mb_at(x0, y0).qp, config.dr_range, stats)
        for r in range(rows):
            plane.pixels[y0 + r][x0:x0 + 8] = block[r]


def block_rows(plane):
    return range((plane.height + 7) // 8)


# Picture

def filter_luma(plane, config, stats):
    if config.dbk_en:
        vertical_edges(plane, config, stats)
        for y in horizontal_edge_lines(plane):
            horizontal_edge(plane, y, config, stats, chroma=False)
    if config.dr_en:
        for block_row in block_rows(plane):
            dering_block_row(plane, block_row, config, stats)


def filter_chroma(plane, config, stats):
    """Each block row takes its top edge and is then deringed before the edge below."""
    deblock = config.dbk_en and not config.chroma_dbk_off
    dering = config.dr_en and not config.chroma_dr_off
    if deblock:
        vertical_edges(plane, config, stats)
    edge_lines = set(horizontal_edge_lines(plane)) if deblock else set()
    for block_row in block_rows(plane):
        if 8 * block_row in edge_lines:
            horizontal_edge(plane, 8 * block_row, config, stats, chroma=True)
        if dering:
            dering_block_row(plane, block_row, config, stats)


def emit_words(plane, base, stride):
    words = []
    for y in range(plane.height):
        row = plane.pixels[y]
        for cw in range(plane.width // 8):
            data = 0
            for i in range(8):
                data |= row[8 * cw + i] << (8 * i)
            words.append(((base + y * stride + 8 * cw) & ADDRESS_MASK, data))
    return words


def process_picture(cfg, meta_words, pix_words, stats=None):
    """Filter one picture and return its visible words as (addr, data), sorted by addr."""
    config = decode_config(cfg)
    if len(meta_words) != config.mb_columns * config.mb_rows:
        raise ValueError(f"{len(meta_words)} metadata words for {config.width}x{config.height}")
    mbs = [decode_meta(word) for word in meta_words]
    luma, cb, cr = unpack_planes(config, mbs, pix_words)
    if stats is None:
        stats = Stats()

    filter_luma(luma, config, stats)
    filter_chroma(cb, config, stats)
    filter_chroma(cr, config, stats)

    words = emit_words(luma, config.y_base, config.y_stride)
    words += emit_words(cb, config.cb_base, config.c_stride)
    words += emit_words(cr, config.cr_base, config.c_stride)
    words.sort(key=lambda word: word[0])
    return words
