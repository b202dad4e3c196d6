set block $::env(FLOW_BLOCK)
set build build/$block
source flow/lib/procs.tcl
source flow/$block/setup.tcl
set out $build/handoff
file mkdir $out

# LIBRARIES
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [concat $cell_libs(slow) $macro_libs(slow)] {
  read_liberty $lib
}

# NETLIST AND PARASITICS
# Sign-off extracts each corner again from the layout. The file handed over is
# the flow's own extraction with the kit's pattern rules, for integration runs.
read_db $build/final.odb
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/$block.spef
write_verilog $out/$block.v
