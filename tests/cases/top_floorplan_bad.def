VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rrc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 239328 390960 ) ;
TRACKS X 16 DO 3740 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 6109 STEP 64 LAYER M6 ;
TRACKS X 12 DO 4986 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 8145 STEP 48 LAYER M4 ;
COMPONENTS 4 ;
    - u_slice0 rrc_slice + FIXED ( 1728 207360 ) N ;
    - u_slice1 rrc_slice + FIXED ( 1728 25920 ) N ;
    - u_slice2 rrc_slice + FIXED ( 130464 207360 ) N ;
    - u_slice3 rrc_slice + FIXED ( 130464 18010 ) FN ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -800 -193329 ) ( 800 193329 )
        + FIXED ( 221716 195480 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 239286 204108 ) N ;
    - det_llr_valid + NET det_llr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 239286 210108 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 14892 ) N ;
    - dec_llr_valid + NET dec_llr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -42 ) ( 12 42 )
        + FIXED ( 120012 42 ) N ;
END PINS
END DESIGN
