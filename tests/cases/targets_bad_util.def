VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bf_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 60 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
- u_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- u_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 1080 ) N ;
- u_flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
- u_flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 1350 ) FS ;
- u_flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
- u_flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 1620 ) N ;
- u_flop_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
- u_flop_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 1890 ) FS ;
- u_flop_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
- u_flop_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 2160 ) N ;
- u_flop_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
- u_flop_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 2430 ) FS ;
- u_flop_12 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
- u_flop_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 2700 ) N ;
- u_flop_14 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2970 ) FS ;
- u_flop_15 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 2970 ) FS ;
- u_flop_16 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
- u_flop_17 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 3240 ) N ;
- u_flop_18 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 3510 ) FS ;
- u_flop_19 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 3510 ) FS ;
- u_flop_20 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 3780 ) N ;
- u_flop_21 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 3780 ) N ;
- u_flop_22 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 4050 ) FS ;
- u_flop_23 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 4050 ) FS ;
END COMPONENTS
END DESIGN
