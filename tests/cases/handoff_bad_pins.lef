VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bf_lane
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
  PIN dsk_level[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.936 62.67 39.96 62.91 ;
    END
  END dsk_level[0]
  PIN dsk_level[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.552 62.67 39.576 62.91 ;
    END
  END dsk_level[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  87.72 1.057 87.84 61.839 ;
    END
  END VDD
END bf_lane

END LIBRARY
