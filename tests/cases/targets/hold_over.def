VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 9 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - u_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - u_2 NAND2xp5_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - u_3 INVx1_ASAP7_75t_L + PLACED ( 4860 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 5940 0 ) N ;
    - rebuffer3 BUFx2_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 7020 0 ) N ;
END COMPONENTS
END DESIGN
