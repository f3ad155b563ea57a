VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fve_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 150000 ) ;
ROW ROW_0 asap7sc7p5t 270 270 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 270 540 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_window.g_bank\[0\].u_bank.u_ram fakeram_256x128 + FIXED ( 20000 20000 ) E ;
    - u_lane_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 50000 270 ) N ;
    - u_scan_tie TIELOx1_ASAP7_75t_R + PLACED ( 60000 270 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 500 12 )
        + FIXED ( 0 75012 ) N ;
    - bcast_valid + NET bcast_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 500 )
        + FIXED ( 30012 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -500 ) ( 16 0 )
        + FIXED ( 90016 150000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_lane_reg CLK ) ;
    - bcast_valid ( PIN bcast_valid ) ( u_lane_reg D ) ;
    - scan_en ( PIN scan_en ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_scan_tie L ) ;
END NETS
END DESIGN
