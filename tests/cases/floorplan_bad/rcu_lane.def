VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rcu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 54000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 96 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 96 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_bank fakeram7_256x32 + FIXED ( 20000 2000 ) E ;
    - state_q DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) FS ;
    - u_tap TAPCELL_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 10000 0 ) N ;
    - ray_valid + NET ray_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 24 12 )
        + PLACED ( 0 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 0 ) ( 12 24 )
        + PLACED ( 12000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 14000 0 ) N ;
END PINS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( state_q CLK ) ( u_bank clk ) + USE SIGNAL ;
    - ray_valid ( PIN ray_valid ) ( state_q D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( state_q QN ) + USE SIGNAL ;
END NETS
END DESIGN
