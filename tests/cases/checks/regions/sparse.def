VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN esc_codec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 179710 210060 ) ;
ROW ROW_0 asap7sc7p5t 100008 150120 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 100008 50220 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 20034 105030 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - cell0 DFFHQNx1_ASAP7_75t_L + PLACED ( 100008 150120 ) N ;
    - cell1 DFFHQNx1_ASAP7_75t_L + PLACED ( 102008 150120 ) N ;
    - cell2 DFFHQNx1_ASAP7_75t_L + PLACED ( 104008 150120 ) N ;
    - cell3 INVx1_ASAP7_75t_L + PLACED ( 100008 50220 ) N ;
    - cell4 INVx1_ASAP7_75t_L + PLACED ( 20034 105030 ) N ;
END COMPONENTS
END DESIGN
