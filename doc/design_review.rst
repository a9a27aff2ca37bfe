Design review
=============

The plan was reviewed before design work by engineers who had no part in it and worked only from the requirements and the plan. They worked concrete cases through it and recomputed its budgets. A second reading of the plan and the requirements added rows S1 to S6. Rows F1 to F3 are faults found in the RTL of release 1.1 and mended since. Each row below gives the failing case, its severity, the fix that is now in the specification, and the test or run that covers it.

Checked and found sound: 140 cycles a macroblock needed and about 1.46 times margin at 96; SRAM area of 12,230 um2; 556 bus pins on the south edge; 720 of 768 row-buffer words; 240 motion words a row and 31-bit entries; filter taps and phases against the reference; the 15-bit horizontal range and the single rounding; 240 of 384 transpose words a window; port budgets against SRAM clock-to-output; the 5-cycle motion path; IR limits scaled to 16.8 mV and 11.2 mV at the unscaled load.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1
     - Bottom border. Macroblock (60,30) over intra (60,31) with a strong top edge: whole-picture resampling gives enhancement luma row 31 = 102 where the plan gives 100. Luma rows 23 to 31 and chroma rows 13 to 15 of every macroblock above the last row differ. Exact output needs base luma rows 10 to 15 of every column (960 words) and the row buffer has 768.
     - high
     - The memories stand. The bottom border rule is the block's defined output in the specification and a listed deviation in the README. The model reports how many samples differ from whole-picture resampling.
     - edges run, segment with two intra rows and a strong edge, against the model; difference counts in the R1 record in runs/
   * - R2
     - Commit toggle. A ring reset after an odd number of commits makes the core load defaults; a core reset released while the ring writes loads an uncommitted set; a commit in mid-picture changes the tail of the previous picture.
     - high
     - Four-phase request and acknowledge from a committed copy held on the ring side; resend request from the core after its reset; a loaded set is applied at the next picture start.
     - ring_reset run after an odd number of commits; core_reset run released between two ring writes; ring run with a commit during traffic
   * - R3
     - Core reset at ``pred_`` beat 20 with ``mreq_valid`` high: accepted transfers dropped, later macroblocks filtered against samples no longer held.
     - high
     - Everything in flight is dropped, as the specification says. Readies stay low through the reset until a configuration is held. Intake resynchronizes at the next picture start, ``pred_`` restarts with a header, motion slots are emptied.
     - core_reset run, with an access in the first cycle after release
   * - R4
     - A motion request every cycle aimed at the memory being written holds ``bmv_ready`` low for 900 cycles or more.
     - high
     - A write that has waited 8 cycles takes the memory, with ``mreq_ready`` low in that cycle.
     - motion run, a request every cycle along the row being written, counting cycles of ``bmv_ready`` low
   * - R5
     - Static IR with one feed point per bump and over-counted SRAM power: about 5% drop against 2.4%, and the east 20 um outside every bump cell.
     - high
     - Bump array centred on the die, 16 um pads fed at every M9 strap under them, M8 and M9 sized from a floorplan IR run before RTL freeze. The first array kept every pad inside the die and left the east edge 32 um from a bump, so the edge pads now straddle the block's edge.
     - IR run on the placed grid (grid IR record in runs/), sign-off IR and the clock-cell IR check on the routed database (first full sign-off run in runs/)
   * - R6
     - SRAM power counted 3.7 times: the fakeram Liberty already states about 3 mW of clock power.
     - high
     - Run-time copy of each SRAM Liberty with internal power removed and timing untouched; the specified figures added as macro power.
     - sign-off power on the power_virus run, macro power near 19.6 mW
   * - R7
     - One pair of availability flags: with filter-off across a slice boundary the upsampler repeats row 0 wrongly, and filter-off cannot be expressed.
     - medium
     - Separate filter-edge flags, sample flags and a filter-off bit in the header.
     - edges run, slice-boundary segments
   * - R8
     - A row-buffer slot is overwritten by macroblock x's own bottom rows before the upsampler reads x's top border, and the next window's top-left corner is lost.
     - medium
     - The transfer waits for the top-border read; the top-left corner is kept in upsampler flops.
     - edges run, vertical ramp segment, enhancement rows 0 to 2 of a mid-picture macroblock
   * - R9
     - The wait for macroblock x+1 never ends at the end of a row or before an inter macroblock.
     - medium
     - Right availability flag in the header; last column from the picture width; the row-buffer transfer follows the same rule.
     - edges run, one intra macroblock among inter ones and a 120-wide two-row picture
   * - R10
     - Base motion two rows ahead overwrites a row still being read.
     - medium
     - A row slot is released only by a request that names a later row or a newer picture.
     - motion run, base motion three rows ahead
   * - R11
     - Macroblock buffer over-subscribed: 100 accesses a macroblock against 96 cycles.
     - medium
     - The window reader keeps the last two columns of the previous window; budget about 88 with the separate transfer pass (S2).
     - sustained run, accesses per client and cycles per macroblock
   * - R12
     - 16 core chains and a ring chain need 17 scan port pairs, and there are 16.
     - medium
     - 15 core chains and one ring chain.
     - scan shift simulation through every chain on the final netlist (``make scan-shift``), with a broken case that swaps two chains' scan inputs (``make scan-shift-fails``); 16 of 16 chains shift in run 010
   * - R13
     - Standard-cell area set low, and the platform's DONT_USE list bars SDF* and ICG*.
     - low
     - Budget 8,000 um2; outline from the trial netlist with scan; DONT_USE replaced.
     - trial synthesis with scan (first placement record in runs/)
   * - S1
     - At a picture end the release rule frees the slot that already holds row 0 of the next picture, when "new picture" is read as "tag differs".
     - high
     - Picture numbers in decode order, compared modulo 256; a slot is released only by a later row of the same picture or a newer picture.
     - motion run, lookups in the last row of picture N with row 0 of N+1 stored
   * - S2
     - The row-buffer transfer waits for the upsampler's top-border read, which waits for the next macroblock's filtering, which carries the transfer: a deadlock, or an overwritten border at row ends.
     - high
     - The transfer is a separate pass after the top-border read, at row ends too.
     - sustained and edges runs (every width from 1 up, no watchdog expiry)
   * - S3
     - Window corners beside inter macroblocks use stale samples, and the header cannot say whether the above-right macroblock is intra.
     - medium
     - Top-left and top-right availability flags in the header; fills for every missing border stated in the specification; saved corner only when the previous window was x-1.
     - edges run, inter-neighbour segments
   * - S4
     - "Not available" means both retry and never, so the compensator either hangs after a core reset or uses missing motion.
     - high
     - Status split into not yet written and lost, with the rules in the specification.
     - motion and core_reset runs
   * - S5
     - After a core reset the compensator cannot tell which macroblock the next ``pred_`` samples belong to.
     - high
     - A header beat with picture number, mb_x and mb_y before every predicted macroblock.
     - every streaming run checks the header beats; core_reset run
   * - S6
     - Cropping has no defined effect on ``pred_``.
     - medium
     - The output packer drops whole beats beyond the crop edge in the last macroblock row, the header gives the beat count, and taps use the coded lines.
     - edges run, cropping segments, among them a 1 x 68 base with 8 lines cropped
   * - F1
     - Smaller picture committed while the last row of the previous picture is still live. With 6 x 5 committed, row 4 of picture P written and live and 4 x 4 committed after it, the header of P+1 waits for the even slot, and lookups of P at ``emb_y`` 9 are answered lost against the new size.
     - high
     - A lookup is judged against the size of the picture that it names, kept with each slot and for the latest two pictures started, and the release rule uses the same test.
     - motion run
   * - F2
     - A set loaded while a picture's ``pic_start`` header waits in the intake. With 7 x 1, 42 beats a macroblock, ``pred_ready`` held low and the header of N+1 transferred before a commit of CROP_BOTTOM 4, every macroblock of N+1 leaves with the new set's 36 beats where 42 are due.
     - high
     - Every ``bpix_`` beat carries the set loaded last at the edge that transferred it, and a ``pic_start`` header gives that set to its picture.
     - late_commit run
   * - F3
     - Power-up with both reset pins low. Before the ring reset reaches the ring flops, the node sends the committed copy as it powered up, and the core loads and keeps a set that nobody committed while the ring registers read their reset values.
     - high
     - Each reset asserts with its pin, before any clock edge and at power-up, through a synchronizer whose flops the pin clears, and is released two edges after the pin rises.
     - power-up check (``make powerup-check``)
