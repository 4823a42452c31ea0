VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN itc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 160 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
- u_inv_1 INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
- VDD ( u_inv_0 VDD ) + USE POWER ;
- VSS ( u_inv_0 VSS ) ( u_inv_1 VSS ) + USE GROUND ;
END SPECIALNETS
END DESIGN
