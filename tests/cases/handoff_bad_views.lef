VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bf_lane
  FOREIGN bf_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 93.744 BY 62.91 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.464 62.67 46.488 62.91 ;
    END
  END core_clk
  PIN lane_locked
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.704 62.67 40.728 62.91 ;
    END
  END lane_locked
  PIN rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.184 0 20.208 0.24 ;
    END
  END rx_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  87.528 1.057 87.648 61.853 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  87.72 1.071 87.84 61.839 ;
    END
  END VDD
  OBS
    LAYER RVTN ;
     RECT  1.08 0 92.664 61.853 ;
    LAYER M1 DESIGNRULEWIDTH 0.018 ;
     RECT  0 0 93.744 62.91 ;
    LAYER M2 DESIGNRULEWIDTH 0.018 ;
     RECT  0 0 93.744 62.91 ;
    LAYER M3 DESIGNRULEWIDTH 0.018 ;
     RECT  0 0 93.744 62.91 ;
    LAYER M4 DESIGNRULEWIDTH 0.024 ;
     RECT  0 0 92.444 62.91 ;
    LAYER M5 DESIGNRULEWIDTH 0.024 ;
     RECT  87.504 0 87.672 1.033 ;
     RECT  87.696 0 87.864 1.047 ;
     RECT  46.512 0 87.504 61.877 ;
     RECT  46.512 61.877 93.744 62.91 ;
     RECT  87.672 0 87.696 61.863 ;
     RECT  87.672 61.863 87.864 61.877 ;
     RECT  87.864 0 93.744 61.877 ;
     RECT  0 0 20.16 0.264 ;
     RECT  0 0.264 20.232 62.91 ;
     RECT  40.752 62.646 46.44 62.91 ;
     RECT  40.68 0 46.512 62.646 ;
     RECT  20.232 0 40.68 62.91 ;
  END
END bf_lane

END LIBRARY
