Clock leaves at their sinks, and sign-off
=========================================

Run 015 missed one check of the design, the clock-pin slew at TT (83.5 ps against 60 ps at 18 of 18,172 pins),
and its routed database leaned on the ECO for 24 ps of setup. We changed the tree stage and the margins of global
route, and ``make signoff RECORD=1`` rebuilt the flow of commit 3afa2ce from the tree on, then ran the sign-off
and the own checks. It wrote ``runs/signoff.csv``. Synthesis to detailed placement were not run again: their
inputs hash the same as in run 015, which built them from a clean folder, so their stamps held.

Cause
-----

We read the driver, sinks and slew of the nets behind the worst of the 18 pins on run 015's final database with its
SPEF, at SS:

=================================  ===================  ==============  =================  ==========
net                                sinks                sinks' spread   driver from sinks  slew at SS
=================================  ===================  ==============  =================  ==========
``clknet_3_2_0_core_clk_regs``     1 flop, 12 buffers   one flop        54.8 um            88.4 ps
``clknet_4_11__leaf__081496_``     7 flops              69 x 22 um      54.9 um            83.9 ps
``clknet_4_13__leaf__081490_``     8 flops              8 x 7 um        72.2 um            64.5 ps
``clknet_4_12__leaf__081472_``     10 flops             3 x 9 um        59.1 um            65.0 ps
=================================  ===================  ==============  =================  ==========

Every driver is a BUFx12 in SLVT. Apart from the one flop on an upper net of the register tree, every pin over
the limit hung on a leaf of a clock gate's tree whose buffer the tree builder had left 55 to 72 um from its
registers. The stage's placement estimate showed the same nets (105, 73 and 59 ps at SS), so the fault can be
seen at the tree stage and mended there.

Changes
-------

- Clock leaves (``flow/cts.tcl``). After the tree is built, a register on a net that also drives clock buffers
  moves to the nearest leaf net below it, which sits behind the same gate, and every leaf buffer moves to the
  middle of its sinks' bounding box before legalization. One register moved and 2,274 leaf buffers.
- SRAM clock buffers hang only on nets that drive no register, since a buffer 100 um away on a leaf raised that
  leaf's register slew to 64 ps.
- The tree report gives the worst register clock-pin slew at the slower corner.
- Global route repairs setup with 20 ps and hold with 10 ps of margin (run 015 read 24 ps worse setup and 9 ps
  worse hold after extraction than at global route).

Results
-------

Both columns come from the same detailed placement.

=========================================  ======================  ======================
figure                                     run 015                 this run
=========================================  ======================  ======================
worst clock-pin slew at the tree, SS       105.2 ps (estimate)     55.2 ps (estimate)
register skew at SS, tree stage            89.6 ps                 88.8 ps
clock gates' lead, mean at SS              83.3 ps                 83.9 ps
hold buffers at the tree                   5,312                   5,311
setup / hold at FF, global route           -0.2 / +4.6 ps          +20.1 / +8.5 ps
hold buffers at global route               1,359                   2,841
cells at global route                      98,672                  100,157
overflow                                   0                       0
detailed routing                           7 iterations, 1 h 58    8 iterations, 1 h 57, 39.3 GB
setup / hold at FF, routed, before ECO     -24.3 / -4.0 ps         -1.2 / -2.4 ps
ECO swaps to SLVT / RVT                    169 / 34                11 / 6
setup at SS, sign-off                      +0.3 ps                 +2.9 ps
hold at FF / SS, sign-off                  +0.1 / +11.3 ps         +4.3 / +14.7 ps
clock-pin slew at TT, sign-off             83.5 ps, 18 pins over   47.8 ps, 0 pins over
core_clk skew (sign-off figure)            87.3 ps                 87.6 ps
port registers from the mean, SS           32.0 ps                 31.2 ps
port skew at most (FF)                     35.3 ps                 35.5 ps
IR per rail, VDD / VSS                     7.89 / 8.67 mV          7.87 / 8.70 mV
IR at clock cells, VDD / VSS               7.85 / 8.67 mV          7.87 / 8.70 mV
power, power-virus run                     63.7 mW                 63.8 mW
cell area                                  14,545 um2              14,653 um2
SLVT share                                 10.5%                   10.2%
wire                                       789,621 um              790,501 um
=========================================  ======================  ======================

The margins at global route cost 1,482 more hold buffers (1.5% of the cells) and 108 um2, and left the routed
database within 2.4 ps of every limit, so the ECO now mends the last picoseconds with 17 swaps.

Verdict
-------

::

    PASS  clocks       16 of 16 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS rosalind_ilp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks: the floorplan check passes on the final database, the clock-cell IR check reads 7.87 mV on VDD and
8.70 mV on VSS against 11.2 mV, the scan shift passes through all 16 chains (18,172 flops), the reset check passes,
and each fails on its broken input as it must.

A second run of the command on the same build, ``signoff run signoff/rosalind_ilp.toml --release`` with its own
output folder, also ended ``SIGNOFF PASS rosalind_ilp: 29 passed``, its record check (23 items) among them.

Not checked
-----------

- The deck ran on 103 of the die's 512 windows, as in every sign-off run so far. 90,861 markers lie in the 18
  rules that stock blocks break too and are not judged.
- The next states of 10 of 18,478 registers rest on 64 random runs of 20,000 cycles, not on a full proof.
- SRAM timing and power rest on the kit's typical-only fakeram views and the specification's macro power, so IR
  and power are estimates.
