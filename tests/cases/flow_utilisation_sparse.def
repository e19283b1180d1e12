VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_utilisation_sparse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 2700 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 1000 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
END COMPONENTS
END DESIGN
