Scan order and slew margins
===========================

Run 021 missed the power bar by 0.5 mW, and its wire grew 13% over release 1.0. We measured the scan links in the
tree stage, where the chains are cut again along the clock leaves. Each link is also its flop's QN net, which
toggles in the functional mode. Run 021's order took the leaves in the order the old chains first reached them, and
each leaf's flops by x alone. Its links summed to 158,588 um from flop to flop, against 33,730 um for the chains as
stitched by location before the tree. The wire added by the order was most of run 021's growth.

Run 021 also failed the sign-off's slew check after routing, on one data net of 113 loads (345 ps at FF) and two
test enable pins (322 to 323 ps). Global route had estimated both under 240 ps.

Changes
-------

- Scan order (``flow/cts.tcl``). The leaves that a chain first reaches are taken along a short path between their
  centres, from the chain's first flop to its last, found by a nearest-neighbour start and 2-opt. The flops of each
  leaf follow a path found the same way from the flop before them. The chains keep their ends, lengths and ports,
  and a leaf is still split only where one chain ends and the next begins.
- Slew at global route (``flow/global_route.tcl``). The repairs after the router use a 30% slew margin in place of
  25%, and no net keeps more than 100 loads.
- Setup at global route. A last ``repair_timing -setup`` runs after the hold buffers and the final slew repair.

All trials start from the same detailed placement, rebuilt from synthesis in this run (``7_detail_place.odb``).

Trials
------

The control keeps run 021's scan order, with trial A's global-route settings. Its tree stage gave run 021's figures
again (58.1 ps register spread at SS, 91,715 cells), so the tree repeats exactly.

================================================  =============  =============  =============  =============
figure                                            control        A              B              C
================================================  =============  =============  =============  =============
scan order                                        run 021        path           path           path
slew margin / load limit at global route          35% / 50       35% / 50       30% / 100      30% / 100
setup repair after hold repair                    no             no             no             yes
scan links, flop to flop                          158,588 um     53,153 um      53,153 um      53,153 um
scan links across leaves                          1,534          1,539          1,539          1,539
register spread at SS, tree stage                 58.1 ps        58.0 ps        58.0 ps        58.0 ps
wire at the first global route, um                1,065,075      951,310        951,310        951,310
hold buffers, tree / global route                 1,013 / 1,250  1,156 / 1,429  1,156 / 1,422  1,156 / 1,422
buffers of the two slew repairs after the router  993 / 844      861 / 844      306 / 10       306 / 10
cells at global route                             95,495         95,189         93,802         93,802
setup at SS / hold at FF at global route, ps      -4.5 / +9.3    +4.0 / +9.2    -12.8 / +9.3   +20.3 / +9.3
pins over a slew or load limit, global route      0              0              0              0
================================================  =============  =============  =============  =============

- The path order cut the scan links by 105,000 um and the first global route's wire by 114,000 um (11%).
  Shorter links have less delay, so hold repair added 143 buffers more at the tree and 172 to 179 more at global
  route.
- A limit of 50 loads split 522 nets, and with the 35% margin the repairs after the router added 1,705 buffers,
  which put the block 189 cells over the budget of 95,000. A limit of 100 loads split 17 nets, which takes in any
  net as wide as the one of run 021's slew failure.
- B missed setup by 12.8 ps at global route, on paths from the phase select of the upsampler's horizontal filter.
  Its setup repair had ended 20 ps above the limit, before the hold buffers and the last slew repair. A last setup
  repair (C) brought the stage to +20.3 ps, with the same cells.

Trial C went on to detailed routing as the release build (runs/023-release.rst).

Not checked
-----------

- The power of the trials was not measured, since the sign-off's power check runs on the routed database. Wire is
  the only figure here that bears on it.
- The control and trial A were not routed. A detailed route of B was started and stopped once C had passed.
