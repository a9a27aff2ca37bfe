source flow/settings.tcl
read_db $::env(FLOW_BUILD)/10_slew.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_dont_use $dont_use_cells
source flow/stage_reports.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/10_slew.spef
}
write_corner_slack $reports/11_slack_before_eco.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_electrical_before_eco.txt

# The routed database is changed only where extracted timing or a limit is missed. Setup is held to 4 ps and hold
# to 5 ps, above release 1.0's sign-off figures (+2.9 and +4.3 ps), which a later release must not fall below.
set setup_target 4e-12
set hold_target 5e-12
set missed [expr {[sta::worst_slack_scene [sta::find_scene slow] max] < $setup_target
  || [sta::worst_slack_scene [sta::find_scene fast] min] < $hold_target
  || [file size $reports/11_electrical_before_eco.txt] > 0}]
puts "ECO repair needed: [expr {$missed ? "yes" : "no"}]"

# Every Vt of an ASAP7 cell has the same outline and pins, so a swap leaves every routed wire valid. The ECO
# therefore repairs by swaps alone. Inserting and legalizing cells here made the router work over the whole die
# again and stop on pins that lost their access points.

# The instances on the data part of the failing paths of one side, collected before any swap, since a swap
# invalidates the paths. A path's pins run back from the endpoint through the startpoint into the clock tree, which
# must stay as it is.
proc failing_instances {corner side count target} {
  set instances [dict create]
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count $count \
      -endpoint_path_count 1 -slack_max [expr {$target * 1e12}]] {
    set start [get_full_name [get_property $path_end startpoint]]
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      dict set instances [get_full_name $inst] $inst
      if {[get_full_name $pin] eq $start} break
    }
  }
  return [dict values $instances]
}

proc swap_vt {inst vt} {
  set master [get_property $inst ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem old]} { return 0 }
  if {$old eq $vt || [get_lib_cells -quiet */$stem$vt] eq ""} { return 0 }
  replace_cell $inst $stem$vt
  return 1
}

if {$missed} {
  # SLEW
  # The driver of a net that is over a slew limit goes to SLVT. Run 021's routed database left 65 pins of BUFx24
  # nets at up to 347 ps and a few test enable pins at 333 ps, against 320 ps.
  set swapped_slew 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    set report $reports/11_slew_pass$pass.txt
    report_check_types -max_slew -violators > $report
    set handle [open $report]
    set pins [lmap line [split [read $handle] \n] {
      if {![string match *VIOLATED* $line]} continue
      lindex $line 0
    }]
    close $handle
    if {![llength $pins]} break
    foreach name [lsort -unique $pins] {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
        incr swapped_slew [swap_vt [get_cells -of_objects $driver] SL]
      }
    }
  }
  puts "ECO $swapped_slew drivers to SLVT for slew"

  # SETUP
  # Cells on paths under the target at SS go to SLVT.
  set swapped_setup 0
  for {set pass 0} {$pass < 4 && [sta::worst_slack_scene [sta::find_scene slow] max] < $setup_target} {incr pass} {
    foreach inst [failing_instances slow max 200 $setup_target] {
      incr swapped_setup [swap_vt $inst SL]
    }
  }
  puts "ECO $swapped_setup cells to SLVT for setup"

  # HOLD
  # Cells on paths under the target at FF go to RVT where the setup slack through them at SS stays above the
  # margin. A swap that leaves SS under its target is taken back.
  set swapped_hold 0
  set setup_margin 20e-12
  for {set pass 0} {$pass < 4 && [sta::worst_slack_scene [sta::find_scene fast] min] < $hold_target} {incr pass} {
    foreach inst [failing_instances fast min 500 $hold_target] {
      set master [get_property $inst ref_name]
      if {![regexp {_ASAP7_75t_(L|SL)$} $master]} continue
      set slack 1.0
      foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set pin_slack [get_property $pin slack_max]
        if {![string is double -strict $pin_slack]} continue
        set slack [expr {min($slack, [sta::time_ui_sta $pin_slack])}]
      }
      if {$slack < $setup_margin || ![swap_vt $inst R]} continue
      if {[sta::worst_slack_scene [sta::find_scene slow] max] < $setup_target} {
        replace_cell $inst $master
        continue
      }
      incr swapped_hold
    }
  }
  puts "ECO $swapped_hold cells to RVT for hold"
  write_corner_slack $reports/11_slack_after_swaps.txt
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
