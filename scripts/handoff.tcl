set block $::env(FLOW_BLOCK)
set out $::env(HANDOFF_DIR)
set build build/$block
source flow/lib/procs.tcl
source flow/$block/setup.tcl

# LIBRARIES
foreach lib [concat $cell_libs(slow) $macro_libs(slow)] {
  read_liberty $lib
}

# DESIGN
read_db $build/final.odb

# NETLISTS AND ABSTRACT
write_verilog $out/$block.v
write_verilog -include_pwr_gnd $out/$block.pg.v

# Every layer up to the top routing layer carries the block's own wires and
# is closed whole. The supply layer carries only the VDD and VSS straps,
# which are the block's supply pins, so it is left open between them.
if {[info exists ::env(HANDOFF_ABSTRACT)]} {
  set lef $out/$block.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set text [read $file]
  close $file
  regsub -all "\n    LAYER $supply_layer ;\n     RECT \[^\n\]*;" $text "" text
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
}
