# Rosalind-ILP

Rosalind-ILP is the inter-layer prediction block of a cloud decode chip for H.264 Scalable Baseline video. It takes the base layer's intra macroblocks and motion, deblocks and upsamples the intra samples by two in each direction, and answers the enhancement motion compensator's requests for doubled base motion. One block serves sixteen 2160p60 streams with a 1080p base. It is one flat level, `rosalind_ilp`, on ASAP7 at 1.1 GHz with 11 SRAM macros.

![Routed rosalind_ilp: SRAMs along the north edge, bus pins on the south edge, ring and scan pins on the west edge](runs/routed.png)

## Release 1.2

Release 1.2 mends three function faults of release 1.1 in the RTL (commit 7acc76f) and lays the block out again
from synthesis with release 1.1's flow, outline, grid and limits (runs/024-rtl-mends.rst). It is built by commit
ec8e27a and signed off: `make signoff` in a clean checkout of that commit, on a build folder that the flow had filled from empty with
the same inputs, gave `SIGNOFF PASS rosalind_ilp: 28 passed` and passed all
18 steps of `scripts/signoff.sh`, the own checks and `make handoff` among them. A run with `--release` and its
own output folder gave `SIGNOFF PASS rosalind_ilp: 29 passed`.

| fault | mend | test that fails without it |
|---|---|---|
| A lookup of a picture whose last row is still live was judged against the size of a later, smaller picture, and answered lost | each slot keeps its picture's size, and a request is judged against the size of the picture it names, for the status and the release | bench, motion run |
| A picture-start header that waited in the intake took a set loaded after its transfer on `bpix_` | every beat carries the set loaded last at the edge that transferred it | bench, late_commit run |
| For two ring edges after power-up the ring node could send its committed copy as it powered up, and the core kept it | each reset asserts with its pin through a synchronizer whose flops the pin clears | `make powerup-check` |

Release 1.2 against release 1.1 (sign-off figures, runs/024-rtl-mends.rst):

| figure | release 1.1 | release 1.2 | release 1.1's recovery bar |
|---|---|---|---|
| setup at SS after the ECO | +8.2 ps | +11.6 ps | +2.9 ps |
| hold at FF after the ECO | +5.5 ps | +5.2 ps | +4.3 ps |
| power, power-virus run at TT | 59.61 mW | 60.81 mW | 60.0 mW, missed |
| clock network power | 9.86 mW | 11.01 mW | 11.0 mW, missed |
| core_clk register skew at SS | 59.6 ps | 63.0 ps | 60 ps, missed |
| cells at global route | 93,802 | 95,244 | 95,000, missed |
| hold buffers at the tree and global route | 2,578 | 3,610 | 4,000 |
| port registers from the mean | 31.0 ps | 25.0 ps | 45.5 ps |
| clock-pin slew at TT | 47.5 ps | 43.9 ps | 60 ps |
| IR at 1.25 times the load, worst rail | 10.71 mV | 10.98 mV | 14 mV at clock cells |

The mends add 86 registers. The rise in power is nearly all in the clock buffers (603 against 456), and the run
also needed 1,032 more hold buffers. Neither has been traced to its cause, and no run was made to recover them,
so four of release 1.1's recovery bars are missed. They are not sign-off limits. The four flops of the reset
synchronizers have an asynchronous clear and no scan twin, so they are the only flops outside the scan chains.
No ECO script or patch was written for release 1.1's layout, so none is left over: every stage of the flow
builds release 1.2.

## Release 1.1

Release 1.1 is built by commit bfae461 on the RTL of commit 9cf11a4, and it is signed off (runs/023-release.rst):
`make signoff` from an empty build folder gave `SIGNOFF PASS rosalind_ilp: 28 passed` with all 18 steps of
`scripts/signoff.sh`, and `--release` gave 29 passed. It recovered power and area in the clock tree and hold
repair on the RTL, outline and limits of release 1.0:

| recovery target | release 1.0 | bar | release 1.1 |
|---|---|---|---|
| power, power-virus run at TT (sign-off) | 63.8 mW | 60.0 mW | 59.61 mW |
| clock network power (sign-off) | 13.8 mW | 11.0 mW | 9.86 mW |
| cells at global route, fill aside (clock report) | 100,157 | 95,000 | 93,802 |
| hold buffers at the tree and global route | 8,152 | 4,000 | 2,578 (1,156 and 1,422) |
| core_clk register skew at SS | 88.8 ps (tree stage), 87.6 ps (sign-off) | 60 ps | 58.0 ps (tree stage), 59.6 ps (sign-off) |
| clock gates' mean lead over their registers at SS (clock report) | 83.9 ps | 50 ps | 33.4 ps |
| scan links across clock leaves (clock report) | 4,264 | 2,500 | 1,539 |
| setup at SS after the ECO (sign-off) | +2.9 ps | +2.9 ps | +8.2 ps |
| hold at FF after the ECO (sign-off) | +4.3 ps | +4.3 ps | +5.5 ps |
| clock-pin slew at TT (sign-off) | 47.8 ps | 60 ps | 47.5 ps |
| port registers from the mean (sign-off) | 35.5 ps | 45.5 ps (5%) | 31.0 ps |
| SLVT share | 10.2% | 25% | 8.7% |
| IR per rail at 1.25 times the load, VDD / VSS | 9.84 / 10.88 mV | 21 mV | 10.62 / 10.71 mV |
| IR at clock cells, same load, VDD / VSS | 9.84 / 10.88 mV | 14 mV | 10.62 / 10.71 mV |

How the power was recovered (runs/019-power-census.rst, runs/020-leaf-gates.rst, runs/022-scan-order.rst):

- Each clock gate is copied until every copy drives a leaf of at most 20 registers within 30 um directly. The
  tree builder balances only the leaf drivers' clock pins, so the buffer trees below the gates are gone and a gate
  leads its registers by its own delay.
- The leaf drivers are sized along a ladder of ICG or buffer drives and threshold voltages toward the registers'
  mean at SS, with the clock-pin slew held in bounds.
- The scan chains are cut from one sequence of whole clock leaves, so a scan link crosses leaves only where a leaf
  ends. The leaves and the flops in each leaf follow short paths, since each link is also a flop's functional
  output net. This took 105,000 um off the links and brought the wire under release 1.0's.
- Global route repairs slew with a 30% margin and splits nets of more than 100 loads, so that no pin reads over
  the slew limit after routing, and repairs setup once more after hold.
- The ECO holds setup to 4 ps and hold to 5 ps, so that no timing is given away against release 1.0.

Run 021, the first build of release 1.1, missed power by 0.5 mW (60.50 mW) and failed the sign-off's slew check
after routing. Runs 022 and 023 record the second attempt, which met both.

## Release 1.0

Release 1.0 is commit 45fbcf4, and it is signed off (runs/018-release.rst). A checkout of that commit builds it as it
was with `make signoff`. Its build started from an empty folder and gave `SIGNOFF PASS rosalind_ilp: 27 passed` with
all 15 steps of `scripts/signoff.sh`, and `SIGNOFF PASS rosalind_ilp: 28 passed` with `--release`. The rebuild gave
the same DEF and netlist as run 016, and KLayout finds the two GDS files identical, so the flow repeats exactly at
8 threads.

## Targets and results

Release 1.1's figures come from its release run (runs/023-release.rst), on the RTL of commit 9cf11a4, and release
1.2's from its own (runs/024-rtl-mends.rst), on the mended RTL of commit 7acc76f. Figures that involve an SRAM's
timing or power rest on the kit's typical-only fakeram Liberty and the specification's macro power, and are
estimates.

| target | specification | release 1.1 | release 1.2 | run of release 1.2 |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 909 ps, setup uncertainty 27 ps | +8.2 ps, extracted, propagated clocks, 5% OCV (-0.5 ps before the ECO's 21 SLVT and 8 RVT swaps) | +11.6 ps (-0.6 ps before the ECO's 39 SLVT and 32 RVT swaps) | runs/024-rtl-mends.rst |
| hold | 8 ps uncertainty, at FF | +5.5 ps at FF, +21.6 ps at SS | +5.2 ps at FF, +17.6 ps at SS | runs/024-rtl-mends.rst |
| slew | 320 ps (Liberty) | 0 pins over at every corner, worst 304 ps at SS | 0 pins over at every corner, worst 293 ps at SS | runs/024-rtl-mends.rst |
| clock-pin slew at TT | 60 ps | 47.5 ps, 0 of 18,172 pins over | 43.9 ps, 0 pins over | runs/024-rtl-mends.rst |
| port registers' clock arrival | 5% of the period from the mean | 31.0 ps at most, 0 of 564 over | 25.0 ps at most, 0 over | runs/024-rtl-mends.rst |
| register proof against the RTL | every register | passes; 13 of 57,241 compare points rest on random cycles | passes; 88 of 57,490 compare points rest on random cycles, one merged register listed | runs/024-rtl-mends.rst |
| routing | no violation, signals on M1 to M7 | 0 opens, 0 shorts, 0 rule violations; 781,214 um of wire | 0 opens, 0 shorts, 0 rule violations; 793,041 um of wire | runs/024-rtl-mends.rst |
| DRC and LVS | no class of error beyond a stock block's | pass (DRC on 103 of 512 windows; LVS traces wiring only) | pass (DRC on 103 of 512 windows; LVS traces wiring only) | runs/024-rtl-mends.rst |
| static IR per rail, TT 0.70 V, 1.25 times the power-virus load | 3% (21 mV) | VDD 10.62 mV, VSS 10.71 mV, estimate | VDD 9.82 mV, VSS 10.98 mV, estimate | runs/024-rtl-mends.rst |
| static IR at clock buffers and gates, same load | 2% (14 mV) | VDD 10.62 mV, VSS 10.71 mV | VDD 9.82 mV, VSS 10.98 mV | runs/024-rtl-mends.rst |
| the same at the unscaled load, as the sign-off checks it | 2.4% (16.8 mV) per rail | VDD 8.50 mV, VSS 8.57 mV, at clock cells the same | VDD 7.85 mV, VSS 8.78 mV, at clock cells the same | runs/024-rtl-mends.rst |
| no timing lost to the grid changes | none | none at global route: the same setup, hold, cells and M4 to M7 track use with the grid before its IR changes | not run again; the grid is unchanged | runs/017-grid-changes.rst |
| power, power-virus run at TT | not specified | 59.6 mW, of which SRAMs 20.9 mW (specified 19.6 mW) and clock 9.9 mW | 60.8 mW, of which SRAMs 21.0 mW (specified 19.6 mW) and clock 11.0 mW | runs/024-rtl-mends.rst |
| sustained rate | at most 140 cycles a base macroblock (96 planned at 16 lanes) | 96.0 cycles | 96.0 cycles | bench run sustained |
| macroblock buffer accesses | within the 96-cycle budget (plan: 84, review: 88) | 63.5 a macroblock (intake 12, filter 24, transfer 4, window 23.5) | 63.5 a macroblock (intake 12, filter 24, transfer 4, window 23.5) | bench run sustained |
| motion response | exactly 5 cycles | 5 cycles, checked on every response | 5 cycles, checked on every response | bench runs motion, power_virus |
| cells | 96,000 planned (limits); about 48,000 estimated in the requirements | 90,122 synthesized, 93,802 at global route (fill aside) | 90,481 synthesized, 95,244 at global route (fill aside) | runs/024-rtl-mends.rst |
| standard-cell area | about 8,000 um2 | 14,191 um2 | 14,328 um2 | runs/024-rtl-mends.rst |
| outline | 2:1 at 53% utilization | 314.82 x 157.41 um die, 53.75% at the floorplan | 314.82 x 157.41 um die, 53.80% at the floorplan | runs/024-rtl-mends.rst |
| SLVT share | at most 25% of cells | 8.7% | 8.7% | runs/024-rtl-mends.rst |
| coverage | 90% of lines and branches | 99.6% lines, 99.6% branches | 99.6% lines, 99.6% branches | runs/024-rtl-mends.rst |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 | 30 of 30 and 19 of 20 | runs/024-rtl-mends.rst |
| gate-level bench | passes on both netlists | 18 of 18, synthesized and final netlists | 20 of 20, synthesized and final netlists | runs/024-rtl-mends.rst |
| scan shift through every chain | every chain shifts | 16 of 16 chains, 18,172 flops, final netlist | 16 of 16 chains, 18,254 flops, final netlist | runs/024-rtl-mends.rst |
| four-state reset | no control output unknown after reset | 15 of 15 control bits known, final netlist | 15 of 15 control bits known, final netlist | runs/024-rtl-mends.rst |
| reset synchronizers at power-up | the core holds the ring's reset values without a commit | not checked | 203 of 203 power-ups load only the reset set, RTL in Icarus | `make powerup-check` |
| timing views against the block's own timing | not specified | every port group within 0.4 ps for setup and hold at SS and FF | every port group within 0.4 ps for setup and hold at SS and FF | runs/024-rtl-mends.rst |
| abstract against the layout | not specified | size, 612 signal pins, M8 and M9 supply ports and obstructions agree | size, 612 signal pins, M8 and M9 supply ports and obstructions agree | runs/024-rtl-mends.rst |
| hand-off SDCs against the project's SDCs | not specified | every port's setup and hold slack within 0.001 ps in both modes at SS and FF | every port's setup and hold slack within 0.001 ps in both modes at SS and FF | runs/024-rtl-mends.rst |

## Closed and open

Closed in release 1.2: the three function faults of release 1.1, each with its test, and, as in release 1.1, the
function (bench, coverage, mutants, equivalence, the register proof), timing at both corners in both modes, slew
and load after routing, clock-pin slew, port skew, placement, routing, DRC and LVS, static IR at the specified
load, the scan chains and the reset behaviour, and the hand-off views and stand-alone SDCs with their checks.

Open, each with its figure:

- Against release 1.1's recovery bars, release 1.2 misses power (60.81 mW against 60.0 mW), clock power (11.01
  against 11.0 mW), core_clk skew at the sign-off (63.0 against 60 ps) and cells at global route (95,244 against
  95,000). The run placed 147 more clock buffers and 1,032 more hold buffers than release 1.1, and neither has
  been traced to its cause.
- The ECO's hold passes left +1.8 ps at FF in the ECO's own timing, under their 5 ps target; the sign-off reads
  +5.2 ps.
- The slew stage after routing (`flow/slew_repair.tcl`) buffers a net that is still over its limit and routes
  it again. Neither release's routed database had such a net, so that branch has not run on a design.
- The tree stage names each leaf net after its driver, and `flow/net_names.tcl` renames them after routing so that
  the SPEF maps them apart.
- DRC ran on 103 of the die's 512 windows in the sign-off. Release 1.0's GDS passed three more draws; releases
  1.1 and 1.2 had none.
- The next states of 88 of 57,490 compare points rest on random runs of 20,000 cycles, not on a full proof.
  Synthesis merged `u_dbf.u_filter.set_on[1]` into `set_on[4]`, which takes the same next state, and the
  sign-off configuration lists it under `[[retimed]]`.
- The four reset synchronizer flops are outside the scan chains, and the power-up check runs on the RTL, not on
  the laid-out netlist.
- The ECO stage repairs setup and hold by Vt swaps only.
- The grid comparison stops at global route (runs/017-grid-changes.rst).
- The min views lower each output's arcs by a gap measured at 5 fF and ideal input transitions, and the views were
  compared with the netlist at that load only. They were read back with OpenSTA and OpenROAD, and no other tool.
- Surviving mutants, each with its reason. Default draw: the load condition of the motion write buffer's done
  registers (`rtl/ilp_mot_write.sv`), which captures the same values one cycle earlier and differs only if two
  records completed on consecutive cycles; release 1.1's SymbiYosys proof of it was not run again on the mended
  RTL. Seed 2 (release 1.1, not drawn again): a bit of the row-buffer store count in `ilp_dbf_filter`, shown
  equivalent by ABC's `dprove` on a miter of the module; and the acknowledge condition in `ilp_ring_receive`,
  which captures the status copy one ring cycle later. The specification does not fix the phase of the
  256-cycle status transfer, so no test from the specification can see that cycle.
- The bench's motion model claims a released slot whose tag is later than the write's, where the RTL drops the
  motion. No sequence of the bench produces that case.
- The late_commit run issues its commit so that the core loads the new set 33 to 44 core cycles after the
  header's transfer; a load at the same edge as the transfer is covered by simulation outside the bench only.

## Deviations from the plan

- The upsampler's bottom border repeats the macroblock's last row, so enhancement luma rows 23 to 31 and chroma rows 13 to 15 of every macroblock above the last row differ from whole-picture resampling (design review R1). The specification states this as the block's output, and `python3 model/ilp_model.py r1 CASE` counts the differing samples.
- The requirements estimated about 48,000 placed cells. The specification's planned size is the frozen netlist's (96,000 in the limits): 90,481 cells after synthesis and 95,244 at global route in release 1.2. The deblocking filter keeps its working macroblock in 3,072 flops and the upsampler's vertical window is 3,360 flops, so the flop count is 18,258 against the 11,000 of the estimate, and scan, hold buffers and per-word array reads come on top. LANES is 16, the only value the upsampler supports: 32 output columns do not split into 12 or 24 lanes without a third step a row, which at 12 lanes would take 144 cycles a macroblock against the 140 allowed. The design neither pads nor cuts function to meet a cell count.

## RTL freeze

The RTL was frozen at commit 9cf11a4 and changed once since, at commit 7acc76f, to mend three function faults (doc/design_review.rst, rows F1 to F3). The outline is fixed with it at a core height of 567 rows (`frozen_core_height` in `flow/settings.tcl`). The die is 314.82 x 157.41 um and the core 310.50 x 153.09 um, which the netlist at RTL freeze filled to 52.87% with its cells and the 11 SRAMs at the floorplan. The synthesis that keeps every register's RTL name fills it to 53.75%, and 53.80% with the mended RTL. A later RTL change needs a reason from a report, a review or a failing test, named in its commit message.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes, design review table |
| rtl/ | RTL, one module per file; `rtl/models/` holds the SRAM models for simulation |
| tb/ | self-checking testbench, ten runs |
| model/ | Python reference model and the generator of the bench's cases |
| tests/cases/ | generated bench cases, and the broken inputs that the own checks must fail on |
| constraints/ | SDC for the functional and shift modes |
| flow/ | synthesis settings, the project's own stages from floorplan to GDS and hand-off views, pin order |
| scripts/ | CI and sign-off steps, floorplan and clock IR checks, gate-level scan and reset simulation and the power-up check on the RTL (`scripts/netlist/`), drop maps |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table of runs, records, layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with Yosys, OpenROAD and OpenSTA, Verilator, Icarus Verilog and Python 3. The drop maps use matplotlib 3.9.2 from PyPI, which `make ir-maps` installs into a virtual environment in the build folder. Only SIGNOFF PASS from `signoff run signoff/rosalind_ilp.toml` signs the block off.

## Commands

- `make ci` is the test command: model self-test, generated cases up to date, the power-up check of the reset synchronizers on the RTL in Icarus with its broken case (`make powerup-check`, `make powerup-check-fails`), `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan check and its broken case, and `signoff run --early` on the placed database.
- `make place`, `make cts`, `make global-route` and `make route` run the flow into `build/flow/` up to detailed placement, the clock tree, global route with repair, and detailed route. `make eco` renames the leaf clock nets apart from their drivers, extracts the routed database and repairs what it misses by Vt swaps, which keep every wire, holding setup to 4 ps and hold to 5 ps, `make final` writes the final database, DEF, netlist and reports, and `make gds` streams the GDS.
- `make handoff` collects the GDS, LEF, the timing views at both corners with their min views, netlist, SPEF, SDCs, pin order, scan chains and both drop maps in `build/handoff/` (doc/integration.rst lists them). The SDCs stand alone, one per mode and corner, with the clock insertion delays as numbers (`make handoff-sdc`). It first reads the LEF back against the layout (`make check-lef`), times the views against the final netlist (`make check-views`) and times every port with each hand-off SDC and with the project's SDC of its mode (`make check-handoff-sdc`). Without a full sign-off run it gets the voltage files from `signoff run --only ir`.
- `make signoff` builds all of that and runs `signoff run signoff/rosalind_ilp.toml` and the project's own checks: the floorplan check on the final database (utilization, outline, macros, pins, layers, chains, SLVT share), drop on both rails and at every clock buffer and gate from the sign-off's voltage files, at the analysed load and at 1.25 times it (`make clock-ir`), a gate-level scan shift through every chain (`make scan-shift`), a four-state reset check in Icarus (`make reset-check`), and the three hand-off checks, then `make power-census` and `make handoff`. Each own check has a `-fails` target that runs it on a broken input and passes only when the check fails. The detailed router needs about 39 GB at 8 threads.
- `make ir-maps` draws both rails' drop maps at the specified load from the sign-off's voltage files (`IR_MAP_LABEL` names the run in the title), `IR_LOAD_SCALE=1.25 make ir` solves the placed grid at a flat load, and `make picture-place` and `make picture-routed` draw the layout.
- `make power-census` sorts the sign-off's power run of the final database by kind of cell, with the registers' clock-pin share, and follows every hold buffer chain to what it feeds (`build/flow/reports/power_census.txt`).
- `make cases` regenerates `tests/cases/` from the model.
