VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN esc_codec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 179710 210060 ) ;
ROW ROW_0 asap7sc7p5t 100008 150120 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 100008 50220 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 20034 105030 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
    - cell0 DFFHQNx1_ASAP7_75t_L + PLACED ( 100008 150120 ) N ;
    - cell1 DFFHQNx1_ASAP7_75t_L + PLACED ( 102008 150120 ) N ;
    - cell2 DFFHQNx1_ASAP7_75t_L + PLACED ( 104008 150120 ) N ;
    - cell3 INVx1_ASAP7_75t_L + PLACED ( 100008 50220 ) N ;
    - cell4 INVx1_ASAP7_75t_L + PLACED ( 20034 105030 ) N ;
    - cell5 DFFHQNx1_ASAP7_75t_L + PLACED ( 100008 150120 ) N ;
    - cell6 DFFHQNx1_ASAP7_75t_L + PLACED ( 101008 150120 ) N ;
    - cell7 DFFHQNx1_ASAP7_75t_L + PLACED ( 102008 150120 ) N ;
    - cell8 DFFHQNx1_ASAP7_75t_L + PLACED ( 103008 150120 ) N ;
    - cell9 DFFHQNx1_ASAP7_75t_L + PLACED ( 104008 150120 ) N ;
    - cell10 DFFHQNx1_ASAP7_75t_L + PLACED ( 105008 150120 ) N ;
    - cell11 DFFHQNx1_ASAP7_75t_L + PLACED ( 106008 150120 ) N ;
    - cell12 DFFHQNx1_ASAP7_75t_L + PLACED ( 107008 150120 ) N ;
    - cell13 DFFHQNx1_ASAP7_75t_L + PLACED ( 108008 150120 ) N ;
    - cell14 DFFHQNx1_ASAP7_75t_L + PLACED ( 109008 150120 ) N ;
    - cell15 DFFHQNx1_ASAP7_75t_L + PLACED ( 110008 150120 ) N ;
    - cell16 DFFHQNx1_ASAP7_75t_L + PLACED ( 111008 150120 ) N ;
    - cell17 DFFHQNx1_ASAP7_75t_L + PLACED ( 112008 150120 ) N ;
    - cell18 DFFHQNx1_ASAP7_75t_L + PLACED ( 113008 150120 ) N ;
    - cell19 DFFHQNx1_ASAP7_75t_L + PLACED ( 114008 150120 ) N ;
    - cell20 DFFHQNx1_ASAP7_75t_L + PLACED ( 115008 150120 ) N ;
    - cell21 DFFHQNx1_ASAP7_75t_L + PLACED ( 116008 150120 ) N ;
    - cell22 DFFHQNx1_ASAP7_75t_L + PLACED ( 117008 150120 ) N ;
    - cell23 DFFHQNx1_ASAP7_75t_L + PLACED ( 118008 150120 ) N ;
    - cell24 DFFHQNx1_ASAP7_75t_L + PLACED ( 119008 150120 ) N ;
END COMPONENTS
END DESIGN
