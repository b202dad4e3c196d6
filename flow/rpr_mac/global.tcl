# SIDE MARGINS
# The margins beside the partition stack carry the ringlet port wires and
# their buffers. Left open, global placement spreads band logic into them,
# and their vertical routing overflowed beside u_ringlet0. A soft blockage
# keeps global placement out. The port buffers, placed later, still go there.
set block_db [ord::get_db_block]
set core [$block_db getCoreArea]
set halo [expr {round($macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set stack_low {}
set stack_high {}
set stack_west {}
set stack_east {}
foreach ringlet [find_macros $ringlet_master] {
  set box [$ringlet getBBox]
  lappend stack_low [$box yMin]
  lappend stack_high [$box yMax]
  lappend stack_west [$box xMin]
  lappend stack_east [$box xMax]
}
set low [expr {[tcl::mathfunc::min {*}$stack_low] - $halo}]
set high [expr {[tcl::mathfunc::max {*}$stack_high] + $halo}]
set west [odb::dbBlockage_create $block_db [$core xMin] $low [expr {[tcl::mathfunc::min {*}$stack_west] - $halo}] $high]
set east [odb::dbBlockage_create $block_db [expr {[tcl::mathfunc::max {*}$stack_east] + $halo}] $low [$core xMax] $high]
$west setSoft
$east setSoft

# GLOBAL PLACEMENT
set_routing_layers -signal $min_route_layer-$max_route_layer
global_placement -timing_driven -density $place_density -random_seed $place_seed

# SCAN STITCH
set scan_order_file $build/scan_chains.tsv
source scripts/scan_stitch.tcl

# SECOND CORE CHAIN
# The stitch gives each clock one chain, and core_clk has two ports. The
# first chain is cut near its middle and its eastern half becomes the second.
# The cut must not leave a synchronizer's first stage at the end of a chain.
lassign $core_chains first_chain second_chain
set order [open $scan_order_file]
set rows [lmap row [lrange [split [string trim [read $order]] \n] 1 end] {split $row \t}]
close $order
set core_flops [lmap row [lsearch -all -inline -index 0 $rows $first_chain] {lindex $row 2}]
set cut [expr {[llength $core_flops] / 2}]
while {[string match *stage1_q* [lindex $core_flops $cut-1]]} {
  incr cut
}
set head [$block_db findInst [lindex $core_flops $cut]]
set tail [$block_db findInst [lindex $core_flops end]]

set second_in [port_term scan_in\[$second_chain\]]
set source [$second_in getNet]
if {$source eq "NULL"} {
  set source [odb::dbNet_create $block_db scan_in_$second_chain]
  $second_in connect $source
}
[$head findITerm SCD] disconnect
[$head findITerm SCD] connect $source

set first_out [port_term scan_out\[$first_chain\]]
$first_out disconnect
$first_out connect [output_net [$block_db findInst [lindex $core_flops $cut-1]]]
set second_out [port_term scan_out\[$second_chain\]]
set tied [$second_out getNet]
if {$tied ne "NULL"} {
  $second_out disconnect
  remove_unloaded $tied
}
$second_out connect [output_net $tail]

set order [open $scan_order_file w]
puts $order "chain\tposition\tinstance\tclock\tx_um\ty_um"
foreach row $rows {
  lassign $row chain position
  if {$chain == $first_chain && $position >= $cut} {
    set row [lreplace $row 0 1 $second_chain [expr {$position - $cut}]]
  }
  puts $order [join $row \t]
}
close $order
puts "scan stitch: chain $first_chain cut after $cut flops, the rest is chain $second_chain"

# PARTITION CHAINS
# Where the netlist still ties a partition chain's port low (RTL before
# commit fe2af60 left the partitions' scan outputs open), the port is joined
# to its partition's scan output here. A port that the netlist already drives
# from the partition is left alone.
proc tied_low {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_tie* $master]} {
        return 1
      }
      if {![regexp {^sg13g2_(buf|inv)} $master]} {
        return 0
      }
      set next [[[$iterm getInst] findITerm A] getNet]
    }
    set net $next
  }
  return 0
}

foreach index {0 1 2 3} {
  set ringlet [$block_db findInst u_ringlet$index]
  foreach chain {0 1 2 3} {
    set out_port [port_term scan_out\[[expr {4 * $index + $chain}]\]]
    set tied [$out_port getNet]
    if {$tied ne "NULL" && ![tied_low $tied]} {
      continue
    }
    set pin [$ringlet findITerm scan_out\[$chain\]]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block_db u_ringlet${index}_scan_out_$chain]
      $pin connect $net
    }
    if {$tied ne "NULL"} {
      $out_port disconnect
      remove_unloaded $tied
    }
    $out_port connect $net
    puts "scan stitch: u_ringlet$index chain $chain joined to scan_out\[[expr {4 * $index + $chain}]\]"
  }
}

# SPARE CELLS
# After the stitch, which would take the spare flops into the chains. Each
# logic band gets clusters evenly along its centre line: the south band from
# the core edge to the lower SRAM row, the north band from the upper row to
# the partition stack.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_low {}
set sram_high {}
foreach sram [find_macros $buffer_master] {
  lappend sram_low [[$sram getBBox] yMin]
  lappend sram_high [[$sram getBBox] yMax]
}
set band_edges [dict create \
  south [list [$core yMin] [expr {[tcl::mathfunc::min {*}$sram_low] - $halo}]] \
  north [list [expr {[tcl::mathfunc::max {*}$sram_high] + $halo}] [expr {[tcl::mathfunc::min {*}$stack_low] - $halo}]]]
set spare_clusters {}
foreach region $spare_regions {
  lassign [dict get $band_edges $region] band_low band_high
  for {set index 0} {$index < $spare_band_clusters} {incr index} {
    set x [expr {[$core xMin] + ($index + 0.5) * [$core dx] / $spare_band_clusters}]
    lappend spare_clusters $region [expr {$x / $dbu}] [expr {($band_low + $band_high) / 2.0 / $dbu}]
  }
}
source flow/lib/spares.tcl

# ELECTRICAL REPAIR
# The bands are wide, so weak gates end up driving long wires. Slew and load
# repair comes before any timing figure is read.
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Long wires across the SRAM rows leave some add-buffer paths short of the
# core clock before the tree. Gates on them are sized and buffered here.
repair_timing -setup

report_stage global
