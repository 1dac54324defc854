VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN piedmont ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 180468 112320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3262 BY 1 STEP 54 0 ;
ROW ROW_399 asap7sc7p5t 2160 109890 FS DO 3262 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - g_lane\[0\].u_lane.u_lut.u_ram_low fakeram7_128x64 + FIXED ( 38664 2160 ) N ;
    - g_lane\[0\].u_lane.u_lut.u_ram_high fakeram7_128x64 + FIXED ( 38664 25920 ) N ;
    - g_lane\[1\].u_lane.u_lut.u_ram_high fakeram7_128x64 + FIXED ( 108486 88560 ) FN + HALO 1080 1080 1080 1080 ;
    - g_lane\[1\].u_lane.u_lut.u_ram_low fakeram7_128x64 + FIXED ( 108486 64800 ) FN + HALO 1080 1080 1080 1080 ;
    - g_lane\[2\].u_lane.u_lut.u_ram_low fakeram7_128x64 + FIXED ( 60000 2160 ) FN + HALO 1080 1080 1080 1080 ;
    - g_lane\[2\].u_lane.u_lut.u_ram_high fakeram7_128x64 + FIXED ( 60000 25920 ) FN + HALO 1080 1080 1080 1080 ;
    - g_lane\[3\].u_lane.u_lut.u_ram_low fakeram7_128x64 + FIXED ( 108486 2160 ) FN + HALO 1080 1080 1080 1080 ;
    - g_lane\[3\].u_lane.u_lut.u_ram_high fakeram7_128x64 + FIXED ( 108486 25920 ) FN + HALO 1080 1080 1080 1080 ;
    - u_tx_capture.u_ram.u_ram fakeregfile_128x64 + FIXED ( 2160 76560 ) FN + HALO 1080 1080 1080 1080 ;
    - u_obs_capture.u_ram.u_ram fakeregfile_128x64 + FIXED ( 2160 2160 ) FN + HALO 1080 1080 1080 1080 ;
    - g_lane\[1\].u_lane.width_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 125226 109890 ) FS ;
    - g_lane\[1\].u_lane.width_q\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 140000 109890 ) FS ;
    - u_gate.u_gate_front.u_icg ICGx1_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_dp + NET clk_dp + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 180426 56172 ) N ;
    - iq_i[0] + NET iq_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 180426 30000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 150000 112278 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 151000 112278 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 152000 112278 ) N ;
    - spare_in + NET spare_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 153000 112278 ) N ;
END PINS
NETS 5 ;
    - clk_dp ( PIN clk_dp ) ( g_lane\[1\].u_lane.width_q\[0\] CLK ) ( g_lane\[1\].u_lane.width_q\[1\] CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( g_lane\[1\].u_lane.width_q\[0\] SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( g_lane\[1\].u_lane.width_q\[0\] SI ) + USE SIGNAL ;
    - chain_0 ( g_lane\[1\].u_lane.width_q\[0\] QN ) ( g_lane\[1\].u_lane.width_q\[1\] D ) + USE SIGNAL ;
    - iq_i[0] ( PIN iq_i[0] ) ( g_lane\[1\].u_lane.width_q\[0\] D ) + USE SIGNAL ;
END NETS
END DESIGN
