# A flop that drives the data input of a latch: the latch's D is a hold
# endpoint of no class, so the measurement must stop on it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN idetx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - first_flop SDFHx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - second_flop SDFHx1_ASAP7_75t_R + PLACED ( 8100 2160 ) N ;
    - latch DHLx1_ASAP7_75t_R + PLACED ( 5400 4320 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -96 ) ( 12 96 ) + FIXED ( 10000 96 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -96 ) ( 12 96 ) + FIXED ( 2000 96 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( first_flop CLK ) ( second_flop CLK ) ( latch CLK ) ;
    - data_in ( PIN data_in ) ( first_flop D ) ;
    - first_out ( first_flop QN ) ( latch D ) ( second_flop SI ) ;
    - latch_out ( latch Q ) ( second_flop D ) ;
END NETS
END DESIGN
