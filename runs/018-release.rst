Release 1.0: rebuild from a clean folder and sign-off
=====================================================

This run decides release 1.0. It rebuilds the design from an empty build folder, signs it off with the project's
own checks and the hand-off checks, builds the hand-off views, and runs the release bars of the sign-off.

What ran
--------

- A clean clone of commit 5d6e7c0 with an empty build folder ran ``make signoff RECORD=1``. It built synthesis to
  GDS in 2 h 55 min at 8 threads. Detailed routing took 8 iterations, 1 h 53 min and 39.0 GB at its peak, and ended
  with 0 violations. The sign-off step of that commit's script was stopped before it began.
- The same checkout was then moved to commit 45fbcf4, the release commit. Its changes since 5d6e7c0 touch no stage
  before the views, so the stamps of every stage from synthesis to GDS held. ``make signoff RECORD=1`` rewrote the
  views and the abstract, ran the sign-off and wrote ``runs/signoff.csv``, then ran the project's own checks, the
  two hand-off checks and ``make handoff``.
- ``signoff run signoff/rosalind_ilp.toml --release`` then ran on the same build with its own output folder.

The rebuild reproduces run 016 exactly. Every stage report from detailed placement to the ECO is the same file as
in run 016's build, and so are the final DEF, the final netlist and the scan chain list. The SPEF differs only in
its date line, and KLayout's layout comparison finds the two GDS files identical. The figures of run 016 therefore
stand for the release, and this record repeats them.

Results
-------

=========================================  ==========================================
figure                                     release run
=========================================  ==========================================
setup at SS before / after the ECO         -1.2 / +2.9 ps (11 SLVT and 6 RVT swaps)
hold at FF before / after the ECO          -2.4 / +4.3 ps, +14.7 ps at SS
clock-pin slew at TT                       47.8 ps, 0 of 18,172 pins over 60 ps
port registers' arrival from the mean      35.5 ps at most
core_clk insertion at port registers       338 ps SS, 259 ps TT, 216 ps FF
IR per rail, unscaled load, VDD / VSS      7.87 / 8.70 mV against 16.8 mV
IR at 1.25 times the load, VDD / VSS       9.84 / 10.88 mV against 21 mV
IR at clock cells at 1.25 times the load   9.84 / 10.88 mV against 14 mV
power, power-virus run at TT               63.8 mW (SRAMs 20.9 mW, clock 13.8 mW)
cells, fill aside                          100,157 at global route; 100,386 placed (sign-off count)
cell area                                  14,653 um2
SLVT share                                 10.2%
wire                                       790,501 um, 0 router violations
coverage, lines / branches                 99.6% / 99.6%
mutants, default draw / control            30 of 30 / 19 of 20
=========================================  ==========================================

Verdicts
--------

The sign-off in ``make signoff`` on the release commit::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS rosalind_ilp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable because the clean checkout lies outside the project's folder and has no lock
beside it. ``signoff lock`` in the project's own checkout gave ``LOCK PASS`` with the limits file unchanged.

The project's own steps, ``15 passed, 0 failed``:

::

    FLOORPLAN CHECK PASSED: 16 chains            (SLVT 10176 of 100157 cells, 10.2%)
    VDD at 1.25 times the load: worst 9.84 mV against 21.0 mV, clock cells 9.84 mV against 14.0 mV
    VSS at 1.25 times the load: worst 10.88 mV against 21.0 mV, clock cells 10.88 mV against 14.0 mV
    CLOCK IR CHECK PASSED
    PASS: scan shift through 16 chains
    PASS: reset check
    LEF CHECK PASSED
    VIEWS CHECK PASSED

Each check also failed on its broken input, as it must, and ``make handoff`` collected the views.

The release bars, ``signoff run signoff/rosalind_ilp.toml --release`` on the same build with its own output
folder::

    PASS  record       23 of 23 items passed
    SIGNOFF PASS rosalind_ilp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv``, which the release run rewrote with the same
content as run 016's.

Hand-off views
--------------

``make check-lef`` read the abstract into a database of its own with the kit's technology, as a chip flow reads it,
and compared it with the final layout::

    LEF rosalind_ilp 314.82 x 157.41 um, 612 signal pins (558 south M5, 54 west M4), VDD 72 and VSS 73 ports on
    M8 and M9, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 RVTN RVTP SLVTN SLVTP

``make check-views`` timed every port of the final netlist with its SPEF and of the views in a wrapper, in OpenSTA,
with the same clocks, budgets against the clock edge at the port, 5 fF loads and ideal inputs. The max view serves
setup and the min view hold. Largest difference between view and netlist, in ps:

=========  =====  =====  =====  =====  =====  =====  =====
check      bpix   bmv    pred   mreq   mrsp   ring   scan
=========  =====  =====  =====  =====  =====  =====  =====
SS setup   0.52   0.28   0.49   0.37   0.31   0.35   0.28
SS hold    -0.48  -0.26  -0.45  -0.35  -0.30  -0.31  -0.28
FF setup   0.49   0.26   0.45   0.35   0.29   0.31   0.25
FF hold    -0.53  -0.29  -0.50  -0.38  -0.32  -0.35  -0.27
=========  =====  =====  =====  =====  =====  =====  =====

A positive difference is a model slack above the netlist's. The resets agree within 0.002 ps. The check allows
2 ps. Before two faults of the views stage were fixed in this release, all 32 group checks failed: the views held
func.sdc's BUFx4 input driver, which ``set_drive 0`` does not remove (up to 25 ps on the clock and input arcs), and
the clock-to-output arcs came from the latest arrival only (output hold up to 18.4 ps optimistic at SS and 9.8 ps at
FF). The views stage now reads the SDC without the driving cell and writes the min views.

``make handoff`` was also run on the release build as a checkout without a full sign-off run would run it, with
the sign-off's voltage files hidden (``IR_DIR`` pointed at an empty path). It ran the sign-off's IR check alone
(``PASS  ir  2 of 2 items passed``, 11 min in all) and drew maps with the same worst drops, 9.84 mV on VDD and
10.88 mV on VSS at 1.25 times the load.

Not checked
-----------

- The deck ran on 103 of the die's 512 windows, as in every sign-off run so far. The markers of the 18 rules that
  stock blocks break too are not judged. Three more draws on the same GDS, ``signoff run --only drc --seed N`` with
  N = 11, 12 and 13, each with its own output folder, passed on 103 windows each (895 to 935 s). The four draws
  cover at most 412 of the 512 windows, fewer where they overlap, and the overlap was not counted.
- The next states of 10 of 18,478 registers rest on 64 random runs of 20,000 cycles, not on a full proof.
- SRAM timing and power rest on the kit's typical-only fakeram views and the specification's macro power, so IR,
  power and any timing through an SRAM are estimates.
- The min views lower each output's arcs by a gap measured at 5 fF. Other loads and input transitions were not
  compared with the netlist.
- The views were read back with OpenSTA and the abstract with OpenROAD. No other tool read them.
