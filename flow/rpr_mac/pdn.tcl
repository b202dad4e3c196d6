# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps feed the rows, and the TopMetal2 straps above are the
# block's supply pins. The TopMetal1 straps go in close VDD and VSS pairs,
# at a pitch near the nominal one that puts a pair down the middle of both
# side margins, whose rows the partitions cut off from the rest.
set west_strap [snap [expr {($side_margin - 2 * $strap_width - $strap_spacing) / 2}] 0.01]
set strap_span [expr {$core_width - $side_margin}]
set strap_pitch [snap [expr {$strap_span / round($strap_span / $strap_pitch)}] 0.01]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -spacing $strap_spacing -offset $west_strap -starts_with POWER
add_pdn_stripe -grid core -layer $supply_layer -width $supply_width -pitch $supply_pitch \
  -offset [expr {$supply_pitch / 4}] -starts_with POWER
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $supply_layer]

# PARTITION GRID
# A partition's supply pins are its own TopMetal1 straps, so the top only
# drops vias onto them from the TopMetal2 straps that cross it.
define_pdn_grid -name partition -macro -cells $ringlet_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partition -layers [list $strap_layer $supply_layer]

# SRAM GRID
# The SRAMs' supply pins run north on Metal4. Metal5 straps cross them and
# meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $buffer_master -voltage_domains CORE -starts_with POWER \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer $sram_strap_layer -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}] -starts_with POWER
add_pdn_connect -grid sram -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid sram -layers [list $sram_strap_layer $strap_layer]

pdngen
