Rosalind-ILP interface
======================

This note gives everything that is seen at the ports and in the ring registers of ``rosalind_ilp``, fully enough to build a model or a testbench from it. The behaviour behind the ports (deblocking, the upsampling window, motion storage) is in the specification. All multi-bit fields are little-endian: bit 0 of a field is its least significant bit, and sample ``c`` of a row occupies bits ``8c+7`` to ``8c``.

Clocks and handshakes
---------------------

Every port except the ring and scan ports is sampled and driven on the rising edge of ``core_clk``. The ring ports use ``ring_clk``. A transfer on a valid/ready bus happens at a rising edge where both ``valid`` and ``ready`` are high. A source must hold ``valid`` and the data until the transfer. The block never makes ``ready`` depend on ``valid`` in the same cycle, so a source may wait for ``ready`` before raising ``valid``.

Every input is registered at the port and every output comes from a flop. The one exception is ``pred_ready``, which drives the enables of the ``pred_`` output flops directly, because a registered ready could not stop the next beat in time at full rate. It is still a single pin-to-flop segment.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - core_clk
     - in
     - 1
     -
     - core clock, 909 ps in the functional mode
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - bpix_valid, bpix_ready
     - in, out
     - 1, 1
     - core_clk
     - base intra sample handshake
   * - bpix_first
     - in
     - 1
     - core_clk
     - marks the header beat of a macroblock
   * - bpix_data
     - in
     - 128
     - core_clk
     - header or sample beat
   * - bmv_valid, bmv_ready
     - in, out
     - 1, 1
     - core_clk
     - base motion handshake
   * - bmv_first
     - in
     - 1
     - core_clk
     - marks the header beat of a macroblock's motion
   * - bmv_data
     - in
     - 64
     - core_clk
     - header or two motion entries
   * - pred_valid, pred_ready
     - out, in
     - 1, 1
     - core_clk
     - predicted sample handshake
   * - pred_first
     - out
     - 1
     - core_clk
     - marks the header beat of a predicted macroblock
   * - pred_data
     - out
     - 256
     - core_clk
     - header or sample beat
   * - mreq_valid, mreq_ready
     - in, out
     - 1, 1
     - core_clk
     - motion request handshake
   * - mreq_data
     - in
     - 32
     - core_clk
     - lookup or advance request
   * - mrsp_valid
     - out
     - 1
     - core_clk
     - response strobe, one cycle, no back-pressure
   * - mrsp_data
     - out
     - 64
     - core_clk
     - response
   * - ring_clk
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to core_clk
   * - ring_rst_n
     - in
     - 1
     - async
     - ring reset, active low
   * - ring_in, ring_in_frame
     - in
     - 8, 1
     - ring_clk
     - ring byte and frame marker from the previous node
   * - ring_out, ring_out_frame
     - out
     - 8, 1
     - ring_clk
     - ring byte and frame marker to the next node
   * - scan_en, scan_mode
     - in
     - 1, 1
     - see below
     - scan shift enable and test mode; both 0 in the functional mode
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - see below
     - scan chains 0 to 14 on core_clk, chain 15 on ring_clk

Base intra samples (bpix\_)
---------------------------

A macroblock is 25 beats. Beat 0 is the header and has ``bpix_first`` high. Beats 1 to 16 carry luma rows 0 to 15, 16 samples each. Beats 17 to 20 carry Cb rows and beats 21 to 24 Cr rows, two 8-sample rows a beat: beat ``17+k`` holds Cb row ``2k`` in bits 63:0 and Cb row ``2k+1`` in bits 127:64, and beat ``21+k`` the same for Cr. ``bpix_first`` is low on beats 1 to 24.

Macroblocks arrive in raster order within a picture. Only intra macroblocks are sent, so columns may be skipped.

.. list-table:: bpix\_ header beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - mb_x
     - macroblock column, 0 to width-1
   * - 15:8
     - mb_y
     - macroblock row, 0 to height-1
   * - 23:16
     - pic_num
     - picture number in decode order, modulo 256
   * - 24
     - pic_start
     - first macroblock sent for a new picture
   * - 30:25
     - qp
     - luma QP of this macroblock, 0 to 51
   * - 36:31
     - qp_left
     - luma QP of the left macroblock
   * - 42:37
     - qp_top
     - luma QP of the top macroblock
   * - 47:43
     - chroma_qp_offset
     - signed, -12 to 12
   * - 51:48
     - alpha_offset
     - signed, -6 to 6 (slice_alpha_c0_offset_div2 of the inter-layer filter)
   * - 55:52
     - beta_offset
     - signed, -6 to 6 (slice_beta_offset_div2)
   * - 56
     - filter_off
     - no edge of this macroblock is filtered
   * - 57
     - filter_left
     - the left macroblock edge is filtered
   * - 58
     - filter_top
     - the top macroblock edge is filtered
   * - 59
     - avail_left
     - macroblock x-1 is intra and was sent just before this one
   * - 60
     - avail_top
     - macroblock (x, y-1) is intra
   * - 61
     - avail_right
     - macroblock x+1 is intra and follows next on bpix\_
   * - 62
     - avail_top_left
     - macroblock (x-1, y-1) is intra
   * - 63
     - avail_top_right
     - macroblock (x+1, y-1) is intra
   * - 127:64
     - reserved
     - sent as 0, ignored

The chroma QP of each macroblock uses the same ``chroma_qp_offset`` for Cb and Cr. A header whose ``filter_left`` is set with ``avail_left`` clear is filtered as if ``filter_left`` were clear, and the same holds for ``filter_top`` with ``avail_top``. ``avail_left`` must be clear at column 0, ``avail_right`` at the last column and ``avail_top`` in row 0. The flags of the corners follow the same rule. Each availability flag must state the fact exactly, because the upsampler's timing follows it: ``avail_right`` set for a macroblock x+1 that does not follow, or clear for one that does, gives undefined samples in the windows of x and x+1.

A picture starts with a header whose ``pic_start`` is set. The picture number increases by one for each picture, modulo 256.

Base motion (bmv\_)
-------------------

The motion of every base macroblock, intra or inter, is sent in raster order as 9 beats. Beat 0 is the header, with ``bmv_first`` high: ``mb_x`` in bits 7:0, ``mb_y`` in 15:8, ``pic_num`` in 23:16 and ``pic_start`` in bit 24. Beats 1 to 8 carry two 4x4 entries each, the first in bits 31:0 and the second in 63:32. The entries come quadrant by quadrant (top-left, top-right, bottom-left, bottom-right) and in raster order inside each quadrant, so beat 1 holds blocks (0,0) and (1,0) of the top-left quadrant, beat 2 blocks (0,1) and (1,1), and beat 3 the first row of the top-right quadrant.

.. list-table:: motion entry
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 13:0
     - mvx
     - signed, quarter samples
   * - 25:14
     - mvy
     - signed, quarter samples
   * - 30:26
     - ref_idx
     - signed; -1 marks an intra block
   * - 31
     - reserved
     - sent as 0, stored and ignored

Motion request (mreq\_)
-----------------------

.. list-table:: request
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - kind
     - 0 lookup, 1 advance
   * - 8:1
     - emb_x
     - enhancement macroblock column
   * - 16:9
     - emb_y
     - enhancement macroblock row
   * - 18:17
     - blk
     - 8x8 block of the enhancement macroblock, raster order
   * - 26:19
     - pic_num
     - base picture number
   * - 31:27
     - tag
     - returned in the response

A lookup names one 8x8 block of an enhancement macroblock. It reads the base 4x4 entry that covers that block: base macroblock ``(emb_x >> 1, emb_y >> 1)``, quadrant ``2*(emb_y & 1) + (emb_x & 1)``, entry ``blk`` of that quadrant. An advance names the base row ``emb_y >> 1`` of picture ``pic_num`` that the compensator has moved to, and reads nothing. Both free row slots as the specification describes.

Motion response (mrsp\_)
------------------------

Every accepted request is answered. A request accepted at rising edge ``n`` is answered with ``mrsp_valid`` high in the cycle that ends at edge ``n+5``, so the compensator samples it at edge ``n+5``. Responses come in request order and cannot be held off.

.. list-table:: response
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 14:0
     - mvx2
     - signed, twice the base mvx
   * - 27:15
     - mvy2
     - signed, twice the base mvy
   * - 32:28
     - ref_idx
     - signed, as stored
   * - 34:33
     - partition
     - 0 16x16, 1 16x8, 2 8x16, 3 8x8
   * - 36:35
     - status
     - 0 valid, 1 intra, 2 not yet written, 3 lost
   * - 41:37
     - tag
     - the request's tag
   * - 42
     - kind
     - the request's kind
   * - 63:43
     - reserved
     - 0

Fields 14:0 to 34:33 are zero unless the status is valid or intra. An advance is answered with status valid and zero fields.

Status ``not yet written`` means that the motion can still arrive, so the compensator should ask again. Status ``lost`` means that it never will: the row was released, it belongs to a picture older than the first one accepted after a core reset, or the request lies outside the picture it names. The specification gives the exact rules.

The partition is inferred from the four entries of the quadrant word. With ``e0`` to ``e3`` the entries in raster order, and two entries equal when mvx, mvy and ref_idx are equal: 16x16 if all four are equal, else 16x8 if ``e0 = e1`` and ``e2 = e3``, else 8x16 if ``e0 = e2`` and ``e1 = e3``, else 8x8.

Predicted samples (pred\_)
--------------------------

Each base macroblock that arrives on ``bpix_`` leaves as one predicted macroblock, in arrival order. Beat 0 is a header with ``pred_first`` high: ``mb_x`` in bits 7:0, ``mb_y`` in 15:8 and ``pic_num`` in 23:16 of the base macroblock, the number of beats that follow in bits 31:24, and zero above. Beats ``1+r`` for ``r`` = 0 to 31 carry enhancement luma row ``r`` (32 samples). Beats ``33+k`` for ``k`` = 0 to 15 carry Cb row ``k`` in bits 127:0 and Cr row ``k`` in bits 255:128 (16 samples each).

Cropping removes beats, never samples inside a beat. When cropping is enabled, a luma row whose picture row ``32*mb_y + r`` is at or beyond ``2*(16*height - crop_bottom)``, and a chroma row whose picture row ``16*mb_y + k`` is at or beyond ``16*height - crop_bottom``, are not sent. The header's beat count then says how many remain. Luma rows are sent before chroma rows as before.

Register ring
-------------

The ring carries frames of three bytes on ``ring_in``, with ``ring_in_frame`` high for each byte of a frame and low for at least one cycle between frames. Byte 0 is the node address, byte 1 the command (bit 7 set for a write, bits 6:0 the register address) and byte 2 the data. The node passes every byte to ``ring_out`` and ``ring_out_frame`` two ``ring_clk`` cycles later. In a frame whose address is this node's (0x15), a write loads the data into the register and forwards the byte unchanged, and a read replaces byte 2 by the register's value. An unknown register address reads as 0 and ignores writes, and so do writes to ID and to the counters. A frame with fewer than three bytes is forwarded and has no effect. In a frame of more than three bytes the node acts on the first three and forwards the rest unchanged.

A write takes the data byte into the ring register at the ``ring_clk`` edge that samples byte 2 of its frame. Fields written on the ring (0x01 to 0x04) act on the core only through a commit, in three steps:

- A write to COMMIT copies registers 0x01 to 0x04 into the committed copy and starts its transfer to the core, which sets ``busy``.
- The core loads the set when the transfer arrives and acknowledges it, which clears ``busy`` and sets ``loaded``. Both happen within 16 ``ring_clk`` cycles of the write, or of the end of a core reset in progress. A transfer already requested when a core reset ends is acknowledged without a load, and the core then loads the committed copy through its own request, a few ``ring_clk`` cycles after ``busy`` clears. Software polls ``busy`` to see the commit complete.
- A picture takes the set that the core had loaded last at the ``core_clk`` edge that transferred its header with ``pic_start`` set, on ``bpix_`` for the intra path and on ``bmv_`` for the motion unit. A set loaded at that same edge counts. A set loaded after it applies from the next picture whose ``pic_start`` header is transferred after the load.

Unused bits read as 0 and ignore writes. Values outside a field's range give undefined output.

.. list-table:: ring registers
   :header-rows: 1

   * - addr
     - register
     - field
     - bits
     - reset
     - access
     - meaning
     - a write takes effect
   * - 0x00
     - ID
     - id
     - 7:0
     - 0xA7
     - read only
     - block identifier
     - never
   * - 0x01
     - CTRL
     - deblock_en
     - 0
     - 1
     - read, write
     - 0: no edge is filtered
     - at the picture start after a commit
   * - 0x01
     - CTRL
     - crop_en
     - 1
     - 1
     - read, write
     - 1: CROP_BOTTOM is applied to ``pred_``
     - at the picture start after a commit
   * - 0x02
     - WIDTH
     - width
     - 7:0
     - 120 (0x78)
     - read, write
     - picture width in macroblocks, 1 to 120
     - at the picture start after a commit
   * - 0x03
     - HEIGHT
     - height
     - 7:0
     - 68 (0x44)
     - read, write
     - picture height in macroblocks, 1 to 68
     - at the picture start after a commit
   * - 0x04
     - CROP_BOTTOM
     - crop_bottom
     - 3:0
     - 8
     - read, write
     - base luma lines cropped at the bottom, even, 0 to 14
     - at the picture start after a commit
   * - 0x05
     - COMMIT
     - busy
     - 0
     - 0
     - read; a write of any value starts a commit
     - a commit is in progress
     - the commit starts at the write unless ``busy`` is set, when the write is ignored
   * - 0x05
     - COMMIT
     - loaded
     - 1
     - 0
     - read only
     - the core has acknowledged a commit since the last ring reset
     - never
   * - 0x06, 0x07
     - MB_IN_LO, MB_IN_HI
     - mb_in
     - 15:0
     - 0
     - read only
     - complete base macroblocks accepted on ``bpix_``, modulo 65536, low byte at 0x06 (a macroblock dropped by an early header, or discarded after a core reset before the first picture start, is not counted)
     - never
   * - 0x08, 0x09
     - MB_OUT_LO, MB_OUT_HI
     - mb_out
     - 15:0
     - 0
     - read only
     - predicted macroblocks whose last beat was sent on ``pred_``, modulo 65536
     - never
   * - 0x0A, 0x0B
     - MBB_INTAKE
     - mbb_intake
     - 15:0
     - 0
     - read only
     - macroblock buffer accesses by intake writes, modulo 65536, low byte first
     - never
   * - 0x0C, 0x0D
     - MBB_FILTER
     - mbb_filter
     - 15:0
     - 0
     - read only
     - accesses by filter reads and writes
     - never
   * - 0x0E, 0x0F
     - MBB_XFER
     - mbb_xfer
     - 15:0
     - 0
     - read only
     - accesses by row-buffer transfers
     - never
   * - 0x10, 0x11
     - MBB_WINDOW
     - mbb_window
     - 15:0
     - 0
     - read only
     - accesses by upsampler window reads
     - never

Registers 0x06 to 0x11 are the core's counters, copied to the ring side every 256 core cycles by the status transfer. They read zero, or the new counts, once the first status transfer after a core or ring reset has landed, within 400 core cycles of the reset's end. A low and a high byte are not taken together, so a 16-bit count is read reliably only while its counter is still.

A write to registers 0x01 to 0x04 while a commit is busy is accepted into the ring register and does not change the transfer in progress.

Resets
------

Both resets are active low and asynchronous at the pins. Each pin clears a two-flop synchronizer in its own domain, so the reset asserts with the pin, before any clock edge and at power-up. The logic resets on every edge of its clock from the first edge after the pin falls, and the reset ends at the second edge after the pin rises. The clock must run during a reset. After power-up the core requests a set from the ring side, so without a commit it holds the ring registers' reset values.

A core reset alone clears every pipeline and drops every transfer in flight, including motion requests not yet answered. ``bpix_ready``, ``bmv_ready`` and ``mreq_ready`` are low from the first edge after the pin falls until the core holds a configuration, which it requests from the ring after every core reset. A transfer on ``bpix_``, ``bmv_`` or ``mreq_`` at that edge is dropped with the rest. ``pred_valid``, ``pred_first`` and ``mrsp_valid`` are low from the same edge (in the cycle before it they may still be high). The core's counters restart from zero at that edge, and transfers at that edge are not counted. After the reset, intake discards ``bpix_`` and ``bmv_`` beats until a header with ``pic_start`` set, predicted output restarts with a header beat, and the motion row slots are empty.

A ring reset alone returns the ring registers and the committed copy to their reset values and the transfers to idle. The ring output is idle (``ring_out_frame`` low) from the first ``ring_clk`` edge after the pin falls until the edge after the reset ends. After a ring reset the node acts on frames whose first byte is sampled at or after the edge on which the reset ends. A frame still running at that edge is read as if it started there, so a frame of four bytes or more may then act on its later bytes. The core keeps its configuration, so traffic continues, and the COMMIT register reads 0 until the next commit completes.

Order where requests meet
-------------------------

- Motion write against lookup on one SRAM. A lookup wins the SRAM. A waiting write that has waited 8 cycles takes it, and ``mreq_ready`` is low for one cycle just before. A lookup sees a write only once the write has reached the SRAM, and before then it is answered ``not yet written``.
- A lookup for motion that is not stored. It is answered ``not yet written`` or ``lost`` as the specification's status rules say, never with stale data.
- The macroblock buffer's clients. Intake writes, filter reads and writes, row-buffer transfers and upsampler reads share one port in a fixed priority. The order between clients has no effect on the outputs, which depend only on the macroblock data and headers.
- A commit during traffic. The new set is loaded by the core when its transfer arrives. A picture whose ``pic_start`` header was transferred before the load keeps the old set for every macroblock, however long they wait inside the block, and the new set applies from the next picture whose header is transferred after the load.
- A ring access during a core reset. Ring reads and writes proceed. A commit started during a core reset completes once the core leaves reset and acknowledges the transfer, and COMMIT busy stays set until then.
- Two commits in a row. A commit written while another is busy is ignored. A commit that completes is loaded by the core even if the core is in the middle of a picture, and a picture takes the set loaded last when its ``pic_start`` header is transferred.
