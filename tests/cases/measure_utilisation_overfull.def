VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN measure_utilisation_overfull ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1080 270 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 4 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - buffer_0 BUFx4_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - buffer_1 BUFx4_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - buffer_2 BUFx4_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - filler_0 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
