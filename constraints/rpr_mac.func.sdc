# CLOCKS
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name tx_clk -period 12.86 [get_ports tx_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
foreach ringlet {0 1 2 3} {
    create_clock -name r${ringlet}_rx_clk -period 12.86 [get_ports r${ringlet}_rx_clk]
}

# Each partition forwards its gated tx_clk with the transmit data, so the
# transmit budget is taken against the clock as it leaves the block.
foreach ringlet {0 1 2 3} {
    create_generated_clock -name r${ringlet}_tx_clk -source [get_ports tx_clk] -divide_by 1 \
        [get_ports r${ringlet}_tx_clk]
}

set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -setup 0.386 [get_clocks {tx_clk r*_rx_clk r*_tx_clk}]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# Functional mode holds scan and test mode off, so the reset synchronizers
# and clock gates are timed on their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# RINGLET RECEIVE
# The framer's window is given at the pins, so these delays count from the
# receive clock as it enters the block.
foreach ringlet {0 1 2 3} {
    set inputs [get_ports "r${ringlet}_rxd[*] r${ringlet}_rx_ctl[*]"]
    set_input_delay -clock r${ringlet}_rx_clk -max 6.4 $inputs
    set_input_delay -clock r${ringlet}_rx_clk -min 1.5 $inputs
}

# RINGLET TRANSMIT
foreach ringlet {0 1 2 3} {
    set outputs [get_ports "r${ringlet}_txd[*] r${ringlet}_tx_ctl[*]"]
    set_output_delay -clock r${ringlet}_tx_clk -max 5.8 $outputs
    set_output_delay -clock r${ringlet}_tx_clk -min 0.0 $outputs
}

# CLIENT STREAMS
set client [at_mean_arrival core_clk]
set client_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast
                              s_axis_tdest[*] s_axis_tuser[*] m_axis_tready}]
set client_outputs [get_ports {s_axis_tready s_axis_send[*] m_axis_tvalid m_axis_tdata[*]
                               m_axis_tkeep[*] m_axis_tlast m_axis_tid[*]}]
set_input_delay {*}$client -max 3.3 $client_inputs
set_input_delay {*}$client -min 0.0 $client_inputs
set_output_delay {*}$client -max 3.3 $client_outputs
set_output_delay {*}$client -min 0.0 $client_outputs

# REGISTER RING
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 20.0 [get_ports {rr_in_data[*] rr_in_valid}]
set_input_delay {*}$ring -min 0.0 [get_ports {rr_in_data[*] rr_in_valid}]
set_output_delay {*}$ring -max 20.0 [get_ports {rr_out_data[*] rr_out_valid}]
set_output_delay {*}$ring -min 0.0 [get_ports {rr_out_data[*] rr_out_valid}]

# SCAN PORTS
# A chain's first flop still checks its scan input, and its last flop still
# drives the scan output, in functional mode. Both ends are timed at half the
# period of the chain's clock.
set chain_clocks {}
foreach ringlet {0 1 2 3} {
    lappend chain_clocks r${ringlet}_rx_clk core_clk tx_clk ring_clk
}
lappend chain_clocks core_clk core_clk tx_clk ring_clk
set chain 0
foreach clock $chain_clocks {
    set outside [at_mean_arrival $clock]
    set half [expr {[get_property [get_clocks $clock] period] / 2}]
    set_input_delay {*}$outside -max $half [get_ports "scan_in[$chain]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in[$chain]"]
    set_output_delay {*}$outside -max $half [get_ports "scan_out[$chain]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out[$chain]"]
    incr chain
}

# ASYNCHRONOUS INPUTS
# Power-on reset asserts at once and each domain releases it through its own
# synchronizer. Loss of signal enters through a two-flop synchronizer. Both
# are bounded to one core period, and hold is not checked because each is
# retimed before use.
set async_inputs [get_ports {por_n r*_los}]
set_max_delay 8.695 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# CLOCK DOMAIN CROSSINGS
# Every crossing goes through a configuration load, a status handshake or a
# two-flop synchronizer, so only the skew between its bits matters. Each is
# bounded by the shorter of the two periods and hold is left unchecked.
proc bound_crossing {from to} {
    set limit [expr {min([get_property [get_clocks $from] period], [get_property [get_clocks $to] period])}]
    set_max_delay $limit -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# out-of-service control, gate enables and transmit idle
bound_crossing core_clk tx_clk
bound_crossing tx_clk core_clk

# register ring to the top core and status back
bound_crossing ring_clk core_clk
bound_crossing core_clk ring_clk

# receive reset requests into each partition
foreach ringlet {0 1 2 3} {
    bound_crossing core_clk r${ringlet}_rx_clk
}

# ring reset into each partition's receive and transmit load handshakes
bound_crossing ring_clk tx_clk
foreach ringlet {0 1 2 3} {
    bound_crossing ring_clk r${ringlet}_rx_clk
}
