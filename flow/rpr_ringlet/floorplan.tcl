# OUTLINE
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# The cells' pins sit on a 0.48 um grid across and 0.42 um along the rows, so
# every lower layer takes those pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# The three SRAMs form a row along the north edge with their pins facing
# south: the PTQ flush with the east end next to the transmit logic, the STQ
# pair west of it. The channels are no wider than two halos, so they hold no
# rows and the grid needs no straps of its own there, which would break the
# straps' symmetry. The row west of the SRAMs is wide enough for both nets'
# regular straps.
set stq [find_macros $stq_master]
set ptq [find_macros $ptq_master]
if {[llength $stq] != 2 || [llength $ptq] != 1} {
  error "expected two $stq_master and one $ptq_master, found [llength $stq] and [llength $ptq]"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set stq_width [expr {[[[lindex $stq 0] getMaster] getWidth] / double($dbu)}]
set ptq_width [expr {[[$ptq getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$ptq getMaster] getHeight] / double($dbu)}]
set core_east [expr {[[[ord::get_db_block] getCoreArea] xMax] / double($dbu)}]
set sram_y [expr {$die_height - $core_margin - $sram_height}]

set ptq_x [expr {$core_east - $ptq_width}]
set stq_east_x [expr {$ptq_x - $macro_channel - $stq_width}]
set stq_west_x [expr {$stq_east_x - $macro_channel - $stq_width}]

# The STQ halves go west to east in the order of their instance names.
place_macro_at [lindex $stq 0] $stq_west_x $sram_y $sram_orientation
place_macro_at [lindex $stq 1] $stq_east_x $sram_y $sram_orientation
place_macro_at $ptq $ptq_x $sram_y $sram_orientation

# Rows and global placement both keep clear of the halos.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach macro [concat $stq $ptq] {
  block_halo $macro $macro_halo
}

# PINS
# Unmirrored view: receive on the west end, transmit on the east end. rr_in
# enters through the channel between the STQ halves, and rr_out leaves at the
# mirror image of that place, where a mirrored copy below has its rr_in, so
# the ring runs straight down the stack. The clocks sit at the centre of the
# south edge, beside rr_out.
set middle [expr {$die_width / 2}]
set ring_in_x [expr {$stq_east_x - $macro_channel / 2}]
set ring_out_x [expr {$die_width - $ring_in_x}]
set third [expr {$die_width / 3}]
set end_low [expr {0.25 * $die_height}]
set end_high [expr {0.60 * $die_height}]

# Every group keeps the order of release 1.0.1's pins, with new ports at
# its end, so the top's wiring to each copy keeps its order too.
read_pin_order $pin_order_file
place_pin_group left $end_low $end_high {rx_clk rxd* rx_ctl*}
place_pin_group right $end_low $end_high {tx_clk_fwd txd* tx_ctl*}

# Each rr_out pin sits exactly at the mirror image of its rr_in pin, four
# tracks apart, so R0 and MY neighbours meet pin for pin.
set track 0.48
set offset -4
foreach name {data[0] data[1] data[2] data[3] data[4] data[5] data[6] data[7] valid} {
  set x [expr {$track * round(($ring_in_x + $offset * 4 * $track) / $track)}]
  incr offset
  place_pin -pin_name rr_in_$name -layer $pin_layer_vertical -location [list $x $die_height] -force_to_die_boundary
  place_pin -pin_name rr_out_$name -layer $pin_layer_vertical -location [list [expr {$die_width - $x}] 0] \
    -force_to_die_boundary
}

place_pin_group bottom 40 100 {rx_rst_n scan_in?0? scan_out?0?}
place_pin_group bottom 120 [expr {$third - 40}] {rcv_*}
place_pin_group bottom [expr {$ring_out_x - 300}] [expr {$ring_out_x - 20}] {fair_adv_* fair_rcv_*}
place_pin_group bottom [expr {$ring_out_x + 20}] [expr {$ring_out_x + 44}] {core_clk tx_clk ring_clk}
place_pin_group bottom [expr {$ring_out_x + 60}] [expr {$middle + 100}] \
  {core_rst_n ring_rst_n test_mode scan_en scan_in?1? scan_out?1? scan_in?3? scan_out?3?}
place_pin_group bottom [expr {$middle + 110}] [expr {2 * $third - 20}] {peer_adv_* peer_rcv_*}
place_pin_group bottom [expr {2 * $third}] [expr {2 * $third + 60}] {tx_rst_n oos_req tx_idle scan_in?2? scan_out?2?}
place_pin_group bottom [expr {2 * $third + 80}] [expr {$die_width - 120}] {add_*}
check_pins_placed

# SCAN SWAP
# Flops become scan flops before the grid is built, since the cell swap
# leaves the supply pins to global_connect.
source scripts/scan_swap.tcl

# POWER GRID
source flow/$block/pdn.tcl

report_stage floorplan
