name,figure,value
rosalind_ilp,bench_busy_end_ns,26882.3
rosalind_ilp,bench_busy_start_ns,1053.08
rosalind_ilp,bench_cycles_per_mb,96
rosalind_ilp,bench_mbb_filter_per_mb,24
rosalind_ilp,bench_mbb_intake_per_mb,12
rosalind_ilp,bench_mbb_total_per_mb,63.5
rosalind_ilp,bench_mbb_window_per_mb,23.5
rosalind_ilp,bench_mbb_xfer_per_mb,4
rosalind_ilp,cell_area_um2,14328
rosalind_ilp,core_area_um2,47534.4
rosalind_ilp,die_area_um2,49555.8
rosalind_ilp,excepted_endpoints,492
rosalind_ilp,exceptions,30
rosalind_ilp,hold_slack_ns,0.005245
rosalind_ilp,max_delays_ns,10.909
rosalind_ilp,period_ns,0.909
rosalind_ilp,power_mw,60.8105
rosalind_ilp,setup_slack_ns,0.01157
rosalind_ilp,synth_cells,90481
rosalind_ilp,timed_endpoints,79436
rosalind_ilp,wire_length_um,793041
