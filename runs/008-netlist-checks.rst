Gate-level scan and reset checks
================================

The project's own gate-level checks ran on netlists written from the flow's databases, with cell models built
at run time from the kit's typical Liberty by Yosys and the clock gate's model of ``scripts/netlist/``. Both run
in Icarus with four-state values and no delays.

Reset check
-----------

Both resets are held low for 16 ring clock cycles with both clocks running, then released, and every control
output is watched from the release on. On the netlist after the clock tree of the first RTL, one output stayed
unknown::

    at the end of the run: bpix_ready 1 bmv_ready 1 mreq_ready 1 mrsp_valid 0 pred_valid 0 pred_first x ...
    UNKNOWN pred_first first at 160.000 ns
    reset check FAIL: 1 of 15 control bits unknown after release

``pred_first`` was loaded with each beat and had no reset, so it kept its power-up value until the first beat.
It now resets with ``pred_valid`` (RTL commit 9cf11a4), and the interface note says so. On the global-route
netlist of run 006 the check passes::

    at the end of reset: bpix_ready 0 bmv_ready 0 mreq_ready 0 mrsp_valid 0 pred_valid 0 pred_first 0 ...
    reset check PASS: 15 control bits known from release for 40 ring_clk cycles

``scan_out`` is left out, since in the functional mode it shows the last flop of each chain, which may hold
data without a reset. Data outputs are not checked (256 of 320 bits unknown, as expected). ``pred_valid`` never
rises in this run, and only one reset sequence is tried (both resets together from power-up). With the core's
reset synchronizer output tied inactive, the check reports ``bpix_ready``, ``bmv_ready``, ``mreq_ready`` and
``pred_valid`` unknown and fails.

Scan shift
----------

With ``scan_mode`` and ``scan_en`` high and both clocks at 100 MHz, a pseudo-random sequence 256 bits longer than
the longest chain is shifted through all 16 chains at once, and each ``scan_out`` is compared with its
``scan_in`` delayed by the chain's length, inverted where the length is odd. On the global-route netlist, with
its hold buffers inside the chains::

    chain lengths 1199 1199 1199 1199 1199 1199 1199 1200 1199 1199 1199 1199 1199 1199 1200 204, 18191 of 18191 scan flops
    chain 0 length 1199 compared 258 mismatches 0 unknown 0 PASS
    ...
    chain 15 length 204 compared 1253 mismatches 0 unknown 0 PASS
    scan shift PASS: 16 chains

It took 162 s. With the scan inputs of chains 3 and 9 exchanged at position 600, exactly those two chains fail.
The check does not cover capture, timing along the chains (no delays are simulated) or ``scan_mode``, which has
no load in the netlist.
