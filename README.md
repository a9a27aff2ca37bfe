# Rosalind-ILP

Rosalind-ILP is the inter-layer prediction block of a cloud decode chip for H.264 Scalable Baseline video. It takes the base layer's intra macroblocks and motion, deblocks and upsamples the intra samples by two in each direction, and answers the enhancement motion compensator's requests for doubled base motion. One block serves sixteen 2160p60 streams with a 1080p base. It is one flat level, `rosalind_ilp`, on ASAP7 at 1.1 GHz with 11 SRAM macros.

![Placed rosalind_ilp: SRAMs along the north edge, placement density below](runs/placed.png)

The design is **not signed off**. The RTL, bench and placed database of the trial netlist are in place, and the clock tree and global route have run once: setup at SS is met after the tree (+3.6 ps) and misses by 72 ps at global route, on the deblocking filter's pass-select fan-out. Detailed routing, GDS and the full sign-off run come next.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 909 ps, setup uncertainty 27 ps | worst setup slack +55.8 ps after placement, ideal clocks, 5% OCV, scan flops and clock gates in | runs/003-timing-fixes.rst |
| hold | 8 ps uncertainty, at FF | +0.6 ps after the tree and repair; -5.1 ps at 31 endpoints with global-route parasitics | runs/005-clock-tree.rst |
| sustained rate | at most 140 cycles a base macroblock (96 planned at 16 lanes) | 96.0 cycles | bench run sustained |
| macroblock buffer accesses | within the 96-cycle budget (plan: 84, review: 88) | 63.5 a macroblock (intake 12, filter 24, transfer 4, window 23.5) | bench run sustained |
| motion response | exactly 5 cycles | 5 cycles, checked on every response | bench runs motion, power_virus |
| cells as placed | about 48,000 | 82,706 (LANES 16) | runs/003-timing-fixes.rst |
| standard-cell area | about 8,000 um2 | 13,024 um2 | runs/003-timing-fixes.rst |
| outline | 2:1 at 53% utilization | 313.2 x 156.6 um die, 52.99% at the floorplan | runs/001-first-placement.rst |
| SLVT share | at most 25% of cells | 10.2% | runs/003-timing-fixes.rst |
| static IR per rail, power virus | 2.4% (16.8 mV) at the unscaled load | VDD 6.60 mV, VSS 6.08 mV (estimate: flat 1.5 W/mm2, placed grid) | runs/002-grid-ir.rst |
| static IR at clock cells | 1.6% (11.2 mV) | 5.49 mV at the clock gates (estimate, no tree yet) | runs/002-grid-ir.rst |
| coverage | 90% of lines and branches | 99.6% lines, 99.6% branches | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 (default draw) | signoff mutants |

Every figure comes from the RTL and scripts of commit 6740fae, in the run named beside it. Figures that involve an SRAM's timing rest on the kit's typical-only fakeram Liberty and are estimates. A clean clone ran `make ci` in 26 minutes with every step passing.

## Deviations from the plan

- The upsampler's bottom border repeats the macroblock's last row, so enhancement luma rows 23 to 31 and chroma rows 13 to 15 of every macroblock above the last row differ from whole-picture resampling (design review R1). The specification states this as the block's output, and `python3 model/ilp_model.py r1 CASE` counts the differing samples.
- The block is about 1.7 times the planned 48,000 cells. The deblocking filter keeps its working macroblock in 3,072 flops and the upsampler's vertical window is 3,360 flops, so the flop count is 17,846 against the 11,000 planned. LANES is 16, the only value the upsampler supports: 32 output columns do not split into 12 or 24 lanes without a third step a row, which at 12 lanes would take 144 cycles a macroblock against the 140 allowed.

## Open

- Setup at global route (-72.0 ps at SS, all on `u_dbf.u_filter.phase_h` into the working array) and hold at FF (-5.1 ps), then detailed routing, GDS, hand-off views and the full sign-off run.
- Scan shift simulation through every chain, the four-state reset check, and IR at the clock tree's buffers.
- Surviving mutants. In the default draw one survives: the inverted load condition of the motion write buffer's done registers (`rtl/ilp_mot_write.sv`, line 148). A SymbiYosys proof with every input of the module free showed that it never changes `done_valid`, nor the done fields while `done_valid` is set, and nothing else reads them; the sign-off's own prover did not settle it in its time. The draw with `--seed 2` leaves three that have no test yet: the acknowledge condition in `ilp_ring_receive` (it appears to delay the status copy by one ring cycle), a bit of the row-buffer store count in `ilp_dbf_filter` (the write-back would take four cycles instead of two), and the slot-taken term of `next_ready` in `ilp_dbf`.
- The limits file plans 96,000 cells for the size check, twice the 48,000 of the requirements. The synthesized netlist has 83,824 cells, which passes that bar and would fail one set from 48,000.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes, design review table |
| rtl/ | RTL, one module per file; `rtl/models/` holds the SRAM models for simulation |
| tb/ | self-checking testbench, eight runs |
| model/ | Python reference model and the generator of the bench's cases |
| tests/cases/ | generated bench cases and the broken floorplan for the floorplan check |
| constraints/ | SDC for the functional and shift modes |
| flow/ | synthesis settings and the project's own Tcl stages, pin order |
| scripts/ | floorplan check, CI steps |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table of runs, records, layout picture |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with Yosys and OpenROAD, Verilator, Icarus Verilog and Python 3. Only SIGNOFF PASS from `signoff run signoff/rosalind_ilp.toml` signs the block off.

## Commands

- `make ci` is the test command: model self-test, generated cases up to date, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks and the floorplan check, and `signoff run --early` on the placed database.
- `make place` runs synthesis through detailed placement into `build/flow/`.
- `make cts` and `make global-route` build the clock tree with timing and hold repair at both corners, then route globally.
- `make ir` solves static IR on the placed grid, `make picture-place` draws `runs/placed.png`.
- `make cases` regenerates `tests/cases/` from the model.
