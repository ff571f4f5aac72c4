VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO esc_codec
  FOREIGN esc_codec 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.988 0.084 5.012 ;
    END
  END clk
  PIN d_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.988 0.084 6.012 ;
    END
  END d_in
  PIN q_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 4.988 20 5.012 ;
    END
  END q_out[0]
  PIN spare_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.988 0.084 7.012 ;
    END
  END spare_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 8.856 20 9.144 ;
    END
  END VDD
  OBS
      LAYER M1 ;
        RECT  0 0 20 10 ;
      LAYER M4 ;
        RECT  0.2 0.2 19.8 9.8 ;
  END
END esc_codec

END LIBRARY
