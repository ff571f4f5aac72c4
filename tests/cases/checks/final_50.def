VERSION 5.8 ;
DESIGN esc_codec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 10 BY 1 STEP 1000 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 10 BY 1 STEP 1000 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 10 BY 1 STEP 1000 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 10 BY 1 STEP 1000 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 10 BY 1 STEP 1000 0 ;
COMPONENTS 39 ;
    - u_sram fakeram_256x64 + FIXED ( 0 0 ) N ;
    - logic_0 AND2x2_ASAP7_75t_L ;
    - logic_1 AND2x2_ASAP7_75t_L ;
    - logic_2 AND2x2_ASAP7_75t_L ;
    - logic_3 AND2x2_ASAP7_75t_L ;
    - logic_4 AND2x2_ASAP7_75t_L ;
    - logic_5 AND2x2_ASAP7_75t_L ;
    - logic_6 AND2x2_ASAP7_75t_L ;
    - logic_7 AND2x2_ASAP7_75t_L ;
    - logic_8 AND2x2_ASAP7_75t_L ;
    - logic_9 AND2x2_ASAP7_75t_L ;
    - logic_10 AND2x2_ASAP7_75t_L ;
    - logic_11 AND2x2_ASAP7_75t_L ;
    - logic_12 AND2x2_ASAP7_75t_L ;
    - logic_13 AND2x2_ASAP7_75t_L ;
    - logic_14 AND2x2_ASAP7_75t_L ;
    - logic_15 AND2x2_ASAP7_75t_L ;
    - logic_16 AND2x2_ASAP7_75t_L ;
    - logic_17 AND2x2_ASAP7_75t_L ;
    - logic_18 AND2x2_ASAP7_75t_L ;
    - logic_19 AND2x2_ASAP7_75t_L ;
    - logic_20 AND2x2_ASAP7_75t_L ;
    - logic_21 AND2x2_ASAP7_75t_L ;
    - logic_22 AND2x2_ASAP7_75t_L ;
    - logic_23 AND2x2_ASAP7_75t_L ;
    - fast_0 AND2x2_ASAP7_75t_SL ;
    - fast_1 AND2x2_ASAP7_75t_SL ;
    - fast_2 AND2x2_ASAP7_75t_SL ;
    - fast_3 AND2x2_ASAP7_75t_SL ;
    - fast_4 AND2x2_ASAP7_75t_SL ;
    - fast_5 AND2x2_ASAP7_75t_SL ;
    - FILLER_0 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 0 0 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 0 0 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 0 0 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 0 0 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 0 0 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 0 0 ) N ;
    - FILLER_6 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 0 0 ) N ;
    - FILLER_7 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
