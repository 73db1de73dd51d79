VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO abacus_rtr
  FOREIGN abacus_rtr 0 0 ;
  CLASS BLOCK ;
  SIZE 8 BY 4 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M1 ;
        RECT  0.5 0.5 7.5 0.518 ;
    END
  END VDD
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1 3.6 1.018 4 ;
    END
  END clk_core
  PIN clk_reg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2 3.6 2.018 4 ;
    END
  END clk_reg
  PIN flit_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  2 0 2.018 0.4 ;
    END
  END flit_in[0]
  PIN flit_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  6 0 6.018 0.4 ;
    END
  END flit_in[1]
  PIN flit_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1 0.4 1.018 ;
    END
  END flit_out
  PIN noc_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  3.6 3 4 3.018 ;
    END
  END noc_ready
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3 0.4 3.018 ;
    END
  END scan_en
  OBS
    LAYER M1 ;
     RECT  0 0 8 2 ;
     RECT  0 2 4 4 ;
    LAYER M7 DESIGNRULEWIDTH 0.032 ;
     RECT  0.064 0 0.224 4 ;
     RECT  0.32 0 0.48 2 ;
  END
END abacus_rtr

END LIBRARY
