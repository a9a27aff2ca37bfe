# Worst and total slack for setup and hold at each corner, in ps.
proc write_corner_slack {file} {
  set handle [open $file w]
  puts $handle [format "%-6s %-6s %10s %12s" corner check wns_ps tns_ps]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      puts $handle [format "%-6s %-6s %10.1f %12.1f" $corner $check \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
  close $handle
}

# Area, utilization and Vt mix over the logic cells, taps left out.
proc write_area {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      set cell_area [expr {$cell_area + $area}]
      dict incr counts $vt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set handle [open $file w]
  puts $handle [format "cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.2f%%" $total \
    $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  dict for {vt count} $counts {
    puts $handle [format "%-4s %6d cells %5.1f%%" ${vt}VT $count [expr {100.0 * $count / $total}]]
  }
  close $handle
}

# Clock latency at every corner: the registers' mean, and each SRAM clock pin against it.
proc write_clock_arrivals {file} {
  set handle [open $file w]
  foreach clock {core_clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {corner mean} $means {
      puts $handle [format "%-8s %-5s registers %5d mean %6.1f ps" $clock $corner [dict size $pins] [expr {$mean * 1e12}]]
    }
  }
  foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"] {
    if {![string match *clk [get_property $pin lib_pin_name]]} continue
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner time} $corners {
        puts $handle [format "%-8s %-5s %-50s %6.1f ps" $clock $corner [get_full_name $pin] [expr {$time * 1e12}]]
      }
    }
  }
  close $handle
}
