VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO idetx
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 180.36 BY 175.23 ;
  PIN tl_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 100.0 0.192 100.024 ;
    END
  END tl_valid
  PIN cph_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 160.0 0 160.024 0.192 ;
    END
  END cph_valid
  PIN cph_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 180.168 50.0 180.36 50.024 ;
    END
  END cph_data[0]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 140.0 0 140.024 0.192 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0 0 180.36 175.23 ;
    LAYER M3 ;
      RECT 0 0 180.36 175.2 ;
  END
END idetx

END LIBRARY
