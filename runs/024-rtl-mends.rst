Release 1.2: three RTL mends laid out
=====================================

Release 1.2 lays out the RTL of commit 7acc76f, which mends three function faults of release 1.1, with the flow
of release 1.1 and one change to the scan stage. The outline, grid, limits and flow settings are those of
release 1.1. It is signed off.

The faults
----------

Each fault came from legal input at the ports, and each has a test that fails on the RTL of release 1.1.

- Motion. ``ilp_mot_slots`` took the width and height at every picture-start ``bmv_`` header and judged every
  request against them. With 6 x 5 committed, row 4 of picture P live and written, and 4 x 4 committed after it,
  the header of P+1 waits for the even slot, and every lookup of P at ``emb_y`` 9 came back lost. Each slot now
  keeps its picture's size with its tag, and the unit keeps the size and number of the latest two pictures
  started. A request is judged against the size of the picture it names, for the status and for the release.
  The bench's motion run fails on the old RTL with::

      ERROR motion: stored motion not found for the request accepted at cycle 2137 (kind 0 picture 249 emb_x 0
      emb_y 9 blk 0 tag 8): expected status 0 or 1, seen 0000011800000000 (status 3)

- Intake. ``ilp_intake`` took the pending set when a header was accepted into the macroblock buffer, which waits
  for a free slot. With ``pred_`` stalled, a picture-start header waiting in the skid buffer took a set loaded
  after its transfer. Every beat now carries the set loaded last at the edge that transferred it. The bench's
  ``late_commit`` run fails on the old RTL with a beat count of 36 (0x24) where 42 (0x2a) is due::

      ERROR pixels: pred_ beat 301 mismatch (segment picture N+1, set A, line 1 of pred.hex, macroblock 7, beat 0)

- Resets. Both resets reached their logic only through a two-flop synchronizer used as a synchronous reset. For
  two ring edges after power-up the ring node worked on its power-up state and could send its committed copy,
  which the core loaded and kept. ``ilp_reset_sync`` now clears both flops from the pin, so each reset asserts
  with its pin and is released two edges after the pin rises. ``make powerup-check`` fails on the old RTL::

      LOAD powerup 0 at 10.454 ns: width 3 height 5 crop_bottom 3 crop_en 0 deblock_en 1 load 1 (not the reset set)
      FAIL: powerup check, 75 of 203 power-ups, first powerup 0 (seed 1)

The reset synchronizers' flops (``DFFASRHQNx1``) have no scan twin, so ``flow/scan_swap.tcl`` keeps exactly these
four out of the chains and fails on any other flop without one.

How it was built
----------------

- The build folder started empty, and the flow ran from synthesis at 8 threads: 25 minutes to detailed
  placement, 63 minutes to the end of global route, and 69 minutes of detailed routing (peak 37.8 GB, 0 violations).
- Global route ended with 0 overflow, setup +20.0 ps at SS and hold +9.1 ps at FF.
- The slew stage found no pin over a limit, so its buffering branch again did not run.
- Before the ECO the extracted database read -0.6 ps of setup at SS and -3.7 ps of hold at FF. The ECO took 39
  cells to SLVT and 32 to RVT, which left +11.6 ps and +1.8 ps in its own timing. Its four hold passes did not
  reach their 5 ps target.
- The sign-off's ``rtl`` check failed on the first run: one register, ``filter_a`` of the first edge filter,
  read as different, through 11 RTL registers without a partner. Synthesis had merged ``set_on[1]`` into
  ``set_on[4]``, which takes the same next state (the left edge's switch of the luma and chroma sets), and had
  removed the gap of the chroma inside-edge set and the strong-filter flags of filters 2 and 3, which only
  strong edges read. ``set_on[1]`` is now listed under ``[[retimed]]`` in the sign-off configuration, with that
  reason. Release 1.1's synthesis had kept both names.
- The same first run failed one own check: the reset check's broken case looked for the core reset
  synchronizer's last flop among the scan flops, found none and stopped. It now finds the ``DFFASRHQNx1`` flop
  (commit ec8e27a).
- ``make signoff RECORD=1`` then ran in a clean checkout of commit ec8e27a on that build folder. The flow's
  inputs had not changed since the build, so its stages were kept, and the command ran the sign-off, the own
  checks and ``make handoff``.

Verdict
-------

::

    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  crossings    5 of 5 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS rosalind_ilp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All 18 steps of ``scripts/signoff.sh`` passed: the power census, the floorplan check on the final database
(SLVT 8.7%), the clock-cell IR check (VDD 7.85 mV and VSS 8.78 mV at the worst clock cell unscaled, 9.82 and
10.98 mV at 1.25 times the load), the scan shift through all 16 chains (1,203 and 1,204 flops, 202 on ring_clk),
the reset check (15 of 15 control bits known), the LEF and views checks (every port group within 0.4 ps), the
hand-off SDC check (6,360 port slacks within 0.001 ps), each check's broken case and ``make handoff``. The worst
slew after routing is 293 ps at SS, against 320 ps.

With ``--release`` and its own output folder (``build/signoff/release``) the command gave
``SIGNOFF PASS rosalind_ilp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.

Results
-------

=============================================  ===============  ===============
figure                                         release 1.1      release 1.2
=============================================  ===============  ===============
power, power-virus run at TT (sign-off)        59.61 mW         60.81 mW
clock network (sign-off)                       9.86 mW          11.01 mW
setup at SS, sign-off                          +8.2 ps          +11.6 ps
hold at FF / SS, sign-off                      +5.5 / +21.6 ps  +5.2 / +17.6 ps
setup / hold before the ECO, extracted         -0.5 / +0.5 ps   -0.6 / -3.7 ps
ECO swaps to SLVT / RVT                        21 / 8           39 / 32
core_clk skew, sign-off                        59.6 ps          63.0 ps
port registers from the mean, sign-off         31.0 ps          25.0 ps
clock-pin slew at TT, sign-off                 47.5 ps          43.9 ps
core_clk insertion delay SS / TT / FF          269 / 206 / 172  272 / 208 / 172
register spread at SS, tree stage              58.0 ps          55.2 ps
gates' mean lead at SS, tree stage             33.4 ps          32.5 ps
hold buffers, tree and global route            1,156 + 1,422    1,734 + 1,876
cells at global route                          93,802           95,244
scan links across leaves                       1,539            1,564
scan links, flop to flop                       53,153 um        56,133 um
registers                                      18,172           18,258
cells after synthesis                          90,122           90,481
cell area, final                               14,191 um2       14,328 um2
wire                                           781,214 um       793,041 um
IR, worst rail, unscaled / 1.25 times          8.57 / 10.71 mV  8.78 / 10.98 mV
=============================================  ===============  ===============

Power census (``make power-census``):

==============  =======  ========
kind            cells    total mW
==============  =======  ========
clock buffers       603     6.697
clock gates       1,420     4.313
registers        18,258    13.761
hold buffers      3,610     0.461
other logic      71,588    14.629
SRAM pins            11     1.351
==============  =======  ========

The mends add 86 registers. The block draws 1.2 mW more than release 1.1, nearly all of it in the clock buffers
(147 more, 1.15 mW). This run's placement also needed 1,032 more hold buffers and gave 3.4 ps more core_clk skew.
We have not traced either to its cause, and no trial was run to recover them. Against release 1.1's recovery
bars, power (60.0 mW), clock power (11.0 mW), cells at global route (95,000) and skew (60 ps) are missed, and the
hold buffers (4,000) are met.

Not checked
-----------

- DRC ran on the sign-off's 103 of 512 windows. No other draw was run on this GDS.
- The slew stage's buffering branch has still not run on a design.
- The figures of this record come from the one build described above.
