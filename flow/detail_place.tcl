source flow/settings.tcl
read_db $::env(FLOW_BUILD)/6_scan_stitch.odb
source flow/libraries.tcl
read_sdc constraints/func.sdc
set_dont_use $dont_use_cells
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# ELECTRICAL REPAIR
# Case analysis makes scan_en a constant, and the resizer neither buffers nor repairs a constant net. It is lifted
# while the ports are buffered and the design is repaired, so that scan_en gets its tree.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -skip_crit_vt_swap
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $reports/7_worst_slack.txt
report_tns > $reports/7_tns.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/7_setup_paths.txt
source flow/path_summary.tcl
write_path_summary $reports/7_worst_paths.txt 200
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/7_hold_paths.txt

# Area, utilization and Vt mix over the logic cells, taps left out.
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
set handle [open $reports/7_area.txt w]
puts $handle [format "cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.2f%%" $total \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
dict for {vt count} $counts {
  puts $handle [format "%-4s %6d cells %5.1f%%" ${vt}VT $count [expr {100.0 * $count / $total}]]
}
close $handle

# Cells added in this stage join the supply nets.
global_connect

write_db $::env(FLOW_BUILD)/7_detail_place.odb
