source flow/settings.tcl
read_db $::env(FLOW_BUILD)/11_eco.odb
source flow/libraries.tcl
set block [ord::get_db_block]

# DATABASE, DEF AND NETLIST
# Written ahead of extraction, which drops the router's patches from the database in memory.
global_connect
write_db $::env(FLOW_BUILD)/final.odb
write_def $::env(FLOW_BUILD)/final.def
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} { lappend physical_only $master }
}
write_verilog -remove_cells $physical_only $::env(FLOW_BUILD)/final.v
