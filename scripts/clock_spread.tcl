# Clock arrival spread at the registers of one level and stage, split into
# registers clocked straight from the tree and registers behind a bank gate.
set block $::env(FLOW_BLOCK)
set stage $::env(FLOW_STAGE)
set build $::env(SPREAD_BUILD)
source flow/lib/procs.tcl
source flow/$block/setup.tcl

# LIBRARIES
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
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

# The spread is a figure of the tree, so it is taken without the derates.
unset_timing_derate

# A register is gated when a bank gate stands anywhere up its clock path.
proc clock_source_kind {net} {
  for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return tree
    }
    set master [[$driver getInst] getMaster]
    if {[string match "*slgcp*" [$master getName]]} {
      return gated
    }
    if {![regexp {_(buf|inv)_} [$master getName]]} {
      return tree
    }
    set net NULL
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set net [$term getNet]
      }
    }
  }
  return tree
}

# ARRIVALS
set out [open $::env(SPREAD_OUT) w]
puts $out [format "%-10s %-8s %6s %8s %8s %8s" clock sinks count early late spread]
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    continue
  }
  set name [get_name $clock]
  foreach kind {tree gated all} {
    set range($kind) {1e9 -1e9 0}
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set kind [clock_source_kind [[$inst findITerm [get_property [get_property $pin liberty_port] name]] getNet]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach group [list $kind all] {
      lassign $range($group) low high count
      set range($group) [list [expr {min($low, $early)}] [expr {max($high, $late)}] [incr count]]
    }
  }
  foreach kind {tree gated all} {
    lassign $range($kind) low high count
    if {$count == 0} {
      puts $out [format "%-10s %-8s %6d %8s %8s %8s" $name $kind 0 - - -]
    } else {
      puts $out [format "%-10s %-8s %6d %8.3f %8.3f %8.3f" $name $kind $count $low $high [expr {$high - $low}]]
    }
  }
}
close $out
