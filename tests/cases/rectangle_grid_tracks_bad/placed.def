# Rectangle whose supply straps take over 30% of the M6 and M7 tracks (2 um every 5 um)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN idetx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 180360 175230 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 3340 BY 1 STEP 54 0 ;
TRACKS X 16 DO 2818 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 2738 STEP 64 LAYER M7 ;
TRACKS X 60 DO 3756 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 2738 STEP 64 LAYER M6 ;
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED M6 2000 + SHAPE STRIPE ( 0 2500 ) ( 180360 2500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 7500 ) ( 180360 7500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 12500 ) ( 180360 12500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 17500 ) ( 180360 17500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 22500 ) ( 180360 22500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 27500 ) ( 180360 27500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 32500 ) ( 180360 32500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 37500 ) ( 180360 37500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 42500 ) ( 180360 42500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 47500 ) ( 180360 47500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 52500 ) ( 180360 52500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 57500 ) ( 180360 57500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 62500 ) ( 180360 62500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 67500 ) ( 180360 67500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 72500 ) ( 180360 72500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 77500 ) ( 180360 77500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 82500 ) ( 180360 82500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 87500 ) ( 180360 87500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 92500 ) ( 180360 92500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 97500 ) ( 180360 97500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 102500 ) ( 180360 102500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 107500 ) ( 180360 107500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 112500 ) ( 180360 112500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 117500 ) ( 180360 117500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 122500 ) ( 180360 122500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 127500 ) ( 180360 127500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 132500 ) ( 180360 132500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 137500 ) ( 180360 137500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 142500 ) ( 180360 142500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 147500 ) ( 180360 147500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 152500 ) ( 180360 152500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 157500 ) ( 180360 157500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 162500 ) ( 180360 162500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 167500 ) ( 180360 167500 )
      NEW M6 2000 + SHAPE STRIPE ( 0 172500 ) ( 180360 172500 )
      NEW M7 2000 + SHAPE STRIPE ( 2500 0 ) ( 2500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 7500 0 ) ( 7500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 12500 0 ) ( 12500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 17500 0 ) ( 17500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 22500 0 ) ( 22500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 27500 0 ) ( 27500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 32500 0 ) ( 32500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 37500 0 ) ( 37500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 42500 0 ) ( 42500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 47500 0 ) ( 47500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 52500 0 ) ( 52500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 57500 0 ) ( 57500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 62500 0 ) ( 62500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 67500 0 ) ( 67500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 72500 0 ) ( 72500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 77500 0 ) ( 77500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 82500 0 ) ( 82500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 87500 0 ) ( 87500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 92500 0 ) ( 92500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 97500 0 ) ( 97500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 102500 0 ) ( 102500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 107500 0 ) ( 107500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 112500 0 ) ( 112500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 117500 0 ) ( 117500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 122500 0 ) ( 122500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 127500 0 ) ( 127500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 132500 0 ) ( 132500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 137500 0 ) ( 137500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 142500 0 ) ( 142500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 147500 0 ) ( 147500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 152500 0 ) ( 152500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 157500 0 ) ( 157500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 162500 0 ) ( 162500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 167500 0 ) ( 167500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 172500 0 ) ( 172500 175230 )
      NEW M7 2000 + SHAPE STRIPE ( 177500 0 ) ( 177500 175230 ) ;
    - VSS + USE GROUND
      + ROUTED M6 2000 + SHAPE STRIPE ( 0 173730 ) ( 180360 173730 )
      NEW M7 2000 + SHAPE STRIPE ( 178860 0 ) ( 178860 175230 ) ;
END SPECIALNETS
END DESIGN
