Clock tree and global route
===========================

The placed database of run 003 went through the tree, timing repair and global routing with ``make cts`` and
``make global-route`` on 4 threads. From the tree on, every stage reads the slow (SS, 0.63 V, 100 C) and fast
(FF, 0.77 V, 25 C) Liberty in one session, with the SRAMs' typical views at both corners. The SDC is read again
once the tree is built, so that clocks are propagated and the port budgets count from the registers' mean
arrival. Uncertainty stays at 27 ps for setup and 8 ps for hold, and hold is repaired with 5 ps more.

The tree
--------

core_clk enters at the south edge and ring_clk at the west edge. Both trees are built with M5 wire estimates, from
BUFx4, BUFx8 and BUFx12 in SLVT, 2,778 buffers in all. The tree builder splits core_clk in two: the 154 clock
gates form one tree and the 815 flops that no gate clocks form another. Each clock gate's output gets a tree of
its own, and 85 delay buffers, one of them on ring_clk, balance the latencies.

Latency at the register clock pins, midway between early and late:

=========  ======  ========  ========  ========  =====
clock      corner  min       mean      max       skew
=========  ======  ========  ========  ========  =====
core_clk   slow    313.8 ps  364.5 ps  426.0 ps  112 ps
core_clk   fast    197.8 ps  230.5 ps  272.1 ps  74 ps
ring_clk   slow    116.8 ps  119.6 ps  122.6 ps  6 ps
ring_clk   fast    71.5 ps   73.4 ps   74.8 ps   3 ps
=========  ======  ========  ========  ========  =====

SRAM clocks
-----------

The SRAM clock pins are taken off before the tree and connected again afterwards. The first attempt hung each pin
on the nearest leaf net of the ungated flops. Those leaves lie 60 to 160 um from the SRAMs, and an SRAM clock pin
loads 25 fF, so the SRAMs were clocked 80 to 170 ps after the registers' mean. Every SRAM input needs 50 ps of
hold on top of that::

    u_ups.g_memory[2].u_memory.u_macro/wdata_in[20] (fakeregfile_128x64)  463.67  267.84 -195.83 (VIOLATED)

Hold repair found 9,593 failing endpoints and stopped at its buffer limit::

    [INFO RSZ-0032] Inserted 18323 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Each SRAM clock pin now has a BUFx4 of its own, placed beside the pin. It is fed from the nearest net of
core_clk that no clock gate drives and whose driver switches 60 to 140 ps ahead of the registers' mean at the
fast corner, and a net feeds at most two of these buffers. The long wire then loads only a buffer input. The
SRAMs are clocked 190 to 242 ps at the fast corner, against the registers' mean of 232 ps, and 302 to 373 ps at
the slow corner, against 367 ps.

Timing repair
-------------

The clock gates are clocked ahead of the flops they serve (``_140659_`` by 110 ps at the slow corner), and their
enable paths lose that time. Before repair, 38 enables failed setup, the worst by 138.8 ps. Setup repair resized
42 cells and closed them, and enables are still among the nearest paths (+3.8 ps at ``_140797_/ENA``).

Hold failed at 5,439 endpoints. Most are scan inputs, where a chain links neighbouring flops with no logic between
them, so the skew decides. The slow corner was worse than the fast one, because the skew grows with the latency.
Hold repair added 9,823 buffers and 2.8% to the area::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -92.081 | -67289.984 | u_ups.u_hpass.row_q[114]$_DFFE_PP_/SI
        final |       0 |    9823 |            0 |    +2.8% |   5.002 |   0.000 | u_dbf.u_filter.u_params.set_alpha[15]$_DFFE_PP_/SI

Global route
------------

Signals are routed on M2 to M7 and the tree on M4 to M7, with the platform's 25% reduction of every layer.
M8 and M9 carry only the power grid. The router found no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              930346        305525           32.84%             0 /  0 /  0
    M3             1287512        458780           35.63%             0 /  0 /  0
    Total          5898899       1272033           21.56%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 899666 um

With global-route parasitics, setup at the slow corner fails by 72.0 ps at 1,151 endpoints. Every one of the 200
worst paths starts at ``u_dbf.u_filter.phase_h`` and ends in ``u_dbf.u_filter.luma_array``. Two things add up on
that path:

- phase_h steers the filter array through a buffer tree of five levels, with fanouts of 35 to 69 and slews of
  130 to 174 ps. The data path takes 861 ps from the clock pin.
- phase_h is one of the 815 ungated flops. Eight of the delay buffers stand at the root of their tree, which clocks
  phase_h at 414 ps, while the capturing flop behind its clock gate is clocked at 342 ps.

Hold at the fast corner fails at 31 endpoints, by 5.1 ps at most. Neither was repaired in this stage.

Results
-------

============================  ===============  ===============  ===============  ===============
figure                        run 003          tree, no repair  after repair     global route
============================  ===============  ===============  ===============  ===============
worst setup slack, slow       +55.8 ps         -138.8 ps        +3.6 ps          -72.0 ps
total negative slack, slow    0                -578.4 ps        0                -30,096 ps
worst setup slack, fast                        +234.9 ps        +239.4 ps        +263.0 ps
worst hold slack, slow        +12.2 ps         -92.1 ps         +12.2 ps         +1.0 ps
worst hold slack, fast        -4.6 ps          -68.9 ps         +0.6 ps          -5.1 ps
total hold, fast              -42.9 ps         -67,269 ps       0                -50.9 ps
cells                         82,706                            95,405           95,405
cell area                     13,024 um2                        14,332 um2       14,332 um2
utilization                   53.13%                            55.88%           55.88%
overflow                                                                         0
============================  ===============  ===============  ===============  ===============

Run 003 has ideal clocks, and its fast corner was timed afterwards for this table. The cells after repair include
the 14 SRAM clock buffers and 9,823 hold buffers. At global route, the registers' mean latency of core_clk is
377.3 ps at the slow corner and 239.6 ps at the fast one, 13 and 9 ps more than with placement estimates.

Not checked
-----------

- Shift mode was not timed. The scan inputs' hold checks were repaired in the functional mode, where the timer
  checks them as well, but scan_en and the shift-mode port budgets were not.
- Parasitics are estimates from placement and from global routing, and nothing was extracted. No detailed route
  was run, so there is no DRC count.
- The tree was built without dummy loads, because the tree builder found no layout for its dummy cell
  (CTS-0118).
- Clock slew, the typical corner and the electrical limits after the tree were not checked.
- The setup failure at global route was not repaired. The phase_h fanout and the delay buffers at the root of
  the ungated flops' tree are the first places to look.
