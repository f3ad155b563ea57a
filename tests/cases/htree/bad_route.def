VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fve_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 270 2160 N DO 700 BY 1 STEP 54 0 ;
NONDEFAULTRULES 1 ;
    - htree_narrow
      + LAYER M1 WIDTH 18
      + LAYER M2 WIDTH 18
      + LAYER M3 WIDTH 18
      + LAYER M4 WIDTH 24
      + LAYER M5 WIDTH 24
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40
      + LAYER M9 WIDTH 40
      + LAYER Pad WIDTH 40 ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - htree_trunk_0 BUFx16f_ASAP7_75t_L + PLACED ( 10000 2160 ) N ;
    - htree_root BUFx16f_ASAP7_75t_L + PLACED ( 10000 20250 ) N ;
    - htree_tap_spine BUFx12f_ASAP7_75t_L + PLACED ( 24000 20250 ) N ;
    - u_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 500 )
        + FIXED ( 10016 0 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( htree_trunk_0 A ) + USE CLOCK ;
    - htree_trunk_0_clk ( htree_trunk_0 Y ) ( htree_root A ) ( u_reg CLK ) + USE CLOCK
      + ROUTED M4 ( 12000 6000 ) ( 12000 18000 ) ;
    - htree_root_clk ( htree_root Y ) ( htree_tap_spine A ) + USE CLOCK + NONDEFAULTRULE htree_narrow
      + ROUTED M6 ( 13000 21000 ) ( 23000 21000 ) ;
    - htree_tap_spine_clk ( htree_tap_spine Y ) + USE CLOCK ;
END NETS
END DESIGN
