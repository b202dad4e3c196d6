read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

proc spares_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

foreach inst [spares_matching spare_add_*] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
[lindex [spares_matching spare_receive_*_inv] 0] setDoNotTouch 0
[lindex [spares_matching spare_transmit_*_tie] 0] setDoNotTouch 0
[lindex [spares_matching spare_receive_*_sdfrbpq] 0] setDoNotTouch 1

lassign [spares_matching spare_core_*_inv] cut driver load
foreach inst [list $cut $driver $load] {
  $inst setDoNotTouch 0
}
foreach inst [list $cut $load] {
  [[$inst findITerm A] getNet] setDoNotTouch 0
  [$inst findITerm A] disconnect
}
set wire [odb::dbNet_create $block spare_broken_wire]
[$load findITerm A] connect $wire
[$driver findITerm Y] connect $wire
foreach inst [list $cut $driver $load] {
  $inst setDoNotTouch 1
}

write_db $::env(BAD_OUT)
