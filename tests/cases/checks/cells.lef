VERSION 5.8 ;
MACRO AND2x2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.000 BY 0.270 ;
END AND2x2_ASAP7_75t_L
MACRO AND2x2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 1.000 BY 0.270 ;
END AND2x2_ASAP7_75t_SL
MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.270 ;
END TAPCELL_ASAP7_75t_L
MACRO FILLER_ASAP7_75t_SL
  CLASS CORE SPACER ;
  SIZE 1.000 BY 0.270 ;
END FILLER_ASAP7_75t_SL
MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 2.000 BY 2.700 ;
END fakeram_256x64
END LIBRARY
