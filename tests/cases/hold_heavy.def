VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5000 ) ;
COMPONENTS 5 ;
    - u_inv INVx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - hold1 HB4xp67_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - hold2 HB4xp67_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
