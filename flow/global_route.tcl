source flow/settings.tcl
read_db $::env(FLOW_BUILD)/8_cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_dont_use $dont_use_cells
source flow/stage_reports.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]

# SCAN ENABLE
# The copies of a clock gate take their test enable from the net of the gate they copy, which spreads those nets
# over the die: 792 test enable pins read up to 1.2 ns of slew at this stage. Both modes hold scan_en and scan_mode
# constant, and repair skips constant nets, so their case is lifted for every repair_design of this stage. Timing
# repair keeps the case, so the test enables get no hold buffers.
proc repair_design_all {args} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design {*}$args
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

estimate_parasitics -placement
repair_design_all

# LEAF SLEW
# The tree stage sizes the leaf gates for skew against placement estimates, and routed leaves read slower edges:
# a trial read 65.6 ps at the tree stage and 73.7 ps here, and run 018's sign-off read 0.79 times this stage's
# figure at TT. Before routing, every leaf whose registers see more than 58 ps in the placement estimate at the slow
# corner moves one step up its ladder, for up to three rounds, so that it stays near 52 ps at TT. The slew limit
# wins over the leaf's place in the skew. A resize on the routed database left the parasitics inconsistent
# (EST-0104), so this is done before the router runs.
set gate_ladder {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx4_ASAP7_75t_SL
  ICGx5_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
set buffer_ladder {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL}
for {set round 1} {$round <= 3} {incr round} {
  set stepped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set ladder [expr {[string match ICG* $master] ? $gate_ladder : $buffer_ladder}]
    set position [lsearch -exact $ladder $master]
    if {$position < 0 || $position == [llength $ladder] - 1} continue
    set net [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set slew 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
      set pin [get_pins "[[$iterm getInst] getName]/CLK"]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$slew <= 58} continue
    $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$position + 1}]]]
    incr stepped
  }
  estimate_parasitics -placement
  puts "GRT leaf slew round $round: $stepped leaf drivers one step up"
  if {!$stepped} break
}
detailed_placement

# GLOBAL ROUTE
# M8 and M9 carry only the power grid. The router stops on overflow, and its congestion report is kept.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -congestion_report_file $reports/9_congestion.rpt -verbose

estimate_parasitics -global_routing
write_corner_slack $reports/9_slack_before_repair.txt

# TIMING REPAIR
# Each repair moves cells, so the nets they touch are routed again before the next one reads the parasitics.
# Extracted wires raised slews by up to a third over this stage's estimate on weak drivers with a large fanout (run
# 009), and run 021's routed database read up to 44% over it: 345 ps at FF on a net of 113 loads that a BUFx24 from
# placement drives, and 322 ps at SS on test enables that this stage had under 240 ps. Slew is therefore repaired
# with a 30% margin, and no net keeps more than 100 loads, so that the widest nets are split before they are routed.
# A limit of 50 loads and a 35% margin cost 1,700 buffers on 95,189 cells, over the cell budget.
set slew_margin 30
set_max_fanout 100 [current_design]
repair_design_all -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_design.rpt

# After extraction the routed database of run 015 read 24 ps worse setup and 9 ps worse hold than this stage
# (-24.3 against -0.2 ps, -4.0 against +4.6 ps). Setup is repaired 20 ps past the limit and hold 10 ps past the
# uncertainty, so that the ECO mends only the last picoseconds.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -repair_tns 100

# SRAM inputs are repaired with 15 ps more hold margin. After extraction their clocks came up to 17 ps later against
# the launching registers than this stage estimated (run 009), and their data paths have setup slack to spare.
set sram_clock_pins [get_pins -quiet {*u_macro/clk *u_macro/wclk *u_macro/rclk}]
if {[llength $sram_clock_pins] != 14} {
  error "found [llength $sram_clock_pins] SRAM clock pins, expected 14"
}
set_clock_uncertainty -hold 23 $sram_clock_pins
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_clock_uncertainty -hold 8 $sram_clock_pins
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
puts "GRT $hold_buffers cells added by hold repair"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_timing.rpt

# Timing repair can leave a net over the slew limit (a BUFx10 from placement that drove 141 loads at 346 ps), and
# the ECO swaps Vt only, so slew is repaired once more on the repaired netlist.
estimate_parasitics -global_routing
repair_design_all -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_final.rpt

# The hold buffers and the rerouted nets left the phase select of the upsampler's horizontal filter 13 ps short
# (20 ps above the limit before them), so setup is repaired once more on the final netlist of this stage.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_setup.rpt
check_placement -verbose

global_connect

# REPORTS
estimate_parasitics -global_routing
write_corner_slack $reports/9_slack.txt
report_clock_latency -digits 1 > $reports/9_clock_latency.txt
report_clock_skew -setup -digits 1 > $reports/9_clock_skew.txt
report_clock_skew -hold -digits 1 >> $reports/9_clock_skew.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/9_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $reports/9_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_electrical.txt
source flow/path_summary.tcl
write_path_summary $reports/9_worst_paths.txt 200
write_area $reports/9_area.txt
source flow/clock_report.tcl
write_clock_tree_report $reports/9_clock_tree.txt core_clk $hold_buffers

write_db $::env(FLOW_BUILD)/9_global_route.odb
