source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name tx_clk -period 12.86 [get_ports tx_clk]
create_clock -name rx_clk -period 12.86 [get_ports rx_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# The transmit clock leaves with the data, and the far end times txd against it.
create_generated_clock -name tx_clk_fwd -source [get_ports tx_clk] -divide_by 1 [get_ports tx_clk_fwd]

set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -setup 0.386 [get_clocks {tx_clk rx_clk tx_clk_fwd}]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# Functional mode runs with scan and the reset bypass off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# RECEIVE PORTS
# The top gives 6.4 ns max and 1.5 ns min at its pins against rN_rx_clk. Its
# port buffers and wires to this block may skew data against clock by 0.2 ns
# either way, so the block takes 6.6 ns max and 1.3 ns min at its own pins.
set receive [get_ports {rxd[*] rx_ctl[*]}]
set_input_delay -clock rx_clk -max 6.6 $receive
set_input_delay -clock rx_clk -min 1.3 $receive

# TRANSMIT PORTS
# The top's 5.8 ns to the forwarded clock grows by the same 0.2 ns of skew
# between its data and clock buffers.
set transmit [get_ports {txd[*] tx_ctl[*]}]
set_output_delay -clock tx_clk_fwd -max 6.0 $transmit
set_output_delay -clock tx_clk_fwd -min -0.2 $transmit

# CORE PORTS
# Add stream, copied frames and the fairness exchange meet top registers on
# core_clk across up to three partitions of wire. Of the 8.434 ns left after
# uncertainty the top keeps 4.3 ns for its flop, the buffered wire and setup,
# and the block keeps 4.1 ns on each side.
set core_time [at_mean_arrival core_clk]
set core_inputs [get_ports {add_valid add_sof add_region[*] add_data[*] peer_adv_* peer_rcv_*}]
set core_outputs [get_ports {add_credit[*] rcv_* fair_adv_* fair_rcv_*}]
set_input_delay {*}$core_time -max 4.3 $core_inputs
set_input_delay {*}$core_time -min 0.0 $core_inputs
set_output_delay {*}$core_time -max 4.3 $core_outputs
set_output_delay {*}$core_time -min 0.0 $core_outputs

# TRANSMIT STATUS
# The top samples tx_idle through a synchronizer, so half the period is ample.
set tx_time [at_mean_arrival tx_clk]
set_output_delay {*}$tx_time -max 6.43 [get_ports tx_idle]
set_output_delay {*}$tx_time -min 0.0 [get_ports tx_idle]

# REGISTER RING
# The ring passes from one partition's rr_out_* straight to the next one's
# rr_in_*, with no top register between them. Of the 40 ns ring period less
# 1.2 ns of uncertainty, each partition keeps 16 ns inside on its side of
# the hop and the wire between them 6.8 ns, so each port's delay, the time
# outside the partition, is 40 - 1.2 - 16 = 22.8 ns.
set ring_time [at_mean_arrival ring_clk]
set ring_inputs [get_ports {rr_in_* ring_rst_n}]
set_input_delay {*}$ring_time -max 22.8 $ring_inputs
set_input_delay {*}$ring_time -min 0.0 $ring_inputs
set_output_delay {*}$ring_time -max 22.8 [get_ports rr_out_*]
set_output_delay {*}$ring_time -min 0.0 [get_ports rr_out_*]

# ring_rst_n also clears the configuration loads' answer synchronizers in
# the other domains. Those paths keep the ring's 22.8 ns outside and get the
# same 4 ns of wire as the other reset requests, with no removal check.
set ring_reset_domains [get_clocks {core_clk rx_clk tx_clk}]
set_max_delay -ignore_clock_latency 26.8 -from [get_ports ring_rst_n] -to $ring_reset_domains
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_domains

# SCAN PORTS
# Each chain stays in one clock domain, and its ports get half that period.
foreach {index time delay} [list 0 [at_mean_arrival rx_clk] 6.43 1 $core_time 4.35 2 $tx_time 6.43 3 $ring_time 20.0] {
  set_input_delay {*}$time -max $delay [get_ports scan_in\[$index\]]
  set_input_delay {*}$time -min 0.0 [get_ports scan_in\[$index\]]
  set_output_delay {*}$time -max $delay [get_ports scan_out\[$index\]]
  set_output_delay {*}$time -min 0.0 [get_ports scan_out\[$index\]]
}

# ASYNCHRONOUS INPUTS
# Reset requests and oos_req enter reset synchronizers or a sync_bit, so they
# need only a bound on their wire, and no hold check.
set asynchronous [get_ports {rx_rst_n core_rst_n tx_rst_n oos_req}]
set_max_delay -ignore_clock_latency 4.0 -from $asynchronous
set_false_path -hold -from $asynchronous

# CLOCK CROSSINGS
# Every crossing goes through a synchronizer, a Gray-coded FIFO pointer or a
# held cfg_load word. Its delay is bounded by the faster clock's period, so a
# pointer bit never lands a full period after its neighbour, and the hold
# check is meaningless between unrelated clocks.
foreach {from to bound} {
  core_clk tx_clk   8.695
  tx_clk   core_clk 8.695
  core_clk rx_clk   8.695
  rx_clk   core_clk 8.695
  rx_clk   tx_clk   12.86
  tx_clk   rx_clk   12.86
  ring_clk core_clk 8.695
  core_clk ring_clk 8.695
  ring_clk tx_clk   12.86
  tx_clk   ring_clk 12.86
  ring_clk rx_clk   12.86
  rx_clk   ring_clk 12.86
} {
  set_max_delay -ignore_clock_latency $bound -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
