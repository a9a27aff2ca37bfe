Release 1.1
===========

Release 1.1 builds the frozen RTL of commit 9cf11a4 with the leaf-gate clock tree of runs/020-leaf-gates.rst, on
the outline, grid and limits of release 1.0, with the locked testbench and cases.

How it was built
----------------

- A clean clone of the project built the flow at 8 threads. Its build folder held the stages up to detailed
  placement from run 018's clean build (synthesis to ``7_detail_place.odb``), whose inputs this release leaves
  unchanged, so their stamps held and make started at the tree. The tree trials of run 020 had rebuilt those stages
  from synthesis once more and found ``7_detail_place.odb`` identical.
- Global route ran five times before a database went on. Twice it stopped on EST-0104 after leaf gates were resized
  on the routed database, so the slew steps moved before the router (58 ps in the placement estimate, 79 leaves
  stepped up). Twice it reached detailed routing with test enable pins over the 320 ps slew limit (792 pins at up
  to 1.2 ns, then 235 at up to 625 ps), because the gate copies share their gate's test enable net and repair skips
  the constant scan enable. The stage now lifts the case of ``scan_en`` and ``scan_mode`` for each repair_design.
- Detailed routing took 1 h 3 min and 38.2 GB at its peak, and ended with 0 violations.
- The first sign-off found 1,330 leaf nets without parasitics. Each leaf net had its driver's name, and the SPEF name
  map held that name twice. A new step renames the 1,336 leaf nets of the routed database before extraction
  (``flow/net_names.tcl``), and the ECO and sign-off then read every net.
- The GDS stream read the block's own abstract beside the DEF once the views existed, and now streams from a copy.
- ``make signoff RECORD=1`` then ran the ECO, the final database, GDS, views, the sign-off, the own checks and
  ``make handoff`` on that build. ``signoff run --release`` was not run, because the sign-off failed.

Verdict
-------

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst _153414__leaf8/SE 0.3218 ns (at most 0.32)
            fail slew/func/TT: 2 pins over; worst _153414__leaf8/SE 0.3233 ns (at most 0.32)
            fail slew/func/FF: 57 pins over; worst _141192_/B 0.3451 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL rosalind_ilp (not signed off): 26 passed; failed: electrical

Release 1.1 is not signed off. The 57 pins at FF are loads of one net of 113 loads (``net4824``) that a
placement repair buffer (BUFx24) drives. Global route estimated it under the limit with the 25% slew margin, and
after routing it read 345 ps. The ECO took its driver to SLVT, which gained 1.4 ps. The SE pins are test enables of
two copies of one gate, 2 to 3 ps over. Each needs a buffer on the routed database with incremental routing, which
was not run in this release. Every other check of the command passed. The row stands in ``tb/pending``.

Own checks
----------

Every step of ``scripts/signoff.sh`` but the sign-off passed: the floorplan check on the final database, the
clock-cell IR check (VDD 8.56 mV and VSS 8.60 mV at the worst clock cell unscaled, 10.70 and 10.75 mV at 1.25 times
the load), the scan shift through all 16 chains (1,197 and 1,198 flops, 204 on ring_clk), the reset check (15 of 15
control bits known), the LEF and views checks (every port group within 0.4 ps), the new hand-off SDC check (6,384
port slacks within 0.001 ps of the project's SDCs), each check's broken case, the power census and
``make handoff``. With the slew row in ``tb/pending``, ``signoff run --only electrical`` with its own output folder
ends ``open: electrical``.

Results
-------

=============================================  ===============  ===============
figure                                         release 1.0      release 1.1
=============================================  ===============  ===============
power, power-virus run at TT (sign-off)        63.76 mW         60.50 mW
clock network (sign-off)                       13.84 mW         9.94 mW
registers / other logic (power census)         13.69 / 14.35    14.06 / 15.26
setup at SS, sign-off                          +2.9 ps          +5.6 ps
hold at FF / SS, sign-off                      +4.3 / +14.7 ps  +5.5 / +22.8 ps
setup before the ECO, extracted                -1.2 ps          -33.4 ps
ECO swaps to SLVT / RVT                        11 / 6           394 / 4
core_clk skew, sign-off                        87.6 ps          57.8 ps
port registers from the mean, sign-off         35.5 ps          29.3 ps
clock-pin slew at TT, sign-off                 47.8 ps          46.6 ps
core_clk insertion delay SS / TT / FF          338 / 259 / 216  271 / 207 / 172
register spread at SS, tree stage              88.8 ps          58.1 ps
gates' mean lead at SS, tree stage             83.9 ps          33.4 ps
hold buffers, tree and global route            5,311 + 2,841    1,013 + 1,229
cells at global route                          100,157          93,847
scan links across leaves                       4,264            1,534
cell area, final                               14,653 um2       14,275 um2
SLVT share, final                              10.2%            9.0%
wire                                           790,501 um       892,087 um
IR, worst rail, unscaled / 1.25 times          8.70 / 10.88 mV  8.60 / 10.75 mV
=============================================  ===============  ===============

The clock network fell by 3.9 mW, but the total only by 3.3 mW, and 0.5 mW short of the 60.0 mW bar. The other logic
rose by 0.9 mW and the registers by 0.4 mW. The wire grew by 13%, and with it the switching power of data nets. We
read two causes, not yet separated by a run: each scan link is also its flop's QN net, which toggles in the
functional mode, and the chains cut from one sequence of leaves join leaves in the order the old chains first reach
them rather than by distance; and the 1,209 gate copies each take an enable and a test enable wire. Routed timing
came out 33 ps worse than global route (setup +8.2 ps there), and the ECO's 391 SLVT swaps mended it.

Power census of this run (``make power-census``):

==============  =======  ========
kind            cells    total mW
==============  =======  ========
clock buffers       456     5.581
clock gates       1,383     4.360
registers        18,172    14.055
hold buffers      2,242     0.271
other logic      71,823    15.255
SRAM pins            11     1.374
==============  =======  ========

Not checked
-----------

- ``signoff run --release`` was not run on this build, since its bars include every check.
- DRC ran on the sign-off's 103 of 512 windows. No other draw was run on this GDS.
- The figures of this record come from the one build described above. The build was not repeated from an empty
  folder.
