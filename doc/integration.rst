Integration notes
=================

``rosalind_ilp`` is one flat hard block. Its ports and their behaviour are in the interface note, and this note covers what the chip needs to place, feed and time it.

Outline and pins
----------------

The block is a 2:1 rectangle with its long edge to the south. The outline was derived from the synthesized netlist at 53% utilization and fixed at RTL freeze. The die is 314.82 x 157.41 um, with the core 2.16 um inside it on every side (310.50 x 153.09 um, 567 rows). The frozen netlist fills 52.9% of the core with its cells and macros at the floorplan.

Every bus pin is on the south edge on M5, in the neighbours' port order as the interface note gives it, with bit 0 of each bus to the west. The ring, ``ring_clk``, ``ring_rst_n`` and the scan ports are on the west edge on M4, bit 0 to the south. ``flow/pin_order.txt`` is the same order in the form the floorplan reads. The positions below are pin centres from the die's lower-left corner in the final layout of release 1.0 (runs/018-release.rst). South pins alternate between 0.528 and 0.576 um steps, and west pins are 0.96 um apart.

.. list-table:: south edge, west to east
   :header-rows: 1

   * - port
     - bits
     - first pin x (um)
     - last pin x (um)
   * - bmv_valid, bmv_ready, bmv_first
     - 1 each
     - 5.004
     - 6.108
   * - bmv_data[0] to [63]
     - 64
     - 6.636
     - 41.100
   * - mreq_valid, mreq_ready
     - 1 each
     - 41.676
     - 42.204
   * - mreq_data[0] to [31]
     - 32
     - 42.780
     - 59.724
   * - mrsp_valid
     - 1
     - 60.252
     - 60.252
   * - mrsp_data[0] to [63]
     - 64
     - 60.828
     - 95.292
   * - bpix_valid, bpix_ready, bpix_first
     - 1 each
     - 95.868
     - 96.924
   * - bpix_data[0] to [127]
     - 128
     - 97.500
     - 167.004
   * - core_clk, core_rst_n
     - 1 each
     - 167.532
     - 168.060
   * - pred_valid, pred_ready, pred_first
     - 1 each
     - 168.636
     - 169.740
   * - pred_data[0] to [255]
     - 256
     - 170.268
     - 309.804

.. list-table:: west edge, south to north
   :header-rows: 1

   * - port
     - bits
     - first pin y (um)
     - last pin y (um)
   * - ring_clk, ring_rst_n
     - 1 each
     - 53.244
     - 54.204
   * - ring_in[0] to [7], ring_in_frame
     - 9
     - 55.164
     - 62.844
   * - ring_out[0] to [7], ring_out_frame
     - 9
     - 63.804
     - 71.484
   * - scan_en, scan_mode
     - 1 each
     - 72.444
     - 73.404
   * - scan_in[0] to [15]
     - 16
     - 74.364
     - 88.764
   * - scan_out[0] to [15]
     - 16
     - 89.724
     - 104.124

Routing over the block
----------------------

Signals use M1 to M7 inside the block, and the abstract blocks those layers over the whole outline. M8 and M9 carry only the block's supply straps, 1.6 um wide, a VDD and VSS pair every 6.25 um with 1.525 um between straps. The abstract gives every M8 and M9 strap as a port of its rail and no other shape on those layers. The chip may route on M8 and M9 over the block only in the gaps between the straps and clear of the bump pads.

Power
-----

The block has one supply, VDD and VSS, and no other supply pins. It is fed from the bumps through its own M9 straps. The bumps are a checkerboard of 16 um pads at a 50 um pitch, centred on the die. Bump centres lie at x = 7.41 + 50i um (i = 0 to 6) and y = 3.705 + 50j um (j = 0 to 3) from the die's lower-left corner, VDD where i + j is even, so the outer pads straddle the block's edge. The chip's bump array must have this pitch and phase over the block, since every feed point of the grid lies under one of these pads.

Under the power-virus run at TT, 0.70 V, the block draws 60.8 mW: 21.0 mW in the SRAMs, whose specified macro power is 19.6 mW, 11.0 mW in the clock network and the rest in the logic (runs/024-rtl-mends.rst). Static drop from the bump pads to the cells is given below at the specification's load, 1.25 times the power-virus load. Static drop is linear in the load, so these are the sign-off's drops at the unscaled load times 1.25.

.. list-table:: static drop at 1.25 times the power-virus load, runs/024-rtl-mends.rst
   :header-rows: 1

   * - rail
     - worst cell
     - worst clock buffer or gate
     - specification
     - left for the chip, bump to block
   * - VDD
     - 9.82 mV
     - 9.82 mV
     - 21 mV, 14 mV at clock cells
     - 4.2 mV
   * - VSS
     - 10.98 mV
     - 10.98 mV
     - 21 mV, 14 mV at clock cells
     - 3.0 mV

The specification's limits cover the whole path from the bump to the cell, so any drop that the chip adds in its bumps and package must fit in the last column. The worst point of each rail is a clock cell, so the clock-cell limit is the one that binds. The maps ``ir_VDD.png`` and ``ir_VSS.png`` in the hand-off show both rails with the pads and SRAMs. The SRAMs are analysed at the specification's 2.0 mW per 256x128 and 64x256 and 1.2 mW per 128x64, spread over each footprint.

Clocks and resets
-----------------

``core_clk`` is 909 ps in the functional mode. ``ring_clk`` is 10 ns and has no phase relation to it. In the shift mode both run at 100 MHz. The block has its own clock trees, and the chip's tree ends at the clock pins. The insertion delay below is the mean clock arrival at the block's port registers, counted from the clock pin, which the chip's tree should balance against.

.. list-table:: clock insertion delay at the port registers, runs/024-rtl-mends.rst
   :header-rows: 1

   * - clock
     - SS, 0.63 V, 100 C
     - TT, 0.70 V
     - FF
   * - core_clk
     - 272 ps
     - 208 ps
     - 172 ps
   * - ring_clk
     - 106 ps
     - 79 ps
     - 65 ps

The port budgets are counted from that mean arrival, so a path from a neighbour's flop to the block's port register meets the budget when the neighbour's launch and the block's capture clocks arrive together. The spread of arrival over the port registers is at most 25.0 ps, within the 5% of the period that the specification allows.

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

Both resets are active low. Each pin clears a two-flop synchronizer in its own domain, so the reset asserts with the pin, before any clock edge and also at power-up, and is released at the second edge of its clock after the pin rises. The logic behind the synchronizer resets on every edge of that clock while the reset is asserted, so the clock must run during the reset. A pulse shorter than a clock period is seen as long as it meets the minimum pulse width of the flops' clear pin. The two resets are independent and may be released in either order. After a core reset the block holds its input readies low until it has loaded a configuration from the ring side, which it requests by itself, so the ring need not be written again. After power-up without a commit the core holds the ring registers' reset values. The interface note gives what each reset clears.

Test
----

``scan_en`` and ``scan_mode`` are both 0 in the functional mode and both 1 in the shift mode. Capture runs in the functional mode's timing with ``scan_en`` low. The clock gates take their test enable from ``scan_en``, so every gate is open while shifting. The four flops of the two reset synchronizers have an asynchronous clear and are not in any chain, and both reset pins are held high in the shift mode so that they stay released. No other flop has an asynchronous reset, so ``scan_mode`` selects nothing inside the block and is kept for the tester.

The block has 16 chains. Chains 0 to 14 shift on ``core_clk`` and chain 15 on ``ring_clk``. Every scan flop drives the next one from its inverted output, so a chain with an odd number of flops returns its data inverted at ``scan_out``. The hand-off's ``rosalind_ilp_scan_chains.txt`` lists every flop of every chain in shift order.

.. list-table:: scan chains of release 1.2
   :header-rows: 1

   * - chain
     - clock
     - flops
     - scan_out against scan_in
   * - 0, 1, 3, 5, 7, 9, 11, 13
     - core_clk
     - 1,203 each
     - inverted
   * - 2, 4, 6, 8, 10, 12, 14
     - core_clk
     - 1,204 each
     - true
   * - 15
     - ring_clk
     - 202
     - true

Register ring
-------------

The ring node answers to address 0x15. Its register map is in the interface note.

Hand-off views
--------------

``make handoff`` builds the design to GDS and collects the views in ``build/handoff/``. It also reads the abstract back against the layout (``make check-lef``), compares the timing views with the block's own timing (``make check-views``) and compares the hand-off SDCs with the project's (``make check-handoff-sdc``).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - rosalind_ilp.gds
     - layout, with the fakeram and fakeregfile cells empty as the kit ships them
   * - rosalind_ilp.lef
     - abstract: signal pins on M4 and M5, obstructions on M1 to M7, VDD and VSS ports on every M8 and M9 strap
   * - rosalind_ilp_slow.lib, rosalind_ilp_fast.lib
     - timing views at SS and FF for max analysis, each written with only its own corner loaded, without source latency or input drivers
   * - rosalind_ilp_slow_min.lib, rosalind_ilp_fast_min.lib
     - the same views for min analysis, with the clock-to-output arcs at the outputs' earliest arrival
   * - rosalind_ilp.v
     - netlist without fillers and taps
   * - rosalind_ilp.spef
     - parasitics extracted from the final layout, for both corners
   * - rosalind_ilp_func_slow.sdc, rosalind_ilp_func_fast.sdc
     - constraints of the functional mode at SS and FF, each with its corner's insertion delays as numbers
   * - rosalind_ilp_shift_slow.sdc, rosalind_ilp_shift_fast.sdc
     - the same for the shift mode
   * - pin_order.txt
     - the south and west pin order
   * - rosalind_ilp_scan_chains.txt
     - every chain's flops in shift order
   * - ir_VDD.png, ir_VSS.png
     - static drop maps at 1.25 times the power-virus load

Each corner's two views are read together, ``read_liberty -max`` for the view and ``read_liberty -min`` for its min view. The timing model takes every clock-to-output arc from the latest arrival at the output, which would make a chip's hold check on paths from the block's outputs optimistic by up to 10.1 ps at FF and 18.6 ps at SS. The min view lowers each output's arcs by that gap, measured at 5 fF. ``make check-views`` times every port of the final netlist with its parasitics and of the views in a wrapper, under the same clocks, budgets and loads, and the views agree with the netlist within 0.6 ps for setup and hold at both corners.

The views carry no derates, so a chip's own OCV applies to whole arcs, the block's clock tree included. They have no supply pins, which are in the abstract. The 23 ``mrsp_data`` bits that are always zero (bits 0, 15 and 43 to 63) are driven by tie cells and have no arc, and ``scan_en`` and ``scan_mode`` have none in the functional mode.

The kit has one extraction rule set, so one SPEF serves both timing corners. The timing views rest on the fakeram Liberty, which has a typical view only, and are estimates where an SRAM is on the path.

The project's own SDCs (``constraints/func.sdc`` and ``constraints/shift.sdc``) take the mean clock arrival from the sign-off's SDC procedures (``/opt/signoff/sdc.tcl``), which refer every port delay to the register whose arrival is nearest the mean. A chip flow does not have them, so the hand-off SDCs stand alone. ``make handoff-sdc`` writes one per mode and corner with ``flow/handoff_sdc.tcl``, which reads the project's SDC on the final database with its parasitics and puts that register's arrival into every port delay as a number. A delay against a reference pin starts from the pin's late arrival in max analysis and from its early arrival in min analysis, so the late arrival is used for ``-max`` and the early one for ``-min``. It is added to the input delays and taken off the output delays, because the neighbour's capture flop is clocked at the same mean arrival. The numbers hold for the block's own tree only, so the clocks in these files are always propagated. The first line of each file names its generator, corner and insertion delays.

.. list-table:: insertion delays in the hand-off SDCs of runs/024-rtl-mends.rst, late for -max and early for -min
   :header-rows: 1

   * - clock
     - mode
     - SS late
     - SS early
     - FF late
     - FF early
   * - core_clk
     - functional
     - 291.506 ps
     - 252.767 ps
     - 184.010 ps
     - 160.682 ps
   * - ring_clk
     - functional
     - 114.229 ps
     - 98.198 ps
     - 69.008 ps
     - 60.181 ps
   * - core_clk
     - shift
     - 286.911 ps
     - 249.567 ps
     - 181.504 ps
     - 158.636 ps
   * - ring_clk
     - shift
     - 114.283 ps
     - 98.237 ps
     - 68.887 ps
     - 60.162 ps

The shift mode opens every clock gate and the reference register differs, so its arrivals differ from the functional mode's. ``make check-handoff-sdc`` times every port of the final netlist with its parasitics under each hand-off SDC and under the project's SDC of the same mode, setup and hold, rising and falling, and fails if any slack differs by more than 1 ps.
