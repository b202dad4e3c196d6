# EXTRACTED TIMING
extract_routed $tech_lef $platform/IHP_rcx_patterns.rules
report_stage final
report_clock_skew > $build/final.skew.rpt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner >> $build/final.latency.rpt
}
check_placement

# CLOCK ARRIVALS
# Rising arrival at each partition's clock pins, and the spread over the
# top's own registers (macros left out). The early figure is the least over
# both corners (fast, early derate), the late one the most (slow, late).
proc arrival_range {pins} {
  set early 1e9
  set late -1e9
  foreach pin $pins {
    set early [expr {min($early, [get_property $pin arrival_min_rise])}]
    set late [expr {max($late, [get_property $pin arrival_max_rise])}]
  }
  return [list $early $late]
}

set arrivals [open $build/final.clock_arrival.txt w]
puts $arrivals [format "%-8s %-22s %8s %8s" clock sinks early late]
foreach clock {core_clk tx_clk} {
  foreach index {0 1 2 3} {
    lassign [arrival_range [get_pins u_ringlet$index/$clock]] early late
    puts $arrivals [format "%-8s %-22s %8.3f %8.3f" $clock u_ringlet$index/$clock $early $late]
  }
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  lassign [arrival_range $registers] early late
  puts $arrivals [format "%-8s %-22s %8.3f %8.3f" $clock "[llength $registers] registers" $early $late]
}
close $arrivals
