source flow/settings.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0
proc fail {item message} {
  puts "FAIL $item: $message"
  incr ::failures
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# UTILIZATION
# The outline is held to the synthesized cells with scan flops and the macros over the core, so utilization is
# read from the database written just after the scan swap, before placement adds buffers. Taps do not count.
set swap_db [odb::dbDatabase_create]
odb::read_db $swap_db $::env(SCAN_DB)
set cell_area 0.0
foreach inst [[[$swap_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![$master isBlock]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set achieved [expr {$cell_area / $core_area}]
puts [format "utilization %.2f%% of a %.2f x %.2f um core" [expr {100 * $achieved}] [um [$core dx]] [um [$core dy]]]
if {abs($achieved - $utilization) > $utilization_tolerance} {
  fail utilization [format "%.2f%% is outside %.0f%% +/- %.0f%%" [expr {100 * $achieved}] [expr {100 * $utilization}] \
    [expr {100 * $utilization_tolerance}]]
}
if {abs([um [$die dx]] - 2 * [um [$die dy]]) > 0.001} {
  fail outline [format "die %.3f x %.3f um is not 2:1" [um [$die dx]] [um [$die dy]]]
}

# MACROS
# The slots are filled as the floorplan fills them: by master and unit, in name order.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macros [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set used {}
set expected [dict create]
foreach slot $macro_row {
  if {$slot eq "channel"} continue
  lassign $slot master_name unit orientation
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $master_name || [string first $unit [$inst getName]] < 0} continue
    if {[lsearch -exact $used $inst] >= 0} continue
    lappend used $inst
    dict set expected $inst $orientation
    break
  }
}
foreach inst $macros {
  if {![dict exists $expected $inst]} {
    fail orientation "[$inst getName] has no slot in the macro row"
    continue
  }
  if {[$inst getOrient] ne [dict get $expected $inst]} {
    fail orientation "[$inst getName] is [$inst getOrient], the floorplan says [dict get $expected $inst]"
  }
  if {abs([um [[$inst getBBox] yMax]] - [um [$core yMax]]) > 0.05} {
    fail macro "[$inst getName] is not flush with the north edge of the core"
  }
}

# CHANNELS
# Every side with pins (west in R0, east in MY) faces at least the smallest channel. A back either abuts, with a gap
# narrower than the keep-out, or keeps the same channel.
set row [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set edges [list [$core xMin]]
foreach inst $row {
  lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
lappend edges [$core xMax]
set index 0
foreach inst $row {
  set west_gap [um [expr {[lindex $edges [expr {2 * $index + 1}]] - [lindex $edges [expr {2 * $index}]]}]]
  set east_gap [um [expr {[lindex $edges [expr {2 * $index + 3}]] - [lindex $edges [expr {2 * $index + 2}]]}]]
  set pins [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
  foreach side {west east} {
    set gap [set ${side}_gap]
    if {$side eq $pins && $gap < $channel_min - 0.001} {
      fail channel [format "%s faces a %.2f um channel on its %s side with its pins" [$inst getName] $gap $side]
    } elseif {$gap >= $macro_halo && $gap < $channel_min - 0.001} {
      fail channel [format "%s leaves a %.2f um gap on its %s side" [$inst getName] $gap $side]
    }
  }
  incr index
}

# Keep-outs: no row reaches into the halo around a macro.
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach macro $macros {
  set o [$macro getBBox]
  set rows 0
  foreach row_object [$block getRows] {
    set box [$row_object getBBox]
    if {[$box xMin] < [$o xMax] + $halo && [$o xMin] - $halo < [$box xMax] && [$box yMin] < [$o yMax] + $halo && [$o yMin] - $halo < [$box yMax]} {
      incr rows
    }
  }
  if {$rows} {
    fail keepout "$rows rows reach into the $macro_halo um keep-out of [$macro getName]"
  }
}

# PINS
set order {}
set handle [open $pin_order_file]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line edge port
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus low high]} {
    for {set bit $low} {$bit <= $high} {incr bit} { lappend order [list $edge "$bus\[$bit\]"] }
  } else {
    lappend order [list $edge $port]
  }
}
close $handle
set listed {}
set previous [dict create south -1 west -1]
foreach entry $order {
  lassign $entry edge port
  lappend listed $port
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    fail pin_side "$port is not placed"
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set side [expr {[$box yMin] == [$die yMin] ? "south" : [$box xMin] == [$die xMin] ? "west" : [$box yMax] == [$die yMax] ? "north" : "east"}]
  if {$side ne $edge} {
    fail pin_side "$port is on the $side edge, the pin order puts it $edge"
    continue
  }
  set position [expr {$edge eq "south" ? [$box xMin] : [$box yMin]}]
  if {$position <= [dict get $previous $edge]} {
    fail pin_order "$port is not [expr {$edge eq "south" ? "east" : "north"}] of the port listed before it"
  }
  dict set previous $edge $position
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    fail pin_order "[$bterm getName] is missing from $pin_order_file"
  }
}

# ROUTING LAYERS
# Signals stay on M1 to M7, as the limits file's routing top layer says, and M8 and M9 carry only supplies.
set handle [open signoff/rosalind_ilp.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $handle] -> top_layer
close $handle
if {[lindex $signal_layers end] ne $top_layer || [lindex $clock_layers end] ne $top_layer} {
  fail layers "flow settings route signals to [lindex $signal_layers end], the limits say $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] ni {POWER GROUND} && $level > $top_level} {
        fail layers "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
set tech_layers [[ord::get_db_tech] getLayers]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach length [drt::route_layer_lengths $wire] layer $tech_layers {
    if {$length > 0 && [$layer getRoutingLevel] > $top_level} {
      fail layers "net [$net getName] has wire on [$layer getName]"
      break
    }
  }
}

# SCAN CHAINS
# Each chain runs from scan_in through SI and QN to scan_out. Chain 15 is clocked by ring_clk and the others by
# core_clk. Every scan flop and clock gate has its test enable on scan_en, directly or through the buffers that
# the flow puts on its tree.
set scan_enable [dict create]
set front [list [[$block findBTerm scan_en] getNet]]
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  if {[dict exists $scan_enable $net]} continue
  dict set scan_enable $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend front [[$inst findITerm Y] getNet]
    }
  }
}
set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} { lappend flops $inst }
  if {[string match SDF* $name] || [string match ICG* $name]} {
    if {![dict exists $scan_enable [[$inst findITerm SE] getNet]]} {
      fail chains "[$inst getName] has its SE off scan_en"
    }
  }
}
if {![llength $flops]} {
  fail chains "the design holds no scan flops"
}
proc clock_port {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return [[lindex [$net getBTerms] 0] getName]
}
# The next scan flop or scan_out after a link's net. Hold repair may have put buffers between, so the search goes
# through buffers and takes the first scan input or the scan_out net that it meets.
proc next_link {net out_net} {
  set front [list $net]
  for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
    set following {}
    foreach current $front {
      if {$current eq $out_net} { return out }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} { return $inst }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend following $output }
        }
      }
    }
    set front $following
  }
  return ""
}

set stitched {}
set chains 0
for {set chain 0} {$chain < $core_chains + 1} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set clock [expr {$chain == $ring_chain ? "ring_clk" : "core_clk"}]
  set length 0
  set ok 1
  while {$net ne "NULL" && $net ne $out_net} {
    set next [next_link $net $out_net]
    if {$next eq ""} {
      fail chains "chain $chain breaks after $length flops"
      set ok 0
      break
    }
    if {$next eq "out"} {
      set net $out_net
    } elseif {[string match SDF* [[$next getMaster] getName]]} {
      if {[lsearch -exact $stitched $next] >= 0} {
        fail chains "chain $chain loops at [$next getName]"
        set ok 0
        break
      }
      lappend stitched $next
      if {[clock_port [[$next findITerm CLK] getNet]] ne $clock} {
        fail chains "chain $chain holds [$next getName], which is not clocked by $clock"
      }
      incr length
      set net [[$next findITerm QN] getNet]
    }
  }
  if {$ok && $net eq $out_net && $length} {
    incr chains
    puts "chain $chain: $length flops on $clock"
  } elseif {$ok} {
    fail chains "chain $chain does not reach scan_out\[$chain\] through a scan flop"
  }
}
if {[llength $stitched] != [llength $flops]} {
  fail chains "[expr {[llength $flops] - [llength $stitched]}] scan flops are on no chain"
}

# VT MIX
# The specification allows SLVT on at most a quarter of the cells. Taps, fillers and decaps do not count.
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    fail vt_mix "[$inst getName] is a [$master getName], of no known Vt"
    continue
  }
  dict incr counts $vt
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {$total ? double([dict get $counts SL]) / $total : 1.0}]
puts [format "SLVT %d of %d cells, %.1f%%" [dict get $counts SL] $total [expr {100 * $share}]]
if {$share > $slvt_share_max} {
  fail vt_mix [format "SLVT on %.1f%% of the cells, above %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_share_max}]]
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED: $chains chains"
