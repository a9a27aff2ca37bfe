Pass-select copies and repair at global route
=============================================

Run 005 missed setup at global route by 72.0 ps on 1,151 endpoints, every one of them a working-array flop of
the deblocking filter fed from ``u_dbf.u_filter.phase_h``. The register selects between the vertical shift and
the horizontal shift of 3,072 flops, so the placer buffered it in five levels::

    3    3.3   47.9   78.1  492.2 v u_dbf.u_filter.phase_h$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
   19   22.1  180.8   81.8  574.0 ^ _078229_/Y (INVx2_ASAP7_75t_R)
   35   36.0   87.7   65.6  639.7 ^ place7365/Y (BUFx6f_ASAP7_75t_L)
   45   45.4  130.0   97.2  736.9 ^ place7346/Y (BUFx5_ASAP7_75t_L)
   65   50.7  138.7  170.6  907.5 ^ place7338/Y (BUFx5_ASAP7_75t_L)
   69   55.0  151.4  116.5 1024.0 ^ place7332/Y (BUFx5_ASAP7_75t_L)
   35   26.8  173.8  144.4 1168.4 ^ place7331/Y (BUFx2_ASAP7_75t_L)
                               -72.0   slack (VIOLATED)

The launching flop also sits on the ungated register tree, which the tree builder delays to balance it against
the gated trees, so it is clocked 72 ps after the array flops behind their clock gate.

Fix
---

Every array row now has its own copy of the select, 16 for luma and 8 for chroma, loaded exactly as
``phase_h`` is. Synthesis merges equal flops even when their variables are marked keep, so the attribute sits on
the process, as for the lane step copies of run 003. The bench passed unchanged (96.0 cycles a macroblock).

The global route stage now repairs as well. It routes without allowing overflow, repairs slew and
capacitance, routes the touched nets again, repairs setup and then hold at the fast corner with 5 ps past the
uncertainty, and routes once more. The tree stage's ``optimize_mirroring`` is not repeated here, since it moves
pins under routed nets.

In the same build ``pred_first`` got a reset, which the four-state reset check on the netlist called for, and
the bench gained the stall run.

Results
-------

``make global-route`` on 8 threads, slow corner SS and fast corner FF, global-route parasitics.

=====================  ==============  ==============
figure                 run 005         run 006
=====================  ==============  ==============
synthesized cells      83,824          83,145
setup after the tree   +3.6 ps         +8.7 ps
hold after the tree    +0.6 ps         +2.4 ps
setup at global route  -72.0 ps        -53.3 ps before repair, +1.9 ps after
TNS at global route    -30,096 ps      -2,866 ps before repair, 0 after
hold at global route   -5.1 ps         -4.2 ps before repair, +4.4 ps after
overflow               0               0
cells                  95,405          96,134
cell area              14,332 um2      14,423 um2
SLVT share             11.8%           11.2%
=====================  ==============  ==============

Repair resized 22 cells for setup (19 of them to a faster Vt), added 27 buffers on 15 nets for slew and 617
hold buffers. The nearest setup paths after repair are the upsampler's horizontal phase into its filter
registers (+1.9 ps) and the window's read index into the working array (+4.2 ps). No pin is over a slew,
capacitance or fanout limit.

Not checked here: timing with extracted parasitics, which comes after detailed routing.
