VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO layout_case
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 5.4 BY 2.7 ;
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 5.376 1.338 5.4 1.362 ;
    END
  END req_valid
  PIN rsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 5.376 1.878 5.4 1.902 ;
    END
  END rsp_valid
END layout_case

END LIBRARY
