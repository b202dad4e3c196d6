set block $::env(FLOW_BLOCK)
set out $::env(HANDOFF_DIR)
set build build/$block
source flow/lib/procs.tcl
source flow/$block/setup.tcl

# LIBRARIES AND PARASITICS
# All three corners are loaded, so that each port budget is resolved against
# the register nearest the mean arrival at every corner and one file serves
# them all.
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $cell_libs($corner) $macro_libs($corner)] {
    read_liberty -corner $corner $lib
  }
}
read_db $build/final.odb
foreach corner $corners {
  read_spef -corner $corner $out/${block}_$corner.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
if {[info exists ::env(HANDOFF_SDC_OUT)]} {
  read_sdc constraints/$block.$::env(HANDOFF_MODE).sdc
  set_propagated_clock [all_clocks]
  write_sdc -digits 6 $::env(HANDOFF_SDC_OUT)
} else {
  # A chip team loads the file without the sign-off helper, so any file that
  # the constraints source is refused here.
  rename source {}
  proc source {args} {
    error "the constraints source [lindex $args end], which the hand-off must not need"
  }
  read_sdc $::env(HANDOFF_SDC)
}

# TIMING SUMMARY
# Worst and total slack of each path group at each corner, then the gaps in
# the constraints. The file written from the committed constraints and the
# one from the hand-off file must be the same.
set summary [open $::env(HANDOFF_SUMMARY) w]
foreach corner $corners {
  foreach {kind side} {setup max hold min} {
    with_output_to_variable text {
      report_checks -path_delay $side -corner $corner -group_path_count 100000 -format end -digits 4
    }
    dict for {group figures} [group_slacks $text] {
      lassign $figures worst total count
      puts $summary [format "%-5s %-7s %-14s wns %9.4f tns %11.4f endpoints %d" \
        $kind $corner $group $worst $total $count]
    }
  }
}
with_output_to_variable text { check_setup -verbose }
puts $summary [string trim $text]
close $summary

report_checks -path_delay max -corner slow
report_checks -path_delay min -corner fast
