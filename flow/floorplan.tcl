source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES AND NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform/lef/$master.lef
}
source flow/libraries.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design rosalind_ilp

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# Every flop is counted at the size of its scan twin, because the scan stage swaps them all.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# The die is 2:1 and the core sits inside it by the margin on every side. Rows are 0.27 um and sites 0.054 um,
# and an outline in whole rows keeps both edges of the core on the site grid.
set row_height 0.27
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set margin $core_margin
set die_height [expr {(6 * $margin + sqrt(36 * $margin * $margin - 8 * (4 * $margin * $margin - $core_target))) / 4}]
set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
if {$frozen_core_height ne ""} {
  set core_height $frozen_core_height
}
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {2 * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]
set achieved [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "OUTLINE die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "OUTLINE cells %.1f um2 (scan flops), macros %.1f um2, utilization %.2f%%" $cell_area $macro_area [expr {100 * $achieved}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Slots and channels are laid out from the west edge of the core on the site grid. The width left over after the
# SRAMs and the smallest channels is shared equally between the channels.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set used {}
set slots {}
set channels 0
set macro_width 0.0
foreach slot $macro_row {
  if {$slot eq "channel"} {
    incr channels
    continue
  }
  lassign $slot master_name unit orientation
  set chosen ""
  foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {[string first $unit [$inst getName]] < 0} continue
    if {[lsearch -exact $used [$inst getName]] >= 0} continue
    set chosen $inst
    break
  }
  if {$chosen eq ""} {
    error "no $master_name left for a slot of $unit"
  }
  lappend used [$chosen getName]
  lappend slots [list $chosen $orientation]
  set macro_width [expr {$macro_width + ceil([[$chosen getMaster] getWidth] / double($dbu) / 0.054) * 0.054}]
}
if {[llength $used] != [llength $macros]} {
  error "[expr {[llength $macros] - [llength $used]}] SRAMs have no slot in the macro row"
}
set spare [expr {$core_right - $core_left - $macro_width - $channels * $channel_min}]
if {$spare < 0} {
  error [format "macro row needs %.2f um more core width" [expr {-$spare}]]
}
set channel_width [expr {floor(($channel_min + $spare / $channels) / 0.054) * 0.054}]

set x $core_left
set channel_spans {}
set index 0
foreach slot $macro_row {
  if {$slot eq "channel"} {
    lappend channel_spans [list $x [expr {$x + $channel_width}]]
    set x [expr {$x + $channel_width}]
    continue
  }
  lassign [lindex $slots $index] inst orientation
  incr index
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set left [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
  set bottom [expr {$core_top - $height}]
  # The SRAM pins are M4 stubs on the west edge. The macro drops by less than one M4 pitch, so that they sit on
  # the M4 tracks.
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    break
  }
  set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set m4_offset [expr {[lindex [$m4_grid getGridY] 0] / double($dbu)}]
  set m4_pitch [expr {([lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]) / double($dbu)}]
  set bottom [expr {floor(($bottom + $pin_y - $m4_offset) / $m4_pitch + 1e-6) * $m4_pitch + $m4_offset - $pin_y}]
  place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "MACRO %-48s %-20s %-2s at %8.3f %8.3f" [$inst getName] [$master getName] $orientation $left $bottom]
  set x [expr {$left + $width}]
}

# CHANNEL MOUTHS
# Soft blockages keep global placement out of the channels and just below them, where the SRAM pins need the
# routing. Buffers and legalization may still use them.
foreach span $channel_spans {
  lassign $span left right
  set bottom $core_top
  foreach inst $macros {
    set box [$inst getBBox]
    set macro_left [expr {[$box xMin] / double($dbu)}]
    set macro_right [expr {[$box xMax] / double($dbu)}]
    if {abs($macro_right - $left) < 0.1 || abs($macro_left - $right) < 0.1} {
      set bottom [expr {min($bottom, [$box yMin] / double($dbu))}]
    }
  }
  set bottom [expr {$bottom - $mouth_depth}]
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($core_top * $dbu)}]]
  $blockage setSoft
  puts [format "CHANNEL %8.3f to %8.3f, width %.2f um, soft blockage from %.2f" $left $right [expr {$right - $left}] $bottom]
}

# PINS
# Pins sit on their layer's tracks. South pins spread evenly between the corner keep-outs, west pins are centred.
proc expand_ports {file} {
  set ports {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line edge port
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend ports [list $edge "$bus\[$bit\]"]
      }
    } else {
      lappend ports [list $edge $port]
    }
  }
  close $handle
  return $ports
}
set south {}
set west {}
foreach entry [expand_ports $pin_order_file] {
  lassign $entry edge port
  lappend $edge $port
}
set listed [concat $south $west]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    error "port [$bterm getName] is not in $pin_order_file"
  }
}
if {[llength [lsort -unique $listed]] != [llength $listed]} {
  error "$pin_order_file lists a port twice"
}

set south_layer [[ord::get_db_tech] findLayer $south_pin_layer]
set south_pitch [expr {[$south_layer getPitchX] / double($dbu)}]
set south_offset [expr {[[$block findTrackGrid $south_layer] getGridX] ne "" ? [lindex [[$block findTrackGrid $south_layer] getGridX] 0] / double($dbu) : 0}]
set span [expr {$die_width - 2 * $corner_keepout}]
set step [expr {$span / ([llength $south] - 1)}]
set index 0
foreach port $south {
  set x [expr {$corner_keepout + $index * $step}]
  set x [expr {$south_offset + round(($x - $south_offset) / $south_pitch) * $south_pitch}]
  place_pin -pin_name $port -layer $south_pin_layer -location [list $x 0] -pin_size {0.024 0.48} -force_to_die_boundary
  incr index
}

set west_layer [[ord::get_db_tech] findLayer $west_pin_layer]
set west_pitch [expr {[$west_layer getPitchY] / double($dbu)}]
set west_offset [expr {[lindex [[$block findTrackGrid $west_layer] getGridY] 0] / double($dbu)}]
set bottom [expr {$die_height / 2 - ([llength $west] - 1) * $west_pin_pitch / 2}]
set index 0
foreach port $west {
  set y [expr {$bottom + $index * $west_pin_pitch}]
  set y [expr {$west_offset + round(($y - $west_offset) / $west_pitch) * $west_pitch}]
  place_pin -pin_name $port -layer $west_pin_layer -location [list 0 $y] -pin_size {0.48 0.024} -force_to_die_boundary
  incr index
}

# ROWS AND TAPS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $::env(FLOW_BUILD)/2_floorplan.odb
