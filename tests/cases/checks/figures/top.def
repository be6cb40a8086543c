VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pfe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
COMPONENTS 8 ;
    - g_part\[0\].u_cluster pfe_cluster + FIXED ( 20000 150000 ) N ;
    - g_part\[1\].u_cluster pfe_cluster + FIXED ( 140000 150000 ) N ;
    - g_part\[2\].u_cluster pfe_cluster + FIXED ( 260000 150000 ) N ;
    - g_part\[3\].u_cluster pfe_cluster + FIXED ( 20000 0 ) FS ;
    - g_part\[4\].u_cluster pfe_cluster + FIXED ( 140000 0 ) FS ;
    - g_part\[5\].u_cluster pfe_cluster + FIXED ( 260000 0 ) FS ;
    - dispatch INVx1_ASAP7_75t_SL + PLACED ( 5000 100000 ) N ;
    - spare BUFx2_ASAP7_75t_SL + PLACED ( 6000 100000 ) N ;
END COMPONENTS
NETS 1 ;
    - spine ( dispatch Y ) ( spare A ) + USE SIGNAL
      + ROUTED M2 ( 5000 100000 ) ( 6000 * ) ;
END NETS
END DESIGN
