set block $::env(FLOW_BLOCK)
set out $::env(HANDOFF_DIR)
set build build/$block
source flow/lib/procs.tcl
source flow/$block/setup.tcl
set corner $::env(FLOW_CORNER)

# LIBRARIES
foreach lib [concat $cell_libs($corner) $macro_libs($corner)] {
  read_liberty $lib
}

# DESIGN
read_db $build/final.odb

# VIA RESISTANCE
# The database holds the via values of the flow's setRC.tcl, most of them a
# tenth of the kit's. Sign-off extracts with the kit's, so they are read back
# from the technology LEF.
set file [open $tech_lef]
set cut 0
set cuts 0
foreach line [split [read $file] \n] {
  if {[regexp {^LAYER (\S+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s+TYPE\s+CUT\M} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s+RESISTANCE ([0-9.eE+-]+)} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    incr cuts
  }
}
close $file
if {!$cuts} {
  error "$tech_lef gives no via resistance"
}

# PARASITICS
# One extraction with the kit's pattern rules, its capacitance scaled by the
# corner's factor as sign-off does for max RC (slow) and min RC (fast). The
# factor goes into the SPEF's capacitance unit, as in sign-off's own files.
set capacitance_scale [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
set spef $out/${block}_$corner.spef
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $spef

set file [open $spef]
set text [read $file]
close $file
if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $capacitance_scale PF\n" text]} {
  error "$spef has no capacitance unit of 1 PF to scale"
}
set file [open $spef w]
puts -nonewline $file $text
close $file

# NETLISTS AND ABSTRACT
if {$corner eq "slow"} {
  write_verilog $out/$block.v
  write_verilog -include_pwr_gnd $out/$block.pg.v
}

# Every layer up to the top routing layer carries the block's own wires and
# is closed whole. The supply layer carries only the VDD and VSS straps,
# which are the block's supply pins, so it is left open between them.
if {$corner eq "slow" && [info exists ::env(HANDOFF_ABSTRACT)]} {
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
