# an obstruction on TopMetal2, the chip's layer
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rtr_top
  FOREIGN rtr_top 0 0 ;
  CLASS BLOCK ;
  SIZE 200 BY 200 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  48.9 0 51.1 200 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  148.9 0 151.1 200 ;
    END
  END VSS
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  19.9 0 20.1 0.4 ;
    END
  END core_clk
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  34.9 0 35.1 0.4 ;
    END
  END pclk
  PIN fab0_clk_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  49.9 0 50.1 0.4 ;
    END
  END fab0_clk_in
  PIN fab1_clk_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  64.9 0 65.1 0.4 ;
    END
  END fab1_clk_in
  PIN fab2_clk_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  79.9 0 80.1 0.4 ;
    END
  END fab2_clk_in
  PIN fab3_clk_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  94.9 0 95.1 0.4 ;
    END
  END fab3_clk_in
  PIN fab4_clk_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  109.9 0 110.1 0.4 ;
    END
  END fab4_clk_in
  PIN fab5_clk_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  124.9 0 125.1 0.4 ;
    END
  END fab5_clk_in
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  139.9 0 140.1 0.4 ;
    END
  END test_mode
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  154.9 0 155.1 0.4 ;
    END
  END scan_en
  PIN loc_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  199.6 39.9 200 40.1 ;
    END
  END loc_in_valid
  PIN loc_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  199.6 79.9 200 80.1 ;
    END
  END loc_in_data[0]
  PIN loc_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  199.6 119.9 200 120.1 ;
    END
  END loc_in_data[1]
  PIN loc_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  199.6 159.9 200 160.1 ;
    END
  END loc_out_valid
  OBS
    LAYER Metal1 ;
     RECT  0 0 200.1 200 ;
    LAYER Metal2 ;
     RECT  0 0 200.1 200 ;
    LAYER Metal3 ;
     RECT  0 0 200.1 200 ;
    LAYER Metal4 ;
     RECT  0 0 200.1 200 ;
    LAYER Metal5 ;
     RECT  0 0 200.1 200 ;
    LAYER TopMetal2 ;
     RECT  0 0 200 200 ;
  END
END rtr_top
END LIBRARY
