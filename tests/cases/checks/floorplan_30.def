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
COMPONENTS 14 ;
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
    - fast_0 AND2x2_ASAP7_75t_SL ;
    - fast_1 AND2x2_ASAP7_75t_SL ;
    - fast_2 AND2x2_ASAP7_75t_SL ;
END COMPONENTS
END DESIGN
