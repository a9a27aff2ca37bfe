source flow/settings.tcl
read_db $::env(FLOW_BUILD)/10_detail_route.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_dont_use $dont_use_cells
source flow/stage_reports.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/10_detail_route.spef
}
write_corner_slack $reports/11_slack_before_eco.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_electrical_before_eco.txt

# The routed database is changed only where extracted timing or a limit is missed.
set missed [expr {[sta::worst_slack_scene [sta::find_scene slow] max] < 0
  || [sta::worst_slack_scene [sta::find_scene fast] min] < 0
  || [file size $reports/11_electrical_before_eco.txt] > 0}]
puts "ECO repair needed: [expr {$missed ? "yes" : "no"}]"

# Every signal net's pins, with their cells' masters and places. A net whose entry changes is routed again.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

if {$missed} {
  # REPAIR
  # The last slew, setup and hold misses at extracted parasitics are repaired in place. New and resized cells are
  # legalized around the others, which stay where they were routed.
  remove_fillers
  set pins_before [net_pins]
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 3 -max_buffer_percent 2

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters_before $name]} continue
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "ECO [expr {[llength [$block getInsts]] - [dict size $masters_before]}] cells added"

  set changed 0
  set pins_after [net_pins]
  dict for {name entry} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $entry} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
  }
  puts "ECO $changed nets changed"
  global_route -end_incremental -congestion_report_file $reports/11_congestion.rpt

  # ROUTE
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  detailed_route -output_drc $reports/11_route_drc.rpt -verbose 1
}

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect
if {![design_is_routed]} {
  error "nets are left unrouted"
}

write_area $reports/11_area.txt
write_db $::env(FLOW_BUILD)/11_eco.odb
