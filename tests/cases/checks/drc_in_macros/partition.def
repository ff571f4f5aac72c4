DESIGN esc_codec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 179710 210060 ) ;
COMPONENTS 1 ;
    - bank0 fakeram_256x64 + FIXED ( 0 576 ) FN ;
END COMPONENTS
