VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lpm_lane
  FOREIGN lpm_lane 0 0 ;
  CLASS BLOCK ;
  SYMMETRY X Y ;
  SIZE 10.368 BY 10.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.992 0 5.016 0.24 ;
    END
  END clk
  PIN lk_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.112 10.56 2.136 10.8 ;
    END
  END lk_req_valid
  PIN lk_res_hit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.872 10.56 7.896 10.8 ;
    END
  END lk_res_hit
  OBS
    LAYER M1 ;
     RECT  0.037 0 10.355 10.8 ;
    LAYER M2 ;
     RECT  0.037 0 10.355 10.8 ;
    LAYER M3 ;
     RECT  0.037 0 10.355 10.8 ;
    LAYER M4 ;
     RECT  0.037 0 10.355 10.8 ;
    LAYER M5 ;
     RECT  0.037 0 10.355 10.8 ;
    LAYER M6 ;
     RECT  0.037 0 10.355 10.8 ;
  END
END lpm_lane
END LIBRARY
