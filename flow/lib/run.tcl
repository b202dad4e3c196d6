set block $::env(FLOW_BLOCK)
set stage $::env(FLOW_STAGE)
set build build/$block
set stages {floorplan global place cts route eco final}

source flow/lib/procs.tcl
source flow/$block/setup.tcl

# LIBRARIES
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

# Setup is repaired at the slow corner and hold at both ends, as sign-off
# times them.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $cell_libs($corner) $macro_libs($corner)] {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
set index [lsearch -exact $stages $stage]
if {$index == 0} {
  read_verilog $build/synth.v
  link_design $top
} else {
  read_db $build/[lindex $stages $index-1].odb
}
if {$index > [lsearch -exact $stages cts]} {
  set ::clock_tree_built 1
}
read_sdc $func_sdc
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl

# STAGE
# A stage that both levels run alike has its script in flow/lib.
if {[file exists flow/$block/$stage.tcl]} {
  source flow/$block/$stage.tcl
} else {
  source flow/lib/$stage.tcl
}

write_def $build/$stage.def
write_verilog $build/$stage.v
write_db $build/$stage.odb
