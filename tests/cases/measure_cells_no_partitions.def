VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN measure_cells_no_partitions ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - register_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
