source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name tx_clk -period 40.0 [get_ports tx_clk]
create_clock -name rx_clk -period 40.0 [get_ports rx_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
create_generated_clock -name tx_clk_fwd -source [get_ports tx_clk] -divide_by 1 [get_ports tx_clk_fwd]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# Shift mode: scan flops take scan data, and every reset follows its request pin.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORTS BY DOMAIN
# Every port gets half the shift period on the outside.
set rx_time [at_mean_arrival rx_clk]
set core_time [at_mean_arrival core_clk]
set tx_time [at_mean_arrival tx_clk]
set ring_time [at_mean_arrival ring_clk]

set rx_inputs [get_ports {rxd[*] rx_ctl[*] rx_rst_n scan_in[0]}]
set core_inputs [get_ports {add_valid add_sof add_region[*] add_data[*] peer_adv_* peer_rcv_* core_rst_n scan_in[1]}]
set tx_inputs [get_ports {tx_rst_n oos_req scan_in[2]}]
set ring_inputs [get_ports {rr_in_* ring_rst_n scan_in[3]}]
set rx_outputs [get_ports {scan_out[0]}]
set core_outputs [get_ports {add_credit[*] rcv_* fair_adv_* fair_rcv_* scan_out[1]}]
set tx_outputs [get_ports {txd[*] tx_ctl[*] tx_idle scan_out[2]}]
set ring_outputs [get_ports {rr_out_* scan_out[3]}]

foreach {time inputs outputs} [list \
    $rx_time $rx_inputs $rx_outputs \
    $core_time $core_inputs $core_outputs \
    $tx_time $tx_inputs $tx_outputs \
    $ring_time $ring_inputs $ring_outputs] {
  set_input_delay {*}$time -max 20.0 $inputs
  set_input_delay {*}$time -min 0.0 $inputs
  set_output_delay {*}$time -max 20.0 $outputs
  set_output_delay {*}$time -min 0.0 $outputs
}

# CLOCK CROSSINGS
# Each chain stays within one clock domain, so the functional crossings carry
# no scan data while shifting. As in functional mode they are bounded, here
# by one shift period, with no hold check between the unrelated clocks.
foreach from {core_clk tx_clk rx_clk ring_clk} {
  foreach to {core_clk tx_clk rx_clk ring_clk} {
    if {$from ne $to} {
      set_max_delay -ignore_clock_latency 40.0 -from [get_clocks $from] -to [get_clocks $to]
      set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}
