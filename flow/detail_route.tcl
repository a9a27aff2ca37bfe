source flow/settings.tcl
read_db $::env(FLOW_BUILD)/9_global_route.odb
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# DETAILED ROUTE
if {![grt::have_routes]} {
  error "the database holds no global routes"
}
# The router follows the global routes, which use M2 to M7 only. ASAP7's technology LEF has no antenna rules, so
# no diode is added, and the check below only records that.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $reports/10_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $reports/10_antennas.txt

if {![design_is_routed]} {
  error "nets are left unrouted"
}
write_db $::env(FLOW_BUILD)/10_detail_route.odb
