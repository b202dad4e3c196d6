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

# TRANSMIT REGISTERS
# The tree builder reaches the top's tx_clk registers, which the placer
# scatters along the partitions' south edges, through a long wandering
# chain, and they arrive well after every partition sink; that sets the
# flat skew. The target is the partition's latest sink as its timing view
# gives it (max clock tree path at tx_clk) behind the latest partition pin.
# The chain above all of these registers is shortened one step at a time
# and timed again on fresh global routes after each step: a weak buffer
# that drives a long wire is sized up, and a delay buffer whose load sits
# beside it is taken out. Both keep every branch below the chain as it is,
# so the registers stay balanced among themselves. Timing is read on global
# routes, since the placement estimate puts the long spine nets about
# 0.5 ns late.
set view [open $ringlet_views/${ringlet_master}_slow.lib]
set text [read $view]
close $view
set pin_start [string first {pin("tx_clk")} $text]
set tree_path {}
foreach type {min_clock_tree_path max_clock_tree_path} {
  set pattern [string map [list TYPE $type] {timing_type : TYPE;\s+cell_rise\(\w+\) \{\s+values\("([0-9.]+)}]
  if {![regexp -start $pin_start $pattern $text -> value]} {
    error "tx_clk trim: no $type at tx_clk in the partition's slow view"
  }
  lappend tree_path $value
}
set pin_arrival 0.0
foreach index {0 1 2 3} {
  set pin_arrival [expr {max($pin_arrival, [get_property [get_pins u_ringlet$index/tx_clk] arrival_max_rise])}]
}
set target [expr {$pin_arrival + [lindex $tree_path 1]}]

proc clock_buffers {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    lappend found $driver
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

proc top_tx_registers {} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock tx_clk] -filter "is_clock"] {
    if {![string match u_ringlet* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc top_tx_latest {} {
  set latest 0.0
  foreach pin [top_tx_registers] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

proc shared_chain {} {
  global block
  set chain {}
  set first 1
  foreach pin [top_tx_registers] {
    set buffers [clock_buffers [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK]]
    if {$first} {
      set chain $buffers
      set first 0
    } else {
      set chain [lmap buffer $chain {expr {$buffer in $buffers ? $buffer : [continue]}}]
    }
  }
  return $chain
}

proc pin_delay {buffer} {
  set name [$buffer getName]
  return [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
}

# The one load of a buffer whose output net has no other pin, else "".
proc single_load {buffer} {
  set output [[$buffer findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  return [lindex $loads 0]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strong_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set latest [top_tx_latest]
puts [format "tx_clk trim: partition pins %.3f ns, view tree path %s ns, target %.3f ns, %d top registers at %.3f ns" \
  $pin_arrival $tree_path $target [llength [top_tx_registers]] $latest]
for {set step 0} {$step < 8 && $latest - $target >= 0.1} {incr step} {
  set excess [expr {$latest - $target}]
  # A weak buffer on a long wire: its output slew gives it away.
  set weak ""
  set removable ""
  foreach buffer [shared_chain] {
    set master [[$buffer getMaster] getName]
    set delay [pin_delay $buffer]
    set slew [get_property [get_pins [$buffer getName]/X] slew_max]
    if {$master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} && $slew > 0.25} {
      if {$weak eq "" || $delay > [lindex $weak 1]} {
        set weak [list $buffer $delay $slew]
      }
      continue
    }
    set load [single_load $buffer]
    if {$load eq "" || $delay > $excess + 0.1} {
      continue
    }
    lassign [$buffer getLocation] x y
    lassign [[$load getInst] getLocation] load_x load_y
    if {abs($x - $load_x) + abs($y - $load_y) > 30 * $dbu} {
      continue
    }
    if {$removable eq "" || $delay > [lindex $removable 1]} {
      set removable [list $buffer $delay]
    }
  }
  if {$weak ne ""} {
    lassign $weak buffer delay slew
    puts [format "tx_clk trim: %s (%s, %.3f ns, slew %.3f ns) sized up" [$buffer getName] [[$buffer getMaster] getName] $delay $slew]
    $buffer swapMaster $strong_buffer
  } elseif {$removable ne ""} {
    lassign $removable buffer delay
    puts [format "tx_clk trim: %s (%s, %.3f ns) taken out" [$buffer getName] [[$buffer getMaster] getName] $delay]
    set output [[$buffer findITerm X] getNet]
    set input [[$buffer findITerm A] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  } else {
    puts "tx_clk trim: nothing left to shorten on the shared chain"
    break
  }
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -global_routing
  set latest [top_tx_latest]
  puts [format "tx_clk trim: top registers now at %.3f ns" $latest]
}
puts [format "tx_clk trim: %d steps, top registers at %.3f ns against %.3f ns" $step $latest $target]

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
