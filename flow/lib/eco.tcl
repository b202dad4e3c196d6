# ROUTED TIMING
# The last misses are mended on the routed database, with its extracted
# parasitics: long wires whose load the global-route estimate put under the
# limits, and setup or hold short of the margins below. Only the nets of
# cells that the repair adds, resizes or moves lose their wires, and the
# router mends those alone.
extract_routed $tech_lef $platform/IHP_rcx_patterns.rules
puts [format "eco: routed setup %.3f ns, hold %.3f ns, margins %.3f and %.3f ns" \
  [sta::worst_slack -max] [sta::worst_slack -min] $eco_setup_margin $eco_hold_margin]

# SNAPSHOT
proc signal_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

set block [ord::get_db_block]
set nets_before [signal_net_pins]

# REPAIR
remove_fillers
set cells_before [cell_places]
global_route -start_incremental
repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Shift mode times the ports against its own slow source with no hold
# window, so its hold is mended too, and the functional constraints come
# back last.
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $eco_hold_margin
read_sdc $func_sdc
set_propagated_clock [all_clocks]
# Timing repair remaps and rebuffers without regard to load or slew, and
# its new cells can drive long wires: the limits are mended once more.
repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
detailed_placement
check_placement

# TOUCHED NETS
set touched {}
dict for {name terms} [signal_net_pins] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $terms} {
    dict set touched $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $place} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}
set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: [dict size $touched] nets touched, $rewired of them lose their wires"

# ROUTE THE TOUCHED NETS
file delete $build/eco.incremental.rpt
global_route -end_incremental -congestion_report_file $build/eco.incremental.rpt
if {[file exists $build/eco.incremental.rpt]} {
  set report [open $build/eco.incremental.rpt]
  set overflow [regexp -all -line {^violation type:} [read $report]]
  close $report
  if {$overflow > 0} {
    error "eco: $overflow gcell edges over capacity after the incremental global route"
  }
}
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/eco.drc.rpt -verbose 0
repair_antennas
detailed_route -output_drc $build/eco.drc.rpt -verbose 0
check_antennas -report_file $build/eco.antenna.rpt

# The shift constraints stay loaded in this session under the functional
# ones, so timing is reported by the final stage, which reads only the
# functional constraints.
