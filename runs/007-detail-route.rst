Detailed routing
================

The global-route database of run 006 went into detailed routing with ``make route`` on 8 threads. The router
keeps signals and clocks on M2 to M7, as the global routes do, and reaches M1 only for pin access.

First attempts
--------------

The global route stage first placed fillers and decaps of all three Vt ahead of detailed routing, so that the
router would see the decaps' M1 shapes. A trial on the run 005 database grew to 28.6 GB by 30% of the first
iteration. The same database without fillers grew alike (26.8 GB at 30%), so the fillers were not the cause.
They now go in after routing, and only FILLER and FILLERxp5, which carry the rails and no other metal. Decaps
are left out, since their M1 shapes would break spacing to routed wires.

The first full run on the run 006 database ended the first iteration with 30,695 violations and reached 70% of
the second (16,432 left) after 64 minutes, at 36.5 GB. A CI run started beside it on the same machine, and the
kernel stopped the router for memory::

    Out of memory: Killed process 1966 (openroad.bin) total-vm:38258312kB, anon-rss:37475212kB

The router needs about 37 GB at 8 threads on this design, so nothing else that needs memory may run beside it.
The run was started again alone.

The run alone
-------------

The second full run, alone on the machine, routed clean in seven iterations and 2 h 5 min, at a peak of
37.9 GB::

    [INFO DRT-0195] Start 0th optimization iteration.    Number of violations = 30695.
    [INFO DRT-0195] Start 1st optimization iteration.    Number of violations = 3635.
    [INFO DRT-0195] Start 2nd optimization iteration.    Number of violations = 2331.
    [INFO DRT-0195] Start 3rd optimization iteration.    Number of violations = 31.
    [INFO DRT-0195] Start 4th guides tiles iteration.    Number of violations = 1.
    [INFO DRT-0195] Start 5th guides tiles iteration.    Number of violations = 1.
    [INFO DRT-0195] Start 6th stubborn tiles iteration.  Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Pin access took 4 minutes, and the first three iterations 27, 43 and 31 minutes. The violations of the first
iteration were not written out (the router reports every fifth iteration), so what made them so many is not known.
The dense M5 and M6 straps, a pair every 5.4 um with vias down to the rails, and the SRAMs' pin edges on M4 are the
places to look first.

=====================  ============
figure                 this run
=====================  ============
router violations      0
antenna violations     0 (ASAP7's LEF has no antenna rules)
wire length            738,461 um
wire on M2 to M7       150,787 / 280,995 / 154,185 / 83,652 / 58,655 / 10,184 um
wire on M1, M8, M9     0
vias                   997,478
=====================  ============

``runs/routed.png`` is drawn from this database by ``flow/picture.tcl``, with the signal and clock wires shown.

Not checked here: the sign-off's own DRC on the GDS, and timing with extracted parasitics, which follow in the
ECO stage.

Extracted timing
----------------

The routed database was extracted with the platform's OpenRCX rules (one corner, read at both) and timed with
the slow and fast Liberty, ahead of the ECO stage::

    corner check      wns_ps       tns_ps
    slow   setup       -20.7        -57.0
    slow   hold          2.3          0.0
    fast   setup       266.1          0.0
    fast   hold        -12.5        -80.4

    u_ups.g_lane[11].u_lane.centre_q[18]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1199.35 1220.02  -20.67 (VIOLATED)
    u_mot.g_memory[0].u_ram.u_macro/wd_in[24] (fakeram_256x128)  290.57  278.08  -12.49 (VIOLATED)

183 pins are over the 320 ps slew limit, the worst at 423 ps (``place6574/A``). Setup at SS lost 22.6 ps from
global route, and hold at FF 16.9 ps, most of it at the first motion SRAM's write data. The ECO stage
(``flow/eco.tcl``) repairs slew, setup and hold on this database, legalizes only new and resized cells, and
routes again the nets whose pins changed. It has not finished a run yet.
