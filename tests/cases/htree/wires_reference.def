VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fve_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
NONDEFAULTRULES 1 ;
    - htree_wide
      + LAYER M6 WIDTH 160 SPACING 72
      + LAYER M7 WIDTH 160 SPACING 72
    ;
END NONDEFAULTRULES
COMPONENTS 6 ;
    - htree_trunk_0 BUFx16f_ASAP7_75t_L + SOURCE TIMING + FIRM ( 10000 2160 ) N ;
    - htree_root BUFx16f_ASAP7_75t_L + SOURCE TIMING + FIRM ( 10000 20250 ) N ;
    - htree_west_junction BUFx16f_ASAP7_75t_L + SOURCE TIMING + FIRM ( 4000 20250 ) N ;
    - htree_tap_engine0 BUFx12f_ASAP7_75t_L + SOURCE TIMING + FIRM ( 4000 14040 ) N ;
    - htree_tap_spine BUFx16f_ASAP7_75t_L + SOURCE TIMING + FIRM ( 24000 26190 ) N ;
    - u_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 26190 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -80 0 ) ( 80 2000 )
        + FIXED ( 10016 0 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( htree_trunk_0 A ) + USE CLOCK + NONDEFAULTRULE htree_wide
      + ROUTED M7 ( 10016 1000 ) ( * 2400 )
      NEW M6 ( 10016 2400 ) ( 10200 * )
      NEW M6 ( 10016 2400 ) VIA67
      NEW M5 TAPER ( 10200 2400 ) ( * 2520 )
      NEW M5 ( 10200 2400 ) VIA56 ;
    - htree_trunk_0_clk ( htree_trunk_0 Y ) ( htree_root A ) + USE CLOCK + NONDEFAULTRULE htree_wide
      + ROUTED M7 ( 10400 2400 ) ( * 20300 )
      NEW M6 ( 10400 2400 ) VIA67
      NEW M6 ( 10400 20300 ) VIA67
      NEW M6 ( 10400 20300 ) ( 10200 * )
      NEW M5 TAPER ( 10200 20300 ) RECT ( -12 -28 12 28 ) ;
    - htree_root_clk ( htree_root Y ) ( htree_west_junction A ) ( htree_tap_spine A ) + USE CLOCK + NONDEFAULTRULE htree_wide
      + ROUTED M6 ( 10600 20300 ) ( 14000 * )
      NEW M7 ( 14000 20300 ) ( * 26000 )
      NEW M6 ( 14000 20300 ) VIA67
      NEW M6 ( 14000 26000 ) VIA67
      NEW M6 ( 14000 26000 ) ( 24000 * )
      NEW M6 ( 10600 20300 ) ( 4200 * )
      NEW M5 TAPER ( 4200 20300 ) ( * 20400 )
      NEW M5 ( 4200 20300 ) VIA56 ;
    - htree_west_junction_clk ( htree_west_junction Y ) ( htree_tap_engine0 A ) + USE CLOCK + NONDEFAULTRULE htree_wide
      + ROUTED M7 ( 4400 14100 ) ( * 20300 )
      NEW M6 ( 4400 14100 ) VIA67
      NEW M6 ( 4400 20300 ) VIA67 ;
    - htree_tap_spine_clk ( htree_tap_spine Y ) ( u_reg CLK ) + USE CLOCK
      + ROUTED M2 ( 24200 26300 ) ( 30100 * ) ;
    - htree_tap_engine0_clk ( htree_tap_engine0 Y ) + USE CLOCK ;
END NETS
END DESIGN
