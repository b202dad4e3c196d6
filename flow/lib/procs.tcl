# MACROS BY QUERY
# Instances whose master matches the pattern, sorted by name.
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

proc place_macro_at {inst x y orientation} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# A hard placement blockage over the macro and its halo.
proc block_halo {inst halo} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# PORTS BY QUERY
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary -unique $names]
}

# PORT BUFFERS
# Keeps the buffer on each port, which later repairs would otherwise remove
# where a port meets a single gate.
proc keep_port_buffers {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
}

# STAGE REPORTS
# Worst and total negative slack of each path group, which the timer names by
# capture clock: setup at the slow corner, hold at the worse of both.
proc report_stage {stage} {
  global build
  with_output_to_variable setup { report_checks -path_delay max -corner slow -group_path_count 100000 -format end }
  with_output_to_variable hold { report_checks -path_delay min -group_path_count 100000 -format end }
  set out [open $build/$stage.summary.txt w]
  foreach {kind text} [list setup $setup hold $hold] {
    dict for {group figures} [group_slacks $text] {
      lassign $figures worst total count
      puts $out [format "%-6s %-12s wns %8.3f tns %10.3f endpoints %d" $kind $group $worst $total $count]
    }
  }
  puts $out [format "cells %d area %.1f utilization %.3f" \
    [stage_cell_count] [stage_cell_area] [stage_utilization]]
  close $out
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} > $build/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 3 > $build/$stage.hold.rpt
}

# Parses the end-point tables that report_checks -format end prints, one
# under each "max_delay/setup group NAME" or "min_delay/hold group NAME" line.
proc group_slacks {text} {
  set groups {}
  set group ""
  foreach line [split $text \n] {
    if {[regexp {^m(ax|in)_delay/\w+ group (.+)$} $line -> side name]} {
      set group [string map {" " _} $name]
    } elseif {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      if {![dict exists $groups $group]} {
        dict set groups $group [list $slack 0.0 0]
      }
      lassign [dict get $groups $group] worst total count
      dict set groups $group [list [expr {min($worst, $slack)}] \
        [expr {$total + min(0.0, $slack)}] [expr {$count + 1}]]
    }
  }
  return $groups
}

proc stage_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isFiller]} {
      incr count
    }
  }
  return $count
}

proc stage_cell_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# Cell area over the core less the macros.
proc stage_utilization {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set free [expr {$free - double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return [expr {[stage_cell_area] / $free}]
}

# PIN GROUPS
# Keeps the ports of each group together, in index order, within a stretch of one edge.
proc constrain_pins {edge from to patterns} {
  set names [port_names $patterns]
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region $edge:[format %.2f $from]-[format %.2f $to] -group -order
}
