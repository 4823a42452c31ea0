VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_delay_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5000 ) ;
COMPONENTS 12 ;
    - u_regs.held_data\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_regs.held_data\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_regs.lookups\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u_regs.lookups\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - u_regs.hits\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 1000 1350 ) FS ;
    - u_inv INVx2_ASAP7_75t_R + PLACED ( 2000 1350 ) FS ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 3000 1350 ) FS ;
    - held_delay HB4xp67_ASAP7_75t_R + PLACED ( 4000 1350 ) FS ;
    - held_delay_1 BUFx2_ASAP7_75t_R + PLACED ( 5000 1350 ) FS ;
    - mgmt_delay_0 HB4xp67_ASAP7_75t_R + PLACED ( 6000 1350 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
