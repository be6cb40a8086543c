VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pfe_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 244944 116640 ) ;
COMPONENTS 7 ;
    - g_core\[0\].u_buffer.u_macro fakeram7_64x256 + FIXED ( 0 56160 ) FN ;
    - g_core\[1\].u_buffer.u_macro fakeram7_64x256 + FIXED ( 48398 56160 ) N ;
    - g_core\[2\].u_buffer.u_macro fakeram7_64x256 + FIXED ( 81648 56160 ) FN ;
    - g_core\[3\].u_buffer.u_macro fakeram7_64x256 + FIXED ( 130046 56160 ) FN ;
    - g_core\[4\].u_buffer.u_macro fakeram7_64x256 + FIXED ( 163296 56160 ) FN ;
    - g_core\[5\].u_buffer.u_macro fakeram7_64x256 + FIXED ( 211694 56160 ) N ;
    - u_template.u_macro fakeram7_64x256 + FIXED ( 0 0 ) FN ;
END COMPONENTS
END DESIGN
