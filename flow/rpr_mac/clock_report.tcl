set block rpr_mac
set build build/$block
source flow/lib/procs.tcl
source flow/$block/setup.tcl
set corner $::env(FLOW_CORNER)

# LIBRARIES
# One corner a session, so every arrival below is that corner's.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [concat $cell_libs($corner) $macro_libs($corner)] {
  read_liberty $lib
}

# DESIGN
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_routed $tech_lef $platform/IHP_rcx_patterns.rules

# ARRIVALS
# Rising edges, early and late derates as the SDC sets them. Macros (SRAMs
# and partitions) are left out of the register figures.
proc arrival_range {pins} {
  set early 1e9
  set late -1e9
  foreach pin $pins {
    set early [expr {min($early, [get_property $pin arrival_min_rise])}]
    set late [expr {max($late, [get_property $pin arrival_max_rise])}]
  }
  return [list $early $late]
}

set out [open $build/final.clock_$corner.txt w]
puts $out [format "%-9s %-22s %8s %8s" clock sinks early late]
foreach clock {core_clk tx_clk} {
  set partition_late {}
  foreach index {0 1 2 3} {
    lassign [arrival_range [get_pins u_ringlet$index/$clock]] early late
    lappend partition_late $late
    puts $out [format "%-9s %-22s %8.3f %8.3f" $clock u_ringlet$index/$clock $early $late]
  }
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![[$inst getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  lassign [arrival_range $registers] early late
  set earliest_late 1e9
  foreach pin $registers {
    set earliest_late [expr {min($earliest_late, [get_property $pin arrival_max_rise])}]
  }
  puts $out [format "%-9s %-22s %8.3f %8.3f" $clock "[llength $registers] registers" $early $late]
  puts $out [format "%-9s partition pins spread %.3f, register late spread %.3f" $clock \
    [expr {[tcl::mathfunc::max {*}$partition_late] - [tcl::mathfunc::min {*}$partition_late]}] \
    [expr {$late - $earliest_late}]]
}
close $out
