VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pfe_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 1851 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 49680 N DO 1851 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - first SDFHx1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - second SDFHx1_ASAP7_75t_SL + PLACED ( 81000 1080 ) N ;
    - logic INVx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - spare BUFx2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1000 0 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL
      + ROUTED M2 ( 1000 0 ) ( * 1080 ) ;
    - hop ( first QN ) ( second SI ) + USE SIGNAL
      + ROUTED M2 ( 1000 1080 ) ( 81000 * ) ;
    - short ( logic Y ) ( spare A ) + USE SIGNAL
      + ROUTED M2 ( 2000 1080 ) ( 3000 * ) ;
END NETS
END DESIGN
