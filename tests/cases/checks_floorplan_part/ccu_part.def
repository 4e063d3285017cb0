VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ccu_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 202176 102060 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_369 asap7sc7p5t 1080 100710 FS DO 3704 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
END COMPONENTS
PINS 5 ;
    - cl_req_valid + NET cl_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 98412 42 ) N ;
    - l2_req_valid + NET l2_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 98412 102018 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 202134 3084 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 3084 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10044 42 ) N ;
END PINS
NETS 5 ;
    - cl_req_valid ( PIN cl_req_valid ) ( u_inv_0 A ) + USE SIGNAL ;
    - l2_req_valid ( PIN l2_req_valid ) ( u_inv_0 Y ) + USE SIGNAL ;
    - ring_in_valid ( PIN ring_in_valid ) ( u_inv_1 A ) + USE SIGNAL ;
    - ring_out_valid ( PIN ring_out_valid ) ( u_inv_1 Y ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) + USE CLOCK ;
END NETS
END DESIGN
