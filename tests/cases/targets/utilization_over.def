VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24000 90000 ) ;
COMPONENTS 4 ;
    - u_ram fakeram_256x128 + FIXED ( 0 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 17280 0 ) N ;
    - u_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 270 ) N ;
    - u_1 BUFx2_ASAP7_75t_R + PLACED ( 19980 270 ) N ;
END COMPONENTS
END DESIGN
