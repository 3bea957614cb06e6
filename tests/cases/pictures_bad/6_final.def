VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN idetx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 208980 208980 ) ;
PINS 1 ;
    - tl_data[0] + NET tl_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 68412 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 104490 104490 ) ( 208980 208980 ) ;
END BLOCKAGES
END DESIGN
