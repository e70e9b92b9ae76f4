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
COMPONENTS 12 ;
- u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- u_inv_1 INVx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
- u_inv_2 INVx1_ASAP7_75t_SL + PLACED ( 1080 1620 ) N ;
- u_inv_3 INVx1_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
- u_inv_4 INVx1_ASAP7_75t_SL + PLACED ( 1080 2160 ) N ;
- u_inv_5 INVx1_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
- u_inv_6 INVx1_ASAP7_75t_SL + PLACED ( 1080 2700 ) N ;
- u_inv_7 INVx1_ASAP7_75t_R + PLACED ( 1080 2970 ) FS ;
- u_inv_8 INVx1_ASAP7_75t_SL + PLACED ( 1080 3240 ) N ;
- u_inv_9 INVx1_ASAP7_75t_R + PLACED ( 1080 3510 ) FS ;
- u_inv_10 INVx1_ASAP7_75t_SL + PLACED ( 1080 3780 ) N ;
- u_inv_11 INVx1_ASAP7_75t_R + PLACED ( 1080 4050 ) FS ;
END COMPONENTS
END DESIGN
