# Rosalind-ILP

Rosalind-ILP is the inter-layer prediction block of a cloud decode chip for H.264 Scalable Baseline video. It takes the base layer's intra macroblocks and motion, deblocks and upsamples the intra samples by two in each direction, and answers the enhancement motion compensator's requests for doubled base motion. One block serves sixteen 2160p60 streams with a 1080p base. It is one flat level, `rosalind_ilp`, on ASAP7 at 1.1 GHz with 11 SRAM macros.

![Routed rosalind_ilp: SRAMs along the north edge, bus pins on the south edge, ring and scan pins on the west edge](runs/routed.png)

The design is **not signed off**. The RTL is frozen (see below). The flow runs from synthesis through detailed routing: global route met timing at both corners (+1.9 ps setup at SS, +4.4 ps hold at FF, no overflow), and detailed routing finished with no router violation. With extracted parasitics the routed database misses setup by 20.7 ps and hold by 12.5 ps and has 183 slew violations, which the ECO stage is written to repair. The ECO, the GDS, the hand-off views and the full sign-off run have not been made yet.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 909 ps, setup uncertainty 27 ps | +1.9 ps at global route after repair; -20.7 ps (TNS -57 ps) routed and extracted, before the ECO; propagated clocks, 5% OCV | runs/006-select-copies.rst, runs/007-detail-route.rst |
| hold | 8 ps uncertainty, at FF | +4.4 ps at global route; -12.5 ps routed and extracted, at the motion SRAM's write data | runs/006-select-copies.rst, runs/007-detail-route.rst |
| slew | 320 ps (Liberty) | 183 pins over, worst 423 ps, routed and extracted | runs/007-detail-route.rst |
| routing | no router violation, signals on M1 to M7 | 0 violations, 738,461 um of wire on M2 to M7, none on M8 and M9 | runs/007-detail-route.rst |
| sustained rate | at most 140 cycles a base macroblock (96 planned at 16 lanes) | 96.0 cycles | bench run sustained |
| macroblock buffer accesses | within the 96-cycle budget (plan: 84, review: 88) | 63.5 a macroblock (intake 12, filter 24, transfer 4, window 23.5) | bench run sustained |
| motion response | exactly 5 cycles | 5 cycles, checked on every response | bench runs motion, power_virus |
| cells as placed | about 48,000 | 96,134 at global route, 83,145 synthesized | runs/006-select-copies.rst |
| standard-cell area | about 8,000 um2 | 14,423 um2 at global route | runs/006-select-copies.rst |
| outline | 2:1 at 53% utilization | 314.82 x 157.41 um die, 52.87% at the floorplan | runs/006-select-copies.rst |
| SLVT share | at most 25% of cells | 11.2% | runs/006-select-copies.rst |
| static IR per rail, power virus | 2.4% (16.8 mV) at the unscaled load | VDD 6.60 mV, VSS 6.08 mV (estimate: flat 1.5 W/mm2, placed grid) | runs/002-grid-ir.rst |
| static IR at clock cells | 1.6% (11.2 mV) | 5.49 mV at the clock gates (estimate, no tree yet) | runs/002-grid-ir.rst |
| coverage | 90% of lines and branches | 99.6% lines, 99.6% branches | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 (default draw), 29 of 30 and 19 of 20 (seed 2) | signoff mutants |
| gate-level bench | passes on both netlists | passes, synthesized and global-route netlists, 18 of 18 | signoff gatesim |
| scan shift through every chain | every chain shifts | 16 of 16 chains, 18,191 flops, global-route netlist | runs/008-netlist-checks.rst |
| four-state reset | no control output unknown after reset | 15 of 15 control bits known, global-route netlist | runs/008-netlist-checks.rst |

The figures come from the RTL of commit 9cf11a4 and the scripts of commit ef69dfe, except the IR figures (run 002, an earlier netlist of the same outline rule). Figures that involve an SRAM's timing rest on the kit's typical-only fakeram Liberty and are estimates.

## RTL freeze

The RTL is frozen at commit 9cf11a4. The outline is fixed with it at a core height of 567 rows (`frozen_core_height` in `flow/settings.tcl`). The die is 314.82 x 157.41 um and the core 310.50 x 153.09 um, which the frozen netlist fills to 52.87% with its cells and the 11 SRAMs at the floorplan. A later RTL change needs a reason from a report, a review or a failing test, named in its commit message.

## Deviations from the plan

- The upsampler's bottom border repeats the macroblock's last row, so enhancement luma rows 23 to 31 and chroma rows 13 to 15 of every macroblock above the last row differ from whole-picture resampling (design review R1). The specification states this as the block's output, and `python3 model/ilp_model.py r1 CASE` counts the differing samples.
- The block is about 1.7 times the planned 48,000 cells. The deblocking filter keeps its working macroblock in 3,072 flops and the upsampler's vertical window is 3,360 flops, so the flop count is 17,846 against the 11,000 planned. LANES is 16, the only value the upsampler supports: 32 output columns do not split into 12 or 24 lanes without a third step a row, which at 12 lanes would take 144 cycles a macroblock against the 140 allowed.

## Open

- The ECO on the routed database (setup -20.7 ps, hold -12.5 ps and 183 slew violations with extracted parasitics), the GDS and the hand-off views, then the full `make signoff` run. The detailed router needs 38 GB and two hours on 8 threads, so nothing else may run beside it. Until that run, only these sign-off checks have been run on the global-route database: gatesim, equiv, structure and crossings pass, placement, macros, grid and size pass, and rtl fails (listed in `signoff/pending`). Timing, electrical rules, routing, antenna, power, IR, DRC and LVS have not been judged, and the clock IR check and the drop maps wait for the sign-off's voltage files.
- The rtl check. The register proof against the RTL fails, although the bench passes on both netlists and the synthesized and global-route netlists are proved equal. Most of the RTL registers without a partner are bits of arrays that synthesis widened into memories of two words and renamed. Mapping the memories to flops ahead of coarse synthesis gave matching names for all but 162 registers, at 6,300 more cells, and still left 10,950 next states differing, so the cause is not found yet.
- Port registers' clock arrival. A query at global route of the clock arrival at 235 registers on port paths found 85 of them 30 to 50 ps after the registers' mean at SS and two 130 ps ahead of it, where the clocks check allows 5% of the period or 30 ps on ASAP7. The sign-off's clocks check has not judged it yet.
- Surviving mutants, each with its reason. Default draw: the load condition of the motion write buffer's done registers (`rtl/ilp_mot_write.sv`), shown equivalent by a SymbiYosys proof with every input of the module free. Seed 2: a bit of the row-buffer store count in `ilp_dbf_filter`, shown equivalent by ABC's `dprove` on a miter of the module; and the acknowledge condition in `ilp_ring_receive`, which captures the status copy one ring cycle later. The specification does not fix the phase of the 256-cycle status transfer, so no test from the specification can see that cycle. The slot-taken term of `next_ready` is caught by the stall run.
- The limits file plans 96,000 cells for the size check, twice the 48,000 of the requirements. The synthesized netlist has 83,145 cells, which passes that bar and would fail one set from 48,000.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes, design review table |
| rtl/ | RTL, one module per file; `rtl/models/` holds the SRAM models for simulation |
| tb/ | self-checking testbench, nine runs |
| model/ | Python reference model and the generator of the bench's cases |
| tests/cases/ | generated bench cases, and the broken inputs that the own checks must fail on |
| constraints/ | SDC for the functional and shift modes |
| flow/ | synthesis settings, the project's own stages from floorplan to GDS and hand-off views, pin order |
| scripts/ | CI and sign-off steps, floorplan and clock IR checks, gate-level scan and reset simulation (`scripts/netlist/`), drop maps |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table of runs, records, layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with Yosys and OpenROAD, Verilator, Icarus Verilog and Python 3. Only SIGNOFF PASS from `signoff run signoff/rosalind_ilp.toml` signs the block off.

## Commands

- `make ci` is the test command: model self-test, generated cases up to date, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan check and its broken case, and `signoff run --early` on the placed database.
- `make place`, `make cts`, `make global-route` and `make route` run the flow into `build/flow/` up to detailed placement, the clock tree, global route with repair, and detailed route. `make eco` extracts the routed database and repairs what it misses, `make final` writes the final database, DEF, netlist and reports, and `make gds` streams the GDS.
- `make handoff` collects the GDS, LEF, Liberty at both corners, netlist, SPEF, SDC and pin order in `build/handoff/`.
- `make signoff` builds all of that and runs `signoff run signoff/rosalind_ilp.toml` and the project's own checks: the floorplan check on the final database (utilization, outline, macros, pins, layers, chains, SLVT share), drop at every clock buffer and gate from the sign-off's voltage files (`make clock-ir`), a gate-level scan shift through every chain (`make scan-shift`) and a four-state reset check in Icarus (`make reset-check`). Each own check has a `-fails` target that runs it on a broken input and passes only when the check fails. The detailed router needs about 37 GB at 8 threads.
- `make ir-maps` draws both rails' drop maps from the sign-off's voltage files, `make picture-place` and `make picture-routed` draw the layout.
- `make cases` regenerates `tests/cases/` from the model.
