# PARTITION CLOCK SPINES
# Each partition takes core_clk and tx_clk through a clock gate of its own in
# u_clkrst, and its clock pins lie within 31 um of the die's centre line. The
# gates are moved to that line, in the rows just south of their partition,
# and one strong buffer south of u_ringlet0 drives the eight gates over two
# straight nets up the centre. Only the resistance of those nets then sets
# the nearest partition apart from the farthest. The tree builder takes each
# spine buffer as one sink and balances it with the top's own registers.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set die [$block getDieArea]
set spine_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

proc gate_driving {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || ![string match *slgcp* [get_property [get_cells -of_objects $driver] ref_name]]} {
    error "$pin is not driven by a clock gate of its own"
  }
  return [get_cells -of_objects $driver]
}

set spine_cells {}
foreach clock $spine_clocks {
  set gate_clocks {}
  foreach index {0 1 2 3} {
    set ringlet [$block findInst u_ringlet$index]
    set gate [$block findInst [get_full_name [gate_driving u_ringlet$index/$clock]]]
    set tap_y [expr {[[$ringlet getBBox] yMin] / double($dbu) - $macro_halo - $row_height}]
    $gate setLocation [expr {round($spine_x * $dbu)}] [expr {round($tap_y * $dbu)}]
    $gate setPlacementStatus PLACED
    lappend gate_clocks [get_pins [$gate getName]/CLK]
    lappend spine_cells [$gate getName]
  }
  set lowest [[$block findInst u_ringlet0] getBBox]
  set spine_y [expr {[$lowest yMin] / double($dbu) - $macro_halo - 3 * $row_height}]
  set spine [insert_buffer -buffer_cell $spine_buffer -load_pins $gate_clocks -location [list $spine_x $spine_y] \
    -buffer_name ${clock}_spine -net_name ${clock}_spine]
  lappend spine_cells [get_full_name $spine]
}
detailed_placement

# The tree builder would otherwise build trees of its own below the spine
# buffers and the gates, and the partitions would drift apart again.
foreach cell $spine_cells {
  set_dont_touch [get_cells $cell]
  set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $cell] -filter "direction == output"]]
}

# CLOCK TREES
set_routing_layers -signal $min_route_layer-$max_route_layer
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# A partition's three clock pins stand two tracks apart on Metal2, so a wire
# with the tree's double spacing leaves too few tracks for the other two.
# The leaf nets into the partitions take the default rule.
foreach index {0 1 2 3} {
  foreach pin {core_clk tx_clk ring_clk} {
    set net [[[$block findInst u_ringlet$index] findITerm $pin] getNet]
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      puts "clock net [$net getName] into u_ringlet$index/$pin: default rule"
    }
  }
}

# Port budgets now count from the mean arrival of each tree.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
report_clock_skew > $build/cts.skew.rpt

# PARTITION CLOCK PINS
# The latency at each partition's clock pins at both corners, nearest
# partition first.
set latency [open $build/cts.partition_latency.txt w]
foreach index {0 1 2 3} {
  foreach pin {core_clk tx_clk rx_clk ring_clk} {
    foreach corner {slow fast} {
      with_output_to_variable text { report_arrival -scene $corner u_ringlet$index/$pin }
      puts $latency "u_ringlet$index/$pin $corner\n$text"
    }
  }
}
close $latency
