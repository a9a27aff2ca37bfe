# CLOCKS
# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: scan enable and scan mode are high, so every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their own arcs carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Every port has 4 ns in shift. Ring ports, ring_rst_n and chain 15 are timed on ring_clk, the others on core_clk.
set core_in [get_ports {core_rst_n bpix_valid bpix_first bpix_data* bmv_valid bmv_first bmv_data* pred_ready mreq_valid
                        mreq_data* scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                        scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out [get_ports {bpix_ready bmv_ready pred_valid pred_first pred_data* mreq_ready mrsp_valid mrsp_data* scan_out[0]
                         scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
                         scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set ring_in [get_ports {ring_in* ring_in_frame ring_rst_n scan_in[15]}]
set ring_out [get_ports {ring_out* ring_out_frame scan_out[15]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# RING TO CORE CROSSINGS
# The ring holds the committed set while its request is high, and the core captures it only after the synchronized
# request rises, so the set must settle within one core period (10 ns in shift).
set_max_delay -ignore_clock_latency 10000 -from [get_cells u_ring.u_node.cfg_hold*] -to [get_cells u_ring.u_core.cfg_set*]
# The held set does not change while the core can capture it, so it has no hold check.
set_false_path -hold -from [get_cells u_ring.u_node.cfg_hold*] -to [get_cells u_ring.u_core.cfg_set*]
# Configuration request into its synchronizer: one core period (10 ns in shift) leaves the first stage its resolution time.
set_max_delay -ignore_clock_latency 10000 -from [get_cells u_ring.u_node.cfg_req*] -to [get_cells u_ring.u_core.u_cfg_receive.u_req_sync.stage1*]
# A synchronizer input has no hold relation to the sampling clock.
set_false_path -hold -from [get_cells u_ring.u_node.cfg_req*] -to [get_cells u_ring.u_core.u_cfg_receive.u_req_sync.stage1*]
# Status acknowledge into its synchronizer: one core period (10 ns in shift) leaves the first stage its resolution time.
set_max_delay -ignore_clock_latency 10000 -from [get_cells u_ring.u_node.u_status_receive.ack*] -to [get_cells u_ring.u_core.u_status_ack_sync.stage1*]
# A synchronizer input has no hold relation to the sampling clock.
set_false_path -hold -from [get_cells u_ring.u_node.u_status_receive.ack*] -to [get_cells u_ring.u_core.u_status_ack_sync.stage1*]

# CORE TO RING CROSSINGS
# The core holds the status counts while its request is high, and the ring captures them only after the
# synchronized request rises, so the counts must settle within one ring period.
set_max_delay -ignore_clock_latency 10000 -from [get_cells u_ring.u_core.status_hold*] -to [get_cells u_ring.u_node.status_count*]
# The held counts do not change while the ring can capture them, so they have no hold check.
set_false_path -hold -from [get_cells u_ring.u_core.status_hold*] -to [get_cells u_ring.u_node.status_count*]
# Status request into its synchronizer: one ring period leaves the first stage its resolution time.
set_max_delay -ignore_clock_latency 10000 -from [get_cells u_ring.u_core.status_req*] -to [get_cells u_ring.u_node.u_status_receive.u_req_sync.stage1*]
# A synchronizer input has no hold relation to the sampling clock.
set_false_path -hold -from [get_cells u_ring.u_core.status_req*] -to [get_cells u_ring.u_node.u_status_receive.u_req_sync.stage1*]
# Configuration acknowledge into its synchronizer: one ring period leaves the first stage its resolution time.
set_max_delay -ignore_clock_latency 10000 -from [get_cells u_ring.u_core.u_cfg_receive.ack*] -to [get_cells u_ring.u_node.u_cfg_ack_sync.stage1*]
# A synchronizer input has no hold relation to the sampling clock.
set_false_path -hold -from [get_cells u_ring.u_core.u_cfg_receive.ack*] -to [get_cells u_ring.u_node.u_cfg_ack_sync.stage1*]
# Resend request into its synchronizer: one ring period leaves the first stage its resolution time.
set_max_delay -ignore_clock_latency 10000 -from [get_cells u_ring.u_core.resend*] -to [get_cells u_ring.u_node.u_resend_sync.stage1*]
# A synchronizer input has no hold relation to the sampling clock.
set_false_path -hold -from [get_cells u_ring.u_core.resend*] -to [get_cells u_ring.u_node.u_resend_sync.stage1*]
