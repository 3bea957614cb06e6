# Rectangle with a cipher pin on the south edge and a credit pin on M4
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN idetx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 180360 175230 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 3340 BY 1 STEP 54 0 ;
PINS 5 ;
    - tl_valid + NET tl_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 96 100012 ) N ;
    - cph_valid + NET cph_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 160012 96 ) N ;
    - cph_data[300] + NET cph_data[300] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 180264 50012 ) N ;
    - fc_valid + NET fc_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 150012 12 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 140012 96 ) N ;
END PINS
NETS 5 ;
    - tl_valid ( PIN tl_valid ) ;
    - cph_valid ( PIN cph_valid ) ;
    - cph_data[300] ( PIN cph_data[300] ) ;
    - fc_valid ( PIN fc_valid ) ;
    - clk ( PIN clk ) ;
END NETS
END DESIGN
