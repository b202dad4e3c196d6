# SIZES
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ringlets [find_macros $ringlet_master]
set buffers [find_macros $buffer_master]
if {[llength $ringlets] != 4 || [llength $buffers] != 6} {
  error "expected four $ringlet_master and six $buffer_master, found [llength $ringlets] and [llength $buffers]"
}
set ringlet_width [expr {[[[lindex $ringlets 0] getMaster] getWidth] / double($dbu)}]
set ringlet_height [expr {[[[lindex $ringlets 0] getMaster] getHeight] / double($dbu)}]
set sram_width [expr {[[[lindex $buffers 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $buffers 0] getMaster] getHeight] / double($dbu)}]
set site_width 0.48
set row_height 3.78

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# The top's logic lies in two bands across the core, one on each side of the
# SRAM rows, sized from the netlist's cell area.
set core_width [snap [expr {$ringlet_width + 2 * $side_margin}] $site_width]
set band_area [expr {[stage_cell_area] * $band_growth / $band_utilization}]
set south_band [snap [expr {$south_share * $band_area / $core_width}] $row_height]
set north_band [snap [expr {(1 - $south_share) * $band_area / $core_width}] $row_height]
set ringlet_pitch [snap [expr {$ringlet_height + $channel}] $row_height]
if {$ringlet_pitch - $ringlet_height > $channel} {
  set ringlet_pitch [expr {$ringlet_pitch - $row_height}]
}
set core_height [snap [expr {$south_band + 2 * $sram_height + $sram_row_gap + $north_band \
  + 3 * $ringlet_pitch + $ringlet_height + $north_margin}] $row_height]
if {3 * $sram_width > $core_width - 2 * $side_margin} {
  error "three SRAMs of [format %.2f $sram_width] um do not fit a row of [format %.2f $core_width] um"
}

# OUTLINE
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
puts [format "floorplan: die %.2f x %.2f um, south band %.2f, north band %.2f, partition pitch %.2f" \
  $die_width $die_height $south_band $north_band $ringlet_pitch]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM ROWS
# Two rows of three, back to back. The lower row faces the client logic in
# the south band and the upper row, mirrored, faces the partition interfaces
# in the north band. Add buffers of ringlets 1 and 3 sit at the west end and
# of 0 and 2 at the east, one of each pair in each row, with the two receive
# banks in the middle.
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set lower_y [expr {$core_margin + $south_band}]
set upper_y [expr {$lower_y + $sram_height + $sram_row_gap}]
set west_x [expr {$core_left + $side_margin}]
set east_x [snap [expr {$core_right - $side_margin - $sram_width}] $site_width]
set centre_x [snap [expr {($core_left + $core_right - $sram_width) / 2}] $site_width]
set sram_slots {
  add1 {west lower R0} add0 {east lower R0} bank0 {centre lower R0}
  add3 {west upper MX} add2 {east upper MX} bank1 {centre upper MX}
}

foreach inst $buffers {
  set name [$inst getName]
  if {[regexp {g_add\\?\[(\d)} $name -> index]} {
    set slot add$index
  } elseif {[regexp {g_bank\\?\[(\d)} $name -> index]} {
    set slot bank$index
  } else {
    error "SRAM $name belongs to no add buffer or receive bank"
  }
  lassign [dict get $sram_slots $slot] column row orientation
  place_macro_at $inst [set ${column}_x] [set ${row}_y] $orientation
}

# PARTITIONS
# Stacked south to north over the SRAM band, centred across the core, with
# the mirrored copies turning their ringlet ports to the east edge.
set ringlet_x [snap [expr {($core_left + $core_right - $ringlet_width) / 2}] $site_width]
set ringlet_base [expr {$upper_y + $sram_height + $north_band}]
foreach inst $ringlets {
  set name [$inst getName]
  if {![regexp {^u_ringlet(\d)$} $name -> index]} {
    error "partition $name is none of u_ringlet0 to u_ringlet3"
  }
  set ringlet_y($index) [expr {$ringlet_base + $index * $ringlet_pitch}]
  place_macro_at $inst $ringlet_x $ringlet_y($index) [dict get $ringlet_orientations $name]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The slivers beside and between the SRAMs are narrower than the strap pitch,
# so their rails would be left without a feed. The SRAM band holds no rows.
set band_low [expr {round(($lower_y - $macro_halo) * $dbu)}]
set band_high [expr {round(($upper_y + $sram_height + $macro_halo) * $dbu)}]
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_low && [$box yMax] <= $band_high} {
    odb::dbRow_destroy $row
  }
}

# PINS
# Each group keeps the order of release 1.0.1's pins, with new ports at its
# end.
read_pin_order $pin_order_file

# Each ringlet's ports face its partition's short ends: receive on the west
# for ringlets 0 and 2 and on the east for 1 and 3, transmit opposite.
foreach index {0 1 2 3} {
  set low [expr {$ringlet_y($index) + 0.25 * $ringlet_height}]
  set high [expr {$ringlet_y($index) + 0.60 * $ringlet_height}]
  set receive [expr {$index % 2 ? "right" : "left"}]
  set transmit [expr {$index % 2 ? "left" : "right"}]
  place_pin_group $receive $low $high "r${index}_rx_clk r${index}_rxd* r${index}_rx_ctl* r${index}_los"
  place_pin_group $transmit $low $high "r${index}_tx_clk r${index}_txd* r${index}_tx_ctl*"
}

set middle [expr {$die_width / 2}]
place_pin_group bottom [expr {$middle - 20}] [expr {$middle + 20}] {core_clk tx_clk por_n}
place_pin_group bottom [expr {$middle - 700}] [expr {$middle - 60}] {s_axis_*}
place_pin_group bottom [expr {$middle + 60}] [expr {$middle + 600}] {m_axis_*}
place_pin_group bottom [expr {$middle + 640}] [expr {$middle + 800}] {test_mode scan_en scan_in* scan_out*}
place_pin_group top [expr {$middle - 60}] [expr {$middle + 60}] {ring_clk rr_in_* rr_out_*}
check_pins_placed

# SCAN SWAP
source scripts/scan_swap.tcl

# POWER GRID
source flow/$block/pdn.tcl

report_stage floorplan
