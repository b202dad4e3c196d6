name,figure,value
rpr_mac,bench_a0_committed_permille,1205
rpr_mac,bench_classa_latency_cycles,24
rpr_mac,bench_client_burst_permille,1000
rpr_mac,bench_line_permille,1000
rpr_mac,cell_area_um2,1.05819e+06
rpr_mac,core_area_um2,1.05166e+07
rpr_mac,die_area_um2,1.06282e+07
rpr_mac,excepted_endpoints,10728
rpr_mac,exceptions,30
rpr_mac,hold_slack_ns,0.133494
rpr_mac,max_delays_ns,61.555
rpr_mac,period_ns,8.695
rpr_mac,power_mw,170.937
rpr_mac,setup_slack_ns,0.604294
rpr_mac,synth_cells,40107
rpr_mac,timed_endpoints,48275
rpr_mac,wire_length_um,4.48709e+06
rpr_ringlet,bench_a0_committed_permille,1184
rpr_ringlet,cell_area_um2,738602
rpr_ringlet,core_area_um2,1.73585e+06
rpr_ringlet,die_area_um2,1.77122e+06
rpr_ringlet,excepted_endpoints,6270
rpr_ringlet,exceptions,12
rpr_ringlet,hold_slack_ns,0.049876
rpr_ringlet,max_delays_ns,85.555
rpr_ringlet,period_ns,8.695
rpr_ringlet,power_mw,31.5282
rpr_ringlet,setup_slack_ns,2.46203
rpr_ringlet,synth_cells,33616
rpr_ringlet,timed_endpoints,35451
rpr_ringlet,wire_length_um,1.84606e+06
