VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pfe_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 286416 138240 ) ;
COMPONENTS 7 ;
    - g_core\[0\].u_port.u_buffer.u_macro fakeram7_64x256 + FIXED ( 0 77760 ) FN ;
    - g_core\[1\].u_port.u_buffer.u_macro fakeram7_64x256 + FIXED ( 62222 77760 ) N ;
    - g_core\[2\].u_port.u_buffer.u_macro fakeram7_64x256 + FIXED ( 95472 77760 ) FN ;
    - g_core\[3\].u_port.u_buffer.u_macro fakeram7_64x256 + FIXED ( 157694 77760 ) FN ;
    - g_core\[4\].u_port.u_buffer.u_macro fakeram7_64x256 + FIXED ( 190944 77760 ) FN ;
    - g_core\[5\].u_port.u_buffer.u_macro fakeram7_64x256 + FIXED ( 253166 77760 ) N ;
    - u_expander.u_template.u_macro fakeram7_64x256 + FIXED ( 0 0 ) FN ;
END COMPONENTS
END DESIGN
