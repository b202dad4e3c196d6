VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rpr_ringlet ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2476800 650000 ) ;
COMPONENTS 9 ;
    - u_stq_high RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 433920 454880 ) N ;
    - u_stq_low RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1248400 454880 ) FS ;
    - u_ptq RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 3840 454880 ) N ;
    - u_rx_flop sg13g2_sdfrbpq_1 + PLACED ( 100800 200340 ) N ;
    - u_core_flop sg13g2_sdfrbpq_1 + PLACED ( 1100160 200340 ) N ;
    - u_stray sg13g2_inv_1 + PLACED ( 1238400 600000 ) N ;
    - spare_receive_000_nand2 sg13g2_nand2_2 + PLACED ( 120000 200340 ) N ;
    - spare_receive_000_nand2_tie sg13g2_tielo + PLACED ( 122880 200340 ) N ;
    - spare_core_000_inv sg13g2_inv_2 + PLACED ( 1120000 200340 ) N ;
END COMPONENTS
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -319630 ) ( 1100 319630 )
        + FIXED ( 1238400 325000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -319630 ) ( 1100 319630 )
        + FIXED ( 1280000 325000 ) N ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 300000 ) N ;
    - rxd[0] + NET rxd[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 2476700 300000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1200000 100 ) N ;
    - add_valid + NET add_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 300000 100 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 60000 100 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 80000 100 ) N ;
    - rr_in_valid + NET rr_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1238400 649900 ) N ;
    - rr_out_valid + NET rr_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1300000 100 ) N ;
END PINS
NETS 8 ;
    - rx_clk ( PIN rx_clk ) ( u_rx_flop CLK ) ;
    - core_clk ( PIN core_clk ) ( u_core_flop CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_rx_flop SCD ) ;
    - rx_chain ( u_rx_flop Q ) ( u_core_flop SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_core_flop Q ) ;
    - rxd[0] ( PIN rxd[0] ) ( u_rx_flop D ) ( spare_core_000_inv A ) ;
    - spare_receive_000_nand2_tie ( spare_receive_000_nand2_tie L_LO ) ( spare_receive_000_nand2 A ) ;
    - spare_core_000_inv_y ( spare_core_000_inv Y ) ( u_core_flop D ) ;
END NETS
END DESIGN
