Bump array and repair margins
=============================

Run 010 left three misses that need the flow again from an earlier stage: VDD drop at the clock cells (12.86 mV
against 11.2 mV), hold at the first motion SRAM (-2.5 ps at FF) and slew on 19 nets. This run carries three
changes from the power grid to global route, in ``build/flow_next``. It stops at global route, so the routed
figures are still to come.

Changes
-------

- Bump array (``flow/bumps.tcl``). The array had 6 columns and 3 rows because every pad had to lie inside the die,
  which left 32 um from the east and west edges and 29 um from the south and north edges to the nearest bump,
  against the plan's 25 um. A pad whose centre lies on the die may now straddle its edge, since the chip's array
  runs on over the neighbours, and its pins are cut to the straps under it. The array has 7 columns and 4 rows,
  at most 7.4 um from any edge::

      BUMPS 7 x 4 at 50 um, VDD 34 and VSS 32 feed points, written to build/flow_next/power_sources.toml

  The sign-off's power sources follow the new feed points (66, up from 44).
- Slew margin (``flow/global_route.tcl``). Extraction raised slews by up to a third over global route's estimate
  on weak drivers with a large fanout, so ``repair_design`` now works to 25% under the limit. It found 76 nets
  against 15 and added 89 buffers against 27.
- SRAM hold margin (``flow/global_route.tcl``). After extraction the SRAM clocks came up to 17 ps later against
  their launching registers than global route estimated. The hold repair at global route now runs with 15 ps more
  uncertainty on the 14 SRAM clock pins, and puts it back afterwards. It added 952 hold buffers against 617.

The synthesized netlist is the same file as in run 010 (equal checksums), and detailed placement ends at the same
599,662 um of HPWL, so the new grid pins left the placement as it was.

Results at global route
-----------------------

=============================  ===============  ===============
figure                         run 006          this run
=============================  ===============  ===============
setup at SS                    +1.9 ps          +1.8 ps
hold at FF                     +4.4 ps          +5.0 ps
worst hold at an SRAM input    +5.0 ps          +11.9 ps
slew violations (estimate)     0                0
overflow                       0                0
cells                          96,134           96,531
cell area                      14,423 um2       14,458 um2
SLVT share                     11.2%            11.2%
=============================  ===============  ===============

The SRAM inputs had 20 ps of margin when the hold repair ended, and lost 8 ps of it when the new buffers were
legalized and their nets routed again.

The sign-off's power and IR checks need a routed database, so the new grid was judged with the project's own
floorplan IR run (``make ir``, flat 1.5 W/mm2 over the logic and the SRAMs at their specified power, clock gates
only, since it runs before the tree) on the old and the new grid:

===========================  ===========  ===========
figure (flat load)           6 x 3 bumps  7 x 4 bumps
===========================  ===========  ===========
VDD worst                    7.17 mV      4.46 mV
VDD at clock gates           5.20 mV      3.90 mV
VSS worst                    6.17 mV      4.49 mV
VSS at clock gates           5.65 mV      4.38 mV
===========================  ===========  ===========

The flat load is lighter than the power-virus run's, which put VDD at 13.2 mV on the old grid. Scaled by the
ratios above, the clock cells would come to about 8 to 10 mV on VDD, but that is an estimate until the sign-off
runs on the routed database.

Routed
------

The database then went through detailed routing (0 violations after 7 iterations, 1 h 25 min on 8 threads,
30,610 violations after the first), extraction, the ECO by Vt swaps, the final stage, GDS and timing views, with
the flow of commit 57b3397:

===========================  ==================  ==================
figure (extracted)           run 009 (old flow)  this run
===========================  ==================  ==================
setup at SS before the ECO   -20.7 ps            -2.1 ps (TNS -12.4)
hold at FF before the ECO    -12.5 ps            -3.0 ps (TNS -5.7)
pins over the slew limit     183                 0
ECO swaps                    21 SLVT, 38 RVT     46 SLVT, 19 RVT
setup at SS after the ECO    +4.2 ps             +7.6 ps
hold at FF after the ECO     -2.5 ps             0.0 ps (rounded)
cells (fill aside)           96,134              96,531
SLVT share                   11.3%               11.2%
===========================  ==================  ==================

These are the flow's own reports (``build/flow_next/reports/12_slack.txt`` and ``12_electrical.txt``). A full
sign-off run on this database was started and had passed lock, design, bench, coverage, size, structure,
placement, equiv, crossings and grid when the session ended, so timing, IR, the clock-cell IR check, DRC and LVS
on it are not judged yet, and the pending rows of run 010 stay as they are.
