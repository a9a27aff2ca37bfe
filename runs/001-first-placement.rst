First placement of the RTL
==========================

The first complete pass of the RTL from synthesis to detailed placement, with ``make place`` at ``LANES = 16`` on
8 threads. Timing is at the slow corner (SS, 0.63 V, 100 C) with scan flops and clock gates in, ideal clocks, 5%
derates early and late on cells and nets, 10% on the SRAM arcs and 27 ps of setup uncertainty.

Synthesis
---------

The first synthesis of the RTL gave 81,566 cells. The netlist placed here came from a later copy of the same RTL.

=============================  ==============  ==========
figure                         this netlist    plan
=============================  ==============  ==========
cells (with the 11 SRAMs)      82,375          48,000
flops                          17,846          11,000
clock gates (ICGx1)            148
standard-cell area             11,394 um2      8,000 um2
the same with scan flops       12,696 um2
SLVT cells                     7.6%            25% at most
=============================  ==============  ==========

The flops split by unit as 9,328 in the deblocking filter (6,450 of them in ``u_dbf.u_filter``), 5,671 in the
upsampler, 1,258 in motion, 574 in intake, 561 in the output stage and 434 in the ring node. The block is 1.7
times the planned cell count, so the outline below is larger than the 280 x 140 um of the plan.

Floorplan and scan
------------------

- Die 313.200 x 156.600 um, core 308.880 x 152.280 um, utilization 52.99% of synthesized cells (scan flops) and
  SRAMs over the core.
- The 11 SRAMs stand on the north edge with six channels of 22.19 um. The width left over after the 10 um minimum
  is shared equally between the channels.
- 17,846 flops became SDFH scan flops and 148 clock gates took scan_en. Chains 0 to 14 hold 1,176 or 1,177 core
  flops and chain 15 holds the 204 ring flops. Chains 7 and 14 have odd length, so their scan_out shows the
  shifted bit inverted. The flop order is in ``build/flow/scan_chains.txt``.

scan_en had no tree
-------------------

The first detailed placement passed setup, but the electrical report held 17,995 violations, all on the scan_en
net::

    u_ups.g_lane[15].u_lane.outer_q[3]$_DFFE_PP_/SE  320.00 187290.72 -186970.72 (VIOLATED)
    scan_en                               320.00 87897.88 -87577.88 (VIOLATED)

The functional SDC holds scan_en at 0 by case analysis. The resizer treats the net as a constant and neither
buffers its port nor repairs it. The placement stage now lifts the case analysis around ``buffer_ports`` and
``repair_design`` and sets it again before setup repair. ``repair_design`` then inserts 518 buffers in 123 nets,
and no slew, capacitance or fanout violation is left.

Chain ends
----------

The first stitch ran each chain from west to east across its region, so its last flop could sit 300 um from its
scan_out pin on the west edge. In the functional mode that output has the 410 ps budget::

    24.8      4      u_ups.u_window.g_slice[...]/QN      scan_out[13]

Each chain now takes a band of the core, runs east along its lower half and back west along its upper half. Both
ends lie near the scan pins, and no scan port is among the 200 worst paths.

Timing
------

Timing-driven global placement left 31 failing endpoints. Setup repair after legalization closed them:

========================  ==============  ===============
figure                    before repair   after repair
========================  ==============  ===============
worst setup slack         -197.8 ps       +7.0 ps
total negative slack      -1822.3 ps      0
========================  ==============  ===============

The placed database holds 83,263 cells of 12,960 um2 (53.56% with the SRAMs over the core), 10.3% of them SLVT.
Hold slack at the slow corner is +12.2 ps with ideal clocks.

The paths nearest to failing fall in a few groups, counted over the 200 worst endpoints. The first two need a
change in the RTL rather than in the flow.

=========  =======  ========  ============================================  ==========================================
slack      depth    paths     launch                                        capture
=========  =======  ========  ============================================  ==========================================
+7.0 ps    11-15    10        ``u_mot.u_write.record_claimed[0]``           ``u_mot.g_memory[1]`` and ``[3]`` ``wd_in``
+13.1 ps   10-21    141       ``u_ups.u_vseq.active_step_q[0]``             ``u_ups.g_lane[*].u_lane.near_q``, ``centre_q``
+49.9 ps   14-16    32        ``u_ups.g_lane[*]``                           ``u_ups.half_data_q``
+63.6 ps   12-16    15        ``u_dbf.u_window.row``                        ``u_dbf.u_filter.luma_array[0]``
=========  =======  ========  ============================================  ==========================================

- ``record_claimed`` (with ``quadrant_full`` on two of the paths) selects the write word of the motion SRAMs
  through up to 15 cells, and the SRAM input adds its own setup time. Registering the write word before the SRAM
  ends the path at a flop.
- ``active_step_q`` is one register that steers the vertical filter of all 16 lanes, through up to 21 cells. A
  copy of the step register in each lane removes the fanout.

Depth counts every cell between the launching and the capturing element, buffers included. The clock tree will
take some of this margin, so both groups are worth fixing before RTL freeze.

Not run
-------

- No clock tree, so the slack is with ideal clocks. Hold was not repaired and the fast corner was not timed.
- No global routing. The only congestion figure is the placer's estimate on M2 to M7, 964 overflowed tiles (0.64%).
- Shift mode was not timed. ``signoff run --early`` on the stitched database passed its checks of both modes'
  constraints (lock, sdc, constrained, exceptions) and of the taps.
- The SRAM views are typical only, so every figure that involves an SRAM arc is an estimate.
