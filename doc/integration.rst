Integration notes
=================

``rosalind_ilp`` is one flat hard block. Its ports and their behaviour are in the interface note, and this note covers what the chip needs to place, feed and time it.

Outline and pins
----------------

The block is a 2:1 rectangle with its long edge to the south. The outline was derived from the synthesized netlist at 53% utilization and fixed at RTL freeze. The die is 314.82 x 157.41 um, with the core 2.16 um inside it on every side (310.50 x 153.09 um, 567 rows). The frozen netlist fills 52.9% of the core with its cells and macros at the floorplan.

Every bus pin is on the south edge, in the order of ``flow/pin_order.txt``, which is the pin order handed to the neighbours: from west to east the base motion, motion request and response, base samples, ``core_clk`` and ``core_rst_n``, then the predicted samples, each bus with bit 0 to the west. South pins are on M5. The ring, ``ring_clk``, ``ring_rst_n`` and the scan ports are on the west edge, centred, on M4.

Signals use M1 to M7. M8 and M9 carry power only, so the chip may route over the block on M8 and above only where it keeps clear of the block's straps.

Power
-----

The block has one supply, VDD and VSS. Its grid ends in M9 straps of 1.6 um, a VDD and VSS pair every 6.25 um, under a checkerboard of 16 um bumps at a 50 um pitch centred on the die. Bump centres lie at x = 7.41 + 50i um (i = 0 to 6) and y = 3.71 + 50j um (j = 0 to 3) from the die's lower-left corner, VDD where i + j is even, so the outer pads straddle the block's edge. The bump array must be the chip's, at the same pitch and phase. With the 7 x 4 array, static drop under the power-virus run is 7.87 mV on VDD and 8.70 mV on VSS in the signed-off run (runs/016-clock-leaves.rst), and the same at the worst clock cells, against the 16.8 mV per rail and 11.2 mV at clock cells that the specification allows at the unscaled load. The earlier 6 x 3 array dropped 13.2 mV on VDD (runs/010-signoff.rst). The specification's 3% is the block's whole share. A chip-level grid that adds drop above M9 must take it from that share.

Clocks and resets
-----------------

``core_clk`` is 909 ps in the functional mode. ``ring_clk`` is 10 ns and has no phase relation to it. Both resets are asynchronous at the pins and are synchronized inside, so neither needs timing at the chip beyond its 410 ps input budget.

Port budgets are counted from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - bpix\_, bmv\_
     - 410 ps
     - 410 ps
   * - pred\_
     - 365 ps
     - 365 ps
   * - mreq\_, mrsp\_
     - 320 ps
     - 320 ps
   * - ring
     - 5 ns on ring_clk
     - 5 ns on ring_clk
   * - resets, scan ports in the functional mode
     - 410 ps
     - 410 ps

Test
----

``scan_en`` and ``scan_mode`` are both 0 in the functional mode and both 1 in the shift mode, where both clocks run at 100 MHz. Chains 0 to 14 shift on ``core_clk`` and chain 15 on ``ring_clk``. The scan flops have only an inverted output, so a chain with an odd number of flops returns its data inverted. The chain lengths and inversions are written by the flow into ``build/flow/scan_chains.txt``.

Register ring
-------------

The ring node answers to address 0x15. Its register map is in the interface note.

Hand-off views
--------------

``make handoff`` builds the design to GDS and collects the views in ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - rosalind_ilp.gds
     - layout, with the fakeram and fakeregfile cells empty as the kit ships them
   * - rosalind_ilp.lef
     - abstract, pins and obstructions on M1 to M9
   * - rosalind_ilp_slow.lib, rosalind_ilp_fast.lib
     - timing views at SS and FF, each written with only its own corner loaded, without source latency or input drivers
   * - rosalind_ilp.v
     - netlist without fillers and taps
   * - rosalind_ilp.spef
     - parasitics extracted from the final layout
   * - func.sdc, shift.sdc
     - constraints of the functional and shift modes
   * - pin_order.txt
     - the south and west pin order

The timing views rest on the fakeram Liberty, which has a typical view only, and are estimates where an SRAM is on the path.
