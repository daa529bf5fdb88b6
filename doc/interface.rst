Oconee-DBF interface
====================

Oconee-DBF takes pixel and metadata words from the video decoder, writes
filtered 64-bit words to the display controller's frame-buffer write port, and
is set up over APB on a clock of its own. The filtering behind the ports is
defined in the Oconee-DBF specification.

Ports
-----

================== ===== ====== ====== =========================================
port               dir   width  clock  meaning
================== ===== ====== ====== =========================================
``clk``            in    1             core clock, 120 MHz (106 MHz before 3.0)
``rst_n``          in    1             core reset, active low, asynchronous
``pclk``           in    1             APB clock, 50 MHz
``presetn``        in    1             APB reset, active low, asynchronous
``pix_valid``      in    1      clk    pixel word valid
``pix_ready``      out   1      clk    pixel word accepted when both are high
``pix_data``       in    64     clk    pixel word, leftmost pixel in bits 7:0
``meta_valid``     in    1      clk    metadata word valid
``meta_ready``     out   1      clk    metadata word accepted when both are high
``meta_data``      in    32     clk    metadata word
``fbw_valid``      out   1      clk    write request
``fbw_ready``      in    1      clk    write accepted when both are high
``fbw_addr``       out   32     clk    byte address of the word, a multiple of 8
``fbw_data``       out   64     clk    eight pixels, the pixel at ``fbw_addr``
                                       in bits 7:0
``apb_psel``       in    1      pclk   APB select
``apb_penable``    in    1      pclk   APB enable
``apb_pwrite``     in    1      pclk   APB write
``apb_paddr``      in    12     pclk   APB byte address
``apb_pwdata``     in    32     pclk   APB write data
``apb_prdata``     out   32     pclk   APB read data
``apb_pready``     out   1      pclk   transfer ends (low in APB reset and for 2 cycles after it)
``apb_pslverr``    out   1      pclk   error response
``scan_en``        in    1             scan shift enable, 0 in functional mode
``test_mode``      in    1             test mode, 0 in functional mode
``scan_in``        in    8             chains 0 to 6 on ``clk``, 7 on ``pclk``
``scan_out``       out   8             chain outputs
================== ===== ====== ====== =========================================

Timing budgets at the ports count from the mean clock arrival at the block's
registers, in functional mode:

=========================================== ============ =====================
ports                                       budget       who sets it
=========================================== ============ =====================
``pix_valid``, ``pix_data``, ``meta_*`` in  3.8 ns in    requirements
``fbw_ready``                               3.8 ns in    this document
``pix_ready``, ``meta_ready``               4.7 ns out   this document
``fbw_valid``, ``fbw_addr``, ``fbw_data``   4.7 ns out   requirements
``apb_*``                                   10 ns        requirements
``scan_*``, ``test_mode``                   10 ns shift  this document (40 ns
                                                         shift clock)
=========================================== ============ =====================

In functional mode, where ``scan_en`` and ``test_mode`` are held at 0, the
scan ports take the decoder's 3.8 ns in and the write port's 4.7 ns out. Every
input is driven by an ``sg13g2_buf_4`` and every output drives 10 fF.

Streams
-------

The three streams are valid/ready: a word moves in a cycle where both are
high, the sender keeps the word stable while valid is high and ready is low,
and valid never waits for ready. The block may hold ``pix_ready`` or
``meta_ready`` low at any time and for any length. ``pix_ready``,
``meta_ready`` and ``fbw_valid`` are low while the core is in reset.

The two input streams are independent. Each MB needs one metadata word and 48
pixel words (the specification gives their order), and the block takes them in
MB order. It never needs a word of MB ``n+1`` before it has taken all of MB
``n`` on the same stream.

A metadata word with ``sop`` set starts a picture when the block is between
pictures. Between pictures an MB whose metadata word has ``sop`` clear is taken
in and discarded, so a decoder restarting after a core reset loses nothing by
sending its next picture from the start. Inside a picture ``sop`` is ignored,
and the picture ends after its ``W_mb * H_mb`` MBs.

The write port sends every visible word of a picture exactly once and no
other word. Words of one picture come before every word of the next. Inside a
picture the order is free, and the present design writes slot by slot.

Registers
---------

Registers are 32 bits at byte addresses. Fields not listed read 0 and ignore
writes. An address not listed reads 0 and answers with ``apb_pslverr``.

======= ============ ====== ================================================ =============
address register     access fields                                           reset
======= ============ ====== ================================================ =============
0x000   ``CTRL``     rw     0 ``DBK_EN`` deblocking, 1 ``DR_EN`` deringing,  0x0000_0003
                            2 ``C_DBK_OFF`` no chroma deblocking,
                            3 ``C_DR_OFF`` no chroma deringing (bits 2
                            and 3 from release 1.1)
0x004   ``SIZE``     rw     10:0 ``WIDTH``, 26:16 ``HEIGHT``, in pixels      0x0438_0780
0x008   ``THRESH``   rw     3:0 ``THR1``, 11:8 ``THR2``, 23:16 ``DR_RANGE``  0x0010_0602
0x00C   ``Y_STRIDE`` rw     15:3 luma line stride in bytes                   0x0000_0780
0x010   ``C_STRIDE`` rw     15:3 chroma line stride in bytes                 0x0000_03C0
0x014   ``Y_BASE``   rw     31:3 luma plane base                             0
0x018   ``CB_BASE``  rw     31:3 Cb plane base                               0
0x01C   ``CR_BASE``  rw     31:3 Cr plane base                               0
0x020   ``COMMIT``   rw     0 write 1: commit, read: ``BUSY``                0
0x024   ``STATUS``   r/w1c  0 ``BUSY``, 1 ``DROPPED`` (write 1 to clear),    0
                            2 ``CORE_SET``, 3 ``IDLE``, 4 ``ERR`` (write
                            1 to clear; from release 1.3)
0x028   ``ID``       r      31:8 0x0DBF_04, 7:0 revision (release 4.0;       0x0DBF_0400
                            earlier releases in the release table)
======= ============ ====== ================================================ =============

A write to ``SIZE`` with a width that is not a multiple of 16 in 16 to 1920,
or a height that is not a multiple of 2 in 16 to 1088, answers with
``apb_pslverr`` and changes nothing. So does a write to ``COMMIT`` with bit 0
set while ``BUSY`` is high, and, from release 1.3, a write to ``ID``. Reads of
``ID`` never answer with an error.

``STATUS.ERR`` records that software got an error response. It is set at the
end of every transfer that answers with ``apb_pslverr``: an address not
listed, a bad ``SIZE``, a COMMIT while ``BUSY`` is high, or a write to ``ID``.
It stays set until a write to ``STATUS`` with bit 4 set, which clears it at
the end of that write. A write of 0 to bit 4 leaves it as it is, and writes
that clear ``DROPPED`` alone leave it too. The erring transfer and the clear
are both APB transfers, so they never end in one cycle. ``ERR`` lives in the
``pclk`` domain and crosses no clock. A read that starts in the cycle after
an erring transfer ends already returns ``ERR`` set. For example, after a
write to 0x02C (not listed) ends with ``apb_pslverr``, a read of ``STATUS``
returns bit 4 set, a write of 0x10 to ``STATUS`` answers without an error,
and the next read returns bit 4 clear. In releases 1.0 to 1.2 bit 4 reads 0,
and a write to ``ID`` ends without an error.

``CTRL.C_DBK_OFF`` and ``CTRL.C_DR_OFF`` keep chroma unfiltered while luma is
filtered, for a display path whose chroma upsampler already smooths. With
``C_DBK_OFF`` set no chroma edge (Cb or Cr, in either pass) of a picture that
uses the set is filtered, and luma edges follow ``DBK_EN``. With ``C_DR_OFF``
set no chroma block is deringed, and the chroma rows written back to the
top-neighbour store are the ones that were not deringed, as with ``DR_EN``
clear. Both reset to 0, and with both at 0 the block does exactly what
release 1.0 does, so software that writes ``CTRL = 3`` keeps the 1.0
behaviour. In release 1.0 bits 2 and 3 read 0 and ignore writes.

From release 1.2 the low byte of ``ID``, the revision, is read from eight
revision cells, one a bit, and not from logic. Each holds a tie-high and a
tie-low cell, and the bit's wire joins one of them, so a later metal-only
fix can change the revision together with the fix. In release 1.3, made
so, bit 0 reads the tie-high cell of bit 1. The Oconee-DBF integration
notes give release 4.0's revision cells and the layers of such an edit,
and the Oconee-DBF release history those of earlier releases.

``BUSY`` is high from a COMMIT until the core has taken the set and the
handshake has ended, and after a core reset while a set is committed that the
core does not hold (Configuration after a core reset, under Resets).
``CORE_SET`` is high while the core holds a set it could
use for the next picture. ``IDLE`` is high while the core has no picture in
flight. A dropped picture takes no configuration entry and is not in flight,
so ``IDLE`` stays high while its MBs are taken in. ``DROPPED`` is set when a
picture is dropped because no set had been committed since the last APB
reset. A drop close to either reset can be lost (see DROPPED across resets,
under Resets). The status bits pass a two-stage synchroniser, so they follow
the core a few ``pclk`` cycles late.

A read returns each register as it stands in the read's setup cycle, so a bit
set at a ``pclk`` edge is returned by a read whose setup phase starts at that
edge or later. For example, ``DROPPED`` set at a drop's P3 (DROPPED across
resets) is returned by a read that ends at P5 and not by one that ends at P4.
A read that waits out an APB reset returns the reset values (see Resets).

Configuration and pictures
--------------------------

All registers from ``CTRL`` to ``CR_BASE`` are shadows. They act only through a
set made by COMMIT, which copies them all at once into the committed set. The
sets are used in order, one per picture start:

- A picture takes the newest set that the core holds as pending when the
  picture starts, and that set then becomes the last set.
- A picture that starts with no pending set reuses the last set.
- A picture that starts when no set has been committed since the last APB
  reset is taken in and dropped. Nothing of it is written, and ``DROPPED`` is
  set. The block drops MBs until the next metadata word with ``sop`` set.
- After a core reset the next picture uses the newest set committed since the
  last APB reset. Its start waits until the core holds that set again.

The core holds at most one pending set. While it holds one, a second COMMIT
waits in the APB side with ``BUSY`` high, and a third write to ``COMMIT`` gets
``apb_pslverr``. So no set is lost or mixed with another.

Races
~~~~~

Requests that meet on one resource resolve as follows.

================================== ============================================
case                               outcome
================================== ============================================
COMMIT and a picture start         The picture uses the set that the core holds
                                   at its start edge, which the ports fix as
                                   given below. Within a window of about four
                                   ``clk`` cycles either set may apply, and a
                                   picture never mixes two sets. Software that
                                   needs a set for a given picture waits for
                                   ``BUSY`` low before the decoder sends that
                                   picture's first MB.
APB writes and a picture start     Shadow writes never change a picture.
Two pictures in flight             Each keeps its own entry, with its sizes,
                                   strides and bases, until its last word has
                                   left the write port.
Picture start with both entries    The start waits, with ``meta_ready`` and
busy                               ``pix_ready`` low, until an entry is free.
Store read against its write-back  Internal. Every top-context word is read
                                   after the slot that wrote it has finished
                                   and before it is rewritten, at every width
                                   and under any write-port stall.
APB reset during the handshake     Either nothing new or the whole committed
                                   set reaches the core.
Core reset during the handshake    The core asks again after the reset, and
                                   the APB side sends its committed set.
================================== ============================================

COMMIT against a picture start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every picture copies one whole set into its configuration entry at a single
``clk`` edge, its start edge, and keeps that copy until its last word has left
the write port. Shadow writes and later COMMITs never touch a copy in use, so
all words of a picture come from one set. The start edge is seen at the ports
in two ways:

- ``pix_ready`` is high for the picture's first MB from the first ``clk``
  edge after the start edge, so the first pixel word can be taken at the
  second. That holds whether the core was busy or not.
- When no picture is in flight, the start edge is the first ``clk`` edge after
  the edge that accepted the picture's first metadata word. With a picture in
  flight, the start waits for the slot in progress to end, or for a free entry.

The COMMIT write ends at the ``pclk`` edge where ``apb_pready`` is high in its
access phase. Call that edge P. When the core holds no pending set at P (a
picture has taken the previous one), the new set becomes pending at a ``clk``
edge more than 8 ``clk`` and 2 ``pclk`` cycles after P, and at most 10 ``clk``
and 3 ``pclk`` cycles after it. The spread comes from the two synchronisers
of the request, the acknowledge and the fall of the request, and from the
phase of the two clocks. ``BUSY`` falls 2 to 3 ``pclk`` cycles after the set is
pending, so a read that returns ``BUSY`` low was taken at least 3 ``pclk``
cycles after it.

A picture uses the earlier set (the pending one, or else the last set) if its
start edge comes first, and the new set if its start edge comes after. Counted
from P at 120 MHz and 50 MHz (release 3.0):

============================================ =========================== ===========
start edge after P                           first pixel word after P    set used
============================================ =========================== ===========
up to 106.7 ns (8 ``clk`` + 2 ``pclk``)      up to 123.3 ns              earlier set
106.7 to 143.3 ns (10 ``clk`` + 3 ``pclk``)  123.3 to 160.0 ns           either set
over 143.3 ns                                over 160.0 ns               new set
after a read of ``BUSY`` low that followed P any                         new set
============================================ =========================== ===========

For example, with an idle core and a COMMIT that ends at P, a picture whose
first metadata word is accepted 90 ns after P starts one ``clk`` cycle later,
at 98.3 ns, and uses the earlier set. One accepted 150 ns after P starts at
158.3 ns and uses the new set. Between them the outcome depends on the phase
of the two clocks. At 106 MHz, before release 3.0, the bounds were 115.5 and
154.3 ns.

If the core still holds a pending set at P, the new set reaches the core only
after a picture has taken the pending one, and that picture never uses the new
set. The new set then becomes pending more than 7 ``clk`` and 2 ``pclk``
cycles, and at most 8 ``clk`` and 3 ``pclk`` cycles, after that picture's
start edge (98.3 to 126.7 ns at 120 MHz), because the request has already
crossed.

Resets
------

Each reset is held low for at least 80 ns, 4 ``pclk`` cycles and 9 ``clk``
cycles, whichever is longest. A core reset alone drops the picture in flight
and everything queued in the core. Its ports take no word while it lasts,
since ``pix_ready``, ``meta_ready`` and ``fbw_valid`` are low.
In the cycles after the release the reset synchroniser still holds the core,
and a word offered then waits until the ready output rises, at most 3 ``clk``
cycles after ``rst_n``. An APB reset alone returns the registers to their
defaults and clears ``STATUS.ERR``; a core reset alone leaves ``ERR`` as it
is. ``apb_pready`` is low while the APB side is in reset and for the 2
``pclk`` cycles its synchroniser needs after ``presetn`` rises, so a transfer
started then waits. Otherwise every transfer ends in its first access cycle.
The first transfer to end after an APB reset sees the reset values, so a
read of ``STATUS`` then returns ``ERR`` clear, and a write to ``ID`` then
answers with ``apb_pslverr`` and sets ``ERR``.

Configuration after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears the core's pending and last sets. If a set has been
committed since the last APB reset, the core asks for it when it leaves reset,
the APB side sends the newest committed set again, and the next picture uses
it:

- ``BUSY`` stays high until the core holds the set. With a COMMIT in flight
  when ``rst_n`` falls, it stays high through the reset until the core holds
  that COMMIT's set. With none in flight it rises 2 to 3 ``pclk`` cycles after
  ``rst_n`` falls. In both cases it falls 2 to 3 ``pclk`` cycles after the
  core holds the set, together with the rise of ``CORE_SET``.
- A COMMIT while ``BUSY`` is high gets ``apb_pslverr`` and changes nothing.
- ``meta_ready`` rises at most 3 ``clk`` cycles after ``rst_n`` rises, as
  after any core reset, and takes one metadata word. A word with ``sop`` set
  then waits at the head with ``meta_ready`` low, and the picture starts at
  the first ``clk`` edge after the core holds the set. ``pix_ready`` stays
  low until that start (Races).

The core holds the set at most 16 ``clk`` and 8 ``pclk`` cycles after
``rst_n`` rises (293.3 ns at 120 and 50 MHz), so ``BUSY`` falls at most 16
``clk`` and 11 ``pclk`` cycles after it (353.3 ns). The count is the reset
synchroniser (2 ``clk`` cycles), the core's ask (1 ``clk``), its crossing and
the request (3 ``pclk``), the request's crossing and the acknowledge (3
``clk``), its crossing and the fall of the request (3 ``pclk``), that fall's
crossing (3 ``clk``), the settle count (4 ``clk``) and one edge of phase
uncertainty at each of the five synchronisers. The bound holds whatever the
bus carries, since a COMMIT refused while ``BUSY`` is high does not hold the
sending back. The core reset test (``make check-core-reset``) measured at
most 299.8 ns from ``rst_n`` rising until a read showed ``CORE_SET`` high,
324.4 ns until ``BUSY`` read low for good, and 241.5 ns until the first pixel
word was taken, with reads every 2 ``pclk`` cycles (R46). With COMMIT written
back to back from within the reset or from its release, the first write
taken after the release ended at most 323.3 ns after ``rst_n`` rose, and the
first pixel word was taken at most 241.5 ns after it (R50).

If no set has been committed since the last APB reset, nothing waits. The
next picture is dropped as it starts, and ``BUSY`` keeps its value. In test
mode (``test_mode`` high) a start does not wait either, so a picture that
starts before the core holds the set again is dropped. The chip holds
``test_mode`` at 0 in functional use.

DROPPED across resets
~~~~~~~~~~~~~~~~~~~~~

``DROPPED`` lives in the ``pclk`` domain, and a core reset leaves it as it
is. A drop reaches it through the status synchroniser, which a core reset
cuts at once, so a picture dropped shortly before or after a core reset can
be lost and leave ``DROPPED`` clear. We count from the ``clk`` edge at which
the picture is dropped. On an idle core that is the second ``clk`` edge after
the one that accepts the picture's first metadata word. Call the ``pclk``
rising edges after it P1, P2, P3 and so on. ``DROPPED`` is set at P3 if the
core is not reset before it:

- if ``rst_n`` falls before P3, the drop is lost and ``DROPPED`` keeps its
  value;
- if ``rst_n`` falls after P3, ``DROPPED`` stays set.

After a core reset, drops are recorded again from the fifth ``pclk`` rising
edge after the core leaves reset, which it does at the second ``clk`` edge
after ``rst_n`` rises. A drop whose P3 comes before that edge is lost.
After an APB reset, drops are recorded from the seventh ``pclk`` rising edge
after ``presetn`` rises, and a drop whose P3 comes earlier is lost.
Edges are counted at the block's registers. Where a ``clk`` edge and a
``pclk`` edge, or the rise of ``presetn`` and a ``pclk`` edge, come within the
synchronisers' setup and hold times of each other, the count may start one
``pclk`` edge later.

For example, take a picture dropped at a ``clk`` edge 5 ns before a ``pclk``
rising edge, so that P3 comes 45 ns after the drop. A core reset whose
``rst_n`` falls 35 ns after the drop loses it, and one that falls 55 ns after
the drop leaves ``DROPPED`` set. Release 1.2 behaves the same way.

Releases
--------

======= ============ ==========================================================
release ``ID``       change
======= ============ ==========================================================
1.0     0x0DBF_0100  first release
1.1     0x0DBF_0101  ``CTRL.C_DBK_OFF`` (bit 2) and ``CTRL.C_DR_OFF`` (bit 3),
                     made as a functional ECO on the routed layout of 1.0; the
                     ports, their timing budgets and the abstract are those of
                     1.0
1.2     0x0DBF_0102  revision cells behind ``ID[7:0]`` and spare cells, made as
                     an ECO on the routed layout of 1.1; no other change at the
                     ports or registers
1.3     0x0DBF_0103  ``apb_pslverr`` on writes to ``ID``, and ``STATUS.ERR``
                     (bit 4), made in metal and via layers alone from the spare
                     cells of 1.2; the write port's words and every other
                     register field and response are those of 1.2
2.0     0x0DBF_0200  clock gates (five unit gates and 95 load gates) in a new
                     layout on 1.0's outline, pins and abstract; every output
                     word is that of 1.3
3.0     0x0DBF_0300  ``clk`` at 120 MHz, with the top-neighbour store reads over
                     two cycles, in a new layout on 1.0's outline, pins and
                     abstract; every output in every cycle is that of 2.0
4.0     0x0DBF_0400  a new layout on an outline 20% smaller, with 3.0's edges
                     and pin order and a new abstract; after a core reset the
                     next picture waits for the committed set with ``BUSY``
                     high (Configuration after a core reset); every other
                     output in every cycle is that of 3.0
======= ============ ==========================================================
