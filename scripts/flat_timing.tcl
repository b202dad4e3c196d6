source scripts/flat_design.tcl
source flow/lib/procs.tcl

set result [open $::env(FLAT_RESULT) w]

# ANNOTATION
# Every loaded net must have parasitics. A driver without loads needs none
# (an unused scan input), so only loaded ones are counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "flat timing: no annotation count in the report"
}
set unannotated 0
set listing [open $::env(FLAT_RESULT).unannotated w]
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {[string first / $name] >= 0} {
    set driver [get_pins -quiet $name]
  } else {
    set driver [get_ports -quiet $name]
  }
  set loads 1
  if {[llength $driver] == 1} {
    set net [get_nets -quiet -of_objects $driver]
    set loads [expr {[llength $net] == 0 ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  puts $listing "$name loads $loads"
  if {$loads} {
    incr unannotated
  }
}
close $listing
puts $result "annotation $mode $corner $unannotated"

# SLACK BY PATH GROUP
# Groups are named by the capture clock. Recovery and removal fall into the
# asynchronous group, and the crossing bounds into the path delay group.
foreach {kind side} {setup max hold min} {
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 1000000 -format end
  }
  set groups [group_slacks $text]
  if {![dict size $groups]} {
    error "flat timing: no $kind paths reported in mode $mode at $corner"
  }
  dict for {group figures} $groups {
    lassign $figures worst total count
    puts $result [format "slack %s %s %s %s %.3f %.3f %d" $mode $corner $kind $group $worst $total $count]
  }

  # Failing endpoints by pin, which tells shift paths (SCD) from functional
  # data pins (D) in shift mode.
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(.*\(VIOLATED\)$} $line -> endpoint]} {
      set pin [expr {[string first / $endpoint] >= 0 ? [lindex [split $endpoint /] end] : "port"}]
      dict incr pins $pin
    }
  }
  dict for {pin count} $pins {
    puts $result "violators $mode $corner $kind $pin $count"
  }
  report_checks -path_delay $side -group_path_count 1 -fields {slew cap fanout} \
    > [file rootname $::env(FLAT_RESULT)].$kind.rpt
}

# RESET DOMAINS
# Each domain's reset leaves the second stage of its own synchronizer. In
# shift mode every reset comes from por_n instead, whose checks stand in the
# asynchronous group above.
if {$mode eq "func"} {
  set domains {}
  foreach instance $instances {
    regsub {^u_ringlet} $instance r ringlet
    foreach {side synchronizer} {rx u_rx_reset core u_core_reset tx u_tx_reset} {
      lappend domains ${ringlet}_$side "$instance/$synchronizer.stage2_q*"
    }
  }
  lappend domains top_core {u_clkrst.u_core_rst.stage2_q*}
  lappend domains top_tx {u_clkrst.u_tx_rst.stage2_q*}
  lappend domains ring {u_clkrst.u_ring_rst.stage2_q*}

  set reset_pins [get_pins -hierarchical */RESET_B]
  set probes {}
  foreach {domain pattern} $domains {
    set cells [get_cells $pattern]
    if {[llength $cells] != 1} {
      error "flat timing: domain $domain has [llength $cells] synchronizers matching $pattern"
    }
    set clock_pin [get_pins [get_full_name [lindex $cells 0]]/CLK]
    set figures {}
    set counts {}
    set clock none
    foreach {check side} {recovery max removal min} {
      set paths [find_timing_paths -from $clock_pin -to $reset_pins -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
      lappend counts [llength $paths]
      if {![llength $paths]} {
        lappend figures none
        continue
      }
      set worst [lindex $paths 0]
      lappend figures [format %.3f [get_property $worst slack]]
      set clock [get_name [get_property $worst startpoint_clock]]
      if {![dict exists $probes $side]} {
        dict set probes $side [list $clock_pin [get_property $worst endpoint] [get_property $worst arrival]]
      }
    }
    puts $result "reset $mode $corner $domain [join $figures { }]"
    puts $result "endpoints $mode $corner $domain $clock [join $counts { }]"
  }

  # DERATE IN FORCE
  # The first domain's worst paths are timed again without derates, and the
  # ratio of their arrivals is the derate that the figures above carry.
  unset_timing_derate
  set ratios {}
  foreach side {max min} {
    if {![dict exists $probes $side]} {
      lappend ratios none
      continue
    }
    lassign [dict get $probes $side] from to derated
    set plain [get_property [lindex [find_timing_paths -from $from -to $to -path_delay $side] 0] arrival]
    lappend ratios [format %.3f [expr {$derated / $plain}]]
  }
  puts $result "derate $mode $corner [join $ratios { }]"
}

puts $result "complete $mode $corner"
close $result
