VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN isq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2700 ) ;
COMPONENTS 5 ;
    - u_select.and_0 AND2x2_ASAP7_75t_SL + PLACED ( 540 270 ) N ;
    - u_select.and_1 AND2x2_ASAP7_75t_SL + PLACED ( 1080 270 ) N ;
    - u_select.inv_0 INVx1_ASAP7_75t_L + PLACED ( 1620 270 ) N ;
    - u_select.inv_1 INVx1_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) N ;
END COMPONENTS
END DESIGN
