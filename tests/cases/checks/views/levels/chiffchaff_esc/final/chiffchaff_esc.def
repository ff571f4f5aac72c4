VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chiffchaff_esc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 2 ;
    - u_codec0 esc_codec + FIXED ( 5000 5000 ) N ;
    - u_codec1 esc_codec + FIXED ( 35000 5000 ) FN ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -15000 ) ( 800 15000 )
        + FIXED ( 30000 15000 ) N
      + PORT
        + LAYER M9 ( -800 -15000 ) ( 800 15000 )
        + FIXED ( 40000 15000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
    - host_in + NET host_in + DIRECTION INPUT + USE SIGNAL
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 15000 ) N ;
    - host_out + NET host_out + DIRECTION OUTPUT + USE SIGNAL
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 15000 ) N ;
END PINS
END DESIGN
