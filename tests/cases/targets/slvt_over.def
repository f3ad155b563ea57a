VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 9 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - u_0 INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_1 NAND2xp5_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - u_2 BUFx2_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - u_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - u_4 AND2x2_ASAP7_75t_SL + PLACED ( 4320 0 ) N ;
    - u_5 NOR2xp33_ASAP7_75t_SL + PLACED ( 4860 0 ) N ;
    - u_6 XOR2xp5_ASAP7_75t_SL + PLACED ( 5400 0 ) N ;
    - u_7 INVx2_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
END COMPONENTS
END DESIGN
