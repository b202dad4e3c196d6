set block $::env(FLOW_BLOCK)
set stage $::env(FLOW_STAGE)
set build build/$block
source flow/lib/procs.tcl
source flow/$block/setup.tcl
set corner $::env(FLOW_CORNER)

# LIBRARIES
# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [concat $cell_libs($corner) $macro_libs($corner)] {
  read_liberty $lib
}

# DESIGN
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc $build/views/$block.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$stage in {route eco final}} {
  extract_routed $tech_lef $platform/IHP_rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name ${block}_$corner -cell_name $block $build/views/${block}_$corner.lib
# The block's own layers are closed whole. Its signals stay below
# $strap_layer, which carries only the supply straps, so that layer is
# left open between them for the top's wires.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$block.lef
  set file [open $build/views/$block.lef]
  set text [read $file]
  close $file
  regsub -all "\n    LAYER $strap_layer ;\n     RECT \[^\n\]*;" $text "" text
  set file [open $build/views/$block.lef w]
  puts -nonewline $file $text
  close $file
}
