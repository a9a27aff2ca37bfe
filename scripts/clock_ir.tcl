source flow/settings.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0
proc fail {message} {
  puts "FAIL clock_ir: $message"
  incr ::failures
}

# CLOCK CELLS
# Every buffer, inverter and clock gate reached from a clock port through clock cells alone.
set clock_cells [dict create]
set front {}
foreach port {core_clk ring_clk} {
  lappend front [[$block findBTerm $port] getNet]
}
while {[llength $front]} {
  set following {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $clock_cells [$inst getName]] || ![regexp {^(BUF|INV|HB|ICG)} $master]} continue
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      dict set clock_cells [$inst getName] $master
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend following [$output getNet] }
      }
    }
  }
  set front $following
}
puts "[dict size $clock_cells] clock buffers, inverters and gates"
if {![dict size $clock_cells]} {
  fail "no clock cell found"
}

# DROP AT EACH CLOCK CELL
# The sign-off's voltage files hold the solved voltage at every cell's supply pin. The drop is taken against the
# typical supply, and the limit is the specification's 2% at 1.25 times the load, so 1.6% at the analysed load.
set supply 0.70
set limit_mv [expr {1000 * $supply * $clock_ir_share_max}]
set worst_rail [dict create]
set worst_clock [dict create]
foreach {net nominal} [list VDD $supply VSS 0.0] {
  set file $::env(IR_DIR)/$net.voltage.csv
  if {![file exists $file]} {
    fail "$file is missing"
    continue
  }
  set handle [open $file]
  set header [gets $handle]
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    fail "$file starts with an unknown header: $header"
    close $handle
    continue
  }
  set seen [dict create]
  set worst {0.0 none}
  set rail_worst {0.0 none}
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail "$file has an unreadable line: $line"
      break
    }
    set drop_mv [expr {1000 * abs([lindex $fields 5] - $nominal)}]
    if {$drop_mv > [lindex $rail_worst 0]} { set rail_worst [list $drop_mv [lindex $fields 0]] }
    set name [string map {\\ ""} [lindex $fields 0]]
    if {![dict exists $clock_cells $name]} continue
    dict set seen $name 1
    if {$drop_mv > [lindex $worst 0]} { set worst [list $drop_mv $name] }
    if {$drop_mv > $limit_mv} {
      fail [format "%s drops %.2f mV at %s (%s), above %.1f mV" $net $drop_mv $name [dict get $clock_cells $name] $limit_mv]
    }
  }
  close $handle
  set missing [expr {[dict size $clock_cells] - [dict size $seen]}]
  if {$missing} {
    fail "$missing clock cells have no voltage on $net"
  }
  puts [format "%s worst clock cell drop %.2f mV at %s, limit %.1f mV, %d cells read" $net {*}$worst $limit_mv \
    [dict size $seen]]
  dict set worst_rail $net [lindex $rail_worst 0]
  dict set worst_clock $net [lindex $worst 0]
}

# SPECIFIED LOAD
# The specification sets 3% per rail and 2% at clock cells with the power-virus load scaled by 1.25. A static
# solve is linear in the load, so the drop at that load is 1.25 times the drop solved at the unscaled load.
set load_scale 1.25
set rail_limit_mv [expr {1000 * $supply * 0.03}]
set clock_limit_mv [expr {1000 * $supply * 0.02}]
dict for {net rail_mv} $worst_rail {
  set rail_mv [expr {$load_scale * $rail_mv}]
  set clock_mv [expr {$load_scale * [dict get $worst_clock $net]}]
  puts [format "%s at %.2f times the load: worst %.2f mV against %.1f mV, clock cells %.2f mV against %.1f mV" \
    $net $load_scale $rail_mv $rail_limit_mv $clock_mv $clock_limit_mv]
  if {$rail_mv > $rail_limit_mv} {
    fail [format "%s drops %.2f mV at the specified load, above %.1f mV" $net $rail_mv $rail_limit_mv]
  }
  if {$clock_mv > $clock_limit_mv} {
    fail [format "%s drops %.2f mV at a clock cell at the specified load, above %.1f mV" $net $clock_mv $clock_limit_mv]
  }
}

if {$failures} {
  puts "CLOCK IR CHECK FAILED: $failures"
  exit 1
}
puts "CLOCK IR CHECK PASSED"
