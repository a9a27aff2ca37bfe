Release 1.1
===========

Release 1.1 builds the frozen RTL of commit 9cf11a4 with the leaf-gate clock tree of runs/020-leaf-gates.rst and
the scan order and global-route settings of runs/022-scan-order.rst (trial C), on the outline, grid and limits of
release 1.0, with the locked testbench and cases. It is signed off.

How it was built
----------------

- The build folder started empty on a new machine, and the flow ran from synthesis at 8 threads.
- Global route ran three times on one tree (trials A, B and C of runs/022-scan-order.rst), and C went on.
- Detailed routing took 58 minutes and 37.9 GB at its peak, and ended with 0 violations.
- The new slew stage (``flow/slew_repair.tcl``) found no pin over a slew or load limit in the extracted routed
  database, so it changed nothing. Its buffering branch has not run on a design yet.
- The ECO took 21 cells to SLVT for setup and 8 to RVT for hold.
- After the commit of these changes (bfae461), ``make signoff RECORD=1`` ran the final database, GDS, views, the
  sign-off, the own checks and ``make handoff`` on that build, and ``signoff run --release`` ran with its own output
  folder afterwards.

Verdict
-------

::

    PASS  electrical   13 of 13 items passed
            slew/func/SS: 0 pins over; worst _153364__leaf15/SE 0.3043 ns (at most 0.32)
            slew/func/FF: 0 pins over; worst _136392_/A 0.3012 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
            total: 59.61 mW on the run test=power_virus, mode func, corner TT
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS rosalind_ilp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``--release`` and its own output folder (``build/signoff/release``) the command gave
``SIGNOFF PASS rosalind_ilp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.

Own checks
----------

All 18 steps of ``scripts/signoff.sh`` passed: the sign-off, the power census, the floorplan check on the final
database, the clock-cell IR check (VDD 8.50 mV and VSS 8.57 mV at the worst clock cell unscaled, 10.62 and
10.71 mV at 1.25 times the load), the scan shift through all 16 chains (1,197 and 1,198 flops, 204 on ring_clk,
0 mismatches), the reset check (15 of 15 control bits known), the LEF and views checks (every port group within
0.4 ps), the hand-off SDC check (6,384 port slacks within 0.001 ps of the project's SDCs), each check's broken case
and ``make handoff``.

Results
-------

=============================================  ===============  ===============  ===============
figure                                         release 1.0      run 021          release 1.1
=============================================  ===============  ===============  ===============
power, power-virus run at TT (sign-off)        63.76 mW         60.50 mW         59.61 mW
clock network (sign-off)                       13.84 mW         9.94 mW          9.86 mW
registers / other logic (power census)         13.69 / 14.35    14.06 / 15.26    13.78 / 14.73
setup at SS, sign-off                          +2.9 ps          +5.6 ps          +8.2 ps
hold at FF / SS, sign-off                      +4.3 / +14.7 ps  +5.5 / +22.8 ps  +5.5 / +21.6 ps
setup / hold before the ECO, extracted         -1.2 / n.a.      -33.4 / n.a.     -0.5 / +0.5 ps
ECO swaps to SLVT / RVT                        11 / 6           394 / 4          21 / 8
worst slew after routing, sign-off             under 320 ps     345 ps           304 ps
core_clk skew, sign-off                        87.6 ps          57.8 ps          59.6 ps
port registers from the mean, sign-off         35.5 ps          29.3 ps          31.0 ps
clock-pin slew at TT, sign-off                 47.8 ps          46.6 ps          47.5 ps
core_clk insertion delay SS / TT / FF          338 / 259 / 216  271 / 207 / 172  269 / 206 / 172
register spread at SS, tree stage              88.8 ps          58.1 ps          58.0 ps
gates' mean lead at SS, tree stage             83.9 ps          33.4 ps          33.4 ps
hold buffers, tree and global route            5,311 + 2,841    1,013 + 1,229    1,156 + 1,422
cells at global route                          100,157          93,847           93,802
scan links across leaves                       4,264            1,534            1,539
scan links, flop to flop                       not measured     158,588 um       53,153 um
cell area, final                               14,653 um2       14,275 um2       14,191 um2
SLVT share, final                              10.2%            9.0%             8.7%
wire                                           790,501 um       892,087 um       781,214 um
IR, worst rail, unscaled / 1.25 times          8.70 / 10.88 mV  8.60 / 10.75 mV  8.57 / 10.71 mV
=============================================  ===============  ===============  ===============

The path order of the scan links took the wire below release 1.0's, and the registers and other logic gave back
0.8 mW of run 021's rise. With the clock network 4.0 mW under release 1.0, the block draws 59.61 mW. Routed setup
came out 0.5 ps under the limit, against 33 ps in run 021, and the ECO needed 21 swaps. The slew margin and the
limit of 100 loads at global route left the worst routed slew 16 ps under the limit.

Power census of this run (``make power-census``):

==============  =======  ========
kind            cells    total mW
==============  =======  ========
clock buffers       456     5.543
clock gates       1,383     4.322
registers        18,172    13.777
hold buffers      2,578     0.295
other logic      71,442    14.728
SRAM pins            11     1.340
==============  =======  ========

Not checked
-----------

- DRC ran on the sign-off's 103 of 512 windows. No other draw was run on this GDS.
- The next states of 13 of 57,241 compare points rest on 64 random runs of 20,000 cycles, not on a full proof.
- The figures of this record come from the one build described above.
