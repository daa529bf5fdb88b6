Oconee-DBF specification
========================

Oconee-DBF is the deblocking and deringing post-processor on the display path
of the in-car media SoC. It takes decoded 4:2:0 macroblocks (MBs) and their
metadata from the video decoder on its north edge, filters the 8x8 block edges
and the ringing inside blocks, and writes the picture to the display
controller's frame-buffer write port on its south edge. It never feeds a
reference frame, so its arithmetic is ours to define, and this document
defines it exactly. The reference model in model/ implements this document and
nothing else.

The block is one flat level on IHP SG13G2 with eight SRAM macros, closed at
106 MHz at the slow corner (1.08 V, 125 C) with the Grade 2 aging derate.
Release 3.0 closes the same block at 120 MHz (Release 3.0 at 120 MHz), and
release 4.0 makes it again in the chip's smaller slot (Floorplan).
Port and register tables are in the interface document (Oconee-DBF interface).

Pictures and data formats
-------------------------

A picture is ``width`` x ``height`` luma pixels with two chroma planes of
``width/2`` x ``height/2``, 8 bits a pixel. ``width`` is a multiple of 16 from
16 to 1920 and ``height`` a multiple of 2 from 16 to 1088. The decoder sends
``W_mb = width/16`` MBs a row and ``H_mb = ceil(height/16)`` MB rows, in
raster order. When ``height`` is not a multiple of 16, the last MB row carries
padding lines below line ``height``. Padding is never filtered into visible
pixels and never written.

Each MB is one metadata word and 48 pixel words. A pixel word holds eight
horizontally adjacent pixels, the leftmost in bits 7:0. The 48 words are the 16
luma rows of two words each (left half first), then 8 Cb rows and 8 Cr rows of
one word each.

The metadata word:

======= ============ ==========================================================
bits    field        meaning
======= ============ ==========================================================
4:0     ``qp``       quantizer, 1 to 31 (0 is taken as 1)
6:5     ``mb_type``  0 intra, 1 inter, 2 skipped, 3 taken as inter
12:7    ``cbp``      coded-block flags: bits 7 to 10 luma blocks 0 to 3
                     (upper left, upper right, lower left, lower right),
                     bit 11 Cb, bit 12 Cr
13      ``sop``      start of picture, set on the first MB of a picture
31:14   reserved     ignored
======= ============ ==========================================================

A block is *coded* when its ``cbp`` bit is set and its MB is not skipped.

Edge filter
-----------

The filter is the one of MPEG-4 Part 2 post-processing, written here in exact
integer arithmetic. A block edge is filtered along segments of ten pixels
``v0`` to ``v9`` that cross it, the edge lying between ``v4`` and ``v5``. For
a vertical edge at column ``x`` the segment is the pixels ``x-5`` to ``x+4``
of one row. For a horizontal edge at line ``y`` it is lines ``y-5`` to
``y+4`` of one column.

Strength and enable
~~~~~~~~~~~~~~~~~~~

The blocks on either side are ``p`` (left or above) and ``q``. The edge's
quantizer is ``QP = (qp_p + qp_q + 1) >> 1``, with ``qp`` of each block's MB.
The edge is filtered when deblocking is enabled (``CTRL.DBK_EN``) and at
least one of the two blocks is intra or coded. A chroma edge looks at the
coded-block flag of its own component. From release 1.1 a chroma edge (Cb or
Cr, in either pass) is also left unfiltered while ``CTRL.C_DBK_OFF`` is set
in the picture's set; luma edges do not look at that bit.

Mode decision
~~~~~~~~~~~~~

The near-equal count is ``eq_cnt = sum over i = 0..8 of (|v_i - v_(i+1)| <=
THR1)``, with ``THR1`` from ``THRESH``. The segment is *flat* when
``eq_cnt >= THR2``, and *textured* otherwise.

Flat segments: 9-tap smoothing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If ``max(v1..v8) - min(v1..v8) >= 2*QP`` nothing changes. Otherwise the
segment is padded at both ends::

    p0 = v0 if |v1 - v0| < QP else v1
    p9 = v9 if |v8 - v9| < QP else v8
    P[k] = p0 for k <= 0,  v_k for 1 <= k <= 8,  p9 for k >= 9

and each of ``v1`` to ``v8`` is replaced by (every output is computed from the
segment as it was before this edge)::

    v_n' = (P[n-4] + P[n-3] + 2P[n-2] + 2P[n-1] + 4P[n]
            + 2P[n+1] + 2P[n+2] + P[n+3] + P[n+4] + 8) >> 4

Textured segments: 4-point correction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only ``v4`` and ``v5`` change. With signed arithmetic::

    a0 = 2*v3 - 5*v4 + 5*v5 - 2*v6
    a1 = 2*v1 - 5*v2 + 5*v3 - 2*v4
    a2 = 2*v5 - 5*v6 + 5*v7 - 2*v8
    m  = min(|a1|, |a2|)
    dv = v4 - v5

A correction is made only when ``|a0| < 8*QP``, ``m < |a0|``, and ``a0`` and
``dv`` have opposite signs (both non-zero). Its size is::

    d = min((5*(|a0| - m)) >> 6, |dv| >> 1)

and ``v4' = v4 - sign(dv)*d``, ``v5' = v5 + sign(dv)*d``. So the step at the
edge only ever shrinks, by at most half.

Which edges are filtered
~~~~~~~~~~~~~~~~~~~~~~~~

Every multiple of 8 in each plane is a block edge. An edge is filtered only
when its whole segment lies inside the visible plane. A vertical edge at
``x`` needs ``x >= 8`` and ``x + 4 < plane width``, and a horizontal edge at
``y`` needs ``y >= 8`` and ``y + 4 < plane height``. The picture borders, line
``height`` (``height/2`` for chroma) included, are therefore never filtered,
and no padding line ever reaches a filter. For example at 1920 x 1080 the
luma edge at line 1072 is filtered and the chroma edge at line 536 is not,
because its ``v9`` would be line 540.

Order of filtering
~~~~~~~~~~~~~~~~~~

Luma is filtered exactly as a whole-frame two-pass filter:

1. Pass 1, vertical edges. Each row is filtered edge by edge from left to
   right, and each segment reads the values that the edge before it left.
2. Pass 2, horizontal edges, on the output of pass 1. Each column is filtered
   edge by edge from top to bottom in the same way.

Chroma takes pass 1 in the same way. Pass 2 and deringing of chroma depart
from the whole-frame filter in two ways, because the top-neighbour store keeps
only rows 4 to 7 of each chroma block:

- A chroma block is deringed after its top and side edges are filtered and
  before the edge below it is. Its rows 4 to 7 then take the edge below in the
  next MB row, in their deringed form.
- At a horizontal chroma edge ``v0`` is replaced by ``v1`` (row 3 of the
  block above is no longer held). So ``p0 = v1`` and the pair ``(v0, v1)``
  always counts as near-equal.

Deringing
---------

Deringing works on each 8x8 block alone, after deblocking (for chroma, in the
order given above). Only the block's visible rows count. A block that line
``height`` (``height/2``) cuts has ``n`` visible rows, and a block wholly below
it is not processed. With ``max`` and ``min`` over the visible pixels::

    range = max - min
    thr   = (max + min + 1) >> 1

If deringing is disabled (``CTRL.DR_EN``) or ``range < DR_RANGE`` the block is
unchanged. From release 1.1 a chroma block is also unchanged while
``CTRL.C_DR_OFF`` is set in the picture's set, so its rows 4 to 7 go to the
top-neighbour store as they left deblocking, as with ``DR_EN`` clear; luma
blocks do not look at that bit. Otherwise each pixel is binarised, ``b = (p >= thr)``. For each
visible pixel the 3x3 neighbourhood is taken inside the block, with rows
clamped to ``0..n-1`` and columns to ``0..7`` (the block's own edge pixels are
replicated). Where all nine ``b`` are equal the pixel is smoothed and
clipped::

    f  = (p[-1,-1] + 2p[-1,0] + p[-1,1] + 2p[0,-1] + 4p[0,0] + 2p[0,1]
          + p[1,-1] + 2p[1,0] + p[1,1] + 8) >> 4
    md = qp >> 1
    p' = min(max(f, p - md), p + md)

with ``qp`` of the block's MB. Elsewhere the pixel is unchanged. All nine
neighbours are read before any is replaced.

Output
------

Every visible pixel is written exactly once per picture, in 64-bit words of
eight pixels. A word of plane ``k`` at column word ``cw`` (pixels ``8cw`` to
``8cw+7``) and line ``y`` goes to byte address::

    addr = BASE_k + y * STRIDE_k + 8 * cw

with ``Y_BASE``, ``CB_BASE``, ``CR_BASE``, ``Y_STRIDE`` and ``C_STRIDE``
(both chroma planes share ``C_STRIDE``) from the picture's configuration, in
32-bit arithmetic that wraps. Software must not program planes that overlap. No
word at or below line ``height`` (``height/2``) is written, so nothing lands
past a plane.

Units and data flow
-------------------

======================= ===========================================================
unit                    job
======================= ===========================================================
``dbf_apb``             APB shadow registers, COMMIT, the committed set and its
                        request and acknowledge to the core, status
``dbf_seq``             slot sequence, picture start and end, two configuration
                        entries, stage start and done, clock-gate enables
``dbf_meta``            metadata input and store, edge enables and quantizers
``dbf_window``          pixel input, top context from the store, input buffer fill
``dbf_edge_pass``       ``u_pass_v`` (vertical edges) and ``u_pass_h``
                        (horizontal edges), ``LANES`` lanes of ``dbf_edge_lane``
``dbf_transpose``       two 8x8 byte arrays between the passes
``dbf_dering``          deringing and the chroma store write-back
``dbf_fbw``             address, drop and the write port handshake
======================= ===========================================================

Slots
~~~~~

The work of a picture is cut into *slots*, one for each position ``(mx, my)``
with ``0 <= mx <= W_mb`` and ``0 <= my <= H_mb``. Slot ``(mx, my)`` takes in
MB ``(mx, my)`` when there is one, and finishes the 16x16 luma region shifted
8 pixels left and up, columns ``16mx-8`` to ``16mx+7`` and lines ``16my-8`` to
``16my+7``. A block is final only after its right and bottom neighbours have
been through the passes, which is why the region is shifted. The slot also
finishes chroma block column ``mx-1``: rows 4 to 7 of block ``(mx-1, my-1)``
and rows 0 to 3 of block ``(mx-1, my)``.

Slot ``mx = W_mb`` is the row-end flush (the last 8 luma columns and last
chroma block of the row), and row ``my = H_mb`` is the picture-end flush (the
held rows of the last MB row). They have no MB to take in. Parts of a region
that lie outside the picture are computed and then dropped by the write port.

The slots run through three stages, each a slot behind the one before:

- W, the window unit, fills one input buffer with the MB (words 0 to 47) and
  its top context (words 48 to 71).
- P, the two passes with the transpose buffer between them, reads the other
  input buffer and writes a deblocked buffer. Pass 1 also writes the
  left-context carry (words 72 to 103) into the input buffer that W is
  filling, and pass 2 writes luma rows 8 to 15 to the top-neighbour store.
- D, the deringing stage, reads the other deblocked buffer, writes chroma
  rows 4 to 7 to the top-neighbour store and sends words to the write port.

The sequencer starts all three stages together and starts the next slot when
every busy stage is done, so the stages move in lockstep and a stall anywhere
(a decoder gap, ``fbw_ready`` low) holds all of them. The buffers swap at
every slot.

Top context hazard
~~~~~~~~~~~~~~~~~~

W reads for slot ``s`` the store words that slot ``s - R`` wrote, where
``R = W_mb + 1`` is the number of slots a row. In lockstep slot ``s - R`` has
finished when ``R >= 3``. With ``R = 2`` (a picture one MB wide) its D stage
runs in the same slot as W's reads, so W waits for it. The rule the sequencer
applies is general: W reads the top context of slot ``s`` only after slot
``s - R`` has written all its store words, whatever the width and however long
the write port stalls. Every store word is read at least one slot before it is
rewritten, because W runs a slot ahead of P and two ahead of D.

Pass 1 and the transpose
~~~~~~~~~~~~~~~~~~~~~~~~

Pass 1 has a datapath for each image row of a block. For luma a row of slot
``(mx, my)`` is 24 pixels: the carry (columns ``16mx-8`` to ``16mx-1`` as they
left pass 1 in the slot before) and the MB's 16 columns. Pass 1 filters the
edges at ``16mx`` and ``16mx+8``, sends columns ``16mx-8`` to ``16mx+7`` to
the transpose and columns ``16mx+8`` to ``16mx+15`` to the carry. Chroma rows
are 16 pixels (the carried block and the MB's block) with one edge at
``8mx``. The carried block goes on to the transpose and the MB's block, after
the edge, to the carry. The rows arrive through the single read port one a
cycle, so one row's segment is ready each cycle, and every row goes through
one shared filter of three pipeline stages. A lane of pass 1 is therefore a
row's datapath and a byte of the column slice, not a filter of its own.

Pass 2 walks each block column from the top, so pass 1 emits blocks in the
order upper left, lower left, upper right, lower right, Cb, Cr. Its lanes
therefore leave each row at the internal edge and resume it later, and the
lane state there is saved. The transpose buffer turns pass 1's column slices
into row slices. When both of its arrays are full, pass 1 stalls and pass 2
never does. Pass 2's first slice of a block enters at most 5 cycles after pass
1's last slice of that block leaves. This bound stands as an assertion in the
RTL and as a formal proof.

Pass 2
~~~~~~

Each lane of pass 2 takes one image column. A luma block column is 24 lines:
the 8 held lines from the top context (already through both passes up to the
internal edge of the MB row above, so they skip pass 1) and the 16 lines from
the transpose. Pass 2 filters the edges at ``16my`` and ``16my+8``, writes
lines ``16my-8`` to ``16my+7`` to the deblocked buffer and lines ``16my+8`` to
``16my+15`` to the top-neighbour store. A chroma block column is 12 lines:
rows 4 to 7 of the block above (from the store, already deringed) and the
block from the transpose, with the edge at ``8my``. All 12 lines go to the
deblocked buffer.

Deringing and output
~~~~~~~~~~~~~~~~~~~~

D derings the four luma blocks of the region and the chroma blocks
``(mx-1, my)``. It sends the luma blocks, rows 4 to 7 of the chroma blocks
above (which need no more work) and rows 0 to 3 of the deringed chroma blocks
to the write port, and writes rows 4 to 7 of the deringed chroma blocks to the
store.

Configuration entries
~~~~~~~~~~~~~~~~~~~~~

Software writes shadow registers over APB and makes them a *set* with a
COMMIT write. The committed set crosses to the core by a request and
acknowledge and waits there as the pending set. At each picture start the
sequencer takes the pending set if there is one, or else the last set used,
into a free configuration entry, and every slot of the picture carries that
entry's tag. There are two entries, so a new picture can start while the last
one flushes with its own bases, stride and size. An entry is freed when the
picture's last slot has left the write port, dropped words counting as done,
and a picture start waits for a free entry. A picture that starts with no set
committed since the last APB reset is taken in and dropped, with nothing
written, and ``STATUS.DROPPED`` is set. The rules at the ports are in the
interface document.

Memories
--------

========================= ================================ ===== ==============================
instance                  macro                            words contents
========================= ================================ ===== ==============================
``u_top_store0``          RM_IHPSG13_1P_1024x64_c2_bm_bist  960  luma rows 8-15, even column words
``u_top_store1``          RM_IHPSG13_1P_1024x64_c2_bm_bist  960  luma rows 8-15, odd column words
``u_top_store2``          RM_IHPSG13_1P_1024x64_c2_bm_bist  960  chroma rows 4-7
``u_in_buf0``, ``1``      RM_IHPSG13_1P_256x64_c2_bm_bist   104  input window and carry
``u_dbk_buf0``, ``1``     RM_IHPSG13_1P_256x64_c2_bm_bist    56  deblocked window
``u_meta_store``          RM_IHPSG13_1P_256x16_c2_bm_bist   240  16 bits a MB, two MB rows
========================= ================================ ===== ==============================

Every macro is single-port. The 256x64 and 256x16 wrappers register read
data at once, so a read issued in cycle ``k`` gives data from the wrapper's
register in cycle ``k+2``. The 1024x64 wrappers register it one edge later
(``read_late_q``), in cycle ``k+3``, since their access does not fit one cycle
at 120 MHz, and the window unit reads a store at most once in four cycles.
``A_DLY`` is tied to 1 and the BIST inputs are tied off.

Word layouts
~~~~~~~~~~~~

Column words count in units of 8 pixels of a plane (``cw = x/8``). Slot
``(mx, my)`` has two luma block columns, ``h = 0`` (``cw = 2mx-1``) and
``h = 1`` (``cw = 2mx``), and chroma block column ``b = mx-1``.

Input buffer, for the slot being filled:

======== ============================================================
word     contents
======== ============================================================
0-47     the MB in arrival order: luma row ``r`` half ``k`` at
         ``2r + k``, Cb row ``r`` at ``32 + r``, Cr row ``r`` at ``40 + r``
48-63    luma top context: row ``8+i`` of the MB row above, block
         column ``h``, at ``48 + 8h + i``
64-71    chroma top context: row ``4+i`` of block ``(b, my-1)``,
         Cb at ``64 + i``, Cr at ``68 + i``
72-87    luma carry: row ``r`` of columns ``16mx-8`` to ``16mx-1`` at ``72 + r``
88-103   chroma carry: Cb row ``r`` of block ``b`` at ``88 + r``,
         Cr at ``96 + r``
======== ============================================================

In the deblocked buffer, luma line ``16my-8+i`` (``i = 0..15``) of block
column ``h`` is at ``16h + i``. Chroma line ``8my-4+j`` (``j = 0..11``) is at
``32 + j`` for Cb and ``44 + j`` for Cr.

In the top-neighbour store, luma row ``8+i`` of column word ``cw`` is in store
``cw mod 2`` at ``8*(cw >> 1) + i``. Chroma row ``4+i`` of block column ``b``
is in store 2 at ``8b + i`` (Cb) and ``8b + 4 + i`` (Cr).

In the metadata store, the 16-bit record of MB ``(mx, my)`` (``qp``,
``mb_type``, ``cbp``) is at ``128*(my mod 2) + mx``.

Accesses per slot
~~~~~~~~~~~~~~~~~

============== ================================== ===================================
memory         accesses                           per slot (124 cycles at 8 lanes)
============== ================================== ===================================
input buffer   W: 48 MB + 24 context writes,      104 on the one being filled,
(filling)      P: 32 carry writes                 P's carry writes take priority
input buffer   P: 80 pass-1 reads, 24 context     104 reads
(reading)      reads for pass 2
deblocked      P: 56 writes / D: 56 reads         56 on each
store 0, 1     W: 8 reads each, P: 8 writes each  16 each, writes take priority
store 2        W: 8 reads, D: 8 writes            16, writes take priority
metadata       1 write, 2 reads                   3
============== ================================== ===================================

The slot is the P stage's time plus one cycle of the sequencer. The counts are
the same at 4 lanes, where the slot is 151 cycles.

Throughput
----------

A slice of a block is ``LANES`` pixels wide, so a block takes
``8 * ceil(8/LANES)`` cycles in each pass. The P stage reads 104 input-buffer
words a slot through one port, so at 8 lanes its read port and not its lanes
sets the slot. The P stage takes 123 cycles a slot at 8 lanes and 150 at 4,
the window unit at most 107 at 8 lanes and 99 at 4, and deringing 92 at 8
lanes and 138 at 4, so the P stage sets the slot at both lane counts. The
sequencer adds 1 cycle a slot, which makes the slot 124 cycles at 8 lanes and
151 at 4.

A row takes ``W_mb + 1`` slots, so at 1920 pixels and a slot of ``T`` cycles a
MB costs ``121 T / 120`` cycles, and the picture-end flush adds one row of
slots for every picture. The specification's goal,
``mb_cycles * LANES <= 1024``, allows ``T <= 126`` at 8 lanes and
``T <= 253`` at 4. The workload run measures 152.26 cycles a MB at 4 lanes
(609) and 125.03 at 8 (1,000), as recorded in R01.

A 1920 x 1080 picture is 69 rows of 121 slots, 8,349 slots. At 4 lanes and a
151-cycle slot that is about 1,261,000 cycles, well under the 2,120,000 cycles
of a frame at 50 frames/s and 106 MHz (2,400,000 at 120 MHz). The values of
``LANES`` are 4 and 8.
Values of 5 to 7 would give the 4-lane rate with more cells and are rejected
at elaboration.

Timing budget
-------------

The core period is 9.433 ns. Setup uncertainty is 0.28 ns and hold
uncertainty 50 ps, at both corners. Late cell delays carry 5% OCV and 4%
aging (1.092), early cells 0.95, and nets 5% both ways. The 1024x64 store
reads in about 7.3 ns at the slow corner, 8.0 ns derated, which leaves about
0.9 ns for the wire, the capture flop's setup (about 0.33 ns) and the
uncertainty. So every macro's read data is captured by flops at its pin edge
(the wrapper's first stage) and nothing else happens in that cycle. The
256x64 buffers read in about 5.2 ns. Macro hold times reach 0.9 ns at the
slow corner, so their address, data and enable pins need hold buffers after
the clock tree, with a 0.1 ns margin.

Floorplan
---------

The outline is 3.5:1, long east to west, between the decoder on the north
edge and the write port on the south edge. Releases 1.0 to 3.0 sized the
core so that the cells after scan and the macros filled 52% of it (3772.80 x
1077.30 um). From release 4.0 the outline is the chip's slot, at most
3,310,609 um2 at 3.5:1, 20% below release 1.0's die. The flow derives the
height from that area in whole rows, and the width in whole sites so that
the die's and the core's aspect miss 3.5:1 by the same share (0.56%), since
the margins are not in proportion:

=============================== =============================================
item                            size
=============================== =============================================
die                             3381.12 x 971.46 um, 3,284,623 um2, 3.480:1
core                            3365.76 x 956.34 um at (7.68, 7.56), 3.219 mm2, 3.519:1
cells, scan growth, macros      0.794, 0.122 and 1.193 mm2 (first placement)
the same, of the core           65.5% (release 3.0: 52%)
=============================== =============================================

====== ================= ===============================================================
row    orientation       west to east
====== ================= ===============================================================
north  R0, pins south    ``u_meta_store`` at x 7.68, a 150 um channel for ``pix_*`` and
                         ``meta_*``, an open stretch of 585 um, then ``u_top_store0``,
                         ``u_top_store1`` and ``u_top_store2`` at x 979.68, 1784.16
                         and 2588.64, 20 um apart and flush with the east end
band                     APB and synchronisers, metadata and window units, pass 1,
                         transpose, pass 2, deringing, write port
south  MX, pins north    ``u_in_buf0``, ``u_in_buf1``, ``u_dbk_buf0``, ``u_dbk_buf1`` at
                         x 7.68, 817.92, 1628.16 and 2438.88, 25.76 um apart, then a
                         150 um channel for ``fbw_*`` (x 3223.36 to 3373.44)
====== ================= ===============================================================

Every macro keeps a 40 um halo, and its pins face the band. The four 784.48 um
buffers take 3137.92 um of the south row, so the channel and the three gaps
share the 227.8 um that is left. The flow stops on a core where a row with
gaps of 20 um and its channel would not fit. The three top-neighbour stores
stand together at the east end, because two pockets between them would each
hold pass 1 or pass 2 logic behind a 244 um mouth, which is where the first
global route overflowed (R38). The open stretch in the north-west, beside
the decoder's pins, holds most of the window unit (78% of its cell area in
the final layout of R39), 29% of pass 1 and 19% of the transpose. The rest
of pass 1 lies in the band under ``u_top_store0``.

The north row is 336 um deep and the south row 119 um, so the band between
the halos runs from y 166.34 to 587.44 um (421 um, against 540 um in release
3.0), and in the open stretch up to the core top. Each wrapper's read-data
flops are fenced in a 22.68 um strip just outside its macro's halo.

Pins keep release 3.0's edges, layers, sizes and order (the interface
document's pin table). The north pins keep their places (x 250.08 to 388.32
um), since the channel is where it was. The south pins move 360.96 um west as
one group, into the channel of the narrower core (x 3275.04 to 3368.16 um). The west pins are mapped
linearly into the stretch between the corner macros' halos (y 166.74 to
804.72 um), keeping at least two tracks apart, with ``clk`` at mid-height
(y 485.52 um, the track nearest the core's middle). APB, clocks, resets and
scan stay on the west edge.

Power grid
----------

Metal1 rails follow the rows. Metal5 carries horizontal straps, 1.8 um wide,
with a VDD and VSS pair every 52.92 um (14 rows, 18 pairs on release 4.0's
core). The straps run along the middle of a row, because a strap over a rail
of the other net would cut that rail off. The straps cross the macros'
Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join them.
TopMetal1 carries vertical straps 2.2 um wide every 75.6 um, which are the
block's supply pins. Under each TopMetal1 strap, outside the macros, a 1 um
Metal4 strap of the same net meets every rail of its net and every Metal5
strap that it crosses. Until release 3.0 the rails met TopMetal1 through
stacks of their own, which put a Metal5 pad under each TopMetal1 strap at
every rail of its net, about 38 um apart along each row, and the
double-width clock trunk jogged round each pad through two Via4 cuts (R39).
A Metal5 pair blocks about 12 of every 126 Metal5 tracks, which leaves nine
in ten for the clock trunk and the signals that cross the macros. Each
Metal4 strap closes four Metal4 tracks, 5.1% of those outside the macros. TopMetal2 belongs to the
chip and holds nothing of the block. The limits are a static drop of 2% a
rail and a DC current density of 80% of the technology LEF's limits at the
workload's activity.

Clock tree
----------

``clk`` enters at mid-height on the west edge. A buffer at the pin drives one
double-width Metal5 run to the middle of the band, and from there a balanced
spine runs east and west on Metal5 with Metal4 ribs, with the same number of
buffer stages to every tap. A trunk repeated from the west end would put about
1 ns between the west and east taps, past the skew limit. Leaves are built
below the taps in clusters of at most 8 (the library's fanout limit). Every
clock net that drives other clock buffers, clock-gate outputs included, is a
trunk net and takes the double-width rule on Metal4 and Metal5. Each clock
gate drives one buffer of at least drive 4, since the gate cell has drive 1.
The targets are an insertion delay of at most 2.7 ns, a skew of at most
0.6 ns with the macro clock pins, a clock slew of at most 0.5 ns at every
corner and in every mode (built to about 0.2 ns at the slow corner, since
sign-off holds clock pins to 150 ps at the typical corner and ``A_CLK`` to
0.38 ns at the fast one), and at least 90% of trunk wire on Metal4 and Metal5
at double width. ``pclk`` is a small tree at the west end.

From release 2.0 the spine has no room for the gates: 99 gates of ``clk``
hang on the eight ribs, through feed buffers of at most eight gates each,
and the ``pclk`` gate behind ``pclk``'s root buffer. Each gate sits at the
median of its registers and drives the tree builder's root buffer of its
own subtree (drive 8), and the gates whose trees end latest move one level
up the trunk. The limits above hold on every gated clock.

Release 4.0 builds the trees to the 0.2 ns slew at the slow corner as
sign-off extracts them. After the trunk rule, every tree buffer whose loads
see more than 0.2 ns takes the next drive, on the placement's estimate and
again in the route ECO on the extraction. Each gate stands beside its root
buffer, since a gate of drive 1 at its registers' median drove the root
over up to 225 um of trunk (0.256 ns). Leaf clusters may span 100 um, which
takes the leaf buffers, which run every cycle their tree does, from 2,079
to 1,443. The final layout has 2.494 ns of insertion, 0.285 ns of skew and
0.241 ns of worst clock slew at the slow corner in the project's check, on
sign-off's parasitics (R48).

Clocks and resets
-----------------

``clk`` (106 MHz, 120 MHz from release 3.0) runs everything but the APB
registers, which run on ``pclk`` (50 MHz, asynchronous). Each reset is
asserted asynchronously and released through a two-stage synchroniser of its
own clock (``dbf_reset_sync``). Single signals cross through two-stage
synchronisers (``dbf_sync``), and the committed set crosses as data held
stable under the request and acknowledge.

A core reset (``rst_n``) alone empties the pipeline, drops the picture in
flight and clears both configuration entries and the pending and last sets.
``pix_ready``, ``meta_ready`` and ``fbw_valid`` stay low while the core is in
reset. The decoder restarts at a picture start. The core asks for a set
again, and if one has been committed since the last APB reset, the APB side
sends the newest committed set, whatever the bus carries, and keeps ``BUSY``
high until the core holds it. A picture start waits at the head of the metadata until then
(``set_wait`` from ``u_apb`` to the sequencer), so the next picture uses that
set. With none committed, the start does not wait and the picture is
dropped, and in test mode it does not wait either. The Oconee-DBF interface
(Resets) gives the times.

An APB reset (``presetn``) alone returns the registers to their defaults and
aborts a handshake in flight. A picture in flight keeps its entry. The core
clears its pending and last sets, so a picture that starts before the next
COMMIT is dropped. The committed data registers are not reset, and the core
makes a copied set pending only when its synchronised view of ``presetn`` has
stayed high for the whole handshake and 4 cycles after it. So an APB reset at
any point of the handshake leaves either no new set or the whole committed set
in the core, never a mix.

Each reset is held low for at least 80 ns, 4 ``pclk`` cycles and 9 ``clk``
cycles, whichever is longest. That covers the two-stage synchroniser of the
other domain plus one cycle of uncertainty, at the slower clock, so that each
side sees the other's reset. Both may be asserted together.

Clock gating
------------

Clock gates (``dbf_clock_gate`` around ``sg13g2_slgcp_1``) stop the window
unit, each pass, the transpose buffer and the deringing stage while the
sequencer has no work for them. A unit's enable is its start or its done flag
low, so its clock ticks from the edge that ends the start cycle up to the edge
at which it raises done, and not after. Every unit therefore drops its memory
enables and valid outputs by the edge at which it reports done. The gates are
also open while the core is in reset. The gates' test enable is
``scan_en | test_mode``.

From release 2.0, 95 load gates (``dbf_load_gate`` around the same
``dbf_clock_gate``) also stop the clock of each row, block or configuration
register while it holds. A load gate takes the free clock and opens with
its unit's slot and its register's load enable, in reset and in test. The
registers keep their load enables, so they load exactly what and when
release 1.3's do.

When a gate must be closed
~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate's latch follows its enable while ``clk`` is low, so the gated clock
rises at a ``clk`` edge exactly when the enable was high in the cycle that
the edge ends. The enable is high in a cycle where the unit holds a slot, the
core is in reset (``core_rst_n`` low) or the test enable is high. A unit holds
a slot in these cycles:

================== ================= ============ ===================================
gate               clock             unit         cycles with a slot
================== ================= ============ ===================================
``u_cg_window``    ``clk_window``    window unit  ``w_start`` high or ``w_done`` low
``u_cg_pass_v``    ``clk_pass_v``    pass 1       ``p_start`` high or ``p_done_v`` low
``u_cg_transpose`` ``clk_transpose`` transpose    ``p_start`` high or ``p_done_t`` low
``u_cg_pass_h``    ``clk_pass_h``    pass 2       ``p_start`` high or ``p_done_h`` low
``u_cg_dering``    ``clk_dering``    deringing    ``d_start`` high or ``d_done`` low
================== ================= ============ ===================================

In every other cycle the gate must be closed, and its clock must not rise at
the edge that ends the cycle. In functional mode that is every cycle in which
the core is out of reset and the unit holds no slot, from the edge after the
one at which the unit raises done up to its next start cycle. In the cycles
with a slot, in reset and with the test enable high, the gate must be open and
its clock must rise. The gates stay open in reset because a simulation that
starts with the reset already low sees no reset edge, and a unit whose clock
is stopped would keep its power-up state.

A gate that opens too often changes nothing at the ports, since the extra
edges only load registers that are loaded again before use, or the address
pins of an idle SRAM. So the gate rule is checked inside the block. A watch
bound into the top beside the testbench counts the edges of each gated clock
in every run of the testbench and fails on any edge where its gate must be
closed, and on any missing edge where it must be open (``make
eco3-gate-watch``).

From release 2.0, 95 load gates (``dbf_load_gate``) also stop the clock of
single words and registers. Each holds a ``dbf_clock_gate`` on the free
clock, not on its unit's gated clock, with the enable ``(slot & load) |
~rst_n`` and the test enable ``scan_en | test_mode``. Here ``slot`` is the
unit's condition from the table above (``p_start | ~done_q`` in each pass
and the transpose, ``d_start | ~d_done`` in deringing) or 1 in the APB unit,
the sequencer and the memory wrappers, and ``load`` is the load enable of
the registers behind the gate, which they keep. A load gate must be open in
a cycle where ``slot & load`` is high, its ``rst_n`` is low or the test
enable is high, and closed in every other cycle. Every load gate takes
``clk`` and the core reset, except ``u_apb.u_commit_gate``, which takes
``pclk`` and the APB unit's synchronised reset. The gates by bank (a pattern
without a gate name ends in ``u_load_gate``):

.. list-table::
   :header-rows: 1
   :widths: 30 6 6 22 36

   * - gates
     - count
     - clock
     - registers
     - ``load``, with the slot of the unit
   * - ``u_apb.u_commit_gate``
     - 1
     - ``pclk``
     - ``committed_q``
     - ``commit_accept``, a COMMIT write with bit 0 set
   * - ``u_apb.u_pending_gate``
     - 1
     - ``clk``
     - ``pending_q``
     - ``pending_load``: ``core_state_q`` idle, ``request_sync`` and
       ``apb_live_sync`` high, ``pending_valid_q`` low
   * - ``u_seq.g_entry[i]``
     - 2
     - ``clk``
     - ``entry_q[i]``
     - ``step & new_picture`` with ``free_index == i``
   * - ``u_pass_v.g_vertical.g_edge_set[p].g_edge_row[r]``
     - 16
     - ``clk``
     - ``edge_q[p][r]``
     - ``result_q`` with ``result_phase_q[0] == p`` and ``result_row_q == r``
   * - ``u_pass_v.g_vertical.g_save[e]``
     - 16
     - ``clk``
     - ``save_q[e]``
     - a ``READ_LEFT`` landing for entry ``e`` while ``done_q`` is low, or a
       result row of UL or LL for entry ``e``
   * - ``u_transpose.g_side[s].g_column[c]``
     - 16
     - ``clk``
     - column ``c`` of ``array_q[s]``
     - ``p_tw_we`` with ``write_side_q == s`` and ``p_tw_column == c``
   * - ``u_pass_h.g_horizontal.g_block_row[r]``
     - 8
     - ``clk``
     - ``block_q[r]``
     - ``p_tr_re`` with ``p_tr_row == r``
   * - ``u_pass_h.g_horizontal.g_context[r]``
     - 5
     - ``clk``
     - ``context_q[r]``
     - a ``READ_CONTEXT`` landing for row ``r`` while ``done_q`` is low
   * - ``u_pass_h.g_horizontal.g_result[g]``
     - 8
     - ``clk``
     - column group ``g`` of ``result_q``
     - ``stage3_q`` with ``stage3_group_q == g``
   * - ``u_pass_h.g_horizontal.u_first_gate``
     - 1
     - ``clk``
     - ``upper_q[0]``
     - ``stage3_q`` in phase UL or UR
   * - ``u_pass_h.g_horizontal.g_upper_row[r]``
     - 4
     - ``clk``
     - ``upper_q[r + 1]``
     - ``p_tr_re`` of row ``4 + r`` of an upper block (``first_block``)
   * - ``u_dering.g_queue[i]``
     - 8
     - ``clk``
     - ``queue[i]``
     - a push into entry ``i``, or a ``pop`` that moves entry ``i + 1`` into it
   * - ``u_dering.u_step_gate``
     - 1
     - ``clk``
     - ``prev_row``, ``prev_bits``, ``f1_sum``, ``f1_row``, ``f1_md``
     - ``step``
   * - ``u_dering.u_pop_gate``
     - 1
     - ``clk``
     - ``cur_row``, ``cur_bits``
     - ``pop``
   * - ``u_in_buf*``, ``u_dbk_buf*``
     - 4
     - ``clk``
     - ``rdata_q`` of the wrapper
     - ``read_q``, a read of the macro in the cycle before
   * - ``u_top_store*``
     - 3
     - ``clk``
     - ``rdata_q`` of the wrapper
     - ``read_late_q``, a read of the macro two cycles before

Here too a gate that opens too often changes nothing at the ports, because
each register still loads only with its own enable. ``make lp-gate-watch``
runs every run of the testbench with release 1.3's watch of the five unit
gates and with a watch bound into every ``dbf_load_gate``, which takes the
rule from the gate's own ``slot``, ``load``, ``rst_n`` and ``test_enable``
ports and not from the enable pin of its cell. A run fails on any extra or
missing edge of any gate. A single run can leave a load gate idle (the
sequencer's entry 0 in ``workload``), so each load gate must be both loaded
and closed in one of the twelve runs at least. ``make
lp-gate-watch-mutants`` then holds the enable of each load gate at 1 and at
0 in turn (190 mutants on the ``race`` run, which loads and closes every
load gate), and the watch must fail on each with that gate's name. Note that
no run of the testbench loads a register outside its unit's slot, so a gate
whose enable drops ``slot`` gives the same edges and is not caught.

DFT
---

The block has full scan in eight chains, chains 0 to 6 on ``clk`` and chain 7
on ``pclk``, so no chain changes clock. The scan ports stand in the RTL with
``scan_out`` tied low. Flops are swapped after the floorplan and stitched by
location after the first global placement. In ``test_mode`` the reset
synchronisers pass ``rst_n`` and ``presetn`` straight through. No chain ends
on a synchroniser's first stage.

Size
----

The first synthesis of the full RTL counted the cells of each unit at both
lane counts (slow corner, registers kept as the RTL names them, before scan,
buffers and ties included):

=========================== ============ ======= ============ =======
unit                        cells, 8     flops   cells, 4     flops
=========================== ============ ======= ============ =======
APB and synchronisers       1,897        531     1,907        531
sequencer                   2,421        493     2,425        493
metadata unit and store     688          146     701          146
window unit                 1,312        371     1,316        371
pass 1 (``u_pass_v``)       13,468       2,204   13,526       2,204
transpose                   4,496        1,030   4,497        1,030
pass 2 (``u_pass_h``)       18,328       2,482   14,380       2,179
deringing                   8,303        1,052   7,363        1,053
write port                  1,791        188     1,797        188
memory wrappers (7)         1,885        455     1,888        455
top-level glue              1,203        0       1,107        0
total                       55,803       8,952   50,922       8,650
=========================== ============ ======= ============ =======

Neither lane count comes near the planned 31,000 cells, and ``LANES`` is set
to 4, the nearer. The estimate held each unit to about half of what it
needs. Pass 1 keeps the lane state of both block rows and the segment
registers of every row in flops, pass 2 and the transpose keep whole blocks,
and deringing keeps an 8-row queue with its column sums, so the flops alone
are 8,650 against the planned 7,700, and each flop of IHP's library comes with
its reset pin and mux. Pass 1 runs every row's segment through one shared
filter, since one segment is ready a cycle, so ``LANES`` moves only pass 2 and
deringing. The planned size is therefore corrected to about 51,000 cells,
within the specification's limit of 62,000. Nothing was padded or cut.

RTL freeze
----------

The RTL is frozen at commit f46000b. The runs after it (clock tree, routing
and the sign-off runs) called for no RTL change, and coverage is 99.4% of
lines and 98.7% of branches (R07). The outline is fixed with it, from the 52%
rule at 3.5:1 on that RTL's synthesis:

=============== ===========================
item            size
=============== ===========================
core            3772.80 x 1077.30 um
die             3788.16 x 1092.42 um
die area        4,138,261.7 um2
=============== ===========================

A later RTL change needs a reason from a report, a review or a failing test,
named in its commit. Releases 1.0 to 3.0 keep this outline, and release 4.0
takes the chip's smaller slot (Floorplan).

Release 2.0 reopens the RTL for power alone. Its changes are the clock gates
that the power analysis of release 1.3 (R25) justifies, with the new ``ID``
and revision cells. Every register keeps its load enable and every output
word stays release 1.3's, so the function is unchanged. The new layout keeps
the outline, pins, pin order, power grid and abstract of release 1.0.

Release 3.0 reopens the RTL for speed alone. Its one change is the two-cycle
read of the top-neighbour stores (Release 3.0 at 120 MHz below), and every
output of the block in every cycle stays release 2.0's. The RTL of release
3.0 is frozen at commit c615224.

Release 4.0 changes the RTL in ``ID``, which reads ``0x0DBF_0400`` (a new
full-mask release, revision 0), and in what follows a core reset: the next
picture waits for the committed set, and ``BUSY`` stays high until the core
holds it (Clocks and resets). Every other output of the block in every cycle
stays release 3.0's, which ``make ports`` shows over every run of the
testbench.

Release 3.0 at 120 MHz
----------------------

Release 3.0 is release 2.0's function at 120 MHz (``clk`` at 8.333 ns) on the
same outline, pins, power grid and abstract, at the same grade. The slow
corner, the derates, both uncertainties, ``pclk`` at 50 MHz, scan shift at
25 MHz and the port budgets of this document stay as they are.

Release 2.0 at 8.333 ns
~~~~~~~~~~~~~~~~~~~~~~~

R31 timed release 2.0's routed layout (routed DEF 85687419...) at the new
period with the flow's own timing: both corners, the final stage's
extraction and release 2.0's functional constraints with the clk period
alone changed. At 9.433 ns the same run gives the final stage's figures
(+0.326 ns). At 8.333 ns every endpoint loses exactly 1.100 ns, and 247 of
the 18,316 ``clk`` endpoints fail, with a WNS of -0.774 ns and a TNS of
-124.719 ns:

=============================================== ======= ======== ==========
class (R31)                                     failing WNS (ns) TNS (ns)
=============================================== ======= ======== ==========
1024x64 store reads (``u_top_store0..2``)       192     -0.774   -114.522
write port address (``u_fbw``)                  10      -0.705   -2.515
pass 2 column choice and stage 3 (``u_pass_h``) 36      -0.622   -7.144
core reset into a load gate (``u_dbk_buf1``)    1       -0.134   -0.134
pass 1 stage 3 into the saved rows              5       -0.105   -0.302
deringing read-data choice (``u_dering``)       3       -0.088   -0.102
every other class                               0       +0.188   0.000
=============================================== ======= ======== ==========

The other classes are the 256x64 reads (+1.366 ns), the metadata store reads
(+1.919 ns), the SRAM inputs (+0.919 ns), the input and output ports (+0.188
and +0.267 ns), the 159 crossings from ``pclk`` (+5.836 ns), the reset
releases, the scan data pins and the logic of every other unit. Hold does
not depend on the period and stays at +0.050 ns at the fast corner and
+0.217 ns at the slow one (R31).

Top-neighbour store reads
~~~~~~~~~~~~~~~~~~~~~~~~~

The clock reaches the store macros at 2.37 to 2.48 ns, and a read takes 8.02
ns derated (7.35 ns in the Liberty, at the slow corner). The wire, buffers
and load mux to the capture flop add 0.25 to 0.34 ns, the capture clock
arrives at 2.16 to 2.20 ns with 0.15 ns of reconvergence credit, and the
capture flop needs 0.32 ns of setup (R31). The macro alone is then 0.29 ns
longer than 8.333 - 0.28 - 0.32 = 7.73 ns, and the three stores miss by
0.643, 0.667 and 0.774 ns.

Skew cannot close this. The ``clk`` pins span 2.374 to 2.613 ns (0.240 ns), so
within the specification's 0.6 ns skew a macro clock can start at 2.013 ns at
the earliest. That is 0.36 to 0.47 ns ahead of the three store clocks and
leaves them at -0.20 to -0.33 ns, and the whole 0.6 ns would not reach 0.774
ns either. An early macro clock would cost nothing elsewhere, because the
paths into the store macros have +3.12 to +4.08 ns at 8.333 ns, their hold at
the fast corner (+0.134 to +0.321 ns) would gain, and the reads into the
capture flops hold by +2.48 ns (R31). The kit's 512x64 macro reads in 6.42 ns
(about 7.0 ns derated), which with R31's wire and clocks would leave an
estimated 0.24 ns. Six of them would not fit in one row, though, and two rows
make the north row at least 46 um deeper, with 0.11 mm2 more macro area on a
fixed outline.

So each top-neighbour store read takes two cycles. ``A_DOUT`` changes only
at a read or a write-through, and the wrappers never write through (``A_REN``
is low in a write), so the data of a read issued at edge k stays until the
next read of that store. The changes are:

- ``dbf_sram_1024x64`` delays ``read_q`` by one more register
  (``read_late_q``), and its capture load gate loads on that. Read data is in
  the wrapper's register in cycle k+3 (k+2 in release 2.0). The 256x64 and
  256x16 wrappers keep one-cycle reads, with +1.366 and +1.919 ns (R31).
- ``u_window`` writes each held store word to the input buffer straight from
  the wrapper's register. That register holds the word until the next read
  of its store, and the window unit issues that read only once the word is
  written, so the unit's three 64-bit held-data registers go. The read
  schedule, the held cycles and every buffer-port write stay release 2.0's.
- The functional constraints get a multicycle path of 2 for setup and 1 for
  hold from the 1024x64 macros (``constraints/memories.sdc``), whose only
  loads are their wrappers' read-data registers, with its written reason.
- Two cycles hold only while no read of a store follows another in the next
  cycle, which ``u_window`` gives because it issues no read while one of that
  store is in flight. ``dbf_sram_1024x64`` asserts it (``en & ~we`` is never
  high while ``read_q`` is high, and ``read_q`` and ``read_late_q`` are never
  high together) in every testbench run. ``formal/store_reads.sby`` proves it
  for ``u_window`` with the store enables of the top at 4 and 8 lanes, and
  proves that the wrapper, with a macro output that may change in any cycle,
  never loads its register at the first edge after a read.

The plan first gave ``u_window`` a third flight stage, so that it wrote each
word one cycle later and read a store every 5 cycles. In the first run of
that RTL the held words met the pixel words at the buffer port in other
cycles, ``pix_ready`` fell in other cycles, and the race run's random stream
and outcomes moved (R33). Writing from the wrapper's register keeps every
cycle at the window unit's ports, and at the block's ports, as in release
2.0.

With the multicycle path alone added to release 2.0's layout, the store
reads pass by +7.559 to +7.690 ns, and 55 endpoints still fail (WNS -0.705
ns, TNS -10.197 ns), all of them in the units below (R31). The macro is still
clocked every 8.333 ns, longer than its 7.35 ns access, and its Liberty
gives no minimum period.

Logic paths
~~~~~~~~~~~

R31 timed release 2.0's layout, whose synthesis and repairs aimed at 9.433
ns and stopped once its paths met that. The plan by unit below was written
from it. The RTL with the store change alone, synthesized and laid out at
8.333 ns (R33), met the period at every stage: +0.72 ns after the clock
tree's repair, +0.66 ns at global route and +0.58 ns in the flow's final
timing, with +0.37 ns at sign-off on a pass-1 load gate's enable. None of
the unit changes below was needed, so none was made, and every unit but the
store wrappers and the window unit keeps release 2.0's RTL. The table stays
as the plan that was reviewed.

Every change below keeps the number of stages in the passes and the
transpose, so the slot and the schedule table of ``dbf_edge_pass`` stay as
they are. The added registers came to about 440 flops, which is an estimate
from the RTL and not a synthesis.

====================== ============== ============================================== ====================
unit                   R31 failing,   change                                         latency
                       WNS (ns)
====================== ============== ============================================== ====================
``dbf_sram_1024x64``   192, -0.774    two-cycle read as above                        store read data
(three stores)                                                                       k+3, was k+2
``u_window``           0, +0.696      one more flight stage on each store read       context word one
                                                                                     cycle later
``u_dering``,          10, -0.705     the deringing stage registers each word's      none
``u_fbw``                             row address (the plane's base plus y x
                                      stride) and its drop decision beside
                                      ``d_out_plane``, ``cw`` and ``y``, from the
                                      plane and line of its stage before, and the
                                      write port adds ``cw``
``u_pass_h``           36, -0.622     column choice from one-hot selects decoded a   none
                                      cycle ahead, one copy for each segment byte,
                                      with the second-edge choice folded in
``dbf_edge_lane``      28 in pass 2,  stage 2 registers the 9-tap sums and the       none, three stages
(both passes)          5 in pass 1    half-step values of ``v4`` and ``v5``. The
                                      mode flags are registered once for each
                                      output byte, so stage 3 only chooses.
``u_dering``,          3, -0.088      each buffer pair's read-data choice takes its  none
``u_seq``                             own registered copy of the phase bit, placed
                                      at the mux
core reset, layout     1, -0.134      ``u_rst_core`` placed at mid-band, and the     none
                                      reset net to the gate enables built by the
                                      timing repair at 8.333 ns
``u_meta``,            0              none                                           none
``u_transpose``,
``u_apb``
====================== ============== ============================================== ====================

The write port computes ``base + y * stride + cw`` in one cycle today, 7.67
ns of the path (R31). The product moves one stage back, where the deringing
stage already holds the word's plane and line a cycle ahead, so no cycle is
added at the write port: ``d_out_ready``, the skid register, the cycle of
each word at ``fbw_valid`` and the testbench's stall pattern stay release
2.0's (S-1, S-2 and S-6 of the design review).

In pass 2 the byte choice ahead of the shared filter costs 3.2 ns, so ``v4_down_q`` has +0.958 ns in pass 1 and -0.622 ns in pass
2, and ``smooth_q`` reaches the result bytes through 12 buffers and
inverters (2.9 ns). The phase bit takes 2.4 ns of buffers before the
deringing stage's max and min tree starts. The core reset crosses the band
to the east end through 25 buffers, and every load gate hangs on a rib with
its clock at about 0.97 ns while the flops that drive its enable sit on
leaves at about 2.4 ns. The nearest passing paths of that kind, the pass-2
first gate (+0.225 ns), the deringing queue gates (+0.046 ns) and the
transpose gates (+0.611 ns), are the ones to watch in the first layout.

What stays
~~~~~~~~~~

- The hand-off between the passes stays at most 5 cycles. The passes and
  the transpose keep their stages and schedule, and the proof must pass
  again at 4 and 8 lanes on the new RTL.
- The slot stays 151 cycles at 4 lanes, and ``bench_mb_cycles`` on the
  locked bench's workload must stay at most 152.26, release 1.3's and 2.0's
  figure. With the window unit's third flight stage of the plan, a picture
  one MB wide would have had a slot of 181 to 182 cycles instead of 173 to
  174 (design review S-3). The store reads as built keep the window unit's
  cycles, so the slot is release 2.0's at every width (R33).
- Every word at the write port, and its order, stays release 2.0's. The word
  comparison with release 2.0 over every run of the testbench must show it.
- ``ID`` reads ``0x0DBF_0300``, with family and release ``0x0DBF_03`` and a
  revision byte of 0 from the revision cells.
- ``LANES`` stays 4.
- The interface document and this specification's sections on memories and
  clock gating change with the RTL: ``clk`` at 120 MHz, ``ID`` 0x0DBF_0300,
  store read data in cycle k+3 with the store gates loading on
  ``read_late_q``, and the COMMIT timing recomputed at 8.333 ns (the
  earlier-set bound of 8 ``clk`` and 2 ``pclk`` cycles is 106.7 ns, so the
  interface's example moves to a word accepted 90 ns after P; design review
  S-4).

APB crossing at 50 and 120 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing in ``dbf_apb`` or ``dbf_sync`` assumes a clock ratio. The committed
set crosses as data held still under a four-phase request and acknowledge,
each through a two-stage ``dbf_sync``. The status bits cross as levels and
the dropped event as a toggle, which changes at most once a picture. No
pulse crosses. The settle count of 4 cycles compares two ``clk``
synchronisers with each other (the request and ``presetn``), so it counts
``clk`` cycles on both sides at any ratio. The crossings are bounded by the
shorter period, now 8.333 ns, and all 159 paths from ``pclk`` pass, the
worst at +5.836 ns (R31). The resets keep their 80 ns minimum, which is 9.6
``clk`` cycles at 120 MHz. The set-use times of the interface document are
counted in cycles of each clock and still hold, but its nanosecond figures
are those of 106 MHz. For example 8 ``clk`` and 2 ``pclk`` cycles come to
106.7 ns at 120 MHz, against 115.5 ns.

Clock tree
~~~~~~~~~~

The tree keeps release 2.0's structure and limits:

- Insertion was 2.613 ns against the 2.7 ns limit. The new flops sit in
  the deringing stage's output bank, the store wrappers and the passes,
  behind their existing gates, and the write port keeps its flops. The tree
  must not grow, and the own clock check holds it before routing.
- Skew was 0.240 ns (R31 measures the same). No macro clock is skewed on
  purpose, since the two-cycle read closes the stores.
- The ``pclk`` pins at 0.318 ns of slew are the inputs of the six level-3
  buffers of drive 16 behind ``pclk_free_buffer``, which is the leaf cell of
  drive 4. Release 3.0's tree gives that buffer a larger cell, the root cell
  of drive 8 or more, until the slew comes to the 0.2 ns that the tree is
  built to. ``pclk`` stays at 50 MHz, so this is no timing matter.
- Hold was +0.058 ns at sign-off and +0.050 ns in the flow, against release
  1.3's +0.108 ns, with the decoder inputs into the pixel queue and pass
  registers worst. The layout keeps the 0.1 ns hold repair margin, and the
  setup repair at 8.333 ns must leave hold at the fast corner no lower than
  release 2.0's.

As built (R34), the tree has 212 buffers fewer than release 2.0's, with
2.424 ns of insertion and 0.216 ns of skew in the project's check, and
``pclk_free_buffer`` is a drive-8 cell whose load sees 0.03 ns. The worst
slew, 0.247 ns, is behind the root buffer of one of pass 1's gated trees.
Hold came to +0.050 ns at sign-off, below release 2.0's +0.058 ns, though
the route ECO stage repairs hold again on the routed extraction with 0.12
ns. The five worst hold paths end behind ``u_cg_dering``, whose branch net
sign-off extracts with 3.4 times the flow's resistance, so the flow reads
+0.16 ns there and does not repair them (R34).
