VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dense_slvt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1080 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 20 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - flop DFFHQNx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - inverter INVx1_ASAP7_75t_SL + PLACED ( 0 270 ) FS ;
END COMPONENTS
END DESIGN
