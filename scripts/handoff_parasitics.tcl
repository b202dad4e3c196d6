set block $::env(FLOW_BLOCK)
set out $::env(HANDOFF_DIR)
set build build/$block
source flow/$block/setup.tcl
set corner $::env(FLOW_CORNER)

# LAYOUT
# Read fresh from the kit's LEF, so the vias carry the kit's resistance and
# none of the estimate values that the flow's database holds.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $build/final.def

foreach via {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  if {[[[ord::get_db_tech] findLayer $via] getResistance] <= 0} {
    error "$tech_lef gives $via no resistance"
  }
}

# PARASITICS
# Sign-off's extractor, rules, model and via values, so the chip team times
# the block on the parasitics it was signed off with. The capacitance is
# scaled by the corner's factor in the SPEF's unit, as in sign-off's files.
set capacitance_scale [dict get {slow 1.12 typical 1 fast 0.88} $corner]
set spef $out/${block}_$corner.spef
define_process_corner -ext_model_index 0 $corner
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
