read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {message} {
  puts "FAIL lef: $message"
  incr ::failures
}

proc box_text {box} {
  return [format "%s %d %d %d %d" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# LAYOUT
set layout_pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { dict lappend layout_pins [$bterm getName] [box_text $box] }
  }
}
set layout_straps [dict create]
foreach rail {VDD VSS} {
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} { dict lappend layout_straps $rail [box_text $box] }
    }
  }
}

# ABSTRACT
# The abstract is read into a database of its own with the kit's technology, as the chip's flow reads it.
set abstract_db [odb::dbDatabase_create]
odb::read_lef $abstract_db $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
odb::read_lef $abstract_db $::env(CHECK_LEF)
set master [$abstract_db findMaster rosalind_ilp]
if {$master eq "NULL"} {
  puts "FAIL lef: no macro rosalind_ilp in $::env(CHECK_LEF)"
  puts "LEF CHECK FAILED: 1"
  exit 1
}

# SIZE
set die [$block getDieArea]
if {[$master getType] ne "BLOCK"} {
  fail "class [$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "size [$master getWidth] x [$master getHeight] against the die's [$die dx] x [$die dy]"
}

# SIGNAL PINS
set abstract_pins [dict create]
set supply_ports [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { lappend boxes [box_text $box] }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_ports $name $boxes
  } else {
    dict set abstract_pins $name $boxes
  }
}
set edges [dict create]
dict for {name boxes} $layout_pins {
  if {![dict exists $abstract_pins $name]} {
    fail "pin $name is missing"
    continue
  }
  if {[lsort [dict get $abstract_pins $name]] ne [lsort $boxes]} {
    fail "pin $name is at [dict get $abstract_pins $name], the layout has $boxes"
    continue
  }
  lassign [lindex $boxes 0] layer left bottom right top
  set edge [expr {$bottom == 0 ? "south" : $left == 0 ? "west" : $right == [$die dx] ? "east" : "north"}]
  dict incr edges "$edge $layer"
}
foreach name [dict keys $abstract_pins] {
  if {![dict exists $layout_pins $name]} {
    fail "pin $name is not in the layout"
  }
}

# SUPPLY PINS
# Every M8 and M9 strap of a rail is a port of that rail, so the chip can connect anywhere along it.
foreach {rail use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $rail]
  if {$mterm eq "NULL"} {
    fail "no $rail pin"
    continue
  }
  if {[$mterm getSigType] ne $use} {
    fail "$rail is [$mterm getSigType], not $use"
  }
  set ports [lsort [dict get $supply_ports $rail]]
  set straps [lsort [dict get $layout_straps $rail]]
  foreach layer {M8 M9} {
    set in_abstract [lsearch -all -inline $ports "$layer *"]
    set in_layout [lsearch -all -inline $straps "$layer *"]
    if {$in_abstract ne $in_layout} {
      fail "$rail has [llength $in_abstract] $layer ports against [llength $in_layout] straps in the layout, or they differ"
    }
  }
  set other [lsearch -all -inline -not -regexp $ports {^M[89] }]
  if {[llength $other]} {
    fail "$rail has ports off M8 and M9: [lrange $other 0 2]"
  }
}

# OBSTRUCTIONS
# M1 to M7 are blocked whole for the chip's router, and M8 and M9 hold only the supply ports.
set blocked [dict create]
foreach box [$master getObstructions] { dict set blocked [[$box getTechLayer] getName] 1 }
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $blocked $layer]} { fail "no obstruction on $layer" }
}
foreach layer {M8 M9} {
  if {[dict exists $blocked $layer]} { fail "obstruction on $layer, which carries only the supply" }
}

set pin_counts {}
dict for {key count} $edges { lappend pin_counts "$count $key" }
puts [format "LEF rosalind_ilp %.2f x %.2f um, %d signal pins (%s), VDD %d and VSS %d ports on M8 and M9, obstructions on %s" \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] [dict size $abstract_pins] \
  [join $pin_counts ", "] [llength [dict get $supply_ports VDD]] [llength [dict get $supply_ports VSS]] \
  [join [lsort [dict keys $blocked]] " "]]
if {$failures} {
  puts "LEF CHECK FAILED: $failures"
  exit 1
}
puts "LEF CHECK PASSED"
