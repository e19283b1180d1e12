VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_floorplan_pins_out ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - memory_0 fakeram_256x128 + FIXED ( 1080 1080 ) N ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 18360 0 ) N ;
END COMPONENTS
END DESIGN
