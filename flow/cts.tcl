source flow/settings.tcl
read_db $::env(FLOW_BUILD)/7_detail_place.odb
source flow/corners.tcl
read_sdc constraints/func.sdc
set_dont_use $dont_use_cells
source flow/stage_reports.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]

# LEAF CLOCK GATES
# Every clock gate is cloned until each copy drives one leaf of at most leaf_size registers, found by halving the
# gate's registers along the longer side of their bounding box. Each copy sits at the centre of its leaf and drives
# the registers without a buffer, so a gate leads its registers only by its own delay. The tree builder then
# balances the gates' clock pins as the leaves of one tree.
# Twenty clock pins and their wire load a leaf with 15 to 20 fF, which an LVT ICGx4 drives in about 45 ps at SS with
# a transition near 70 ps (about 47 ps at TT). A leaf wider than 30 um in x plus y is halved too: without that bound
# the far registers of spread gates saw up to 232 ps of slew at the tree stage.
set leaf_size 20
set leaf_span [expr {30 * [$block getDbUnitsPerMicron]}]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set leaf_buffer_master [[ord::get_db] findMaster BUFx3_ASAP7_75t_L]

proc split_leaves {iterms size span} {
  set points [lmap iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    list $x $y $iterm
  }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $size && $width + $height <= $span} { return [list $iterms] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 2 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_leaves [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_leaves [lrange $sorted $half end] $size $span]]
}

proc place_at_centre {inst iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set master [$inst getMaster]
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc register_clock_pins {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }
}

# A new leaf net from the driver's output to the leaf's clock pins, with the driver at their centre
proc drive_leaf {driver output name iterms} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm $output] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  place_at_centre $driver $iterms
}

set gates [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set inst
}]
set gate_copies 0
foreach gate $gates {
  set leaves [split_leaves [register_clock_pins [[$gate findITerm GCLK] getNet]] $leaf_size $leaf_span]
  $gate swapMaster $gate_master
  place_at_centre $gate [lindex $leaves 0]
  set index 0
  foreach leaf [lrange $leaves 1 end] {
    incr index
    set name "[$gate getName]_leaf$index"
    set copy [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    drive_leaf $copy GCLK $name $leaf
    incr gate_copies
  }
}
puts "CTS [llength $gates] clock gates, $gate_copies copies added"

# UNGATED LEAVES
# Registers clocked straight from a clock port are grouped the same way, and each leaf gets a buffer whose delay
# matches a leaf gate's, so that they arrive with the gated registers.
set leaf_buffers 0
foreach port {core_clk ring_clk} {
  set root [[$block findBTerm $port] getNet]
  foreach leaf [split_leaves [register_clock_pins $root] $leaf_size $leaf_span] {
    set name "${port}_leaf$leaf_buffers"
    set buffer [odb::dbInst_create $block $leaf_buffer_master $name]
    [$buffer findITerm A] connect $root
    drive_leaf $buffer Y $name $leaf
    incr leaf_buffers
  }
}
puts "CTS $leaf_buffers leaf buffers for ungated registers"
detailed_placement

# SRAM CLOCK PINS
# Left on the clock, the SRAMs would join the tree builder's macro tree, which is balanced apart from the registers.
# Their clock pins are taken off before the tree and connected to it afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# CLOCK TREE
# The tree is built on the port nets alone, so the leaves stay as they were made above. Its sinks are about 1,400
# gate and leaf buffer inputs of 0.6 to 2.1 fF. A cluster buffer drives at most six of them within 30 um: with ten
# within 50 um, the gates' clock pins spread over 52 ps at SS. The trunk keeps the SLVT buffers of the earlier tree,
# which hold the insertion delay down for about 300 cells. The tree builder finds no layout for its dummy load cell
# (CTS-0118), so it builds without dummy loads.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
clock_tree_synthesis -clk_nets {core_clk ring_clk} -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 6 -sink_clustering_max_diameter 30 -repair_clock_nets -dont_use_dummy_load

# Port budgets count from the registers' mean clock arrival, so the constraints are read again on the built tree.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# CLUSTER BUFFERS
# The tree builder can leave a cluster buffer tens of microns from its sinks, which raised the clock slew past the
# limit in run 015. Each buffer that drives no other clock buffer moves to the middle of its sinks' bounding box.
proc clock_buffer_outputs {net} {
  set outputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} { lappend outputs $output }
  }
  return $outputs
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set moved_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [clock_buffer_outputs $net]]} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} continue
  set master [$driver getMaster]
  $driver setLocation \
    [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$master getWidth]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [$master getHeight]) / 2}]
  $driver setPlacementStatus PLACED
  incr moved_buffers
}
puts "CTS $moved_buffers leaf buffers moved to their sinks"
detailed_placement
estimate_parasitics -placement

# LEAF SIZING
# The tree builder balances the leaf gates' clock pins to some tens of picoseconds. Each leaf driver of core_clk
# is then resized along a ladder of drive strengths and threshold voltages, a step for every 6 ps that its
# registers lie from the registers' mean at the slow corner, in four rounds. A leaf whose clock pins see more than
# 64 ps at the slow corner in this estimate goes back to its former cell if it was just slowed, else one step
# faster. In run 018 the sign-off read 0.87 times the tree stage's slow estimate at TT, so 64 ps leaves room under
# the 60 ps limit.
set gate_ladder {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx4_ASAP7_75t_SL
  ICGx5_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
set buffer_ladder {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL}

proc leaf_registers {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set leaves [dict create]
  dict for {pin corners} $pins {
    set net [[[sta::sta_to_db_pin $pin] getNet] getName]
    dict lappend leaves $net [list $pin [dict get $corners slow]]
  }
  return [list $leaves [dict get $means slow]]
}

proc leaf_driver {name} {
  set net [[ord::get_db_block] findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

for {set round 1} {$round <= 4} {incr round} {
  lassign [leaf_registers] leaves mean
  set slowed [dict create]
  set resized 0
  dict for {name members} $leaves {
    set driver [leaf_driver $name]
    if {$driver eq ""} continue
    set master [[$driver getMaster] getName]
    set ladder [expr {[string match ICG* $master] ? $gate_ladder : $buffer_ladder}]
    set position [lsearch -exact $ladder $master]
    if {$position < 0} continue
    set offset [expr {([tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members] - $mean) * 1e12}]
    set step [expr {int(round($offset / 6.0))}]
    set target [expr {max(0, min([llength $ladder] - 1, $position + $step))}]
    if {$target == $position} continue
    $driver swapMaster [[ord::get_db] findMaster [lindex $ladder $target]]
    incr resized
    if {$target < $position} { dict set slowed $name $master }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set restored 0
  dict for {name members} $leaves {
    set slew [tcl::mathfunc::max {*}[lmap member $members { get_property [lindex $member 0] slew_max }]]
    if {$slew <= 64} continue
    set driver [leaf_driver $name]
    if {$driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {[dict exists $slowed $name]} {
      $driver swapMaster [[ord::get_db] findMaster [dict get $slowed $name]]
    } else {
      set ladder [expr {[string match ICG* $master] ? $gate_ladder : $buffer_ladder}]
      set position [lsearch -exact $ladder $master]
      if {$position < 0 || $position == [llength $ladder] - 1} continue
      $driver swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$position + 1}]]]
    }
    incr restored
  }
  if {$restored} { estimate_parasitics -placement }
  puts [format "CTS leaf sizing round %d: mean %.1f ps, %d drivers resized, %d changed for slew" $round \
    [expr {$mean * 1e12}] $resized $restored]
}
detailed_placement
estimate_parasitics -placement

# SRAM CLOCK BUFFERS
# Follows a clock net back to its port through buffers alone, and returns the nets on the way, or nothing when a
# clock gate or another cell stands between.
proc ungated_path {net port} {
  set path {}
  while {1} {
    lappend path $net
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq $port ? $path : {}}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return {} }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Clock nets of core_clk that no clock gate drives: the register tree and the nets that feed the clock gates.
set free_nets [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match ICG* $master]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $free_nets [$net getName]]} continue
  foreach upstream [ungated_path $net core_clk] {
    set driver [lindex [lmap iterm [$upstream getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    if {$driver ne ""} { dict set free_nets [$upstream getName] $driver }
  }
}

# An SRAM's inputs need 50 ps of hold, and the free nets end 80 to 130 um from the SRAM clock pins, which load 25 fF
# each. Each SRAM clock pin gets its own buffer beside the pin, so that the long wire loads only a buffer input.
# That wire sets the SRAM's latency, so the eight nearest free nets whose drivers switch 15 to 120 ps ahead of the
# mean at the fast corner are tried in turn on the placed buffer, and the one that brings the SRAM nearest the
# registers' mean at both corners is kept. A net feeds at most two of these buffers.
proc nearest_pin_distance {net x y} {
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  return $nearest
}

proc arrival_offsets {pin means} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict map {corner mean} $means { expr {[sta::time_sta_ui [dict get $arrival core_clk $corner]] - $mean} }]
}

detailed_placement
estimate_parasitics -placement
set means [dict create]
foreach corner {slow fast} {
  dict set means $corner [mean_clock_arrival core_clk $corner]
}

# Nets that drive registers are left out. An SRAM clock buffer 100 um away on a leaf net raised the slew at that
# leaf's registers to 64 ps (run 015).
dict for {name driver} $free_nets {
  foreach iterm [[$driver getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      dict unset free_nets $name
      break
    }
  }
}

set leads [dict create]
dict for {name driver} $free_nets {
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk fast]
  dict set leads $name [expr {[dict get $means fast] - [sta::time_sta_ui $arrival]}]
}

set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set loads [dict create]
set index 0
foreach pin $sram_clock_pins {
  lassign $pin iterm port
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro [[$iterm getInst] getBBox]
  set side [expr {$x < ([$macro xMin] + [$macro xMax]) / 2 ? -1 : 1}]
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$x + $side * int(3 * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  est::estimate_parasitic_net [get_nets "sram_clock_$index"]
  set sram_pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]

  set ranked {}
  dict for {name driver} $free_nets {
    if {[dict exists $loads $name] && [dict get $loads $name] >= 2} continue
    if {[dict get $leads $name] < 15 || [dict get $leads $name] > 120} continue
    lappend ranked [list [nearest_pin_distance [$driver getNet] $x $y] $name]
  }
  set best ""
  foreach candidate [lrange [lsort -integer -index 0 $ranked] 0 7] {
    lassign $candidate distance name
    set candidate_net [get_nets $name]
    [$buffer findITerm A] connect [$block findNet $name]
    est::estimate_parasitic_net $candidate_net
    set offsets [arrival_offsets $sram_pin $means]
    [$buffer findITerm A] disconnect
    est::estimate_parasitic_net $candidate_net
    set worst [tcl::mathfunc::max {*}[lmap offset [dict values $offsets] { expr {abs($offset)} }]]
    if {$best eq "" || $worst < [lindex $best 0]} { set best [list $worst $name $distance $offsets] }
    if {$worst < 3} break
  }
  if {$best eq ""} { error "no free net of core_clk within reach of $port" }
  lassign $best worst name distance offsets
  dict incr loads $name
  [$buffer findITerm A] connect [$block findNet $name]
  est::estimate_parasitic_net [get_nets $name]
  puts [format "CTS %s/%s from %s, %.1f um away, %+.1f ps at slow and %+.1f ps at fast against the mean" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name [expr {$distance / double($dbu)}] \
    [dict get $offsets slow] [dict get $offsets fast]]
  incr index
}
detailed_placement

estimate_parasitics -placement
foreach pin $sram_clock_pins {
  set iterm [lindex $pin 0]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set offsets [arrival_offsets [get_pins $name] $means]
  puts [format "CTS %s placed, %+.1f ps at slow and %+.1f ps at fast against the mean" $name \
    [dict get $offsets slow] [dict get $offsets fast]]
}

# SCAN CHAINS BY LEAF
# A scan flop on another leaf net than the flop before it in its chain sees the skew between the two leaves, and
# hold repair then buffers the link. The core chains are stitched again leaf by leaf, and the sequence of whole
# leaves is cut into the chains' old lengths, so a leaf is split only where one chain ends and the next begins. The
# first and last flop of every chain stay, and with them the scan ports, the lengths and the rule that no chain ends
# on a synchronizer's first stage. The ring chain is ordered the same way on its own.
# Each scan link is also its flop's QN net, which toggles in the functional mode, so the link's wire costs power.
# Run 021 took the leaves in the order the old chains first reached them and each leaf's flops by x alone, and its
# wire grew 13% over release 1.0. The leaves that a chain first reaches now follow the shortest path that a
# nearest-neighbour start and 2-opt find between their centres, from the chain's first flop to its last, and the
# flops of a leaf follow a path found the same way from the flop before them. Distances are Manhattan.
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
  error "a scan link from [$net getName] reaches no scan input"
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# An order of the points for a short open path from the point start, and to the point end where one is given:
# nearest neighbour first, then 2-opt reversals while one shortens the path.
proc short_path {points start {end {}}} {
  set count [llength $points]
  if {$count < 2} { return [expr {$count ? {0} : {}}] }
  set free [lrepeat $count 1]
  set order {}
  set here $start
  for {set step 0} {$step < $count} {incr step} {
    set best -1
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $free $index]} continue
      set distance [manhattan $here [lindex $points $index]]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lappend order $best
    lset free $best 0
    set here [lindex $points $best]
  }
  set path [list $start {*}[lmap index $order { lindex $points $index }]]
  if {$end ne ""} { lappend path $end }
  set last $count
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      set before_i [lindex $path [expr {$i - 1}]]
      set at_i [lindex $path $i]
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set at_j [lindex $path $j]
        set change [expr {[manhattan $before_i $at_j] - [manhattan $before_i $at_i]}]
        if {$j + 1 < [llength $path]} {
          set after_j [lindex $path [expr {$j + 1}]]
          set change [expr {$change + [manhattan $at_i $after_j] - [manhattan $at_j $after_j]}]
        }
        if {$change < 0} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set order [lreplace $order [expr {$i - 1}] [expr {$j - 1}] \
            {*}[lreverse [lrange $order [expr {$i - 1}] [expr {$j - 1}]]]]
          set at_i [lindex $path $i]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $order
}

proc leaf_sequence {chains ends} {
  set groups [dict create]
  set first_leaves {}
  set index 0
  foreach flops $chains {
    set count [llength $flops]
    set leaves {}
    for {set position 1} {$position < $count - 1} {incr position} {
      set inst [lindex $flops $position]
      if {[dict exists $ends $inst]} continue
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {![dict exists $groups $leaf]} { lappend leaves $leaf }
      dict lappend groups $leaf [list {*}[$inst getLocation] $inst]
    }
    lappend first_leaves $leaves
    incr index
  }
  set sequence {}
  set here [[lindex $chains 0 0] getLocation]
  foreach flops $chains leaves $first_leaves {
    set centres [lmap leaf $leaves {
      set members [dict get $groups $leaf]
      list [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / [llength $members]}] \
        [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
    }]
    foreach position [short_path $centres $here [[lindex $flops end] getLocation]] {
      set members [dict get $groups [lindex $leaves $position]]
      foreach flop [short_path [lmap member $members { lrange $member 0 1 }] $here] {
        set member [lindex $members $flop]
        lappend sequence [lindex $member 2]
        set here [lrange $member 0 1]
      }
    }
    set here [[lindex $flops end] getLocation]
  }
  return $sequence
}

set chains {}
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while {[set next [next_link $net $out_net]] ne "out"} {
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  lappend chains $flops
}
set ends [dict create]
foreach flops $chains {
  dict set ends [lindex $flops 0] 1
  dict set ends [lindex $flops end] 1
}
set core_sequence [leaf_sequence [lrange $chains 0 [expr {$ring_chain - 1}]] $ends]
set ring_sequence [leaf_sequence [list [lindex $chains $ring_chain]] $ends]

proc chain_length {order} {
  set total 0
  for {set position 1} {$position < [llength $order]} {incr position} {
    set total [expr {$total + [manhattan [[lindex $order [expr {$position - 1}]] getLocation] \
      [[lindex $order $position] getLocation]]}]
  }
  return $total
}
set length_before [tcl::mathop::+ {*}[lmap flops $chains { chain_length $flops }]]
set length_after 0

set report [open $::env(FLOW_BUILD)/scan_chains.txt w]
puts $report "# Generated by flow/scan_stitch.tcl and ordered by clock leaf in flow/cts.tcl. One line a flop: chain,"
puts $report "# position from scan_in, instance."
puts $report "# scan_out of a chain shows the bit shifted in at scan_in inverted when its length is odd."
set summaries {}
set loose_nets {}
set links 0
set shared 0
set taken 0
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set flops [lindex $chains $chain]
  set count [llength $flops]
  set middle [expr {$count - 2}]
  if {$chain == $ring_chain} {
    set order [list [lindex $flops 0] {*}$ring_sequence [lindex $flops end]]
  } else {
    set order [list [lindex $flops 0] {*}[lrange $core_sequence $taken [expr {$taken + $middle - 1}]] [lindex $flops end]]
    incr taken $middle
  }
  if {[llength $order] != $count} { error "scan chain $chain would change from $count to [llength $order] flops" }
  set length_after [expr {$length_after + [chain_length $order]}]

  for {set position 1} {$position < $count} {incr position} {
    set inst [lindex $order $position]
    set previous [lindex $order [expr {$position - 1}]]
    set si [$inst findITerm SI]
    set source [[$previous findITerm QN] getNet]
    if {[$si getNet] ne $source} {
      lappend loose_nets [$si getNet]
      $si disconnect
      $si connect $source
    }
    incr links
    if {[[$inst findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} { incr shared }
  }
  for {set position 0} {$position < $count} {incr position} {
    puts $report "$chain $position [[lindex $order $position] getName]"
  }
  set clock [expr {$chain == $ring_chain ? "ring_clk" : "core_clk"}]
  lappend summaries [format "# CHAIN %2d %-8s %5d flops, scan_out inverted: %s" $chain $clock $count \
    [expr {$count % 2 ? "yes" : "no"}]]
}
if {$taken != [llength $core_sequence]} { error "scan stitching left [expr {[llength $core_sequence] - $taken}] flops out" }
puts $report [join $summaries \n]
close $report
puts "CTS $shared of $links scan links within one clock leaf"
set microns [$block getDbUnitsPerMicron]
puts [format "CTS scan links %.0f um from flop to flop, %.0f um before" [expr {double($length_after) / $microns}] \
  [expr {double($length_before) / $microns}]]

# Buffers that served only the old links go.
while {[llength $loose_nets]} {
  set net [lindex $loose_nets 0]
  set loose_nets [lrange $loose_nets 1 end]
  if {[llength [$net getBTerms]] || [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    lappend loose_nets [[$inst findITerm A] getNet]
    puts "CTS removed [$inst getName]"
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}

# Tree before repair
estimate_parasitics -placement
report_clock_latency -digits 1 > $reports/8_clock_latency.txt
report_clock_skew -setup -digits 1 > $reports/8_clock_skew.txt
report_clock_skew -hold -digits 1 >> $reports/8_clock_skew.txt
write_clock_arrivals $reports/8_clock_arrivals.txt
write_corner_slack $reports/8_slack_before_repair.txt

# TIMING REPAIR
# Hold is repaired 5 ps past the uncertainty, to leave room for the step from estimated to extracted parasitics.
# The scan paths between neighbouring flops need hold buffers of their own, so the cap on new buffers is raised
# from a fifth to a third of the cells.
repair_timing -setup -skip_crit_vt_swap
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 5 -max_buffer_percent 33
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
puts "CTS $hold_buffers cells added by hold repair"
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
write_corner_slack $reports/8_slack.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/8_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $reports/8_hold_paths.txt
source flow/path_summary.tcl
write_path_summary $reports/8_worst_paths.txt 200
write_area $reports/8_area.txt
source flow/clock_report.tcl
write_clock_tree_report $reports/8_clock_tree.txt core_clk $hold_buffers
set handle [open $reports/8_clock_tree.txt a]
puts $handle "scan links across clock leaves [expr {$links - $shared}] of $links"
puts $handle [format "scan links from flop to flop %.0f um" [expr {double($length_after) / $microns}]]
close $handle

# Cells added in this stage join the supply nets.
global_connect

write_db $::env(FLOW_BUILD)/8_cts.odb
