VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rpr_mac
  FOREIGN rpr_mac 0 0 ;
  CLASS BLOCK ;
  SIZE 2649.12 BY 3833.16 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  120.46 0 120.66 0.72 ;
    END
  END core_clk
  PIN r0_rxd[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2648.4 3100.1 2649.12 3100.3 ;
    END
  END r0_rxd[0]
  PIN r1_rxd[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2648.4 2400.1 2649.12 2400.3 ;
    END
  END r1_rxd[0]
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  900.46 0 900.66 0.72 ;
    END
  END s_axis_tvalid
  PIN rr_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1500.46 3832.44 1500.66 3833.16 ;
    END
  END rr_in_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  16.38 7.68 18.58 3825.48 ;
      LAYER TopMetal2 ;
        RECT  7.68 28.24 2641.44 32.24 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2649.12 3833.16 ;
    LAYER Metal2 ;
     RECT  0 0 2649.12 3833.16 ;
    LAYER Metal3 ;
     RECT  0 0 2649.12 3833.16 ;
    LAYER Metal4 ;
     RECT  0 0 2649.12 3833.16 ;
    LAYER Metal5 ;
     RECT  0 0 2649.12 3833.16 ;
    LAYER TopMetal2 ;
     RECT  0 0 2649.12 3833.16 ;
  END
END rpr_mac
END LIBRARY
