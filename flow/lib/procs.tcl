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

# PIN ORDER
# The pin table of an earlier release, as scripts/pin_order.py writes it: the
# edge of each port and its place along that edge.
proc read_pin_order {path} {
  global pin_order pin_order_edges
  set pin_order {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^# die ([0-9.]+) x ([0-9.]+)} $line -> width height]} {
      set pin_order_edges [dict create south $width north $width west $height east $height]
    }
    set fields [split $line \t]
    if {[string match #* $line] || [llength $fields] < 5 || [lindex $fields 0] eq "pin"} {
      continue
    }
    dict set pin_order [lindex $fields 0] [list [lindex $fields 2] [lindex $fields 4]]
  }
  close $file
  if {![info exists pin_order_edges] || ![dict size $pin_order]} {
    error "$path holds no die line or no pins"
  }
}

# PIN GROUPS
# Places the ports of one group on a stretch of one edge. Ports of the earlier
# release keep their edge, their order and their spacing, and the group keeps
# its start, scaled to the new edge and kept inside the stretch. Ports that
# the earlier release lacks follow at the end, in index order.
proc place_pin_group {edge from to patterns} {
  global pin_order pin_order_edges pin_layer_vertical pin_layer_horizontal
  set names [port_names $patterns]
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  set side [dict get {bottom south top north left west right east} $edge]
  set old {}
  set added {}
  foreach name $names {
    if {![dict exists $pin_order $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $pin_order $name] old_side position
    if {$old_side ne $side} {
      error "pin $name was on the $old_side edge, but its group is on the $side edge"
    }
    lappend old [list $name $position]
  }
  set old [lsort -real -index 1 $old]

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set vertical [expr {$side in {south north}}]
  set length [expr {$vertical ? $width : $height}]
  set track [expr {$vertical ? 0.48 : 0.42}]
  set layer [expr {$vertical ? $pin_layer_vertical : $pin_layer_horizontal}]

  # Offsets from the group's first pin, in tracks
  set offsets {}
  set pitch 2
  if {[llength $old]} {
    set first [lindex $old 0 1]
    foreach entry $old {
      lappend offsets [expr {round(([lindex $entry 1] - $first) / $track)}]
    }
    if {[llength $old] > 1} {
      set pitch [expr {[lindex $offsets end] - [lindex $offsets end-1]}]
    }
    set start [expr {$first * $length / [dict get $pin_order_edges $side]}]
  } else {
    set start $from
  }
  foreach name $added {
    lappend offsets [expr {[llength $offsets] ? [lindex $offsets end] + $pitch : 0}]
  }

  set span [expr {[lindex $offsets end] * $track}]
  if {$span > $to - $from} {
    error "pins $patterns need [format %.2f $span] um, more than the stretch of [format %.2f [expr {$to - $from}]] um"
  }
  set start [expr {min(max($start, $from), $to - $span)}]
  set start [expr {ceil($start / $track - 1e-6) * $track}]
  if {$start + $span > $to + 1e-6} {
    set start [expr {$start - $track}]
  }

  foreach entry $old {
    lappend order [lindex $entry 0]
  }
  lappend order {*}$added
  foreach name $order offset $offsets {
    set along [expr {$start + $offset * $track}]
    set location [dict get [list south [list $along 0] north [list $along $height] \
      west [list 0 $along] east [list $width $along]] $side]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
  if {[llength $added]} {
    puts "pins: $added added at the end of the group of [lindex $order 0]"
  }
}

# Every signal port must have a place by now.
proc check_pins_placed {} {
  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend loose [$bterm getName]
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] ports have no pin group: [lrange $loose 0 9]"
  }
}

# EXTRACTION
# The platform's estimate settings give each cut layer a resistance of its
# own (2 ohm for Via1 to Via4, a tenth of the kit's), and the database keeps
# it from stage to stage. Routed wires are extracted with the cut
# resistances of the technology LEF, so that long nets with many vias are
# timed and repaired at their real slew.
proc lef_cut_resistances {lef} {
  set file [open $lef]
  set text [read $file]
  close $file
  set found {}
  set layer ""
  set cut 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$cut && $layer ne "" && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    }
  }
  if {[dict size $found] == 0} {
    error "$lef gives no cut layer a resistance"
  }
  return $found
}

proc extract_routed {tech_lef rules} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} [lef_cut_resistances $tech_lef] {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
      error "cut layer $layer of $tech_lef is not in the database"
    }
    $cut setResistance $ohms
  }
  extract_parasitics -for_timing -ext_model_file $rules
}
