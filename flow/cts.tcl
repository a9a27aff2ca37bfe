source flow/settings.tcl
read_db $::env(FLOW_BUILD)/7_detail_place.odb
source flow/corners.tcl
read_sdc constraints/func.sdc
set_dont_use $dont_use_cells
source flow/stage_reports.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]

# CLOCK GATES
# Each clock gate moves to the centroid of the registers it drives before the tree. Its own tree then starts among
# its registers, and the gate is not clocked far ahead of them.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} continue
  set master [$inst getMaster]
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement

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

# CLOCK LEAVES
# The tree builder leaves some leaf buffers of the gated trees 55 to 72 um from their registers, and hangs a few
# registers on nets that also drive clock buffers. Those clock pins saw 62 to 88 ps of slew after extraction against
# the 60 ps limit (run 015). A register on such a net moves to the nearest leaf net below it, which is behind the
# same gate, and each leaf buffer then moves to the middle of its sinks' bounding box.
proc clock_buffer_outputs {net} {
  set outputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} { lappend outputs $output }
  }
  return $outputs
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set moved_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![llength [clock_buffer_outputs $net]]} continue
  set registers [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }]
  if {![llength $registers]} continue

  set leaves {}
  set front [clock_buffer_outputs $net]
  while {[llength $front]} {
    set next {}
    foreach below $front {
      set outputs [clock_buffer_outputs $below]
      if {[llength $outputs]} { lappend next {*}$outputs } else { lappend leaves $below }
    }
    set front $next
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach leaf $leaves {
      lassign [[net_driver $leaf] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $leaf] }
    }
    $iterm disconnect
    $iterm connect [lindex $nearest 1]
    incr moved_registers
  }
}
puts "CTS $moved_registers registers moved from upper clock nets to leaf nets"

set moved_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [clock_buffer_outputs $net]]} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} continue
  set master [$driver getMaster]
  $driver setLocation \
    [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$master getWidth]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [$master getHeight]) / 2}]
  $driver setPlacementStatus PLACED
  incr moved_buffers
}
puts "CTS $moved_buffers leaf buffers moved to their sinks"
detailed_placement
estimate_parasitics -placement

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
# each. Each SRAM clock pin gets its own buffer beside the pin, so that the long wire loads only a buffer input.
# That wire sets the SRAM's latency, so the eight nearest free nets whose drivers switch 15 to 120 ps ahead of the
# mean at the fast corner are tried in turn on the placed buffer, and the one that brings the SRAM nearest the
# registers' mean at both corners is kept. A net feeds at most two of these buffers.
proc nearest_pin_distance {net x y} {
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  return $nearest
}

proc arrival_offsets {pin means} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict map {corner mean} $means { expr {[sta::time_sta_ui [dict get $arrival core_clk $corner]] - $mean} }]
}

detailed_placement
estimate_parasitics -placement
set means [dict create]
foreach corner {slow fast} {
  dict set means $corner [mean_clock_arrival core_clk $corner]
}

# Nets that drive registers are left out. An SRAM clock buffer 100 um away on a leaf net raised the slew at that
# leaf's registers to 64 ps (run 015).
dict for {name driver} $free_nets {
  foreach iterm [[$driver getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      dict unset free_nets $name
      break
    }
  }
}

set leads [dict create]
dict for {name driver} $free_nets {
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk fast]
  dict set leads $name [expr {[dict get $means fast] - [sta::time_sta_ui $arrival]}]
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
  set macro [[$iterm getInst] getBBox]
  set side [expr {$x < ([$macro xMin] + [$macro xMax]) / 2 ? -1 : 1}]
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$x + $side * int(3 * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  est::estimate_parasitic_net [get_nets "sram_clock_$index"]
  set sram_pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]

  set ranked {}
  dict for {name driver} $free_nets {
    if {[dict exists $loads $name] && [dict get $loads $name] >= 2} continue
    if {[dict get $leads $name] < 15 || [dict get $leads $name] > 120} continue
    lappend ranked [list [nearest_pin_distance [$driver getNet] $x $y] $name]
  }
  set best ""
  foreach candidate [lrange [lsort -integer -index 0 $ranked] 0 7] {
    lassign $candidate distance name
    set candidate_net [get_nets $name]
    [$buffer findITerm A] connect [$block findNet $name]
    est::estimate_parasitic_net $candidate_net
    set offsets [arrival_offsets $sram_pin $means]
    [$buffer findITerm A] disconnect
    est::estimate_parasitic_net $candidate_net
    set worst [tcl::mathfunc::max {*}[lmap offset [dict values $offsets] { expr {abs($offset)} }]]
    if {$best eq "" || $worst < [lindex $best 0]} { set best [list $worst $name $distance $offsets] }
    if {$worst < 3} break
  }
  if {$best eq ""} { error "no free net of core_clk within reach of $port" }
  lassign $best worst name distance offsets
  dict incr loads $name
  [$buffer findITerm A] connect [$block findNet $name]
  est::estimate_parasitic_net [get_nets $name]
  puts [format "CTS %s/%s from %s, %.1f um away, %+.1f ps at slow and %+.1f ps at fast against the mean" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name [expr {$distance / double($dbu)}] \
    [dict get $offsets slow] [dict get $offsets fast]]
  incr index
}
detailed_placement

estimate_parasitics -placement
foreach pin $sram_clock_pins {
  set iterm [lindex $pin 0]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set offsets [arrival_offsets [get_pins $name] $means]
  puts [format "CTS %s placed, %+.1f ps at slow and %+.1f ps at fast against the mean" $name \
    [dict get $offsets slow] [dict get $offsets fast]]
}

# SCAN CHAINS BY LEAF
# A scan flop on another leaf net than the flop before it in its chain sees the skew between the two leaves, and
# hold repair then buffers the link. Each chain is stitched again leaf by leaf: the flops of one leaf net follow
# each other by x in the direction of the chain's out-and-back run where the leaf first appears, and the leaves
# follow each other in the order they first appear. The first and last flops stay, and with them the scan ports,
# the chain's length and the rule that no chain ends on a synchronizer's first stage.
proc next_link {net out_net} {
  set front [list $net]
  for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
    set following {}
    foreach current $front {
      if {$current eq $out_net} { return out }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} { return $inst }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend following $output }
        }
      }
    }
    set front $following
  }
  error "a scan link from [$net getName] reaches no scan input"
}

set report [open $::env(FLOW_BUILD)/scan_chains.txt w]
puts $report "# Generated by flow/scan_stitch.tcl and ordered by clock leaf in flow/cts.tcl. One line a flop: chain,"
puts $report "# position from scan_in, instance."
puts $report "# scan_out of a chain shows the bit shifted in at scan_in inverted when its length is odd."
set summaries {}
set loose_nets {}
set links 0
set shared 0
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while {[set next [next_link $net $out_net]] ne "out"} {
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }

  set count [llength $flops]
  set groups [dict create]
  for {set position 1} {$position < $count - 1} {incr position} {
    set inst [lindex $flops $position]
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $position [lindex [$inst getLocation] 0] $inst]
  }
  set keyed {}
  dict for {leaf members} $groups {
    set first [lindex $members 0 0]
    set direction [expr {2 * $first < $count ? "-increasing" : "-decreasing"}]
    lappend keyed [list $first [lmap member [lsort -integer $direction -index 1 $members] { lindex $member 2 }]]
  }
  set order [list [lindex $flops 0]]
  foreach group [lsort -integer -index 0 $keyed] {
    lappend order {*}[lindex $group 1]
  }
  lappend order [lindex $flops end]

  for {set position 1} {$position < $count} {incr position} {
    set inst [lindex $order $position]
    set previous [lindex $order [expr {$position - 1}]]
    set si [$inst findITerm SI]
    set source [[$previous findITerm QN] getNet]
    if {[$si getNet] ne $source} {
      lappend loose_nets [$si getNet]
      $si disconnect
      $si connect $source
    }
    incr links
    if {[[$inst findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} { incr shared }
  }
  for {set position 0} {$position < $count} {incr position} {
    puts $report "$chain $position [[lindex $order $position] getName]"
  }
  set clock [expr {$chain == $ring_chain ? "ring_clk" : "core_clk"}]
  lappend summaries [format "# CHAIN %2d %-8s %5d flops, scan_out inverted: %s" $chain $clock $count \
    [expr {$count % 2 ? "yes" : "no"}]]
}
puts $report [join $summaries \n]
close $report
puts "CTS $shared of $links scan links within one clock leaf"

# Buffers that served only the old links go.
while {[llength $loose_nets]} {
  set net [lindex $loose_nets 0]
  set loose_nets [lrange $loose_nets 1 end]
  if {[llength [$net getBTerms]] || [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    lappend loose_nets [[$inst findITerm A] getNet]
    puts "CTS removed [$inst getName]"
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}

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
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
puts "CTS $hold_buffers cells added by hold repair"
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
source flow/clock_report.tcl
write_clock_tree_report $reports/8_clock_tree.txt core_clk $hold_buffers

# Cells added in this stage join the supply nets.
global_connect

write_db $::env(FLOW_BUILD)/8_cts.odb
