# CLOCKS
# The tester drives every clock port from one 25 MHz source, so all clocks
# share one waveform and are timed against each other.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name tx_clk -period 40.0 [get_ports tx_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
foreach ringlet {0 1 2 3} {
    create_clock -name r${ringlet}_rx_clk -period 40.0 [get_ports r${ringlet}_rx_clk]
}
foreach ringlet {0 1 2 3} {
    create_generated_clock -name r${ringlet}_tx_clk -source [get_ports tx_clk] -divide_by 1 \
        [get_ports r${ringlet}_tx_clk]
}

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# Shift holds test mode and scan enable high, so every clock gate passes its
# clock and every flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# PORT DELAYS
# Every port gets half the shift period against the clock of the logic
# behind it.
proc shift_ports {clock inputs outputs} {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max 20.0 [get_ports $inputs]
        set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max 20.0 [get_ports $outputs]
        set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
    }
}

# ringlets, with the partition chains rx, core, tx and ring
foreach ringlet {0 1 2 3} {
    set chain [expr {4 * $ringlet}]
    shift_ports r${ringlet}_rx_clk "r${ringlet}_rxd[*] r${ringlet}_rx_ctl[*] scan_in[$chain]" "scan_out[$chain]"
    shift_ports r${ringlet}_tx_clk {} "r${ringlet}_txd[*] r${ringlet}_tx_ctl[*]"
    shift_ports core_clk "scan_in[[expr {$chain + 1}]]" "scan_out[[expr {$chain + 1}]]"
    shift_ports tx_clk "scan_in[[expr {$chain + 2}]]" "scan_out[[expr {$chain + 2}]]"
    shift_ports ring_clk "scan_in[[expr {$chain + 3}]]" "scan_out[[expr {$chain + 3}]]"
}

# client streams and the top chains
shift_ports core_clk {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tdest[*]
                      s_axis_tuser[*] m_axis_tready scan_in[16] scan_in[17]} \
                     {s_axis_tready s_axis_send[*] m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*]
                      m_axis_tlast m_axis_tid[*] scan_out[16] scan_out[17]}
shift_ports tx_clk {scan_in[18]} {scan_out[18]}
shift_ports ring_clk {rr_in_data[*] rr_in_valid scan_in[19]} {rr_out_data[*] rr_out_valid scan_out[19]}

# ASYNCHRONOUS INPUTS
# The tester holds power-on reset and loss of signal still through shift.
# Both are bounded within one shift period, and their release is not timed.
set async_inputs [get_ports {por_n r*_los}]
set_max_delay 40.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# CLOCK DOMAIN CROSSINGS
# Shift takes every flop's scan input, so the functional crossings carry no
# data here. They keep the bound and the open hold of functional mode, at
# the shift period, instead of being timed as synchronous paths between trees
# that were balanced apart. The partition crossings of functional mode have
# no path in shift and are left out.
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
