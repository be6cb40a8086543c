VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pfe_cluster
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 50 0 50.024 0.084 ;
    END
  END scan_out[0]
END pfe_cluster

END LIBRARY
