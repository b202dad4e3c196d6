# PARTITION PIN DIODES
# The partition's abstract states gate area at its inputs, but the router's
# own antenna repair leaves long top wires into them unprotected, which the
# sign-off check then finds. A diode goes beside every partition input, just
# outside the halo, and beside every top gate that a partition output drives.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $diode_cell]
set offset [expr {round(($macro_halo + 2.0) * $dbu)}]
set diodes 0

proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}

foreach ringlet [find_macros $ringlet_master] {
  set outline [$ringlet getBBox]
  foreach iterm [$ringlet getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {$x - [$outline xMin] < $offset} {
        set x [expr {[$outline xMin] - $offset}]
      } elseif {[$outline xMax] - $x < $offset} {
        set x [expr {[$outline xMax] + $offset}]
      } elseif {$y - [$outline yMin] < $offset} {
        set y [expr {[$outline yMin] - $offset}]
      } else {
        set y [expr {[$outline yMax] + $offset}]
      }
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "partition pin diodes: $diodes"
global_connect
detailed_placement
check_placement

# GLOBAL ROUTE
set_routing_layers -signal $min_route_layer-$max_route_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $build/route.congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_antennas
global_route -start_incremental
repair_design -cap_margin $route_cap_margin -slew_margin $route_slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $route_hold_margin

# SHIFT MODE HOLD
# Shift times every port against one 25 MHz source with no hold window, so
# the ringlet ports need hold cells that functional mode never asks for. The
# functional constraints are read again after this repair and win wherever
# both modes set the same thing.
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $route_hold_margin
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

detailed_placement
file delete $build/route.incremental.rpt
global_route -end_incremental -congestion_report_file $build/route.incremental.rpt
check_placement

# ROUTE GATE
# Detailed routing starts only from a global route without overflow and with
# setup within the margin below. The router accepts a few gcell edges over
# their adjusted capacity, so its congestion report is counted here. It
# writes that report only where congestion is left.
set overflow 0
if {[file exists $build/route.incremental.rpt]} {
  set report [open $build/route.incremental.rpt]
  set overflow [regexp -all -line {^violation type:} [read $report]]
  close $report
}
if {$overflow > 0} {
  error "$overflow gcell edges over capacity after global routing: not routed in detail"
}

estimate_parasitics -global_routing
report_stage groute
set setup_worst [sta::worst_slack -max]
if {$setup_worst < -$route_setup_margin} {
  error [format "setup %.3f ns after global routing, more than %.3f ns short: not routed in detail" \
    $setup_worst $route_setup_margin]
}
write_db $build/groute.odb

# FILL AND DETAILED ROUTE
# Plain fill only: decap cells break the kit's Metal1 spacing rule.
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/route.drc.rpt -verbose 1

# ANTENNAS
repair_antennas
detailed_route -output_drc $build/route.drc.rpt -verbose 1
check_antennas -report_file $build/route.antenna.rpt

estimate_parasitics -global_routing
report_stage route
