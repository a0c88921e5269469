VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layout_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 700 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
 - g_bank_0 layout_case + FIXED ( 2000 2000 ) N ;
 - g_bank_1 layout_case + FIXED ( 27400 2000 ) FN ;
 - spine_buffer BUFx2_ASAP7_75t_R + PLACED ( 10800 0 ) N ;
END COMPONENTS
NETS 1 ;
 - request ( spine_buffer Y ) ( g_bank_0 req_valid ) + USE SIGNAL
   + ROUTED M2 ( 7300 100 ) ( 10800 * )
     NEW M9 ( 10800 100 ) ( 10900 * ) ;
END NETS
END DESIGN
