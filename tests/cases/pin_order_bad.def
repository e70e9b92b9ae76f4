VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_order_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 3 ;
    - a_south + NET a_south + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 240 )
        + PLACED ( 5000 0 ) N ;
    - b_inside + NET b_inside + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 10000 5000 ) N ;
    - c_corner + NET c_corner + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 0 ) ( 240 24 )
        + PLACED ( 0 0 ) N ;
END PINS
NETS 3 ;
    - a_south ( PIN a_south ) + USE SIGNAL ;
    - b_inside ( PIN b_inside ) + USE SIGNAL ;
    - c_corner ( PIN c_corner ) + USE SIGNAL ;
END NETS
END DESIGN
