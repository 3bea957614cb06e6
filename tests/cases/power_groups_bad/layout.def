# Three scan flops, two behind a clock buffer on clk and one on ring_clk
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN idetx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - clkbuf_0_clk BUFx4f_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - u_framer.first_flop SDFHx1_ASAP7_75t_R + PLACED ( 1080 4320 ) N ;
    - u_framer.invert INVx1_ASAP7_75t_R + PLACED ( 6480 4320 ) N ;
    - u_framer.second_flop SDFHx1_ASAP7_75t_R + PLACED ( 8100 4320 ) N ;
    - u_ring.ring_flop SDFHx1_ASAP7_75t_R + PLACED ( 1080 6480 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -96 ) ( 12 96 ) + FIXED ( 5000 96 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -96 ) ( 12 96 ) + FIXED ( 7000 96 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -96 ) ( 12 96 ) + FIXED ( 9000 96 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -96 ) ( 12 96 ) + FIXED ( 11000 96 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -96 ) ( 12 96 ) + FIXED ( 13000 96 ) N ;
    - ring_in + NET ring_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -96 ) ( 12 96 ) + FIXED ( 15000 96 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -96 ) ( 12 96 ) + FIXED ( 17000 96 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_framer.first_flop CLK ) ( u_framer.second_flop CLK ) ;
    - ring_clk ( PIN ring_clk ) ( u_ring.ring_flop CLK ) ;
    - scan_en ( PIN scan_en ) ( u_framer.first_flop SE ) ( u_framer.second_flop SE ) ( u_ring.ring_flop SE ) ;
    - scan_in ( PIN scan_in ) ( u_framer.first_flop SI ) ( u_framer.second_flop SI ) ( u_ring.ring_flop SI ) ;
    - data_in ( PIN data_in ) ( u_framer.first_flop D ) ;
    - first_out ( u_framer.first_flop QN ) ( u_framer.invert A ) ;
    - second_in ( u_framer.invert Y ) ( u_framer.second_flop D ) ;
    - data_out ( u_framer.second_flop QN ) ( PIN data_out ) ;
    - ring_in ( PIN ring_in ) ( u_ring.ring_flop D ) ;
END NETS
END DESIGN
