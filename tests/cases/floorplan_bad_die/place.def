VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mythen_gdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 172800 ) ( 138240 172800 ) ( 138240 86400 ) ( 276480 86400 ) ( 276480 0 ) ;
COMPONENTS 1 ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 10044 10260 ) N ;
END COMPONENTS
END DESIGN
