set block $::env(FLOW_BLOCK)
set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
set build build/$block
source flow/lib/procs.tcl
source flow/$block/setup.tcl

# LIBRARIES
# Setup at the slow corner alone, one mode a session.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [concat $cell_libs(slow) $macro_libs(slow)] {
  read_liberty $lib
}

# DESIGN
read_db $build/$stage.odb
if {[lsearch -exact {cts route final} $stage] >= 0} {
  set ::clock_tree_built 1
}
read_sdc constraints/$block.$mode.sdc
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
estimate_parasitics -placement

# SLACK BY CLOCK
# Each path group is named by its capture clock, and a clock's worst slack is
# also given as a share of its period.
with_output_to_variable setup { report_checks -path_delay max -group_path_count 100000 -format end }
set out [open $build/$stage.$mode.slack.txt w]
puts $out [format "%-6s %-14s %9s %10s %9s %9s" mode group wns_ns tns_ns period_ns share]
dict for {group figures} [group_slacks $setup] {
  lassign $figures worst total count
  set clock [get_clocks -quiet $group]
  if {[llength $clock]} {
    set period [get_property $clock period]
    puts $out [format "%-6s %-14s %9.3f %10.3f %9.3f %8.1f%%" $mode $group $worst $total $period \
      [expr {100.0 * $worst / $period}]]
  } else {
    puts $out [format "%-6s %-14s %9.3f %10.3f %9s %9s" $mode $group $worst $total - -]
  }
}
close $out
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $build/$stage.$mode.setup.rpt
