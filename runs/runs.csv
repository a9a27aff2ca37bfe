run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001-first-placement,detailed placement,7.0,0,12.2,0.64% of tiles (placer estimate),not routed,12960,SS; ideal clocks; LANES 16
002-grid-ir,detailed placement and static IR,7.0,0,12.2,0.64% of tiles (placer estimate),not routed,12960,IR VDD 6.60 mV VSS 6.08 mV; clock gates 5.49 mV; M8 and M9 1.6 um every 6.25 um
003-timing-fixes,detailed placement,55.8,0,12.2,placer estimate only,not routed,13024,SS; ideal clocks; LANES 16; lane step copies and registered motion writes
005-clock-tree,global route,-72.0,-30096,-5.1,0,not routed,14332,SS setup and FF hold with global-route parasitics; after the tree +3.6 setup and +0.6 hold; 9823 hold buffers; LANES 16
006-select-copies,global route,1.9,0,4.4,0,not routed,14423,SS setup and FF hold with global-route parasitics after repair; before repair -53.3 setup and -4.2 hold; a pass-select copy for each array row
007-detail-route-first,detailed route (stopped),,,,,30695 after the first iteration,14423,first full attempt stopped for memory at 70% of the second iteration with 16432 left; 37 GB at 8 threads
007-detail-route,detailed route,,,,0,0 (router),14423,second run alone: 7 iterations in 2 h 5 min at 37.9 GB; 738461 um of wire on M2 to M7; timing follows extraction
007-extracted,detailed route with extracted parasitics,-20.7,-57,-12.5,0,0 (router),14423,before the ECO; 183 pins over the 320 ps slew limit; worst setup in upsampler lane 11 and worst hold at the motion SRAM write data
009-eco-insert,ECO with new cells (stopped),,,,0,1137 after the second pass,14423,144 cells added and 275 nets rerouted; the router went over the whole die and stopped on scan pins without access points (DRT-1231) after 1 h
009-eco-swaps,ECO by Vt swaps (final),4.2,0,-2.5,0,0 (router),14423,21 cells to SLVT and 38 to RVT; no wire changed; 182 pins over the slew limit; extracted again
010-signoff,sign-off run,4.2,0,-2.5,0,0 judged (103 of 512 windows),14433,25 checks pass; slack and electrical fail and rtl is open; IR 13.2 mV VDD; clock cells 12.86 mV VDD over 11.2 mV
011-bumps-and-margins,global route,1.8,0,5.0,0,not routed,14458,7 x 4 bumps with edge pads over the block edge; slew margin 25% (89 buffers); SRAM inputs 15 ps more hold margin (952 hold buffers); SRAM inputs +11.9 ps hold
011-routed,ECO by Vt swaps (final),7.6,0,0.0,0,0 (router),14458,7 x 4 bumps and global-route margins; before the ECO -2.1 setup and -3.0 hold and no slew violation; 46 SLVT and 19 RVT swaps; sign-off not finished
012-rtl-proof,scan insertion (rtl check only),,,,,not routed,,rtl passes 7 of 7 on the new synthesis (arrays mapped word by word and no FSM recoding); 10020 registers unproved before; 90133 synthesized cells against 83145
013-run011-signoff,sign-off run,7.6,0,0.003,0,0 judged (103 of 512 windows),14458,run 011 rebuilt from scratch and signed off: 27 checks pass; rtl fails (old synthesis); slew 0; IR VDD 7.79 mV VSS 8.58 mV; clock cells 7.40 and 8.58 mV pass
014-clock-tree,global route,-0.2,-0.2,4.6,0,not routed,14535,new synthesis; chains stitched by leaf after the tree; gates at their registers; SRAM clocks by trial; 5312+1359 hold buffers against 9857+1196 with the old tree on the same netlist; skew 89.6 ps SS
015-signoff,sign-off run,0.3,0,0.1,0,0 judged (103 of 512 windows),14545,new synthesis and tree from a clean folder; before the ECO -24.3 setup and -4.0 hold; 169 SLVT and 34 RVT swaps; rtl passes; clock-pin slew at TT 83.5 ps at 18 pins fails; IR VDD 7.89 VSS 8.67 mV
016-clock-leaves,sign-off run,2.9,0,4.3,0,0 judged (103 of 512 windows),14653,leaves at their sinks and global-route margins of 20 ps setup and 10 ps hold; before the ECO -1.2 setup and -2.4 hold; 11 SLVT and 6 RVT swaps; clock-pin slew at TT 47.8 ps; SIGNOFF PASS and own checks pass
017-grid-changes,global route (grid comparison),20.1,0,8.5,0,not routed,14643,grid before the IR changes (12.5 um M8 and M9 pitch; 6 x 3 bumps; SRAM halo) against the release grid on one netlist; same setup after repair; hold at FF 9.6 against 8.5; M4 to M7 resources within 0.01%; flat-load VDD at clock gates 14.44 against 3.89 mV
018-release,sign-off run (release),2.9,0,4.3,0,0 judged (103 of 512 windows),14653,clean rebuild of the release commit reproduces run 016; SIGNOFF PASS; 15 of 15 own and hand-off steps; IR at 1.25 times the load 9.84 and 10.88 mV; views within 0.6 ps of the netlist
019-power-census,measurement of run 018's database,2.9,0,4.3,0,0 judged (103 of 512 windows),14653,clock buffers 13.69 mW and gates 0.15 mW of 44.16 mW (SRAMs' specified 19.6 mW aside); registers' clock pins 7.60 mW; 3054 of 8152 hold buffers on scan links between leaves
020-leaf-gates,global route (tree trials on run 018's placement),20.1,0,9.9,0,not routed,14208,trial A2: gates copied per leaf of 20 registers within 30 um; register spread at SS 65.0 ps at the tree and 72.1 at global route; gates' lead 33.4 ps; 2214 hold buffers; 93697 cells
021-release,sign-off run (release 1.1 candidate),5.6,0,5.5,0,0 judged (103 of 512 windows),14275,leaf clock gates; SIGNOFF FAIL on electrical only (57 pins of one net up to 345 ps at FF and 2 test enable pins up to 323 ps at TT); power 60.5 mW with clock 9.9 mW; core_clk skew 57.8 ps; 2242 hold buffers; 93847 cells at global route; 394 SLVT and 4 RVT ECO swaps
022-scan-order,global route (scan order and slew margin trials),20.3,0,9.3,0,not routed,14181,trial C: scan links in short paths through the leaves 53153 um against 158588; wire at the first global route 951310 against 1065075 um; slew margin 30% and at most 100 loads; setup repaired again after hold; 93802 cells; 1156 + 1422 hold buffers
023-release,sign-off run (release 1.1),8.2,0,5.5,0,0 judged (103 of 512 windows),14191,SIGNOFF PASS; power 59.61 mW with clock 9.86 mW; core_clk skew 59.6 ps; worst slew 304 ps; 93802 cells at global route; 2578 hold buffers; 21 SLVT and 8 RVT ECO swaps; wire 781214 um; 18 of 18 own and hand-off steps
024-rtl-mends,sign-off run (release 1.2),11.6,0,5.2,0,0 judged (103 of 512 windows),14328,three RTL mends laid out from synthesis; SIGNOFF PASS; power 60.81 mW with clock 11.01 mW; core_clk skew 63.0 ps; 95244 cells at global route; 1734 + 1876 hold buffers; 39 SLVT and 32 RVT ECO swaps; wire 793041 um; rtl check with set_on[1] listed as merged
