source flow/settings.tcl
read_db $::env(FLOW_BUILD)/final.odb
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF} $corner]

source flow/view_libraries.tcl

# TIMING VIEW
# The model counts the clock's source latency and the inputs' driving cells into every arc, so both are taken out:
# the chip's own tree and drivers come on top. set_drive leaves a driving cell of the SDC in place, so the SDC is
# read from a copy without its set_driving_cell line.
set handle [open constraints/func.sdc]
set constraints [read $handle]
close $handle
if {[regsub -all -line {^set_driving_cell .*$} $constraints "" constraints] != 1} {
  error "constraints/func.sdc does not have exactly one set_driving_cell line"
}
set view_sdc $::env(FLOW_BUILD)/views_$corner.sdc
set handle [open $view_sdc w]
puts -nonewline $handle $constraints
close $handle

set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $::env(FLOW_BUILD)/final.spef
set_clock_latency -source 0 [all_clocks]
set_drive 0 [all_inputs]
write_timing_model -library_name rosalind_ilp_$corner $::env(FLOW_BUILD)/final_$corner.lib

# The model lists the supply terminals as plain inputs without arcs, which a chip netlist leaves unconnected. The
# supplies are in the abstract, so both pins leave the view.
set handle [open $::env(FLOW_BUILD)/final_$corner.lib]
set model [read $handle]
close $handle
set supplies [regsub -all {\n    pin\("(VDD|VSS)"\) \{\n      direction : input;\n      capacitance : [0-9.]+;\n    \}} $model "" model]
if {$supplies != 2} {
  error "the model has $supplies of its two supply pins in the expected form"
}
set handle [open $::env(FLOW_BUILD)/final_$corner.lib w]
puts -nonewline $handle $model
close $handle

# MIN VIEW
# The model takes every clock-to-output arc from the latest arrival, so a chip's hold check would see the outputs
# change late. The min view, read with -min for hold, lowers each output's arcs by the gap between its latest and
# earliest arrival. The gap is timed as the model is written, without derates, at the SDC's 5 fF load and with
# ideal input transitions, and lowering the whole table by it assumes the gap does not depend on the load.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set ring_outputs [lmap port [get_ports {ring_out* ring_out_frame scan_out[15]}] {get_full_name $port}]
set gaps [dict create]
foreach port [all_outputs] {
  set ring [expr {[get_full_name $port] in $ring_outputs}]
  set_output_delay -clock [expr {$ring ? "ring_clk" : "core_clk"}] 0 $port
}
foreach port [all_outputs] {
  set period [expr {[get_full_name $port] in $ring_outputs ? 10000.0 : 909.0}]
  set gap {}
  foreach edge {rise fall} {
    set latest [get_property $port slack_max_$edge]
    set earliest [get_property $port slack_min_$edge]
    if {![string is double -strict $latest] || ![string is double -strict $earliest]} break
    lappend gap [expr {$period - $latest - $earliest}]
  }
  if {[llength $gap] == 2} { dict set gaps [get_full_name $port] $gap }
}

set handle [open $::env(FLOW_BUILD)/final_$corner.lib]
set lines [split [read $handle] \n]
close $handle
set output {}
set pin ""
set table ""
set lowered [dict create]
foreach line $lines {
  if {[regexp {^\s*library\s*\((\S+)\)} $line -> name]} {
    set line [string map [list $name ${name}_min] $line]
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set table ""
  } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set table ""
  } elseif {$table ne "" && [dict exists $gaps $pin] && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
    set gap [lindex [dict get $gaps $pin] [expr {$table eq "cell_rise" ? 0 : 1}]]
    set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value - $gap}]}] ,]$tail
    dict set lowered $pin 1
    set table ""
  }
  lappend output $line
}
set handle [open $::env(FLOW_BUILD)/final_${corner}_min.lib w]
puts -nonewline $handle [join $output \n]
close $handle
set widest [lindex [lsort -real -decreasing [concat {*}[dict values $gaps]]] 0]
puts [format "MIN VIEW %s: %d outputs lowered, widest gap %.2f ps" $corner [dict size $lowered] $widest]

# ABSTRACT
# The abstract writer gives each supply only its bump pins and blocks M8 and M9 whole. The chip connects to the
# straps themselves, so every M8 and M9 strap becomes a port of its rail and both layers leave the obstructions.
if {$corner eq "slow"} {
  set abstract $::env(FLOW_BUILD)/final_abstract.lef
  write_abstract_lef -bloat_occupied_layers $abstract

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set supply_pins {}
  foreach {rail use} {VDD POWER VSS GROUND} {
    set shapes [dict create M8 {} M9 {}]
    foreach swire [[$block findNet $rail] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {![dict exists $shapes $layer]} continue
        dict lappend shapes $layer [format "        RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
    lappend supply_pins "  PIN $rail" "    DIRECTION INOUT ;" "    USE $use ;"
    dict for {layer rects} $shapes {
      if {![llength $rects]} { error "no $layer strap on $rail" }
      lappend supply_pins "    PORT" "      LAYER $layer ;" {*}$rects "    END"
    }
    lappend supply_pins "  END $rail"
    puts "ABSTRACT $rail: [llength [dict get $shapes M8]] M8 and [llength [dict get $shapes M9]] M9 straps as ports"
  }

  set handle [open $abstract]
  set lines [split [read $handle] \n]
  close $handle
  set output {}
  set skip ""
  foreach line $lines {
    if {$skip eq "pin"} {
      if {[regexp {^  END (VDD|VSS)$} $line]} { set skip "" }
      continue
    }
    if {[regexp {^  PIN (VDD|VSS)$} $line]} {
      if {[llength $supply_pins]} { lappend output {*}$supply_pins }
      set supply_pins {}
      set skip "pin"
      continue
    }
    if {[regexp {^    LAYER (\S+) ;$} $line -> layer]} {
      set skip [expr {$layer in {M8 M9} ? "obstruction" : ""}]
    } elseif {$skip eq "obstruction" && [regexp {^\s+RECT } $line]} {
      continue
    } elseif {$skip eq "obstruction"} {
      set skip ""
    }
    if {$skip eq ""} { lappend output $line }
  }
  if {[llength $supply_pins]} { error "the abstract has no supply pins to replace" }
  set handle [open $::env(FLOW_BUILD)/final.lef w]
  puts -nonewline $handle [join $output \n]
  close $handle
}
