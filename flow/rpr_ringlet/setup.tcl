# KIT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set stq_master RM_IHPSG13_1P_512x64_c2_bm_bist
set ptq_master RM_IHPSG13_1P_512x32_c2_bm_bist
set macro_lefs {}
foreach master [list $stq_master $ptq_master] {
  lappend macro_lefs $sram_views/lef/$master.lef
}
foreach {corner cells macros} {
  slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
  typical sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
} {
  set cell_libs($corner) [list $platform/lib/$cells.lib]
  set macro_libs($corner) {}
  foreach master [list $stq_master $ptq_master] {
    lappend macro_libs($corner) $sram_views/lib/${master}_$macros.lib
  }
}

# DESIGN
set top rpr_ringlet
set func_sdc constraints/rpr_ringlet.func.sdc
set shift_sdc constraints/rpr_ringlet.shift.sdc

# FLOORPLAN
# The height stays at the first estimate so that four copies and their
# channels stack within the block. The width follows from the placed cell
# area of release 1.2 with its spares, 648,000 um2 in the outline of
# release 1.1: at 52% it needs 1,246,200 um2 beside the SRAMs'
# 379,900 um2, so a core of 1,626,100 um2, 2531.2 um wide by 642.4 um.
# The die adds the core margins and keeps to the 0.48 um track pitch.
set die_width 2538.72
set die_height 650.0
set core_margin 3.78                   ;# one row all round
set utilization 0.52
set sram_orientation R0                ;# pins on the south edge, facing the logic
set macro_halo 10.0
set macro_channel 20.0                 ;# two halos: routes only, no rows
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_order_file flow/rpr_ringlet/pin_order_11.tsv

# POWER GRID
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set sram_strap_layer Metal5
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# ROUTING
# Metal1 keeps to the rails and the cells' own pins.
set min_route_layer Metal2
set max_route_layer Metal5

# PLACEMENT
set place_density 0.60
set place_seed 1

# SPARE CELLS
# About 1% of the placed cells, in kits of ten. Each region gets one cluster
# at the centre of the registers whose names match its patterns.
set spare_share 0.01
set spare_kit {sg13g2_inv_2 2 sg13g2_buf_2 1 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_a21oi_2 1 sg13g2_mux2_2 1 sg13g2_sdfrbpq_1 1}
set spare_tie sg13g2_tielo
set spare_column_pitch 12.0            ;# um between spares before legalizing
set spare_regions {receive core transmit add}
set spare_cells(receive) {u_rx* u_copy.*}
set spare_cells(core) {u_ring_node.* u_tx.u_fairness.* u_tx.u_fair_cross.*}
set spare_cells(transmit) {u_tx.u_tx_sel.* u_tx.u_tx_if.* u_tx.u_stq.* u_tx.u_ptq.*}
set spare_cells(add) {u_tx.u_add_stage.*}

# SCAN
set scan_chains {rx_clk 0 core_clk 1 tx_clk 2 ring_clk 3}
set scan_band 60.0                     ;# column width of the serpentine order

# CLOCK TREE
set cts_cluster_size 8                 ;# the kit's fanout limit binds clock nets too
set cts_max_skew 0.4                   ;# receive and transmit allow 0.5 ns, core 0.7 ns
set hold_margin 0.1                    ;# hold into the SRAMs at the fast corner

# ROUTE
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
# The routed database is mended to these margins. Sign-off's slow corner
# scales the extracted capacitance by 1.12, which the flow's extraction
# does not, so load and setup keep a margin over it.
set eco_cap_margin 15                  ;# percent
set eco_slew_margin 10
set eco_setup_margin 0.15              ;# ns
# Sign-off read shift-mode hold at a port 25 ps under the flow's figure.
set eco_hold_margin 0.1                ;# ns
