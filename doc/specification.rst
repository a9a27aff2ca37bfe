Rosalind-ILP specification
==========================

Rosalind-ILP is the inter-layer prediction block of the cloud decode chip. It takes the base layer's intra macroblocks and motion, deblocks the intra samples and upsamples them by two in each direction, and answers the enhancement motion compensator's requests for doubled base motion. The chip decodes sixteen 2160p60 Scalable Baseline streams with a 1080p base (120 x 68 macroblocks, 4:2:0, 8-bit) through this one block.

The block is one flat level, ``rosalind_ilp``, on ASAP7. The core runs at 1.1 GHz (909 ps). Ports, beat formats and ring registers are in the interface note. This document gives the behaviour behind them, which the reference model in ``model/`` implements.

Rates
-----

Sixteen 2160p60 streams with a 1080p base are 7.83 M base macroblocks per second, or 140 core cycles per base macroblock. The upsampler's LANES vertical filters set the rate. At 16 lanes the vertical pass makes 16 samples a cycle, so the 1,536 enhancement samples of a macroblock take 96 cycles, one ``pred_`` beat every two cycles. The sustained rate is one base macroblock per 96 cycles at 16 lanes, about 1.5 times the chip's worst case, and every other unit keeps up with it.

Data flow
---------

Intra macroblocks enter through the intake, which checks the beat count and writes the samples into the macroblock buffer. A macroblock whose header comes before its 24 sample beats are complete is dropped with the beats received, and the new header starts a macroblock. Sample beats with no header before them are discarded. ``qp_left`` and ``qp_top`` are read only where that edge is filtered. The deblocking filter works macroblock by macroblock in arrival order, and keeps the bottom rows of the previous macroblock row in the row buffer. Once a macroblock's neighbours are final, the upsampler reads its window, filters it horizontally into the transpose memories at full precision, then vertically, rounds once and clips. The output packer adds the header beat, applies cropping and drives ``pred_``.

Base motion enters on ``bmv_`` and is written into the motion memories, which hold two base macroblock rows. Requests on ``mreq_`` read one word and are answered on ``mrsp_`` exactly five cycles later.

The register ring node holds the configuration in the ``ring_clk`` domain and sends committed sets to the core.

.. list-table:: units
   :header-rows: 1

   * - unit
     - job
     - memories
   * - intake
     - ``bpix_`` skid buffer, header decode, macroblock buffer writes
     - none
   * - deblocking filter
     - bS 4 at macroblock edges and 3 inside, strong and normal filters for luma and chroma, four edge filters
     - macroblock buffer (fakeram7_64x256), row buffer (3 x fakeram_256x128)
   * - upsampler
     - window, horizontal 4-tap luma and bilinear chroma filters, LANES vertical filters, rounding
     - 3 x fakeregfile_128x64 transpose memories
   * - output
     - ``pred_`` header, cropping and skid buffer
     - none
   * - motion
     - storage of two base rows of 4x4 motion, lookup, doubling, partition inference
     - 4 x fakeram_256x128
   * - ring node
     - registers, commit and status transfers
     - none

Deblocking
----------

The filter is the deblocking filter of ITU-T H.264, clause 8.7, applied to intra macroblocks with the edge rules below. The tables of indexA-dependent thresholds (alpha and beta, Table 8-16), of tC0 (Table 8-17) and the chroma QP mapping (Table 8-15) are the standard's.

- A macroblock's edges are filtered in the standard's order: luma vertical edges 0, 4, 8 and 12 from left to right, then luma horizontal edges 0, 4, 8 and 12 from top to bottom, and for each chroma component vertical edges 0 and 4, then horizontal edges 0 and 4. Each edge sees the results of the edges before it, including the filtering of earlier macroblocks.
- The left edge has bS 4 and is filtered when ``filter_left`` and ``avail_left`` are set. The top edge has bS 4 and is filtered when ``filter_top`` and ``avail_top`` are set. Internal edges have bS 3. No edge is filtered when ``filter_off`` is set, or when ``deblock_en`` is clear in the active configuration.
- Luma edges use ``qPav = (qPp + qPq + 1) >> 1`` from ``qp`` and ``qp_left`` or ``qp_top``. Each chroma edge uses the average of the two macroblocks' chroma QPs, each mapped from ``clip3(0, 51, qp + chroma_qp_offset)``.
- ``indexA = clip3(0, 51, qPav + 2*alpha_offset)`` and ``indexB = clip3(0, 51, qPav + 2*beta_offset)``.
- Filtering the left edge changes the last three columns of macroblock x-1, and filtering the top edge changes the bottom three rows of the macroblock above, as in the standard. Because every macroblock that is not sent is not filtered here, a picture of intra macroblocks alone comes out as the standard's whole-picture deblocking with the same edge flags.

The row buffer holds, for every macroblock column, the bottom 4 luma rows and the bottom 2 rows of each chroma component of the last macroblock deblocked in that column: 6 words of 16 samples a column, 720 of its 768 words. A macroblock's bottom rows go to the row buffer in a separate pass, after macroblock x+1's left edge has been filtered (or x+1 will not follow, as ``avail_right`` or the picture width says) and after the upsampler has read this macroblock's top border from the same slot. The filter of the macroblock below waits until its slot holds these rows, which matters only in pictures one or two macroblocks wide.

Upsampling window
-----------------

The window of macroblock x is its 16x16 luma samples with a two-sample border on every side (20x20), and its 8x8 samples of each chroma component with a one-sample border (10x10). Window coordinates run from -2 to 17 for luma and -1 to 8 for chroma, with (0,0) the macroblock's top-left sample. The window is read once macroblock x+1 has been deblocked, or at once when ``avail_right`` is clear or x is the last column.

The samples are the deblocked samples as they stand at that moment. Luma rules follow, and chroma uses the same rules with a one-sample border.

1. The macroblock's own samples fill rows 0 to 15 and columns 0 to 15.
2. Left border (columns -2 and -1, rows 0 to 15): macroblock x-1's columns 14 and 15 if ``avail_left`` is set, else copies of column 0.
3. Right border (columns 16 and 17, rows 0 to 15): macroblock x+1's columns 0 and 1 if ``avail_right`` is set, else copies of column 15.
4. Top border (rows -2 and -1): if ``avail_top`` is clear, both rows are copies of window row 0 in every column from -2 to 17, and rules 5 and 6 do not apply. Otherwise columns 0 to 15 are rows 14 and 15 of the macroblock above, from the row buffer.
5. Top-left corner (rows -2 and -1, columns -2 and -1), with ``avail_top`` set: the above-left macroblock's samples if ``avail_top_left`` is set, else copies of column 0 of the same border row.
6. Top-right corner (rows -2 and -1, columns 16 and 17), with ``avail_top`` set: the above-right macroblock's samples if ``avail_top_right`` is set, else copies of column 15 of the same border row.
7. Bottom border (rows 16 and 17, every column): copies of row 15.

The top-left corner comes from upsampler flops saved from the previous window when that window was macroblock x-1 of the same row, and from row-buffer slot x-1 otherwise.

Rule 7 is the block's defined output and departs from the standard's whole-picture resampling. The standard uses the deblocked rows of the macroblock below, and its filtering of the shared edge. Those rows are not held: exact output would need base luma rows 10 to 15 of every column, 960 words, and the row buffer has 768. The rows 13 to 15 taken here are also those from before the macroblock below filters its top edge. The output therefore differs in enhancement luma rows 23 to 31 and chroma rows 13 to 15 of every macroblock above the last row. The reference model computes both for pictures that are intra throughout, before cropping, and reports the count of differing samples (``python3 model/ilp_model.py r1 CASE``). Whole-picture resampling there means the fully deblocked picture upsampled with the same filters and with the picture's edge samples repeated outward.

Upsampling filters
------------------

The filter phases are those of the dyadic case in the reference dissertation on H.264/SVC inter-layer prediction, section 3.3.2 (filters of index 12 and 4). Horizontally, for window row j and output column c = 2i or 2i+1 (i = 0 to 15):

- luma even: ``H = -W[i-2] + 8 W[i-1] + 28 W[i] - 3 W[i+1]``
- luma odd: ``H = -3 W[i-1] + 28 W[i] + 8 W[i+1] - W[i+2]``
- chroma even: ``H = 8 C[i-1] + 24 C[i]``, chroma odd: ``H = 24 C[i] + 8 C[i+1]`` (i = 0 to 7)

The horizontal results are kept as signed 15-bit values. The vertical pass applies the same taps down each column of ``H`` for output rows 2i and 2i+1, and the result is rounded once and clipped: ``out = clip3(0, 255, (V + 512) >> 10)``, with an arithmetic shift.

Motion
------

Each 4x4 block of base motion is one 32-bit entry, and a 128-bit word holds one 8x8 quadrant. Memories 0 and 1 hold even base rows and memories 2 and 3 odd rows, the top quadrants in the first of each pair and the bottom ones in the second. Macroblock x's left quadrant is word ``2x`` and its right quadrant word ``2x+1``, so a row is 240 words of each memory.

Each parity has one row slot, with a state (empty, live or released), a tag (picture number and base row) and a written bit for every macroblock column. Picture numbers are compared in decode order: P is newer than Q when ``(P - Q) mod 256`` lies in 1 to 127. A row tag (P, Y) is later than (Q, Z) when P is newer than Q, or P = Q and Y > Z.

- Writes. A macroblock's motion goes to the slot of its row's parity. If the slot is empty, or released with a tag earlier than (P, Y), the write claims it: state live, tag (P, Y), every written bit clear. If the slot is live with the same tag, the write proceeds. If the slot is released with tag (P, Y) or a later one, the motion is dropped, so that lookups of a released row stay lost. If it is live with another tag, the write waits. ``bmv_ready`` then falls at the edge after the waiting macroblock's last beat, so the only further beat that the write buffer takes is a header transferred at that same edge. A macroblock's written bit is set when its four words have reached the memories. A write that has waited 8 cycles for a lookup takes the memory. ``mreq_ready`` is low for one cycle so that no lookup is accepted for that memory cycle, which is the cycle before the write because of the port register. Motion beats are counted after a kept header: the 8 beats that follow it are taken as entries whatever ``bmv_first`` says, and a beat without ``bmv_first`` where a header is due is dropped.
- Picture size. The unit keeps the size of the latest picture started on ``bmv_`` (a header with ``pic_start`` taken) and of the one started before it. Each slot keeps, with its tag, the size of its own picture, which it takes when it is claimed: the previous picture's size if the claiming macroblock names the previous picture and not the latest, else the latest picture's size. A request naming picture P is judged against the size of a non-empty slot whose tag names P (the slot of Y's parity first, then the other), else the previous picture's size if P is the previous picture and not the latest, else the latest picture's size. Until the first picture starts after a core reset, the latest size is that of the first set loaded. A request is outside its picture if ``emb_x`` is at or beyond twice that width or ``emb_y`` at or beyond twice that height. An advance is outside by the same test on ``emb_x`` and ``emb_y`` as a lookup.
- Release. Every request, lookup or advance, naming picture P and base row Y inside its picture releases each live slot whose tag is earlier than (P, Y). A request outside its picture releases nothing. A released slot keeps its tag. The compensator never names a picture 128 or more pictures away from the newest one sent on ``bmv_``, so the order of picture numbers is always defined.
- Status of a lookup for (P, Y, X), in this order. Lost if the lookup is outside its picture. Lost if the slot of Y's parity is empty, a picture has been accepted on ``bmv_`` since the last core reset, and P is older than the first one. (Once the slot has been claimed, its later tag answers such a lookup, and the test on the first picture would wrap after 128 pictures.) With the slot of Y's parity: valid or intra if it is live with tag (P, Y) and X is written (intra when the entry's ref_idx is negative); not yet written if it is live with tag (P, Y) and X is not written; lost if its tag equals (P, Y) and it is released, or its tag is later than (P, Y); not yet written otherwise.
- Motion whose last ``bmv_`` beat was accepted at edge n is seen by every lookup accepted at edge n+32 or later. If its write waits for a slot, it is seen by every lookup accepted 32 cycles or more after the request that frees the slot, or from n+32 if that is later. Lookups accepted before the header beat of that motion see it as not written.
- A lookup answered valid or intra carries the entry's mvx and mvy doubled, its ref_idx, and the partition inferred from the four entries of the word. An advance is answered valid with zero fields, inside the picture or not.

Configuration
-------------

The ring registers WIDTH, HEIGHT, CROP_BOTTOM and CTRL reach the core as one set through a commit, and the core keeps the set it loaded last. Every ``bpix_`` beat carries, through the port register and the skid buffer, the set loaded last at the edge that transferred it. A header with ``pic_start`` set gives its set to its picture, and the other macroblocks of the picture take the same set however long they wait in the intake. The motion unit decodes a ``bmv_`` header one edge after its transfer with no buffer between, so a ``bmv_`` picture takes its set by the same rule. The interface note gives the rule under Register ring. After a core reset the core holds no set, requests one, and keeps its readies low until it has loaded one.

The ring to core transfer is a four-phase handshake. The ring side raises its request with the committed copy held still. The core loads the set on the synchronized request's rising edge and raises its acknowledge, the ring side drops its request on seeing the acknowledge, and the core drops the acknowledge on seeing the request low. A commit starts a transfer, and so does a resend request that the core raises after each core reset until it has loaded a set. Status counters return from core to ring by a second handshake of the same kind, started by the core every 256 cycles.

Resets
------

The resets and their effect at the ports are in the interface note. Inside the core a core reset empties the macroblock buffer, the row buffer's slot states, the transpose memories' pointers, the motion slots and the write buffer. Memory contents are not cleared, and no output depends on them until they are written again.

Clock gating and scan
---------------------

Registers with an enable are clock gated by integrated clock gates inserted in synthesis, and each gate's test enable is driven from ``scan_en`` so that every gate is open in the shift mode. Scan flops replace every flop after synthesis except the four flops of the two reset synchronizers, which have an asynchronous clear and stay out of the chains. There are 15 chains on ``core_clk`` (``scan_in`` and ``scan_out`` bits 0 to 14) and one chain on ``ring_clk`` (bit 15).

Synthesis keeps every register under its RTL name and encoding, because the netlist is proved against the RTL register by register. Arrays of flops are mapped word by word before coarse synthesis, and state machines are not recoded.

Floorplan
---------

The block is a 2:1 rectangle with its core 2.16 um (eight rows) inside the die on every side. The core is sized for 53% utilization by the synthesized cells, counted with their scan flops, and the SRAMs. For the frozen netlist that is 12,901 um2 of cells and 12,230 um2 of SRAM, so the core needs 47,417 um2. In whole rows of 0.27 um this gives a core of 310.50 x 153.09 um (567 rows) and a die of 314.82 x 157.41 um, at 52.9%. The outline stays fixed since then. The synthesis that keeps every register's RTL name maps flop arrays word by word and gives 13,317 um2 of cells, which fills the same core to 53.75%.

The eleven SRAMs stand in one row along the north edge of the core, flush with it:

* four 256x128 motion memories at the west end, then three 256x128 row-buffer memories and the 64x256 macroblock buffer, then the three 128x64 transpose memories at the east end
* in pairs back to back, the west one of each pair in R0 with its pins to the west and the east one mirrored with its pins to the east
* a channel of at least 10 um in front of every pin edge, with the width left over shared equally between the channels, a 2 um halo round each SRAM and a 5 um soft blockage at each channel's mouth.

The 256x128 memories are 84 um tall, so the logic fills the southern half of the core and the channels, close to the bus pins on the south edge. Every bus pin is on the south edge on M5, in the order of ``flow/pin_order.txt``. The ring, its clock and reset and the scan ports are on the west edge on M4, 0.96 um apart and centred. Signals route on M2 to M7 and reach M1 for pin access. M8 and M9 carry only the grid.

The grid has M1 rails, VDD and VSS straps in pairs on M5 (0.12 um every 5.4 um, and every 2.16 um over the SRAMs), M6 (0.288 um every 5.4 um), M7 (0.544 um every 10.8 um), and M8 and M9 (1.6 um every 6.25 um). It is fed from 16 um bumps at a 50 um pitch, each rail's bumps in a checkerboard. The array is centred with a bump column on the die's vertical centre line and its rows half a pitch off the horizontal one. That gives 7 columns and 4 rows and leaves no edge more than 7.4 um from a bump column or row. The outer pads straddle the block's edge, since the chip's array runs on over the neighbouring blocks, and each rail is fed wherever one of its M9 straps crosses under one of its pads.

Clocking
--------

``core_clk`` enters at the middle of the south edge and ``ring_clk`` on the west edge. Every clock gate drives its registers directly, with no buffer between. Before the tree is built each gate is copied until every copy drives one leaf of at most 20 registers within 30 um (x plus y), and the copies share the gate's enable and test enable. Registers without a gate are grouped into leaves the same way, each with a BUFx3 as its leaf driver. The tree builder then works on the two port nets alone, clustering the leaf drivers' clock pins six at a time within 30 um, with BUFx4, BUFx8 and BUFx12 in SLVT and M5 wire estimates. A gate thus leads its registers by its own delay, about 35 ps at SS. The leaf drivers are then resized, a step along a ladder of ICG (or buffer) drive strengths and threshold voltages for each 6 ps that their registers lie from the registers' mean at SS, with a leaf's clock-pin slew held to 64 ps at SS in the tree stage's estimate and to 58 ps before global route. The SRAMs' clock pins are kept off the tree while it is built. Each then gets its own BUFx4 beside the pin. Of the eight nearest ungated tree nets that drive no register and whose drivers switch 15 to 120 ps ahead of the registers' mean at the fast corner, the one that brings the SRAM clock nearest that mean at both corners feeds the buffer. An SRAM clocked early has its outputs' hold paths shortened, and one clocked late its inputs' hold paths.

The constraints are read again once the tree is built, so the port budgets count from the registers' mean clock arrival at each corner. At the tree stage hold is repaired at the fast corner with 5 ps beyond the 8 ps uncertainty. At global route setup is repaired with 20 ps and hold with 10 ps beyond the limits, because extraction read the routed paths up to 24 ps (setup) and 9 ps (hold) worse than the global routes. The SRAM inputs get 15 ps more hold margin there, because extraction moves the SRAM clocks later against their launching registers than the global routes predict.

Scan flops are stitched after global placement. The core flops are cut by height into 15 bands of equal count, and each chain runs east along the lower half of its band and back west along the upper half, so both its ends lie near the scan pins. The ring's 202 scan flops form chain 15. No chain ends on a synchronizer's first stage. Once the tree is built, the core chains are stitched again along one sequence of whole clock leaves, and the sequence is cut into the chains' lengths. The leaves that each chain first reaches follow a short path between their centres from the chain's first flop to its last, and the flops of a leaf follow a short path from the flop before them. Each link is also its flop's functional QN net, so its length costs power as well as wire. A link then crosses leaves only where a leaf ends or a chain changes, and hold repair does not have to buffer the skew between leaves on scan links. The first and last flop of each chain, and so its ports and its length, stay as stitched, and the ring chain is ordered by leaf on its own.
