set block $::env(FLOW_BLOCK)
set out $::env(HANDOFF_DIR)
set build build/$block
source flow/lib/procs.tcl
source flow/$block/setup.tcl
set corner $::env(FLOW_CORNER)

# LIBRARIES
# One corner a session: with several loaded, the model would take the slow
# corner's clock-to-output.
foreach lib [concat $cell_libs($corner) $macro_libs($corner)] {
  read_liberty $lib
}

# DESIGN
# The corner's own parasitics of the hand-off, and its functional
# constraints without driving cells, which the model would count into every
# arc.
read_db $build/final.odb
read_spef $out/${block}_$corner.spef
read_sdc $::env(HANDOFF_VIEWS_SDC)

# TIMING MODEL
write_timing_model -library_name ${block}_$corner -cell_name $block $out/${block}_$corner.lib
