VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_partial_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2376 1080 ) ;
ROW ROW_0 asap7sc7p5t 108 270 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 108 540 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 1188 540 ) FS ;
    - flop_a DFFHQNx1_ASAP7_75t_R + PLACED ( 108 270 ) N ;
    - flop_b DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 270 ) N ;
    - flop_c DFFHQNx1_ASAP7_75t_R + PLACED ( 108 540 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 540 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 270 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 2376 270 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( clock_buffer A ) ( flop_c CLK ) + USE CLOCK ;
    - clk_tree ( clock_buffer Y ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK ;
    - d ( PIN d ) ( flop_a D ) + USE SIGNAL ;
    - a_to_b ( flop_a QN ) ( flop_b D ) + USE SIGNAL ;
    - b_to_c ( flop_b QN ) ( flop_c D ) + USE SIGNAL ;
    - q ( flop_c QN ) ( PIN q ) + USE SIGNAL ;
END NETS
END DESIGN
