VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN m7_tracks_pass ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
TRACKS X 16 DO 31 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 31 STEP 64 LAYER M6 ;
NONDEFAULTRULES 1 ;
    - clock_spacing
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64 ;
END NONDEFAULTRULES
PINS 2 ;
    - in + NET data_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 528 0 ) N ;
    - clock + NET clock_b + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 1104 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 96 + SHAPE STRIPE ( 208 0 ) ( 208 2000 )
      NEW M7 96 + SHAPE STRIPE ( 1360 0 ) ( 1360 2000 ) ;
END SPECIALNETS
NETS 3 ;
    - data_a ( PIN in ) + USE SIGNAL
      + ROUTED M7 ( 80 100 ) ( 80 1900 )
      NEW M6 ( 80 1900 ) VIA67
      NEW M6 ( 80 1900 ) ( 1700 1900 ) ;
    - clock_b ( PIN clock ) + USE CLOCK + NONDEFAULTRULE clock_spacing
      + ROUTED M7 ( 1104 100 ) ( 1104 1500 )
      NEW M6 ( 1104 1500 ) VIA67 ;
    - data_c + USE SIGNAL
      + ROUTED M6 ( 720 400 ) VIA67
      NEW M7 ( 720 400 ) ( 720 1200 ) VIA78
      NEW M8 ( 720 1200 ) ( 1900 1200 ) ;
END NETS
END DESIGN
