source flow/settings.tcl
read_db $::env(FLOW_BUILD)/4_pdn.odb
source flow/libraries.tcl
read_sdc constraints/func.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

global_placement -timing_driven -routability_driven -density $place_density

# Cells added in this stage join the supply nets.
global_connect

write_db $::env(FLOW_BUILD)/5_global_place.odb
