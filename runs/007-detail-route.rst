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
