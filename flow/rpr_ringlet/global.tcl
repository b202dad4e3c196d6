# GLOBAL PLACEMENT
set_routing_layers -signal $min_route_layer-$max_route_layer
global_placement -timing_driven -density $place_density -random_seed $place_seed

# The placer treats the halo blockages as density alone, and the rr_in pins
# draw a few cells into the channel between the STQ halves. Legalizing here
# moves them out before the chains are ordered.
detailed_placement

# SCAN STITCH
# Chains are ordered by place within each clock domain, now that the flops
# have places.
set scan_order_file $build/scan_chains.tsv
source scripts/scan_stitch.tcl

# SPARE CELLS
# After the stitch, which would take the spare flops into the chains. One
# cluster sits at the centre of each region's registers, found by the names
# that the units give their cells.
set spare_clusters {}
foreach region $spare_regions {
  set sums($region) {0 0 0}
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set region ""
  foreach candidate $spare_regions {
    foreach pattern $spare_cells($candidate) {
      if {$region eq "" && [string match $pattern $name]} {
        set region $candidate
      }
    }
  }
  if {$region ne ""} {
    lassign [$inst getLocation] x y
    lassign $sums($region) sum_x sum_y count
    set sums($region) [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach region $spare_regions {
  lassign $sums($region) sum_x sum_y count
  if {!$count} {
    error "spares: no register of region $region"
  }
  lappend spare_clusters $region [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]
}
source flow/lib/spares.tcl

estimate_parasitics -placement
report_stage global
