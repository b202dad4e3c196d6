set block_db [ord::get_db_block]
set db [ord::get_db]
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set enable_port [$block_db findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan swap: the block has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block_db scan_en]
  $enable_port connect $enable_net
}

# SWAP
# Each flop is replaced in place by its scan twin on the same nets, with the
# enable on scan_en. The scan data pins stay open until the stitch.
set swapped 0
foreach inst [$block_db getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $plain]]
  set name [$inst getName]
  set scan [odb::dbInst_create $block_db $twin ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SCE] connect $enable_net
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

set leftover 0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm SCE] eq "NULL" && ![$master isBlock]} {
    puts "scan swap: no scan twin for [$inst getName] ([$master getName])"
    incr leftover
  }
}
puts "scan swap: $swapped flops swapped"
if {$leftover} {
  error "scan swap: $leftover sequential cells stay off the chains"
}
