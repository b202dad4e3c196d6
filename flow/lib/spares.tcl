set block_db [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block_db getCoreArea]
set site [[lindex [$block_db getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# SIZE
# Every cluster in spare_clusters (region, x and y in um) gets the same number
# of kits, so that the spares come to spare_share of the placed cells.
set kit_size 0
foreach {master count} $spare_kit {
  if {[$db findMaster $master] eq "NULL"} {
    error "spares: no cell $master"
  }
  incr kit_size $count
}
set cluster_count [expr {[llength $spare_clusters] / 3}]
set kits [expr {max(1, round($spare_share * [stage_cell_count] / double($kit_size * $cluster_count)))}]
set tie [$db findMaster $spare_tie]

# LAYOUT
# The spares of a cluster start on a grid around its point, each with its tie
# cell beside it, and the legalizer then moves them into free sites nearby.
set per_cluster [expr {$kits * $kit_size}]
set columns [expr {int(ceil(sqrt($per_cluster)))}]
set column_pitch [expr {round($spare_column_pitch * $dbu / $site_width) * $site_width}]
set row_pitch [expr {2 * $row_height}]

proc spare_spot {x y column row} {
  global core columns column_pitch row_pitch site_width row_height per_cluster
  set rows [expr {int(ceil(double($per_cluster) / $columns))}]
  set left [expr {$x - ($columns - 1) * $column_pitch / 2}]
  set bottom [expr {$y - ($rows - 1) * $row_pitch / 2}]
  set left [expr {min(max($left, [$core xMin]), [$core xMax] - $columns * $column_pitch)}]
  set bottom [expr {min(max($bottom, [$core yMin]), [$core yMax] - $rows * $row_pitch)}]
  set spot_x [expr {$left + $column * $column_pitch}]
  set spot_y [expr {$bottom + $row * $row_pitch}]
  set spot_x [expr {[$core xMin] + (($spot_x - [$core xMin]) / $site_width) * $site_width}]
  set spot_y [expr {[$core yMin] + (($spot_y - [$core yMin]) / $row_height) * $row_height}]
  return [list $spot_x $spot_y]
}

# CELLS
# Every input of a spare is tied low by a tie cell of its own, so that a fix
# opens one short tie net, and the outputs stay open. The net's name differs
# from the tie cell's, since a Verilog netlist can't hold both.
set made {}
foreach {region x_um y_um} $spare_clusters {
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set slot 0
  for {set kit 0} {$kit < $kits} {incr kit} {
    foreach {master_name count} $spare_kit {
      set master [$db findMaster $master_name]
      regsub {^sg13g2_(.*)_[0-9]+$} $master_name {\1} kind
      for {set copy 0} {$copy < $count} {incr copy} {
        if {![info exists next($region)]} {
          set next($region) 0
        }
        set name [format "spare_%s_%03d_%s" $region $next($region) $kind]
        incr next($region)
        set inst [odb::dbInst_create $block_db $master $name]
        set tie_inst [odb::dbInst_create $block_db $tie ${name}_tie]
        set net [odb::dbNet_create $block_db ${name}_low]
        [$tie_inst findITerm L_LO] connect $net
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            $iterm connect $net
          }
        }

        lassign [spare_spot $x $y [expr {$slot % $columns}] [expr {$slot / $columns}]] spot_x spot_y
        $inst setLocation $spot_x $spot_y
        $inst setPlacementStatus PLACED
        $tie_inst setLocation [expr {$spot_x + [$master getWidth]}] $spot_y
        $tie_inst setPlacementStatus PLACED
        incr slot

        # A dont_touch flop stops the tree builder, so flops stay free.
        if {![$master isSequential]} {
          $inst setDoNotTouch 1
        }
        $tie_inst setDoNotTouch 1
        $net setDoNotTouch 1
        dict incr made "$region $kind"
      }
    }
  }
}

global_connect
detailed_placement
check_placement

foreach key [lsort [dict keys $made]] {
  puts "spares: [lindex $key 0] [lindex $key 1] [dict get $made $key]"
}
puts "spares: $kits kits of $kit_size in each of $cluster_count clusters"
