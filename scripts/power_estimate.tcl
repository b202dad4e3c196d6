# Power of a placed or tree-stage database at the typical corner, with wires
# estimated from the placement and the activity of a sign-off power run on
# that stage's netlist. An estimate: the wires are not routed.
set block $::env(FLOW_BLOCK)
set stage $::env(FLOW_STAGE)
set build $::env(ESTIMATE_BUILD)
source flow/lib/procs.tcl
source flow/$block/setup.tcl

# LIBRARIES
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [concat $cell_libs(typical) $macro_libs(typical)] {
  read_liberty $lib
}

# DESIGN
read_def $build/$stage.def
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

# ACTIVITY
# The sign-off's activity file keeps its table in a namespace of its own.
namespace eval ::so {}
source $::env(ESTIMATE_ACTIVITY)

# GROUPS
foreach group {tree gates registers logic macros} {
  set total($group) 0.0
}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {[string match "RM_*" $cell] || $cell eq "rpr_ringlet"} {
    set group macros
  } elseif {[string match "*slgcp*" $cell]} {
    set group gates
  } elseif {[regexp {^(clkbuf_|clkload)} $name]} {
    set group tree
  } elseif {[regexp {^sg13g2_s?df} $cell] && ![string match "spare_*" $name]} {
    set group registers
  } else {
    set group logic
  }
  set total($group) [expr {$total($group) + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}

set out [open $::env(ESTIMATE_OUT) w]
set sum 0.0
foreach group {tree gates registers logic macros} {
  puts $out [format "%-10s %8.3f mW" $group [expr {$total($group) * 1e3}]]
  set sum [expr {$sum + $total($group)}]
}
puts $out [format "%-10s %8.3f mW" total [expr {$sum * 1e3}]]
close $out
