# Rectangle that breaks the floorplan rules: a die wider than the slot, a row on the
# south edge, a placement blockage, a macro turned and one beyond the die, a cipher
# pin on the west edge, a wire and a supply strap past the die edges
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN idetx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 190080 175230 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 3520 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_payload.u_bank_p_0.u_ram fakeregfile_128x64 + FIXED ( 0 0 ) FN ;
    - u_hdrq.u_hdr_p_0.u_ram fakeregfile_128x64 + FIXED ( 15120 166870 ) W ;
    - u_hdrq.u_hdr_cpl_1.u_ram fakeregfile_128x64 + FIXED ( 186000 100000 ) N ;
END COMPONENTS
PINS 2 ;
    - tl_valid + NET tl_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 96 100012 ) N ;
    - cph_valid + NET cph_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 96 120012 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 95040 87615 ) ( 190080 175230 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED M7 640 + SHAPE STRIPE ( 100000 -500 ) ( 100000 175230 ) ;
    - VSS + USE GROUND
      + ROUTED M7 640 + SHAPE STRIPE ( 120000 0 ) ( 120000 175230 ) ;
END SPECIALNETS
NETS 2 ;
    - tl_valid ( PIN tl_valid )
      + ROUTED M4 ( 0 100012 ) ( 191000 * ) ;
    - cph_valid ( PIN cph_valid ) ;
END NETS
END DESIGN
