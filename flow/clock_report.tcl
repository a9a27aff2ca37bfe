proc spread {label values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%-10s %5d  min %6.1f  mean %6.1f  max %6.1f  spread %6.1f ps" $label $count \
    [expr {$low * 1e12}] [expr {$mean * 1e12}] [expr {$high * 1e12}] [expr {($high - $low) * 1e12}]]
}

# Registers behind a clock gate
proc gated_registers {gate} {
  set found {}
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found "[$inst getName]/CLK"
      } elseif {[regexp {^(BUF|ICG)} $master]} {
        set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} { lappend front $output }
      }
    }
  }
  return $found
}

# Latency of a clock at each corner: the registers' clock pins, the clock gates' CLK pins and each gate's lead
# over its own registers, and every SRAM clock pin against the registers' mean. All latencies are midway between
# early and late, as the port budgets take them.
proc write_clock_tree_report {file clock hold_buffers} {
  if {[sta::find_clock $clock] eq "NULL"} { error "write_clock_tree_report: no clock $clock" }
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} { error "write_clock_tree_report: $clock has no propagated latency" }

  set register [dict create]
  dict for {pin corners} $pins { dict set register [get_full_name $pin] $corners }

  set block [ord::get_db_block]
  set gates {}
  set srams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend gates $inst
    } elseif {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
          lappend srams "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }

  set own_registers [dict create]
  foreach gate $gates {
    dict set own_registers $gate [lmap name [gated_registers $gate] { get_full_name [get_pins $name] }]
  }

  set handle [open $file w]
  foreach corner [dict keys $means] {
    set mean [dict get $means $corner]
    set register_times [lmap {pin corners} $pins { dict get $corners $corner }]
    puts $handle "$clock $corner"
    puts $handle "  [spread registers $register_times]"

    set gate_times {}
    set leads {}
    foreach gate $gates {
      set pin [get_pins "[$gate getName]/CLK"]
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $arrival $clock $corner]} continue
      set time [dict get $arrival $clock $corner]
      lappend gate_times $time
      set own [lmap pin [dict get $own_registers $gate] {
        if {![dict exists $register $pin]} continue
        dict get $register $pin $corner
      }]
      if {[llength $own]} { lappend leads [expr {[tcl::mathop::+ {*}$own] / [llength $own] - $time}] }
    }
    if {[llength $gate_times]} {
      puts $handle "  [spread gates $gate_times]"
      puts $handle "  [spread gate_lead $leads]"
    }

    foreach name $srams {
      set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
      if {![dict exists $arrival $clock $corner]} continue
      set time [dict get $arrival $clock $corner]
      puts $handle [format "  sram %-46s %6.1f ps, %+6.1f ps against the mean" $name [expr {$time * 1e12}] \
        [expr {($time - $mean) * 1e12}]]
    }
  }
  # Clock-pin slew, the larger of the loaded corners'
  set worst {0 none}
  set over 0
  dict for {pin corners} $pins {
    set slew [get_property $pin slew_max]
    if {$slew > 60} { incr over }
    if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
  }
  puts $handle [format "register clock-pin slew worst %.1f ps at %s, %d pins over 60 ps" {*}$worst $over]
  puts $handle "hold buffers added $hold_buffers"
  close $handle
}
