# KIT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set buffer_master RM_IHPSG13_1P_512x64_c2_bm_bist

# PARTITION VIEWS
# The partition's abstract and timing views come from its own flow.
set ringlet_master rpr_ringlet
set ringlet_views build/rpr_ringlet/views
if {[info exists ::env(RINGLET_VIEWS)]} {
  set ringlet_views $::env(RINGLET_VIEWS)
}
set macro_lefs [list $sram_views/lef/$buffer_master.lef $ringlet_views/$ringlet_master.lef]

foreach {corner cells macros} {
  slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
  typical sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
} {
  set cell_libs($corner) [list $platform/lib/$cells.lib]
  set macro_libs($corner) [list $sram_views/lib/${buffer_master}_$macros.lib]
  # A partition without timing views yet is linked by its abstract alone.
  set ringlet_lib $ringlet_views/${ringlet_master}_$corner.lib
  if {[file exists $ringlet_lib]} {
    lappend macro_libs($corner) $ringlet_lib
  }
}

# DESIGN
set top rpr_mac
set func_sdc constraints/rpr_mac.func.sdc
set shift_sdc constraints/rpr_mac.shift.sdc

# FLOORPLAN
set core_margin 7.68                   ;# on the site grid all round
set side_margin 30.0                   ;# west and east, ringlet port buffers
set north_margin 40.0                  ;# ring master
set channel 40.0                       ;# between partitions
set sram_row_gap 7.56                  ;# between the two SRAM rows, back to back
set macro_halo 8.0
set band_utilization 0.55              ;# top logic bands, after scan and repair
set band_growth 1.30                   ;# scan flops, clock tree and repair over the netlist
set south_share 0.5                    ;# of the top logic area, below the SRAM rows
set ringlet_orientations {u_ringlet0 R0 u_ringlet1 MY u_ringlet2 R0 u_ringlet3 MY}
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set pin_order_file flow/rpr_mac/pin_order_11.tsv

# POWER GRID
set rail_width 0.44
set strap_layer TopMetal1
set supply_layer TopMetal2
set strap_width 2.2
set strap_pitch 75.6
set strap_spacing 4.0                   ;# between the VDD and VSS straps of a pair
set supply_width 4.0
set supply_pitch 75.6
set sram_strap_layer Metal5
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# ROUTING
set min_route_layer Metal2
set max_route_layer TopMetal1
set route_adjustments {Metal2 0.15 Metal3 0.1 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}
set route_setup_margin 0.1             ;# worst setup after global routing, ns
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_cell sg13g2_antennanp
# Sign-off's slow corner scales the extracted capacitance by 1.12, so the
# margin must cover that as well as the route over its global estimate.
set route_cap_margin 15                ;# percent
set route_slew_margin 10
set route_hold_margin 0.2              ;# ns, covers extraction and sign-off's min RC at SRAM inputs

# PLACEMENT
set place_density 0.60
set place_seed 1

# SPARE CELLS
# About 1% of the placed cells, in kits of ten, in clusters spread along both
# logic bands.
set spare_share 0.01
set spare_kit {sg13g2_inv_2 2 sg13g2_buf_2 1 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_a21oi_2 1 sg13g2_mux2_2 1 sg13g2_sdfrbpq_1 1}
set spare_tie sg13g2_tielo
set spare_column_pitch 12.0            ;# um between spares before legalizing
set spare_regions {south north}
set spare_band_clusters 4

# SCAN
set scan_chains {core_clk 16 tx_clk 18 ring_clk 19}
set core_chains {16 17}
set scan_band 120.0                    ;# column width of the serpentine order

# CLOCK TREES
set cts_cluster_size 8                 ;# the kit's fanout limit binds the tree too
set cts_max_skew 0.3
set hold_margin 0.1                    ;# SRAM data and address pins
set spine_clocks {core_clk tx_clk}
set spine_buffer sg13g2_buf_16

# ECO
# The routed database is mended to these margins. Sign-off's slow corner
# scales the extracted capacitance by 1.12, which the flow's extraction
# does not, so load and setup keep a margin over it.
set eco_cap_margin 15                  ;# percent
set eco_slew_margin 10
# On the first routed top of release 1.1 the worst sign-off path, an inv_1
# driving 220 fF towards an SRAM, read 0.57 ns better in the flow, so the
# top's setup margin covers that.
set eco_setup_margin 0.6               ;# ns
set eco_hold_margin 0.1                ;# ns
