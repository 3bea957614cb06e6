VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO idetx
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 100 ;
  PIN tl_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.9 10.0 100.0 10.024 ;
    END
  END tl_valid
  PIN cph_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.9 60.0 50.0 60.024 ;
    END
  END cph_valid
  OBS
    LAYER M1 ;
      RECT 0 0 100 100 ;
    LAYER M2 ;
      RECT 0 0 100 50 ;
  END
END idetx

END LIBRARY
