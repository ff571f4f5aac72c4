VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO chiffchaff_esc
  FOREIGN chiffchaff_esc 0 0 ;
  CLASS BLOCK ;
  SIZE 60 BY 30 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.988 0 30.012 0.084 ;
    END
  END clk
  PIN host_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.988 0.084 15.012 ;
    END
  END host_in
  PIN host_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  59.916 14.988 60 15.012 ;
    END
  END host_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  29.2 0 30.8 30 ;
    END
    PORT
      LAYER M9 ;
        RECT  39.2 0 40.8 30 ;
    END
  END VDD
  OBS
      LAYER M1 ;
        RECT  0 0 60 30 ;
  END
END chiffchaff_esc

END LIBRARY
