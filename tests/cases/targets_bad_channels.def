VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pinedale_bf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 170000 40000 ) ;
COMPONENTS 4 ;
- u_lane0 bf_lane + PLACED ( 2000 2160 ) N ;
- u_lane1 bf_lane + PLACED ( 42000 2160 ) N ;
- u_lane2 bf_lane + PLACED ( 82000 2160 ) N ;
- u_lane3 bf_lane + PLACED ( 132000 2160 ) N ;
END COMPONENTS
END DESIGN
