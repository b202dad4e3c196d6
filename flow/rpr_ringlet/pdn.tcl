# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the block's supply pins. VDD straps sit on the
# vertical centre line and every strap pitch from it, with VSS halfway
# between, so a mirrored copy leaves the top the same free tracks. The offset
# places a strap's centre, counted from the core's snapped edge, and the
# pattern starts with whichever net falls first.
set core_west [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set half_pitch [expr {$strap_pitch / 2}]
set steps [expr {int(($die_width / 2 - $core_west) / $half_pitch)}]
set strap_offset [expr {$die_width / 2 - $core_west - $steps * $half_pitch}]
set first_strap [expr {$steps % 2 ? "GROUND" : "POWER"}]
set strap_spacing [expr {$half_pitch - $strap_width}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -spacing $strap_spacing -starts_with $first_strap
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# SRAM GRID
# The SRAMs' supply pins run north on Metal4. Metal5 straps cross them and
# meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells [list $stq_master $ptq_master] -voltage_domains CORE \
  -starts_with POWER
add_pdn_stripe -grid sram -layer $sram_strap_layer -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}] -starts_with POWER
add_pdn_connect -grid sram -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid sram -layers [list $sram_strap_layer $strap_layer]

pdngen
