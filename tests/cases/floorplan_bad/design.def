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
COMPONENTS 25 ;
- u_plain_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- u_plain_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 1080 ) N ;
- u_plain_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
- u_plain_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 1350 ) FS ;
- u_plain_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
- u_plain_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 1620 ) N ;
- u_plain_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
- u_plain_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 1890 ) FS ;
- u_plain_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
- u_plain_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 2160 ) N ;
- u_plain_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
- u_plain_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 2430 ) FS ;
- u_plain_12 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
- u_plain_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 2700 ) N ;
- u_plain_14 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2970 ) FS ;
- u_plain_15 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 2970 ) FS ;
- u_plain_16 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
- u_plain_17 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 3240 ) N ;
- u_plain_18 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 3510 ) FS ;
- u_plain_19 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 3510 ) FS ;
- u_plain_20 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 3780 ) N ;
- u_plain_21 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 3780 ) N ;
- u_plain_22 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 4050 ) FS ;
- u_plain_23 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 4050 ) FS ;
- u_flop SDFHx1_ASAP7_75t_R + PLACED ( 3402 1080 ) N ;
END COMPONENTS
PINS 4 ;
- rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -120 ) ( 12 120 )
  + PLACED ( 2700 5400 ) S ;
- tap_sum[0] + NET tap_sum[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -120 ) ( 12 120 )
  + PLACED ( 2700 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 )
  + PLACED ( 0 3000 ) E ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 )
  + PLACED ( 0 3500 ) E ;
END PINS
NETS 4 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_flop SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_flop QN ) ;
- rx_data[0] ( PIN rx_data[0] ) ;
- tap_sum[0] ( PIN tap_sum[0] ) ;
END NETS
END DESIGN
