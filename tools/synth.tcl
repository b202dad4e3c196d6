set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set sources $::env(SYNTH_RTL)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Scan flops are left to the scan swap after the floorplan, and the kit's own
# bars (dfrbp_2, the gating cells, sighold) stand. Instantiated clock gates stay.
read_liberty -dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold} \
  $::env(SYNTH_CELL_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_CELL_LEFS) {
  read_lef $lef
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Every register of the RTL keeps its cell and name, so that the sign-off
# comparison with the RTL and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
foreach {name value} $::env(SYNTH_PARAMETERS) {
  read_rtl -parameter $name=$value
}

# Hardened partitions stay instances, bound later to their own views.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
  }
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results > $out/synth.results.txt
report_cell_usage -flat > $out/synth.cells.txt
write_register_record -flat $out/synth.registers.tsv
write_netlist -flat $out/synth.v
