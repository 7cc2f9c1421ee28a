VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO m7_case
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2 BY 2 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.500 0.050 0.524 ;
    END
  END data_in
  OBS
    LAYER M6 ;
      RECT 0 0 2 2 ;
    LAYER M7 ;
      RECT 0 0 2 2 ;
  END
END m7_case

END LIBRARY
