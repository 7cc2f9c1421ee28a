VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO strap_case_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.5 1.0 9.5 1.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.5 3.7 9.5 3.988 ;
    END
  END VSS
  OBS
    LAYER M6 ;
      RECT 0 0 10 10 ;
  END
END strap_case_block

END LIBRARY
