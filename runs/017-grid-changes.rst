Grid changes for IR, on one netlist
===================================

The requirements ask that no timing be lost to the grid changes made for IR. This run measures what those changes
cost on the netlist of the release, from the floorplan to global route, and how the drop at the specified load is
derived.

Changes made for IR
-------------------

Three choices of the grid were made for IR, and no strap or via has been added over a hot spot on M1 to M7:

- M8 and M9 straps at a 6.25 um pair pitch, against 12.5 um (run 002, before RTL freeze).
- The bump array of 7 x 4 pads with the outer pads over the block's edge, against 6 x 3 pads inside the die
  (run 011). It gives 34 VDD and 32 VSS feed points against 9 and 9.
- The SRAM grid has no halo below and above the macros, so the core's M5 straps run on to the SRAM edge (run 002,
  before the first landing).

The M5, M6 and M7 straps are those of the first grid and have not changed since.

Method
------

Two copies of commit 5d6e7c0, whose flow stages the release commit leaves unchanged, were built from synthesis
to global route, each at 8 threads:

- Grid A: M8 and M9 straps every 12.5 um and the 6 x 3 array inside the die, with the flow otherwise unchanged.
- Grid C: grid A with the SRAM halo on every side, which is the grid before all three changes.

Grid B is the release run's own build (run 018), which has all three changes. The three
synthesized netlists are the same but for the source paths in their attributes, and detailed placement ends at the
same 620,417.8 um of HPWL in all three. The drop at the flat load is the project's own solve of the placed grid
(``make ir``, 1.5 W/mm2 over the logic and each SRAM at its specified power, before the clock tree, so the clock
cells are the clock gates).

Results at global route
-----------------------

=====================================  ====================  ====================  ====================
figure                                 grid C (before)       grid A                grid B (release)
=====================================  ====================  ====================  ====================
M8 and M9 pair pitch                   12.5 um               12.5 um               6.25 um
bumps, VDD / VSS feed points           6 x 3, 9 / 9          6 x 3, 9 / 9          7 x 4, 34 / 32
SRAM halo below and above              2 um                  none                  none
VDD worst, flat load                   16.68 mV              16.68 mV              4.44 mV
VDD at clock gates, flat load          14.44 mV              14.44 mV              3.89 mV
VSS worst, flat load                   12.88 mV              12.88 mV              4.36 mV
VSS at clock gates, flat load          12.74 mV              12.74 mV              4.04 mV
tree stage reports                     equal to B            equal to B
setup at SS before repair              -70.9 ps              -58.0 ps              -58.0 ps
hold at FF before repair               -8.6 ps               -12.9 ps              -12.9 ps
setup at SS after repair               +20.1 ps              +20.1 ps              +20.1 ps
hold at FF / SS after repair           +9.6 / +18.5 ps       +8.5 / +19.2 ps       +8.5 / +19.2 ps
hold buffers at global route           2,881                 2,841                 2,841
cells                                  100,194               100,157               100,157
overflow                               0                     0                     0
global route wire                      952,707 um            952,846 um            952,846 um
M4 / M5 / M6 / M7 resources            990,533 / 1,065,452   990,517 / 1,065,344   990,517 / 1,065,344
                                       / 808,009 / 817,186   / 807,994 / 817,186   / 807,994 / 817,186
M4 / M5 / M6 / M7 usage                26.61 / 15.69 /       26.37 / 15.47 /       26.37 / 15.47 /
                                       12.40 / 2.24%         12.55 / 2.63%         12.55 / 2.63%
=====================================  ====================  ====================  ====================

Track use on M4 to M7 from the router's resource report and its final congestion report, equal for grids A and B:

=====  ==================  ====================  ==========
layer  original resources  after grid and rules  usage
=====  ==================  ====================  ==========
M4     1,330,426           990,517               26.37%
M5     1,453,970           1,065,344             15.47%
M6     1,190,889           807,994               12.55%
M7     1,209,351           817,186               2.63%
=====  ==================  ====================  ==========

Grid A's reports from the tree stage on are the same files as grid B's: the M8 and M9 pitch and the bump array
change only M8, M9 and their vias, which no signal uses, so they cost no track and no timing. The SRAM halo is the
one change on M5. Taking it out removed 108 of 1,065,452 M5 resources (0.01%) and a few tens on M3, M4 and M6, and
changed global route's estimate, and so the repair that follows: before repair setup is 12.9 ps better and hold at
FF 4.3 ps worse with the release grid, and after repair setup is the same, hold at FF 1.1 ps lower and 40 fewer
hold buffers were needed. Both stay above global route's 10 ps hold margin, and the signed-off hold at FF is
+4.3 ps. We read that as no timing lost to the grid changes, within the noise of one global route.

The grid changes bought the drop. On the flat load, the earlier bump array and M8 and M9 pitch put the clock gates
at 14.44 mV on VDD, against the 11.2 mV that the specification allows at this load, before the tree is built. The
release grid holds them at 3.89 mV. The halo makes no difference to the drop at the precision reported.

Drop at the specified load
--------------------------

The requirements set 3% (21 mV) per rail and 2% (14 mV) at every clock buffer and clock gate with the power-virus
load scaled by 1.25. The sign-off solves the grid at the unscaled load against 2.4% and 1.6%. A static solve is a
resistive network fed by fixed currents, so its drops scale with the load, and the project's clock-IR check
multiplies the sign-off's solved drops by 1.25.

The project's own solve shows the scaling on the placed grid B:

=========================  ==================  ==================  ======
figure (flat load)         load x 1.00         load x 1.25         ratio
=========================  ==================  ==================  ======
total load                 72.6 mW             90.7 mW             1.249
VDD worst                  4.44 mV             5.53 mV             1.245
VSS worst                  4.36 mV             5.44 mV             1.248
VDD at clock gates         3.89 mV             4.84 mV             1.244
=========================  ==================  ==================  ======

The solver's drops rise by 1.244 to 1.248 times, a little less than the load, so scaling the sign-off's drops by
1.25 overstates the drop at the specified load by at most 0.5%. We keep the scaled figures:

::

    VDD at 1.25 times the load: worst 9.84 mV against 21.0 mV, clock cells 9.84 mV against 14.0 mV
    VSS at 1.25 times the load: worst 10.88 mV against 21.0 mV, clock cells 10.88 mV against 14.0 mV

These are from the release run's voltage files. The worst point of each rail is a clock cell (a tree buffer on
VDD, an SRAM clock buffer on VSS).

Not checked
-----------

- Grids A and C were not routed, extracted or signed off, so the comparison ends at global route's estimate.
- The flat load is lighter than the power-virus run's. The drop of grids A and C under the power-virus activity
  was not solved.
