VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rtr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
PINS 16 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal1 ( -1100 0 ) ( 1100 200000 ) + FIXED ( 50000 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER TopMetal1 ( -1100 0 ) ( 1100 200000 ) + FIXED ( 150000 0 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 400 ) + FIXED ( 20000 0 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 400 ) + FIXED ( 35000 0 ) N ;
    - fab0_clk_in + NET fab0_clk_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 400 ) + FIXED ( 50000 0 ) N ;
    - fab1_clk_in + NET fab1_clk_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 400 ) + FIXED ( 65000 0 ) N ;
    - fab2_clk_in + NET fab2_clk_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 400 ) + FIXED ( 80000 0 ) N ;
    - fab3_clk_in + NET fab3_clk_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 400 ) + FIXED ( 95000 0 ) N ;
    - fab4_clk_in + NET fab4_clk_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 400 ) + FIXED ( 110000 0 ) N ;
    - fab5_clk_in + NET fab5_clk_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 400 ) + FIXED ( 125000 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 400 ) + FIXED ( 140000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 400 ) + FIXED ( 155000 0 ) N ;
    - loc_in_valid + NET loc_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 0 ) ( 100 400 ) + FIXED ( 200000 40000 ) W ;
    - loc_in_data[0] + NET loc_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 0 ) ( 100 400 ) + FIXED ( 200000 80000 ) W ;
    - loc_in_data[1] + NET loc_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 0 ) ( 100 400 ) + FIXED ( 200000 120000 ) W ;
    - loc_out_valid + NET loc_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 0 ) ( 100 400 ) + FIXED ( 200000 160000 ) W ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 200000 3780 )
      NEW Metal5 2200 + SHAPE STRIPE ( 0 100000 ) ( 200000 100000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 50000 0 ) ( 50000 200000 )
      + USE POWER ;
    - VSS ( * VSS )
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 200000 7560 )
      NEW Metal5 2200 + SHAPE STRIPE ( 0 60000 ) ( 200000 60000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 150000 0 ) ( 150000 200000 )
      + USE GROUND ;
END SPECIALNETS
NETS 14 ;
    - core_clk ( PIN core_clk )
      + ROUTED Metal2 ( 20000 200 ) ( * 100000 ) ;
    - loc_in_valid ( PIN loc_in_valid )
      + ROUTED Metal3 ( 200000 40200 ) ( 100000 * ) Via3_XX
      NEW Metal4 ( 100000 40200 ) ( * 140000 ) ;
    - pclk ( PIN pclk ) ;
    - fab0_clk_in ( PIN fab0_clk_in ) ;
    - fab1_clk_in ( PIN fab1_clk_in ) ;
    - fab2_clk_in ( PIN fab2_clk_in ) ;
    - fab3_clk_in ( PIN fab3_clk_in ) ;
    - fab4_clk_in ( PIN fab4_clk_in ) ;
    - fab5_clk_in ( PIN fab5_clk_in ) ;
    - test_mode ( PIN test_mode ) ;
    - scan_en ( PIN scan_en ) ;
    - loc_in_data[0] ( PIN loc_in_data[0] ) ;
    - loc_in_data[1] ( PIN loc_in_data[1] ) ;
    - loc_out_valid ( PIN loc_out_valid ) ;
END NETS
END DESIGN
