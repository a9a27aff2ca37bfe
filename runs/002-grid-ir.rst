Static IR on the placed grid
============================

This run sized the M8 and M9 straps before RTL freeze. ``make ir`` solved both rails of the placed database of
run 001 with OpenROAD's ``analyze_power_grid`` at 0.70 V. The second grid was built on a copy of the same
database by a scratch script that replaced the M8 and M9 straps and the bump pins, and solved by the same script.

Assumptions
-----------

- Load: a flat 1.5 W/mm2 over the core outside the SRAMs, spread over the standard cells by their area, which is
  the power virus with no activity file. Each SRAM takes its specified power (2.0 mW for a 256x128 and the
  64x256, 1.2 mW for a 128x64). That is 52.2 mW of logic and 19.6 mW of SRAM, 71.8 mW in all.
- The load is not scaled by 1.25. Static drop is linear in current, so the limits at this load are 16.8 mV per rail
  and 11.2 mV at clock cells. Before the tree is built, the clock cells are the 148 clock gates.
- Sources: the M9 pins that the grid stage puts where an M9 strap of a rail crosses under a 16 um bump of that rail.
  The bumps are a 6 x 3 checkerboard at 50 um, which gives 24 VDD and 21 VSS feed points.
- Resistance: the platform's values for M1 to M7 and the vias, and the extraction rules' 8.4e-3 and 8.9e-3
  kohm/um for M8 and M9 (0.34 and 0.36 ohm a square), which the platform leaves out.

With the clocks at their real periods, the solver's currents followed the timer's own power of the flops and
clock gates rather than the power set for each instance. The script therefore slows both clocks to 1 ms and sets
every net's activity to zero. The timer is then left with leakage, the set load decides, and the solver's total
of 71.8 mW matches it.

Result
------

The grid stage builds M8 and M9 as 1.6 um straps, with a VDD and VSS pair every 6.25 um. A second solve had the
same straps every 12.5 um, with the rest of the grid unchanged.

======================  ================  ================
figure                  6.25 um pitch     12.5 um pitch
======================  ================  ================
feed points VDD / VSS   24 / 21           13 / 9
VDD worst drop          6.60 mV (0.94%)   10.88 mV (1.55%)
VSS worst drop          6.08 mV (0.87%)   12.21 mV (1.74%)
clock gates, VDD        4.25 mV (0.61%)   6.93 mV (0.99%)
clock gates, VSS        5.49 mV (0.78%)   11.59 mV (1.66%)
======================  ================  ================

Lines from the solver for the 6.25 um pitch::

    Net              : VDD
    Total power      : 7.18e-02 W
    Average IR drop  : 2.81e-03 V
    Worstcase IR drop: 6.60e-03 V
    Net              : VSS
    Average IR drop  : 3.06e-03 V
    Worstcase IR drop: 6.08e-03 V

At 12.5 um a pad covers one strap of its rail, or two, and the VSS clock gates come within 0.4 mV of the 11.2 mV
limit, with no tree yet. We keep 1.6 um straps every 6.25 um, which leaves 2.5 times margin on each rail and twice
the margin at the clock gates. M8 and M9 carry no signals, so their width costs no routing.

The SRAM grid has no halo below the macros. With the halo, the core's M5 straps stopped 2 um short of each SRAM,
and the rails of the rows just under it were fed only from the ends of the SRAM's width.

Not checked
-----------

- The drop at the clock tree's buffers, which do not exist yet. The run must be repeated after the tree is built.
- The sign-off drop, which uses the power-virus activity from the bench and its own resistances.
- Current density. ASAP7 states no limit, and the solver's current file was not read.
