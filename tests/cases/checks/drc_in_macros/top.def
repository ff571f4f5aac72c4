DESIGN chiffchaff_esc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 437400 432000 ) ;
COMPONENTS 2 ;
    - u_codec0 esc_codec + FIXED ( 241704 0 ) N ;
    - u_codec1 esc_codec + FIXED ( 15984 0 ) FN ;
END COMPONENTS
