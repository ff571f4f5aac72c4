VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN esc_codec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 1 ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -10000 -144 ) ( 10000 144 )
        + FIXED ( 10000 9000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5000 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 6000 ) N ;
    - spare_in + NET spare_in + DIRECTION INPUT + USE SIGNAL
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 7000 ) N ;
    - q_out[0] + NET q_out[0] + DIRECTION OUTPUT + USE SIGNAL
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 19958 5000 ) N ;
END PINS
END DESIGN
