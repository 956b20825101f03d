VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jdir_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60048 49950 ) ;
ROW ROW_0 asap7sc7p5t 432 540 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 432 46440 FS DO 1096 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_sram fakeram_256x64 + FIXED ( 20000 4050 ) S ;
    - u_sram_overlap fakeram_256x64 + FIXED ( 30000 4050 ) N ;
    - u_sram_full fakeram_256x64 + FIXED ( 40000 4050 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 540 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 4000 540 ) N ;
    - u_near BUFx2_ASAP7_75t_R + PLACED ( 37000 4050 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 5000 144 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 10000 144 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 12000 144 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 14000 144 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 16000 144 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 30000 49806 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -144 ) ( 16 144 )
        + FIXED ( 40000 144 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( u_flop0 CLK ) ( u_flop1 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop0 SI ) + USE SIGNAL ;
    - chain ( u_flop0 QN ) ( u_flop1 SI ) + USE SIGNAL ;
    - scan_out[0] ( u_flop1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - req_valid ( PIN req_valid ) ( u_flop0 D ) ( u_flop1 D ) ( u_near A ) + USE SIGNAL ;
    - rsp_valid ( u_near Y ) ( PIN rsp_valid ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
