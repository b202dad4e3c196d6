name,figure,value
rpr_mac,bench_a0_committed_permille,1205
rpr_mac,bench_classa_latency_cycles,24
rpr_mac,bench_client_burst_permille,1000
rpr_mac,bench_line_permille,1000
rpr_mac,cell_area_um2,1.04826e+06
rpr_mac,core_area_um2,9.85263e+06
rpr_mac,die_area_um2,9.9609e+06
rpr_mac,excepted_endpoints,10122
rpr_mac,exceptions,30
rpr_mac,hold_slack_ns,0.110658
rpr_mac,max_delays_ns,61.555
rpr_mac,period_ns,8.695
rpr_mac,power_mw,83.0067
rpr_mac,setup_slack_ns,0.265658
rpr_mac,synth_cells,34841
rpr_mac,timed_endpoints,49418
rpr_mac,wire_length_um,4.58747e+06
rpr_ringlet,bench_a0_committed_permille,1184
rpr_ringlet,cell_area_um2,680124
rpr_ringlet,core_area_um2,1.61688e+06
rpr_ringlet,die_area_um2,1.65017e+06
rpr_ringlet,excepted_endpoints,6614
rpr_ringlet,exceptions,12
rpr_ringlet,hold_slack_ns,0.059006
rpr_ringlet,max_delays_ns,92.355
rpr_ringlet,period_ns,8.695
rpr_ringlet,power_mw,13.5223
rpr_ringlet,setup_slack_ns,2.38388
rpr_ringlet,synth_cells,22646
rpr_ringlet,timed_endpoints,37087
rpr_ringlet,wire_length_um,1.63946e+06
