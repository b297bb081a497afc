VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_0 INVx1_ASAP7_75t_SL + PLACED ( 540 270 ) N ;
    - u_1 INVx1_ASAP7_75t_SL + PLACED ( 1080 270 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
