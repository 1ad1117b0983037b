VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hwd_regfile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 6 ;
    - u_low0 INVx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - u_low1 INVx1_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - u_fast0 INVx1_ASAP7_75t_SL + PLACED ( 4000 2160 ) N ;
    - u_fast1 INVx1_ASAP7_75t_SL + PLACED ( 5000 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1000 2160 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 6000 2160 ) N ;
END COMPONENTS
END DESIGN
