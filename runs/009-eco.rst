ECO on the routed database
==========================

The ECO stage (``make eco``, ``flow/eco.tcl``) starts from the routed database of run 007 and its extracted
parasitics, which missed setup by 20.7 ps at SS and hold by 12.5 ps at FF and had 183 pins over the 320 ps slew
limit.

Repair with new cells
---------------------

The first version of the stage ran the resizer's slew, setup and hold repair, legalized only the new and resized
cells around the locked routed ones, removed the wires of the 275 nets whose pins changed, and called the
detailed router again::

    [INFO RSZ-0038] Inserted 29 buffers in 19 nets.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0032] Inserted 115 hold buffers.
    ECO 144 cells added
    ECO 275 nets changed

The router did not treat this as a small change. Its first pass went over the whole die in 27 minutes at 40.5 GB
and left 1,648 violations, the second left 1,137, and the third stopped on scan-in pins that had no access point::

    [INFO DRT-0199]   Number of violations = 1648.
    [INFO DRT-0199]   Number of violations = 1137.
    [ERROR DRT-1231] Pin u_dbf.u_filter.g_filter\[1\].u_edge.held_bus\[134\]$_DFFE_PP_/SI does not have access point

At that pace the ECO would have cost as much as the first routing, with no promise of ending clean. We did not
look further into the missing access points.

Repair by Vt swaps
------------------

Every Vt of an ASAP7 cell has the same outline and pin shapes, so a swap keeps every routed wire valid and needs
no router. The stage now swaps cells on the data part of failing paths only, collected before any swap. Cells on
failing SS paths go to SLVT. Cells on failing FF hold paths go to RVT where the setup slack through them stays
above 20 ps, and a swap that makes SS fail is taken back. The clock tree is left alone: a first version that took
every pin of a path swapped clock buffers as well and made hold far worse (-33.1 ps at FF), which showed that a
path's pins run back into the tree.

::

    ECO 21 cells to SLVT for setup
    ECO 38 cells to RVT for hold

The final database was extracted again (``make final``), and its reports agree with the stage's own figures.

=========================  =================  ================
figure                     routed (run 007)   after the ECO
=========================  =================  ================
setup at SS, WNS / TNS     -20.7 / -57.0 ps   +4.2 / 0 ps
hold at SS                 +2.3 ps            +2.3 ps
hold at FF, WNS / TNS      -12.5 / -80.4 ps   -2.5 / -3.5 ps
pins over 320 ps slew      183, worst 423 ps  182, worst 421 ps
cells (fill aside)         96,134             96,134
SLVT share                 11.2%              11.3%
router violations          0                  0 (no wire changed)
=========================  =================  ================

What is left
------------

- Hold at FF misses by 2.5 ps at the first motion SRAM's write data (``wd_in[24]`` and two more bits). Every cell
  on those paths is RVT already. The SRAM's clock arrives 38 ps after the launching flop's, through
  ``sram_clock_buffer_4`` (84.4 ps alone), the buffer that hangs the SRAM clock pin on the register tree. A
  stronger SRAM clock buffer placed nearer the macro, or hold buffers at global route with a larger margin on
  SRAM inputs, would close it. Both need the flow run again from the clock tree.
- The slew misses sit on 19 nets, each a weak driver with a large fanout (``place6574``, a BUFx2 from placement,
  drives lane 11's adder inputs). Global route judged them within the limit on its own parasitics. A slew margin
  in the global-route repair is the fix, and it also needs routing again.
- Both stay in ``signoff/pending`` with these figures.
