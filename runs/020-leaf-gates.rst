Leaf clock gates
================

Run 019 showed the release 1.0 tree spending 13.8 mW and most of its 8,152 hold buffers on two things: a buffer tree
of its own below every clock gate, and leaves 88.8 ps apart at SS. We rebuilt the tree stage on one placement, the
release 1.0 detailed placement (``7_detail_place.odb``, identical in every trial), and judged each version at the
tree and at global route. No trial was routed in detail.

The structure
-------------

- Each clock gate is copied until each copy drives a leaf of at most 20 registers directly. The registers are
  halved along the longer side of their bounding box. The copies keep the gate's enable and test enable.
- Registers clocked straight from a port get a leaf buffer each, grouped the same way.
- The tree builder runs on the two port nets only (``-clk_nets``), so it balances about 1,400 gate and buffer
  inputs and builds nothing below them.
- The SRAM clock pins hang on the built tree as before.
- The core chains are cut from one sequence of whole leaves, keeping each chain's length, ends and scan ports.

Trials
------

All figures are from the tree stage's own reports (``8_clock_tree.txt``, ``8_slack.txt``, ``8_area.txt``) unless a
row says global route.

=========================================  ===========  ========  ========  ========  ========  ===============
figure                                     release 1.0  A         B         A2        A3        release 1.1 run
=========================================  ===========  ========  ========  ========  ========  ===============
registers in a leaf, at most               (23)         20        28        20        20        20
leaf span limit in um (x plus y)           none         none      none      30        30        30
tree builder clusters, size / diameter     stock        10/50     10/50     6/30      6/30      6/30
rounds of leaf sizing                      none         none      none      3         4         4
register spread at SS                      88.8         96.9      96.4      65.0      58.1      58.1
gates' clock pins spread at SS             164.4        51.5      47.6      53.7      55.5      55.5
gates' mean lead at SS                     83.9         41.2      42.8      33.4      34.0      33.4
worst clock-pin slew, SS estimate          55.2         231.7     209.4     67.9      76.5      65.6
hold buffers at the tree                   5,311        1,962     2,459     1,020     1,006     1,013
cells at the tree                          97,239       92,197    92,530    91,722    91,708    91,715
scan links across leaves                   4,264        2,973     2,781     1,534     1,534     1,534
setup at SS / hold at FF after repair, ps  +1.9/-0.7    +0.5/3.7  -1.7/0.7  +5.0/4.1  -6.8/0.5  -6.8/0.4
=========================================  ===========  ========  ========  ========  ========  ===============

- A and B: the leaves alone. The gates' clock pins came within 52 ps of each other, against 164 ps, and the lead fell
  to 41 ps. A few gates drove registers spread over 100 to 170 um, which gave 232 ps of slew and the register
  spread of 97 ps. B's larger leaves gave more hold buffers, so we kept 20.
- A2: leaves are also halved while wider than 30 um, the tree builder clusters six sinks within 30 um, and every
  leaf driver is resized along a ladder of ICG (or buffer) sizes and Vt, one step for each 6 ps that its registers
  lie from the mean. The spread fell to 65 ps. The scan sequence of whole leaves cut the links across leaves from
  2,973 to 1,534.
- A3: the ladder reaches ICGx1 to ICGx8DC in SLVT. The latest leaves were at the fastest cell of A2's ladder with
  15 registers, and the earliest were leaves of one or two registers that even ICGx3 could not delay. The spread
  fell to 58.1 ps, but slowed leaves raised the clock slew estimate to 76.5 ps.
- Release 1.1 run: A3 with a slew guard of 64 ps at SS (a slowed leaf over it goes back, another steps up).

B2 (leaves of 24 within 35 um, clusters of eight within 40 um, three rounds of sizing) gave 74.7 ps and 1,279 hold
buffers, so it was dropped.

Global route
------------

A2 was taken through global route with repair:

=================================  ===========  ======
figure                             release 1.0  A2
=================================  ===========  ======
setup at SS / hold at FF           +20.1/+8.5   +20.1/+9.9
hold buffers at global route       2,841        1,194
hold buffers, tree and route       8,152        2,214
cells at global route              100,157      93,697
register spread at SS              87.9         72.1
worst clock-pin slew, SS estimate  60.2         73.7
=================================  ===========  ======

The register spread grows from 65.0 to 72.1 ps with routed wires, since the tree stage sizes the leaves against
placement estimates. We tried the same sizing again on A2's global-route database with its routed parasitics: four
rounds moved 1,012 drivers at first and still 459 in the last, 397 of them back and forth between the skew step and
the slew guard, and the spread ended at 75.1 ps. The routed leaves that are late are already at the fastest cell,
and the early ones cannot be slowed within the slew limit, so sizing alone does not reach 60 ps. The global-route
stage now only steps up a leaf whose clock pins exceed 66 ps there, since A2 read 73.7 ps (568 pins over 60 ps) and
run 018's sign-off read 0.79 times this stage's figure at TT.

Clock power, estimated
----------------------

The sign-off's power run needs a routed database, so the trials were compared by an estimate of our own: OpenSTA at
TT on the tree-stage database with placement parasitics, every clock gate enabled and all data at an activity of
0.1. It puts the clock network at 35.65 mW for release 1.0 and 15.92 mW for A2. These are not the sign-off's figures,
which runs/021-release.rst gives.

Not checked
-----------

- No trial was routed in detail. Only the release 1.1 run was, and its sign-off figures are in runs/021-release.rst.
- The trials were single runs at 6 to 8 threads. The release run repeats at 8 threads.
