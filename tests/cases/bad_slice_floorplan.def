VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 79920 144990 ) ;
ROW ROW_0 asap7sc7p5t 2160 0 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 270 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 2160 62100 N DO 1400 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_mask_low/u_macro fakeram_256x128 + FIXED ( 25272 60960 ) FN ;
    - u_mask_high/u_macro fakeram_256x128 + FIXED ( 54432 60960 ) S ;
    - disp_station_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 270 ) FS ;
    - lane_station_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 0 ) N ;
    - u_sync.stage\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 0 ) N ;
    - u_sync.stage\[1\] DFFASRHQNx1_ASAP7_75t_R + PLACED ( 35000 0 ) N ;
    - u_reset.chain\[0\] DFFASRHQNx1_ASAP7_75t_R + PLACED ( 40000 0 ) N ;
    - held_credit DFFHQNx1_ASAP7_75t_R + PLACED ( 45000 0 ) N ;
END COMPONENTS
PINS 5 ;
    - disp_in[0] + NET disp_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 10016 ) N ;
    - disp_out[0] + NET disp_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 79820 10144 ) N ;
    - lane_out[0] + NET lane_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 20016 ) N ;
    - lane_in[0] + NET lane_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 100020 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -37880 -144 ) ( 37880 144 )
        + FIXED ( 39960 5553 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 5553 ) ( 79920 5553 ) ;
END SPECIALNETS
NETS 3 ;
    - disp_in[0] ( PIN disp_in[0] ) ( disp_station_0 D ) + USE SIGNAL ;
    - disp_out[0] ( PIN disp_out[0] ) ( disp_station_0 QN ) + USE SIGNAL ;
    - lane_bit ( lane_station_0 QN ) ( lane_station_0 D ) + USE SIGNAL ;
END NETS
END DESIGN
