source flow/settings.tcl
read_db $::env(FLOW_BUILD)/7_detail_place.odb
source flow/corners.tcl
read_sdc constraints/func.sdc
set_dont_use $dont_use_cells
source flow/stage_reports.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]

# SRAM CLOCK PINS
# Left on the clock, the SRAMs would join the tree builder's macro tree, which is balanced apart from the registers.
# Their clock pins are taken off before the tree and connected to it afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# CLOCK TREE
# The tree builder finds no layout for its dummy load cell (CTS-0118), so it builds without dummy loads.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Port budgets count from the registers' mean clock arrival, so the constraints are read again on the built tree.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# SRAM CLOCK BUFFERS
# Follows a clock net back to its port through buffers alone, and returns the nets on the way, or nothing when a
# clock gate or another cell stands between.
proc ungated_path {net port} {
  set path {}
  while {1} {
    lappend path $net
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq $port ? $path : {}}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return {} }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Clock nets of core_clk that no clock gate drives: the register tree and the nets that feed the clock gates.
set free_nets [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match ICG* $master]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $free_nets [$net getName]]} continue
  foreach upstream [ungated_path $net core_clk] {
    set driver [lindex [lmap iterm [$upstream getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    if {$driver ne ""} { dict set free_nets [$upstream getName] $driver }
  }
}

# An SRAM's inputs need 50 ps of hold, and the free nets end 80 to 130 um from the SRAM clock pins, which load 25 fF
# each. Hung on such a net directly, the SRAMs were clocked up to 140 ps after the registers' mean at the fast corner.
# Each SRAM clock pin gets its own buffer beside the pin instead, fed from the nearest free net whose driver switches
# 60 to 140 ps ahead of the mean at the fast corner. A net feeds at most two of these buffers.
set mean [mean_clock_arrival core_clk fast]
set candidates {}
dict for {name driver} $free_nets {
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk fast]
  set lead [expr {$mean - [sta::time_sta_ui $arrival]}]
  if {$lead >= 60 && $lead <= 140} { lappend candidates [list $driver $lead] }
}

set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set loads [dict create]
set index 0
foreach pin $sram_clock_pins {
  lassign $pin iterm port
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach candidate $candidates {
    lassign $candidate driver lead
    if {[dict exists $loads [[$driver getNet] getName]] && [dict get $loads [[$driver getNet] getName]] >= 2} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $driver $distance $lead] }
  }
  if {$best eq ""} { error "no free net of $port leads the mean by 60 to 140 ps" }
  lassign $best driver distance lead
  dict incr loads [[$driver getNet] getName]

  set macro [[$iterm getInst] getBBox]
  set side [expr {$x < ([$macro xMin] + [$macro xMax]) / 2 ? -1 : 1}]
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$driver getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$x + $side * int(3 * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  puts [format "CTS %s/%s from %s, %.1f um from its driver, %.1f ps ahead" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [[$driver getNet] getName] [expr {$distance / double($dbu)}] $lead]
  incr index
}
detailed_placement

# Tree before repair
estimate_parasitics -placement
report_clock_latency -digits 1 > $reports/8_clock_latency.txt
report_clock_skew -setup -digits 1 > $reports/8_clock_skew.txt
report_clock_skew -hold -digits 1 >> $reports/8_clock_skew.txt
write_clock_arrivals $reports/8_clock_arrivals.txt
write_corner_slack $reports/8_slack_before_repair.txt

# TIMING REPAIR
# Hold is repaired 5 ps past the uncertainty, to leave room for the step from estimated to extracted parasitics.
# The scan paths between neighbouring flops need hold buffers of their own, so the cap on new buffers is raised
# from a fifth to a third of the cells.
repair_timing -setup -skip_crit_vt_swap
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 5 -max_buffer_percent 33
puts "CTS [expr {[llength [$block getInsts]] - $before}] cells added by hold repair"
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
write_corner_slack $reports/8_slack.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/8_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $reports/8_hold_paths.txt
source flow/path_summary.tcl
write_path_summary $reports/8_worst_paths.txt 200
write_area $reports/8_area.txt

# Cells added in this stage join the supply nets.
global_connect

write_db $::env(FLOW_BUILD)/8_cts.odb
