Placement after the lane and motion write fixes
===============================================

Run 001 met 909 ps by 7 ps. Its nearest paths fell in two groups, and both were changed in the RTL before this run
(``make place`` at ``LANES = 16`` on 8 threads, same settings and outline rule as run 001).

- ``u_ups.u_vseq.active_step_q`` steered the vertical filter of all 16 lanes, and 141 of the 200 worst endpoints
  hung on its buffer tree. Each lane now has its own copy of the step controls (``u_ups.u_vseq.g_lane[N].step_*_q``),
  kept apart in synthesis by a keep attribute on each copy's process.
- The motion write word reached the SRAM's ``wd_in`` through the write buffer's select logic. The word, address and
  memory flag are now registered in front of the SRAM, and a lookup still wins the memory.

Results
-------

=============================  ===========  ===========
figure                         run 001      this run
=============================  ===========  ===========
synthesized cells              82,375       83,824
placed cells                   83,263       82,706
cell area                      12,960 um2   13,024 um2
utilization                    53.56%       53.13%
worst setup slack, SS          +7.0 ps      +55.8 ps
total negative slack           0            0
worst hold slack, SS           +12.2 ps     +12.2 ps
SLVT share                     10.3%        10.2%
=============================  ===========  ===========

The nearest paths now run from the motion write buffer's head pointer into the slots' written bits::

    slack_ps  depth  launch                                 capture
    55.8      16     u_mot.u_write.head$_SDFF_PN0_/QN       u_mot.u_slots.slot_written[1][82]$_DFF_P_/D

Not checked
-----------

Clocks are ideal, so the figures leave out the tree, hold at the fast corner and wire parasitics from routing.
