source flow/settings.tcl
read_db $::env(CHECK_DB)
source flow/libraries.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# SDC OBJECTS
# Each pattern of every object query in the SDC must match on its own, so that a renamed register or port
# cannot leave an exception or a budget silently empty.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename $command checked_$command
  proc $command {args} {
    set command [lindex [info level 0] 0]
    set options [lrange $args 0 end-1]
    if {[llength $args] && [lsearch -glob $args -of_objects] < 0} {
      foreach pattern [lindex $args end] {
        if {![llength [checked_$command {*}$options -quiet $pattern]]} {
          fail "sdc: $command $pattern matches nothing"
        }
      }
    }
    return [checked_$command {*}$args]
  }
}
read_sdc constraints/func.sdc
foreach command $queries {
  rename $command {}
  rename checked_$command $command
}

# UNCONSTRAINED ENDPOINTS
set report $::env(FLOW_BUILD)/reports/ci_check_setup.txt
file mkdir [file dirname $report]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops > $report
set handle [open $report]
set lines [lsearch -all -inline -not -exact [split [read $handle] \n] ""]
close $handle
if {[llength $lines]} {
  fail "timing: check_setup reports [llength $lines] lines, see $report"
  puts [join [lrange $lines 0 20] \n]
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro: $name lies outside the core"
  }
  if {[$box xMin] % 54 || [$box yMin] % 1} {
    fail "macro: $name is off the site grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      fail "macro: $name overlaps [$other getName]"
    }
  }
}
# SUPPLY PINS
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 10} { fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
      incr open_pins
    }
  }
}
if {$open_pins >= 10} { fail "supply: $open_pins supply pins in all are not connected" }
# The grid is traced to every supply pin once the cells sit on rows. The cells are legalized here only for this
# check, and the database is not written.
detailed_placement
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "supply: check_power_grid $net_name: $message"
  }
}

if {$failures} {
  puts "CI CHECKS FAILED: $failures"
  exit 1
}
puts "CI CHECKS PASSED"
