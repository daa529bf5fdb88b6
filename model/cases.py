"""Test cases that gen_cases.py writes to tests/cases."""

import random
from dataclasses import dataclass, replace


@dataclass(frozen=True)
class Picture:
    width: int
    height: int
    seed: int
    content: str = "natural"
    fill: str = "extreme"
    qp_range: tuple = (4, 24)
    mb_type_weights: tuple = (3, 5, 2, 0)
    reserved_bits: bool = False
    ctrl: int = 0x3
    thresh: int = 0x0010_0602
    # A stride of 0 stands for the plane width
    y_stride: int = 0
    c_stride: int = 0
    y_base: int = 0x1000_0000
    cb_base: int = 0x1020_0000
    cr_base: int = 0x1030_0000

    def registers(self):
        return {
            "ctrl": self.ctrl,
            "size": (self.height << 16) | self.width,
            "thresh": self.thresh,
            "y_stride": self.y_stride or self.width,
            "c_stride": self.c_stride or self.width // 2,
            "y_base": self.y_base,
            "cb_base": self.cb_base,
            "cr_base": self.cr_base,
        }


@dataclass(frozen=True)
class Case:
    name: str
    about: str
    pictures: tuple


def thresh(thr1, thr2, dr_range):
    return (dr_range << 16) | (thr2 << 8) | thr1


def bases(y_base, c_size):
    """Plane bases with the chroma planes placed after a luma plane of c_size * 4 bytes."""
    return {"y_base": y_base, "cb_base": y_base + 4 * c_size, "cr_base": y_base + 5 * c_size}


# Race sets
RACE_X = dict(
    thresh=thresh(2, 6, 16),
    y_base=0x2000_0000,
    cb_base=0x2010_0000,
    cr_base=0x2018_0000,
)
RACE_Y = dict(
    thresh=thresh(4, 5, 40),
    y_base=0x3000_0000,
    cb_base=0x3010_0000,
    cr_base=0x3018_0000,
    y_stride=64,
    c_stride=32,
)


def race_pictures():
    pictures = []
    for seed, content in ((601, "natural"), (602, "random"), (603, "natural")):
        shared = Picture(32, 32, seed, content=content)
        pictures.append(replace(shared, **RACE_X))
        pictures.append(replace(shared, **RACE_Y))
    return tuple(pictures)


def tall_pictures():
    return (
        Picture(32, 1080, 801, **bases(0x1000_0000, 0x10_0000)),
        Picture(32, 1080, 802, ctrl=0x1, thresh=thresh(3, 7, 24), y_stride=256, c_stride=128,
                **bases(0x1800_0000, 0x10_0000)),
        Picture(32, 1080, 803, thresh=thresh(1, 5, 8), qp_range=(8, 31), y_stride=2048, c_stride=1024,
                **bases(0x2000_0000, 0x40_0000)),
    )


def mixed_pictures():
    """Six pictures of random size, thresholds and enables, with odd metadata values."""
    rng = random.Random(1001)
    pictures = []
    contents = ("natural", "flat", "extreme", "random", "natural", "natural")
    for index, content in enumerate(contents):
        width = 16 * rng.randint(1, 8)
        height = 2 * rng.randint(8, 48)
        y_stride = width + 8 * rng.randint(0, 16)
        c_stride = width // 2 + 8 * rng.randint(0, 8)
        pictures.append(Picture(
            width,
            height,
            1010 + index,
            content=content,
            fill=rng.choice(("extreme", "content")),
            qp_range=(0, 31),
            mb_type_weights=(3, 4, 2, 1),
            reserved_bits=True,
            ctrl=rng.choice((0x1, 0x2, 0x3, 0x3, 0x3)),
            thresh=thresh(rng.randint(0, 6), rng.randint(3, 9), rng.randint(0, 64)),
            y_stride=y_stride,
            c_stride=c_stride,
            **bases(0x4000_0000 + 0x0100_0000 * index, 0x4_0000),
        ))
    return tuple(pictures)


CASES = (
    Case("workload", "One 1920x48 natural picture at the default thresholds, for the sustained run.", (
        Picture(1920, 48, 101, y_stride=1920, c_stride=960),
    )),
    Case("stalls", "A 320x64 natural picture and a 176x144 flat picture at other bases.", (
        Picture(320, 64, 201),
        Picture(176, 144, 202, content="flat", y_base=0x1100_0000, cb_base=0x1120_0000,
                cr_base=0x1130_0000),
    )),
    Case("pad8", "Three natural pictures with eight padding lines of 0/255 pattern and wide strides.", (
        Picture(64, 40, 301, y_stride=4096, c_stride=2048, **bases(0x1000_0000, 0x4_0000)),
        Picture(48, 24, 302, y_stride=2048, c_stride=1024, **bases(0x1400_0000, 0x2_0000)),
        Picture(112, 56, 303, y_stride=8192, c_stride=4096, **bases(0x1800_0000, 0x8_0000)),
    )),
    Case("widths", "Natural pictures 32 lines high and 1, 2, 3 and 120 MBs wide.", (
        Picture(16, 32, 401),
        Picture(32, 32, 402, y_base=0x1100_0000, cb_base=0x1120_0000, cr_base=0x1130_0000),
        Picture(48, 32, 403, y_base=0x1200_0000, cb_base=0x1220_0000, cr_base=0x1230_0000),
        Picture(1920, 32, 404, y_base=0x1300_0000, cb_base=0x1320_0000, cr_base=0x1330_0000),
    )),
    Case("backtoback", "Four natural pictures of different sizes and settings, one without deringing "
         "and one without deblocking.", (
        Picture(64, 48, 501),
        Picture(32, 64, 502, ctrl=0x1, thresh=thresh(3, 5, 32), y_stride=128, c_stride=64,
                **bases(0x1100_0000, 0x1_0000)),
        Picture(96, 16, 503, ctrl=0x2, thresh=thresh(1, 7, 8), qp_range=(10, 31),
                **bases(0x1200_0000, 0x1_0000)),
        Picture(48, 32, 504, thresh=thresh(2, 4, 20), y_stride=1024, c_stride=512,
                **bases(0x1300_0000, 0x1_0000)),
    )),
    Case("race", "Three 32x32 contents, each under set X and then under set Y.", race_pictures()),
    Case("w48", "One 48x64 natural picture, three MBs wide.", (
        Picture(48, 64, 701),
    )),
    Case("tall", "Three 32x1080 natural pictures with changing settings and bases.", tall_pictures()),
    Case("resets", "Four 32x32 pictures, natural and random in turn.", (
        Picture(32, 32, 901),
        Picture(32, 32, 902, content="random", y_base=0x1100_0000, cb_base=0x1120_0000,
                cr_base=0x1130_0000),
        Picture(32, 32, 903, y_base=0x1200_0000, cb_base=0x1220_0000, cr_base=0x1230_0000),
        Picture(32, 32, 904, content="random", y_base=0x1300_0000, cb_base=0x1320_0000,
                cr_base=0x1330_0000),
    )),
    Case("mixed", "Six pictures of random size, content, thresholds and enables, with qp 0, "
         "mb_type 3 and reserved metadata bits set.", mixed_pictures()),
    Case("flat", "Two 128x64 flat pictures, one at low and one at high qp.", (
        Picture(128, 64, 1101, content="flat", qp_range=(1, 6)),
        Picture(128, 64, 1102, content="flat", qp_range=(20, 31), y_base=0x1100_0000,
                cb_base=0x1120_0000, cr_base=0x1130_0000),
    )),
)


# Release 1.1: chroma deblocking and deringing switched off by CTRL bits 2 and 3
C_DBK_OFF = 0x4
C_DR_OFF = 0x8


def chroma_race_pictures():
    """Each content under set X and then under set Y, with sets that differ in bits 2 and 3."""
    pictures = []
    sets = (
        (1536, 0x3, 0x3 | C_DBK_OFF | C_DR_OFF),
        (1519, 0x3 | C_DBK_OFF, 0x3 | C_DR_OFF),
        (1520, 0x3 | C_DBK_OFF | C_DR_OFF, 0x3),
    )
    for seed, ctrl_x, ctrl_y in sets:
        shared = Picture(32, 32, seed, qp_range=(12, 31))
        pictures.append(replace(shared, ctrl=ctrl_x, **RACE_X))
        pictures.append(replace(shared, ctrl=ctrl_y, **RACE_Y))
    return tuple(pictures)


CHROMA_CASES = (
    Case("chroma_dbk_off", "Natural and flat pictures with C_DBK_OFF set and C_DR_OFF clear.", (
        Picture(64, 48, 1201, ctrl=0x3 | C_DBK_OFF),
        Picture(48, 40, 1202, ctrl=0x1 | C_DBK_OFF, thresh=thresh(3, 5, 8), qp_range=(12, 31),
                **bases(0x1100_0000, 0x1_0000)),
        Picture(32, 32, 1203, content="flat", ctrl=0x3 | C_DBK_OFF, qp_range=(8, 24),
                **bases(0x1200_0000, 0x1_0000)),
    )),
    Case("chroma_dr_off", "Natural pictures with C_DR_OFF set and C_DBK_OFF clear.", (
        Picture(64, 48, 1301, ctrl=0x3 | C_DR_OFF),
        Picture(48, 40, 1302, ctrl=0x2 | C_DR_OFF, thresh=thresh(2, 6, 8), qp_range=(12, 31),
                **bases(0x1100_0000, 0x1_0000)),
        Picture(32, 32, 1303, ctrl=0x3 | C_DR_OFF, thresh=thresh(3, 5, 8), qp_range=(16, 31),
                **bases(0x1200_0000, 0x1_0000)),
    )),
    Case("chroma_off", "Natural pictures with C_DBK_OFF and C_DR_OFF both set, with and without "
         "DBK_EN and DR_EN.", (
        Picture(64, 48, 1401, ctrl=0x3 | C_DBK_OFF | C_DR_OFF),
        Picture(48, 32, 1402, ctrl=0x1 | C_DBK_OFF | C_DR_OFF, qp_range=(12, 31),
                **bases(0x1100_0000, 0x1_0000)),
        Picture(32, 32, 1403, ctrl=0x2 | C_DBK_OFF | C_DR_OFF, thresh=thresh(2, 6, 8),
                **bases(0x1200_0000, 0x1_0000)),
    )),
    Case("chroma_backtoback", "One natural content under four sets that differ in C_DBK_OFF and "
         "C_DR_OFF, then a second content under two more.", (
        Picture(48, 32, 1601, qp_range=(12, 31)),
        Picture(48, 32, 1601, ctrl=0x3 | C_DBK_OFF | C_DR_OFF, qp_range=(12, 31),
                **bases(0x1100_0000, 0x1_0000)),
        Picture(48, 32, 1601, ctrl=0x3 | C_DBK_OFF, qp_range=(12, 31), **bases(0x1200_0000, 0x1_0000)),
        Picture(48, 32, 1601, ctrl=0x3 | C_DR_OFF, qp_range=(12, 31), **bases(0x1300_0000, 0x1_0000)),
        Picture(32, 48, 1602, thresh=thresh(3, 5, 8), **bases(0x1400_0000, 0x1_0000)),
        Picture(32, 48, 1602, ctrl=0x3 | C_DBK_OFF | C_DR_OFF, thresh=thresh(3, 5, 8),
                **bases(0x1500_0000, 0x1_0000)),
    )),
    Case("chroma_race", "Three 32x32 contents, each under set X and then under set Y, where X and Y "
         "differ in C_DBK_OFF and C_DR_OFF.", chroma_race_pictures()),
    Case("chroma_resets", "Four 32x32 natural pictures, each with C_DBK_OFF or C_DR_OFF set.", (
        Picture(32, 32, 1701, ctrl=0x3 | C_DBK_OFF),
        Picture(32, 32, 1702, ctrl=0x3 | C_DR_OFF, thresh=thresh(2, 6, 8),
                **bases(0x1100_0000, 0x1_0000)),
        Picture(32, 32, 1703, ctrl=0x3 | C_DBK_OFF | C_DR_OFF, **bases(0x1200_0000, 0x1_0000)),
        Picture(32, 32, 1704, ctrl=0x3 | C_DR_OFF, thresh=thresh(2, 6, 8),
                **bases(0x1300_0000, 0x1_0000)),
    )),
)


# Release 1.2: a chroma plane of 500 lines, whose last block row is cut at
# line 500. Its cut rows lie between lines 256 and 511 of the plane.
ECO2_CASES = (
    Case("tall_cut", "A 32x1000 natural picture, whose chroma planes end four lines into a block row.", (
        Picture(32, 1000, 1801, thresh=thresh(2, 6, 8), **bases(0x2800_0000, 0x10_0000)),
    )),
)
