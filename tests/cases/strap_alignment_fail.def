VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN strap_case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 1 ;
    - u_block strap_case_block + FIXED ( 2000 2000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1700 + SHAPE STRIPE ( 1000 3144 ) ( 19000 3144 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1700 + SHAPE STRIPE ( 1000 8000 ) ( 19000 8000 ) ;
END SPECIALNETS
END DESIGN
