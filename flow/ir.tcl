source flow/settings.tcl
read_db $::env(FLOW_BUILD)/7_detail_place.odb
source flow/libraries.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the solver. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# LOAD
# Power-virus density over the logic, spread over the cells by their area, and each SRAM at its specified power.
# The limits apply at 1.25 times this load, so the drop read here is held to 2.4% (16.8 mV) per rail and 1.6%
# (11.2 mV) at clock cells.
set density 1.5                            ;# W/mm2 over the core outside the SRAMs
set sram_mw [dict create fakeram_256x128 2.0 fakeram7_64x256 2.0 fakeregfile_128x64 1.2]
# IR_LOAD_SCALE multiplies the whole load, to show that the drop scales with it.
set load_scale [expr {[info exists ::env(IR_LOAD_SCALE)] ? $::env(IR_LOAD_SCALE) : 1.0}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set logic_watts [expr {$load_scale * $density * 1e-6 * ($core_area - $macro_area)}]
set sram_watts 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set watts [expr {$load_scale * [dict get $sram_mw [$master getName]] * 1e-3}]
    set sram_watts [expr {$sram_watts + $watts}]
  } elseif {[$master getType] eq "CORE"} {
    set watts [expr {$logic_watts * [$master getWidth] * double([$master getHeight]) / $dbu / $dbu / $cell_area}]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
puts [format "IR load: logic %.1f mW over %.0f um2 of cells, SRAMs %.1f mW, total %.1f mW" \
  [expr {1e3 * $logic_watts}] $cell_area [expr {1e3 * $sram_watts}] [expr {1e3 * ($logic_watts + $sram_watts)}]]

# SOLVE
# With clocks at their real periods the solver follows the timer's own power, not the power set above. The clocks
# are therefore slowed to 1 ms and no net switches, which leaves the timer with leakage alone. The sources are the
# bump pins of the power grid stage.
create_clock -name core_clk -period 1e9 [get_ports core_clk]
create_clock -name ring_clk -period 1e9 [get_ports ring_clk]
set_power_activity -global -activity 0.0
set_power_activity -input -activity 0.0
set_pdnsim_net_voltage -net VDD -voltage 0.70
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $reports/ir_$net.csv -error_file $reports/ir_$net.errors
}

# CLOCK CELLS
# The clock gates are the clock cells before the tree is built. The worst drop over their supply pins is read
# from the solver's pin voltages.
set summary [open $reports/ir_summary.txt w]
foreach net {VDD VSS} {
  set handle [open $reports/ir_$net.csv]
  gets $handle
  set worst 0.0
  set worst_clock 0.0
  set worst_clock_cell ""
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    set drop [expr {$net eq "VDD" ? 0.70 - $volts : $volts}]
    if {$drop > $worst} { set worst $drop }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} continue
    if {$drop > $worst_clock} {
      set worst_clock $drop
      set worst_clock_cell $name
    }
  }
  close $handle
  set line [format "%s worst %.2f mV (%.2f%%), clock cells %.2f mV (%.2f%%) at %s" $net [expr {1e3 * $worst}] \
    [expr {100 * $worst / 0.70}] [expr {1e3 * $worst_clock}] [expr {100 * $worst_clock / 0.70}] $worst_clock_cell]
  puts "IR $line"
  puts $summary $line
}
close $summary
