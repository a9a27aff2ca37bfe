set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set scratch [expr {[info exists ::env(VIEWS_SCRATCH)] ? $::env(VIEWS_SCRATCH) : "$build/views_check"}]
set views [dict create \
  slow [expr {[info exists ::env(SLOW_VIEW)] ? $::env(SLOW_VIEW) : "$build/final_slow.lib"}] \
  fast [expr {[info exists ::env(FAST_VIEW)] ? $::env(FAST_VIEW) : "$build/final_fast.lib"}]]
set min_views [dict create \
  slow [expr {[info exists ::env(SLOW_MIN_VIEW)] ? $::env(SLOW_MIN_VIEW) : "$build/final_slow_min.lib"}] \
  fast [expr {[info exists ::env(FAST_MIN_VIEW)] ? $::env(FAST_MIN_VIEW) : "$build/final_fast_min.lib"}]]

# The same file runs each timing session on its own, with VIEWS_SIDE set, so that the flat design and the model
# never share a process and each session holds one corner's libraries only.
if {[info exists ::env(VIEWS_SIDE)]} {
  set corner $::env(VIEWS_CORNER)
  set side $::env(VIEWS_SIDE)

  # DESIGN
  if {$side eq "flat"} {
    set process [dict get {slow SS fast FF} $corner]
    source flow/view_libraries.tcl
    read_verilog $build/final.v
    link_design rosalind_ilp
    read_spef $build/final.spef
  } else {
    # Wrapper with every port of the final netlist passed straight to the model
    set netlist [open $build/final.v]
    set declarations {}
    while {[gets $netlist line] >= 0} {
      if {[regexp {^\s*wire\s} $line]} break
      if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend declarations [list $direction [string trim $range] $name]
      }
    }
    close $netlist
    if {![llength $declarations]} {
      error "no port declarations found in $build/final.v"
    }
    set names [lmap declaration $declarations {lindex $declaration 2}]
    set wrapper $scratch/${corner}_wrapper.v
    set stream [open $wrapper w]
    puts $stream "module views_top ([join $names {, }]);"
    foreach declaration $declarations {
      lassign $declaration direction range name
      puts $stream "  $direction [string trim "$range $name"];"
    }
    puts $stream "  rosalind_ilp u_block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
    puts $stream "endmodule"
    close $stream

    # The min view serves the hold checks, as a chip reads it
    read_liberty -max [dict get $views $corner]
    read_liberty -min [dict get $min_views $corner]
    read_verilog $wrapper
    link_design views_top
  }

  # CLOCKS
  create_clock -name core_clk -period 909 [get_ports core_clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
  set_clock_uncertainty -setup 27 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  set_propagated_clock [all_clocks]

  # MODE
  set_case_analysis 0 [get_ports {scan_en scan_mode}]

  # DRIVERS AND LOADS
  # The views are meant to hold neither the source latency nor an input driver, so both sides run without them.
  # write_timing_model sets the derates aside, so the views carry none and neither side gets any.
  set_drive 0 [all_inputs]
  set_load 5 [all_outputs]

  # PORT BUDGETS
  # The budgets of func.sdc, taken from the clock edge at the port. The mean arrival at the port registers, which
  # func.sdc refers them to, has no counterpart in the model.
  set base_in [get_ports {bpix_valid bpix_first bpix_data* bmv_valid bmv_first bmv_data*}]
  set base_out [get_ports {bpix_ready bmv_ready}]
  set_input_delay -clock core_clk -max 410 $base_in
  set_input_delay -clock core_clk -min 0 $base_in
  set_output_delay -clock core_clk -max 410 $base_out
  set_output_delay -clock core_clk -min 0 $base_out

  set pred_in [get_ports pred_ready]
  set pred_out [get_ports {pred_valid pred_first pred_data*}]
  set_input_delay -clock core_clk -max 365 $pred_in
  set_input_delay -clock core_clk -min 0 $pred_in
  set_output_delay -clock core_clk -max 365 $pred_out
  set_output_delay -clock core_clk -min 0 $pred_out

  set motion_in [get_ports {mreq_valid mreq_data*}]
  set motion_out [get_ports {mreq_ready mrsp_valid mrsp_data*}]
  set_input_delay -clock core_clk -max 320 $motion_in
  set_input_delay -clock core_clk -min 0 $motion_in
  set_output_delay -clock core_clk -max 320 $motion_out
  set_output_delay -clock core_clk -min 0 $motion_out

  set ring_in [get_ports {ring_in* ring_in_frame}]
  set ring_out [get_ports {ring_out* ring_out_frame}]
  set_input_delay -clock ring_clk -max 5000 $ring_in
  set_input_delay -clock ring_clk -min 0 $ring_in
  set_output_delay -clock ring_clk -max 5000 $ring_out
  set_output_delay -clock ring_clk -min 0 $ring_out

  set core_test_in [get_ports {core_rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                               scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
  set ring_test_in [get_ports {ring_rst_n scan_in[15]}]
  set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
  set ring_test_out [get_ports {scan_out[15]}]
  set_input_delay -clock core_clk -max 410 $core_test_in
  set_input_delay -clock core_clk -min 0 $core_test_in
  set_input_delay -clock ring_clk -max 410 $ring_test_in
  set_input_delay -clock ring_clk -min 0 $ring_test_in
  set_output_delay -clock core_clk -max 410 $core_test_out
  set_output_delay -clock core_clk -min 0 $core_test_out
  set_output_delay -clock ring_clk -max 410 $ring_test_out
  set_output_delay -clock ring_clk -min 0 $ring_test_out

  # PORT SLACKS
  proc figure {value} {
    if {[string toupper $value] eq "INF"} { return none }
    if {[string is double -strict $value]} { return [format %.3f $value] }
    return $value
  }
  set stream [open $scratch/${corner}_$side.txt w]
  foreach port [concat [all_inputs] [all_outputs]] {
    set constant [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    puts $stream [list port [get_full_name $port] [get_property $port direction] $constant \
      [figure [get_property $port slack_max]] [figure [get_property $port slack_min]]]
  }
  if {$side eq "model"} {
    foreach pin [get_pins u_block/*] {
      puts $stream [list view_pin [get_property $pin lib_pin_name] [get_property $pin direction]]
    }
  }
  puts $stream end
  close $stream
  exit 0
}

# SESSIONS
set failures 0
proc fail {message} {
  puts "FAIL views: $message"
  incr ::failures
}

file mkdir $scratch
set sta_binary [info nameofexecutable]
set started [clock seconds]
set figures [dict create]
foreach corner {slow fast} {
  set missing {}
  foreach file [list $build/final.v $build/final.spef [dict get $views $corner] [dict get $min_views $corner]] {
    if {![file exists $file]} { lappend missing $file }
  }
  if {[llength $missing]} {
    fail "$corner: [join $missing {, }] missing"
    continue
  }
  foreach side {flat model} {
    set result $scratch/${corner}_$side.txt
    set log $scratch/${corner}_$side.log
    file delete $result
    set ::env(VIEWS_CORNER) $corner
    set ::env(VIEWS_SIDE) $side
    set begun [clock seconds]
    if {[catch {exec $sta_binary -no_init -no_splash -exit [info script] >& $log}]} {
      fail "$corner $side session stopped, see $log"
      continue
    }
    puts [format "%s %s session %d s, log %s" $corner $side [expr {[clock seconds] - $begun}] $log]
    if {![file exists $result]} {
      fail "$corner $side session wrote no figures"
      continue
    }
    set stream [open $result]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    if {[lindex $lines end] ne "end"} {
      fail "$corner $side figures are cut short"
      continue
    }
    foreach line [lrange $lines 0 end-1] {
      set line_ok 0
      if {[catch {lrange $line 0 end} fields]} { set fields {} }
      switch -- [lindex $fields 0] {
        port {
          lassign $fields kind name direction constant setup hold
          if {[llength $fields] == 6 && $direction in {input output} && $constant in {0 1 X}} {
            set line_ok 1
            foreach value [list $setup $hold] {
              if {$value ne "none" && ![regexp {^-?\d+\.\d+$} $value]} { set line_ok 0 }
            }
            dict set figures $corner $side port $name [list $direction $constant $setup $hold]
          }
        }
        view_pin {
          lassign $fields kind name direction
          if {[llength $fields] == 3} {
            set line_ok 1
            dict set figures $corner $side view_pin $name $direction
          }
        }
      }
      if {!$line_ok} {
        fail "$corner $side has an unreadable line: $line"
      }
    }
  }
}
unset -nocomplain ::env(VIEWS_SIDE) ::env(VIEWS_CORNER)

# COMPARISON
# Input checks agree to rounding and the output tables, which re-evaluate the last driver on a lumped load in place
# of the extracted net, move the arrivals by up to 0.6 ps at 5 fF, so 2 ps allows for that and for nothing else.
set tolerance 2.0

set clocks {core_clk ring_clk}
set resets {core_rst_n ring_rst_n}
set groups {bpix bmv pred mreq mrsp ring scan resets}

puts ""
puts [format "%-6s %-6s %-7s %10s %10s %8s   %s" corner check group flat model diff "largest port difference"]
foreach corner {slow fast} {
  if {![dict exists $figures $corner flat port] || ![dict exists $figures $corner model port]
      || ![dict exists $figures $corner model view_pin]} {
    fail "$corner is not compared, as a session gave no figures"
    continue
  }
  set flat [dict get $figures $corner flat port]
  set model [dict get $figures $corner model port]
  set view_pins [dict get $figures $corner model view_pin]

  # Port lists
  foreach name [dict keys $flat] {
    set direction [lindex [dict get $flat $name] 0]
    if {![dict exists $view_pins $name]} {
      fail "$corner $name is a netlist port that the view lacks"
    } elseif {[dict get $view_pins $name] ne $direction} {
      fail "$corner $name is an $direction of the netlist but an [dict get $view_pins $name] of the view"
    }
  }
  foreach name [dict keys $view_pins] {
    if {![dict exists $flat $name]} { fail "$corner $name is a view pin that the netlist lacks" }
  }

  # Ports by group
  set members [dict create]
  foreach name [dict keys $flat] {
    if {$name in $clocks} continue
    set group [expr {$name in $resets ? "resets" : [lindex [split $name _] 0]}]
    if {$group ni $groups} {
      fail "$corner $name belongs to no port group"
      continue
    }
    dict lappend members $group $name
  }

  set constants {}
  foreach check {setup hold} index {2 3} {
    foreach group $groups {
      if {![dict exists $members $group]} {
        fail "$corner $group has no port"
        continue
      }
      set worst_flat ""
      set worst_model ""
      set largest {0.0 ""}
      set over 0
      set timed 0
      foreach name [dict get $members $group] {
        lassign [dict get $flat $name] direction constant
        set flat_slack [lindex [dict get $flat $name] $index]
        if {![dict exists $model $name]} {
          fail "$corner $name has no figures from the model session"
          continue
        }
        set model_slack [lindex [dict get $model $name] $index]
        if {$constant ne "X"} {
          if {$model_slack ne "none" && [lindex [dict get $model $name] 1] eq "X"} {
            fail "$corner $check $name is held at $constant in the netlist but timed in the view"
          }
          if {$check eq "setup"} { lappend constants $name }
          continue
        }
        if {$flat_slack eq "none" && $model_slack eq "none"} {
          fail "$corner $check $name has no path in either the netlist or the view"
          continue
        }
        if {$flat_slack eq "none" || $model_slack eq "none"} {
          fail "$corner $check $name is timed in the [expr {$flat_slack eq "none" ? "view" : "netlist"}] only"
          continue
        }
        incr timed
        set difference [expr {$model_slack - $flat_slack}]
        if {abs($difference) > $tolerance} { incr over }
        if {abs($difference) > abs([lindex $largest 0]) || [lindex $largest 1] eq ""} {
          set largest [list $difference $name $flat_slack $model_slack]
        }
        if {$worst_flat eq "" || $flat_slack < $worst_flat} { set worst_flat $flat_slack }
        if {$worst_model eq "" || $model_slack < $worst_model} { set worst_model $model_slack }
      }
      if {!$timed} {
        fail "$corner $check $group has no timed port"
        continue
      }
      lassign $largest difference name flat_slack model_slack
      puts [format "%-6s %-6s %-7s %10.3f %10.3f %8.3f   %.3f at %s, %d ports" $corner $check $group $worst_flat \
        $worst_model [expr {$worst_model - $worst_flat}] $difference $name $timed]
      if {$over} {
        fail [format "%s %s %s: %d of %d ports differ by more than %.1f ps, worst %s by %.3f ps (flat %.3f, model %.3f)" \
          $corner $check $group $over $timed $tolerance $name $difference $flat_slack $model_slack]
      }
    }
  }
  if {[llength $constants]} {
    puts "$corner: [llength $constants] ports are held constant in the netlist and have no arc: [join $constants { }]"
  }
}

puts ""
puts [format "views check took %d s" [expr {[clock seconds] - $started}]]
if {$failures} {
  puts "VIEWS CHECK FAILED: $failures"
  exit 1
}
puts "VIEWS CHECK PASSED"
