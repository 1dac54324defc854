VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN piedmont ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 179712 112320 ) ;
COMPONENTS 4 ;
    - u_ahb.req_addr\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 20000 100440 ) N ;
    - u_ahb.req_addr\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 22000 100440 ) N ;
    - u_ahb.scan_inverter INVx1_ASAP7_75t_R + PLACED ( 21000 100440 ) N ;
    - u_ahb.req_addr\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 24000 100440 ) N ;
END COMPONENTS
PINS 6 ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31020 112278 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40020 112278 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41028 112278 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42036 112278 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43044 112278 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 44052 112278 ) N ;
END PINS
NETS 8 ;
    - hclk ( PIN hclk ) ( u_ahb.req_addr\[0\] CLK ) ( u_ahb.req_addr\[1\] CLK ) ( u_ahb.req_addr\[2\] CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_ahb.req_addr\[0\] SE ) ( u_ahb.req_addr\[1\] SE ) ( u_ahb.req_addr\[2\] SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ahb.req_addr\[0\] SI ) + USE SIGNAL ;
    - chain_0_0 ( u_ahb.req_addr\[0\] QN ) ( u_ahb.scan_inverter A ) + USE SIGNAL ;
    - chain_0_1 ( u_ahb.scan_inverter Y ) ( u_ahb.req_addr\[1\] SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_ahb.req_addr\[1\] QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_ahb.req_addr\[2\] SI ) + USE SIGNAL ;
    - chain_1_0 ( u_ahb.req_addr\[2\] QN ) + USE SIGNAL ;
END NETS
END DESIGN
