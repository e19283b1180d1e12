VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_vt_slvt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - inverter_2 INVx1_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
    - inverter_3 INVx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
END COMPONENTS
END DESIGN
