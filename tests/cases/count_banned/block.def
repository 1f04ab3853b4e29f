VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - u_mux AOI22x1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - hold_buffer HB1xp67_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - FILLER_0_1 DECAPx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_ram fakeram_256x64 + FIXED ( 5000 5000 ) N ;
END COMPONENTS
END DESIGN
