# Writes the netlist of a saved layout stage without its scan outputs, which
# the RTL ties low and the chains drive.
read_lef $::env(EQUIV_TECH_LEF)
foreach lef $::env(EQUIV_LEFS) {
  read_lef $lef
}
read_db $::env(EQUIV_ODB)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    set net [$bterm getNet]
    odb::dbBTerm_destroy $bterm
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $::env(EQUIV_NETLIST)
