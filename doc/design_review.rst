Oconee-DBF design review
========================

Before design work the architecture in the specification was reviewed
against the block's requirements by working concrete cases through it. Each
finding below has a failing case that was shown on the architecture, the fix
now in the specification, and the test or run that covers it. A second review
of the architecture added R-1 to R-5. Those cases were found by reading, and
each is now a directed test.

The status column says what has been run. A status of *passes* means that the
named test or run has passed on the design as committed, and *open* that it
has not yet been run or has not passed. DR-4 to DR-6 passed on the routed
design (runs R05 to R07). The hand-off assertion of DR-11 is checked in every
bench run, and its formal proof passes at 4 and 8 lanes.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 28 18 6

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - DR-1
     - high
     - The window unit was to write the held rows back to the top-neighbour
       store, but in its slot it holds only the MB's raw rows, so rows 8 to 15
       of every MB row would leave without vertical-edge filtering and the
       held chroma rows without deringing.
     - Pass 2 writes luma rows 8 to 15 to the store and deringing writes chroma
       rows 4 to 7. The window unit only reads the store.
     - every bench run compares every written word with the model, over
       pictures of three or more MB rows (``workload``, ``tall``)
     - passes
   * - DR-2
     - high
     - Flush work came on top of slots that used the whole budget: at 4 lanes
       (8160 x 256 + 20,000) / 8160 x 4 = 1,034, and at 8 lanes a 60-cycle
       row flush gives 128.5 x 8 = 1,028, both over 1,024.
     - The row-end flush is a slot of its own that overlaps the next row's
       first slot in the window unit. The P stage's 104 input-buffer reads
       set the slot, and every single-port schedule is counted at the slot.
     - ``workload`` run, ``FIGURE mb_cycles`` and the goal
       ``mb_lane_cycles``, and the access table in the specification
     - passes
   * - DR-3
     - high
     - A 1080-line picture has 68 MB rows, the last half padding. The line-1080
       edge was filtered into lines 1076 to 1079, and the picture-end flush
       wrote 15,360 bytes past the luma plane and 3,840 past each chroma plane.
     - Sizes in pixels. An edge is filtered only when its whole segment is
       visible, deringing uses visible rows only, and the write port drops
       words at and below the last line.
     - ``pad8`` run (height mod 16 = 8, extreme padding, every address checked
       against the plane ends) and ``tall`` (32 x 1080)
     - passes
   * - DR-4
     - high
     - A trunk repeated every 350 um from the west pin puts 8 to 9 buffer
       stages (about 1.0 to 1.1 ns) between the west and east taps, past the
       0.6 ns skew limit and the 500 ps port-register window.
     - The pin buffer drives one double-width Metal5 run to mid-band, then a
       balanced spine east and west with Metal4 ribs and equal stages to every
       tap.
     - clock-tree run with the project's skew and insertion script on the
       macro clock pins, and sign-off's clocks check
     - passes
   * - DR-5
     - medium
     - Sign-off holds clock pins to 150 ps at the typical corner. An
       ``sg13g2_slgcp_1`` driving a cluster of 8 flops gives about 167 ps
       there, and the SRAM ``A_CLK`` limit is 0.38 ns at the fast corner.
     - Each gate drives one buffer of at least drive 4, leaf buffers are at
       least drive 4, and the tree is built to about 0.2 ns at the slow corner.
     - sign-off's clocks and electrical checks, and the project's clock slew
       script at every corner and mode
     - passes
   * - DR-6
     - medium
     - Every clock net that drives buffers is a trunk net. With only the top
       trunk and ribs on the double-width rule, about 8 of 48 mm of such wire
       qualifies, 17% against 90%.
     - The double-width rule and the Metal4 to Metal5 range on every non-leaf
       net of both clocks, gate outputs included, counted in the Metal5 track
       plan.
     - the project's trunk-layer script on the routed database
     - passes
   * - DR-7
     - medium
     - A new picture that starts while the last one flushes swapped the single
       configuration snapshot, so the flush wrote with the new bases and
       stride.
     - Two configuration entries and a tag on every slot. An entry is freed
       when the picture's last slot has left the write port.
     - ``backtoback`` run: pictures with different bases, sizes and strides,
       ``fbw_ready`` held low during the flush
     - passes
   * - DR-8
     - medium
     - Software writing three base registers could be caught halfway by a
       picture start, and an APB reset inside the handshake could load default
       or mixed bits into the core.
     - Shadow registers and COMMIT, with entries kept in the core. An APB
       reset aborts the handshake without touching an entry in use, and a
       picture with nothing committed is taken in and dropped.
     - ``race`` run (COMMIT and shadow writes racing picture starts) and
       ``resets`` (APB reset in each cycle of the crossing)
     - passes
   * - DR-9
     - medium
     - In a picture one or two MBs wide the window unit reads a store word
       before pass 2 has written it back for the row above. Widths over 2,048
       pixels overrun the stores.
     - The window unit reads the top context only after the slot that wrote it
       has finished (R-1 makes this general). Widths outside 16 to 1920 get
       ``apb_pslverr``.
     - ``widths`` run: 1, 2, 3 and 120 MBs against the model, and rejected
       widths
     - passes
   * - DR-10
     - medium
     - Pass 1 needs the previous MB's right columns as they left pass 1 (2,048
       bits), and no memory or flop budget held them.
     - The carry lives in words 72 to 103 of the input buffer being filled,
       which then sees 104 accesses a slot.
     - model comparison at every MB boundary inside a row (every run)
     - passes
   * - DR-11
     - medium
     - With pass 1 emitting blocks left to right and pass 2 walking block
       columns, the upper-right block waits 25 cycles in the transpose buffer
       against the 5-cycle bound.
     - Pass 1 order upper left, lower left, upper right, lower right, Cb, Cr,
       with the lane state saved at the internal edge. Pass 1 stalls, pass 2
       never does.
     - the hand-off assertion in every bench run and its formal proof
     - passes
   * - R-1
     - high
     - At width 48 (three MBs) a stalled write port lets slot 4 read chroma
       rows 4 to 7 of block 0 before slot 1's deringing has written them,
       because the wait applied only below three MBs.
     - The window unit waits for the completion of the slot that writes its
       context, at every width.
     - ``w48`` run with long write-port stalls during deringing
     - passes
   * - R-2
     - medium
     - At 1920 x 1080 the picture flush writes nothing, so an entry freed at
       the last real handshake lets a new set replace it while flush slots
       still carry its tag, and an entry freed at the flush's last word is
       never freed.
     - The entry is freed when the picture's last slot has left the write
       port, dropped words counting as done.
     - ``tall`` run: three 1080-line pictures with changing configurations
     - passes
   * - R-3
     - medium
     - An APB reset just before the core copies a committed set returns the
       pclk registers to their defaults while the synchronised request still
       reads high, so the core copies a mix of old and default bits.
     - The committed data registers have no reset, and the core makes a copy
       pending only if its synchronised ``presetn`` stayed high through the
       handshake and 4 cycles after it.
     - ``resets`` run: APB reset in each cycle of the handshake
     - passes
   * - R-4
     - medium
     - A second COMMIT while the first waits for a free entry had no defined
       result, and could send one picture to another's frame buffer or mix
       two sets.
     - The core holds one pending set, and a COMMIT while ``BUSY`` gets
       ``apb_pslverr`` and changes nothing. Sets are used in order, one per
       picture start.
     - ``race`` run
     - passes
   * - R-5
     - medium
     - After a core reset alone, or after a picture whose entry was freed, a
       picture start had no defined configuration.
     - A picture start with no newer set reuses the last one. After a core
       reset the core asks again and the APB side sends its last committed
       set.
     - ``resets`` run
     - passes
