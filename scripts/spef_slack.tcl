set block rpr_mac
source flow/$block/setup.tcl
set corner slow
set reports $::env(SLACK_REPORTS)

# LIBRARIES AND NETLIST
# The hand-off netlist with the partition's timing views, so that two SPEF
# files of the same layout are timed on exactly the same design.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [concat $cell_libs($corner) $macro_libs($corner)] {
  read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design $block

# PARASITICS
read_spef $::env(SLACK_SPEF)
report_parasitic_annotation -report_unannotated > $reports.annotation.txt

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# SLACK
report_checks -path_delay max -path_group core_clk -group_path_count 20 -endpoint_path_count 1 -format end \
  -digits 4 > $reports.ends.txt
file delete $reports.paths.txt
foreach end $::env(SLACK_ENDS) {
  set pin [get_pins [string map {[ \\[ ] \\]} $end]]
  puts "$end: [llength $pin] pin"
  report_checks -path_delay max -to $pin -format full_clock_expanded -fields {slew cap input_pins} -digits 4 \
    >> $reports.paths.txt
}
report_worst_slack -max -digits 4
