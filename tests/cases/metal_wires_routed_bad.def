VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN itc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_1 asap7sc7p5t 1080 1080 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1350 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_driver INVx2_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
    - u_load NAND2x1_ASAP7_75t_R + PLACED ( 6534 1080 ) FS ;
    - spare_inv_1 INVx2_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
    - spare_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 8640 1350 ) N ;
END COMPONENTS
PINS 1 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -35 ) ( 12 35 )
        + PLACED ( 0 1269 ) N ;
END PINS
NETS 4 ;
    - data_in ( PIN data_in ) ( u_driver A ) + USE SIGNAL
      + ROUTED M4 ( 0 1269 ) ( 2277 * )
      NEW M3 ( 2277 1269 ) ( * 1431 )
      NEW M3 ( 2277 1269 ) VIA34
      NEW M2 ( 2277 1431 ) VIA23
      NEW M1 ( 2277 1431 ) VIA12 ;
    - held_net ( u_driver Y ) ( u_load A ) + USE SIGNAL
      + ROUTED M2 ( 2385 1251 ) ( 6597 * )
      NEW M1 ( 2385 1215 ) VIA12
      NEW M1 ( 6597 1215 ) VIA12 ;
    - spare_net ( spare_inv_1 A ) ( u_load B ) + USE SIGNAL
      + ROUTED M6 ( 4437 1200 ) ( 6651 * )
      NEW M5 ( 4437 1200 ) VIA56
      NEW M5 ( 6651 1200 ) VIA56
      NEW M1 ( 4437 1431 ) VIA12
      NEW M1 ( 6651 1323 ) VIA12 ;
    - spare_tie_net_0 ( spare_tie_0 L ) + USE SIGNAL ;
END NETS
END DESIGN
