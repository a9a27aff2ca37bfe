source flow/settings.tcl
read_db $::env(FLOW_BUILD)/10_named.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_dont_use $dont_use_cells
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/10_named.spef
}

# SLEW ON THE ROUTED DATABASE
# Run 021's routed database read 345 ps on a net that global route had estimated under 240 ps, and a swap of its
# driver to SLVT gained 1.4 ps. A net still over a slew limit after routing is buffered here, with the extracted
# parasitics. Only the new and resized cells move, and only their nets are routed again. The scan ports' case is
# lifted for the repair, as at global route, since repair skips constant nets such as the test enables.
proc slew_violators {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set handle [open $file]
  set pins [lmap line [split [read $handle] \n] {
    if {![string match *VIOLATED* $line]} continue
    lindex $line 0
  }]
  close $handle
  return [lsort -unique $pins]
}
unset_case_analysis [get_ports {scan_en scan_mode}]
set violators [slew_violators $reports/10_slew_before.txt]
puts "SLEW [llength $violators] pins over a slew or capacitance limit after routing"

if {[llength $violators]} {
  set before [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  repair_design -slew_margin 10
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "SLEW [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $reports/10_slew_congestion.rpt
  check_placement -verbose
  global_connect
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  detailed_route -output_drc $reports/10_slew_drc.rpt -verbose 1
  if {![design_is_routed]} {
    error "nets are left unrouted"
  }
}

write_db $::env(FLOW_BUILD)/10_slew.odb
