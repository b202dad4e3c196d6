name,figure,value
rpr_mac,bench_classa_latency_cycles,24
rpr_mac,bench_client_burst_permille,1000
rpr_mac,bench_line_permille,1000
rpr_mac,cell_area_um2,1.05094e+06
rpr_mac,core_area_um2,1.00452e+07
rpr_mac,die_area_um2,1.01545e+07
rpr_mac,excepted_endpoints,12784
rpr_mac,exceptions,30
rpr_mac,hold_slack_ns,0.076902
rpr_mac,max_delays_ns,61.555
rpr_mac,period_ns,8.695
rpr_mac,power_mw,163.546
rpr_mac,setup_slack_ns,0.618471
rpr_mac,synth_cells,39733
rpr_mac,timed_endpoints,47524
rpr_mac,wire_length_um,4.22723e+06
rpr_ringlet,cell_area_um2,678518
rpr_ringlet,core_area_um2,1.63926e+06
rpr_ringlet,die_area_um2,1.67294e+06
rpr_ringlet,excepted_endpoints,5862
rpr_ringlet,exceptions,12
rpr_ringlet,hold_slack_ns,0.053037
rpr_ringlet,max_delays_ns,85.555
rpr_ringlet,period_ns,8.695
rpr_ringlet,power_mw,29.3633
rpr_ringlet,setup_slack_ns,1.9138
rpr_ringlet,synth_cells,31312
rpr_ringlet,timed_endpoints,33263
rpr_ringlet,wire_length_um,1.70556e+06
