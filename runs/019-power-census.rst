Where release 1.0 spends power and hold buffers
===============================================

Before changing the clock tree we measured the release 1.0 database (run 018's rebuild of run 016, identical to it)
at the power-virus load. ``make power-census`` (``flow/power_census.tcl``) reads the sign-off's own power run of
that database: its table of every instance's power at TT with the power-virus activity, the TT parasitics and the
activity. It sorts the cells by kind and follows every hold buffer chain to the pins it feeds. Nothing was rebuilt.

Power
-----

The sign-off's 63.76 mW is the table's 44.16 mW plus the specified 19.6 mW of the SRAMs, which the limits add.

==============  =======  ===========  ============  ==========  ========
kind            cells    internal mW  switching mW  leakage mW  total mW
==============  =======  ===========  ============  ==========  ========
clock buffers     2,903        8.768         4.785       0.136    13.690
clock gates         174        0.121         0.027       0.000     0.149
registers        18,172       12.161         1.476       0.051    13.688
hold buffers      8,152        0.545         0.399       0.001     0.944
other logic      70,985        6.138         8.132       0.081    14.350
SRAM pins            11        0.000         1.340       0.000     1.340
==============  =======  ===========  ============  ==========  ========

- The sign-off's clock figure (13.84 mW) is the clock buffers and gates together. The buffers' switching power
  includes the leaf wires and the registers' clock pins that they drive.
- With only their clock pins toggling the registers take 7.60 mW of their 13.69 mW. That part follows the register
  count and does not change with the tree.
- Hold buffers cost under 1 mW. Their weight is in cells (8% of the 100,157 at global route) and in area.

The tree
--------

We read the tree from the same database:

- 2,903 clock buffers, all SLVT: 1,871 BUFx12, 1,018 BUFx8 and 14 BUFx4. The 174 clock gates are LVT ICGx1.
- 17,178 of the 18,172 registers sit behind a gate. The tree builder gave every gated net a tree of its own, two to
  six buffer levels deep even for a gate of eight registers. The gates' clock pins are the leaves of the upper tree,
  so each gate leads its registers by the depth of its own tree (83.9 ps on average at SS).
- 2,229 leaf nets drive the registers, with 8 registers each on average and no more than 23.
- The ungated registers are delayed through up to 13 buffer levels to meet the gated ones.

Hold buffers
------------

==================  =======  ======
chains feed         buffers  chains
==================  =======  ======
scan inputs           3,054   1,863
logic gates           3,663   1,707
register D pins         499     300
SRAM inputs             433     376
several kinds           503     157
==================  =======  ======

Every hold chain into a scan input joins two flops on different clock leaves (1,851 links), and none joins two flops
of one leaf. The 4,264 scan links across leaves, with an 88.8 ps register spread at SS, cost 3,054 buffers. Most of the
chains into logic end on registers of other leaves in the same way. The SRAM inputs need about one buffer per pin,
far fewer than the 1,662 pins times two or three that the plan expected.

What we changed from this
-------------------------

- One tree level less for gated registers: each clock gate is copied until a copy drives a leaf of registers
  directly, so the buffers below the gates go, and the gates' lead is their own delay.
- Leaves balanced to the registers' mean by sizing the leaf gates, to cut the spread that the hold buffers pay for.
- Scan chains cut along one sequence of whole leaves, so that a link crosses leaves only where a leaf ends.

runs/020-leaf-gates.rst records the trials.
