VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layout_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
 - first BUFx2_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
 - second BUFx2_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
 - third INVx1_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
 - fourth INVx1_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
END COMPONENTS
PINS 2 ;
 - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
   + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 5388 1350 ) N ;
 - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
   + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 5388 1890 ) N ;
END PINS
NETS 3 ;
 - req_valid ( PIN req_valid ) ( first A ) + USE SIGNAL
   + ROUTED M6 ( 600 1350 ) ( 5388 * ) ;
 - middle ( first Y ) ( second A ) + USE SIGNAL
   + ROUTED M2 ( 700 100 ) ( 1200 * ) ;
 - rsp_valid ( PIN rsp_valid ) ( second Y ) + USE SIGNAL
   + ROUTED M3 ( 1200 100 ) ( * 1890 ) ;
END NETS
END DESIGN
