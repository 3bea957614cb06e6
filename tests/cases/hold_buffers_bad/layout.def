# Two scan flops with hold buffers after the first: hold_1 feeds the SI of the
# second flop, hold_2 drives a net that reaches no flop, register file or port
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN idetx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - first_flop SDFHx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - second_flop SDFHx1_ASAP7_75t_R + PLACED ( 8100 2160 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 5400 4320 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 5400 6480 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -96 ) ( 12 96 ) + FIXED ( 10000 96 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( first_flop CLK ) ( second_flop CLK ) ;
    - first_out ( first_flop QN ) ( hold1 A ) ( hold2 A ) ;
    - second_scan_in ( hold1 Y ) ( second_flop SI ) ;
    - loose_end ( hold2 Y ) ;
END NETS
END DESIGN
