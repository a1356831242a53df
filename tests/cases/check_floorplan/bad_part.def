VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbf_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 74000 ) ;

COMPONENTS 19 ;
    - g_slice\[0\].u_slice.u_line_west.u_macro.u_regfile fakeregfile_64x64 + FIXED ( 1080 44820 ) FN ;
    - g_slice\[0\].u_slice.u_line_east.u_macro.u_regfile fakeregfile_64x64 + FIXED ( 32180 44820 ) N ;
    - g_slice\[1\].u_slice.u_line_west.u_macro.u_regfile fakeregfile_64x64 + FIXED ( 40540 44820 ) W ;
    - g_slice\[1\].u_slice.u_line_east.u_macro.u_regfile fakeregfile_64x64 + FIXED ( 71640 44820 ) N ;
    - g_slice\[2\].u_slice.u_line_west.u_macro.u_regfile fakeregfile_64x64 + FIXED ( 80000 44820 ) N ;
    - g_slice\[2\].u_slice.u_line_east.u_macro.u_regfile fakeregfile_64x64 + FIXED ( 111100 44820 ) N ;
    - g_slice\[3\].u_slice.u_line_west.u_macro.u_regfile fakeregfile_64x64 + FIXED ( 119460 44820 ) FN ;
    - g_slice\[3\].u_slice.u_line_east.u_macro.u_regfile fakeregfile_64x64 + FIXED ( 150560 44820 ) N ;
    - u_lane\[0\].state_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 20000 2000 ) N ;
    - u_lane\[0\].state_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 20000 3080 ) N ;
    - u_lane\[0\].state_q\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 20000 4160 ) N ;
    - u_lane\[1\].state_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 60000 2000 ) N ;
    - u_lane\[1\].state_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 60000 3080 ) N ;
    - u_lane\[1\].state_q\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 60000 4160 ) N ;
    - u_lane\[2\].state_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 100000 2000 ) N ;
    - u_lane\[2\].state_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 100000 3080 ) N ;
    - u_lane\[2\].state_q\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 100000 4160 ) N ;
    - u_lane\[3\].state_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 140000 2000 ) N ;
    - u_capture.hold_buffer BUFx2_ASAP7_75t_R + PLACED ( 9600 50000 ) N ;
END COMPONENTS

PINS 10 ;
    - fe_data[0] + NET fe_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 )
      + PLACED ( 20000 150 ) N ;
    - fe_data[1] + NET fe_data[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 )
      + PLACED ( 20096 73850 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 )
      + PLACED ( 60000 150 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 )
      + PLACED ( 80000 150 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 )
      + PLACED ( 60480 150 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 )
      + PLACED ( 80480 150 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 )
      + PLACED ( 60960 150 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 )
      + PLACED ( 80960 150 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 )
      + PLACED ( 61440 150 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 )
      + PLACED ( 81440 150 ) N ;
END PINS

NETS 16 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_lane\[0\].state_q\[0\] SI ) + USE SIGNAL ;
    - chain_0_0 ( u_lane\[0\].state_q\[0\] QN ) ( u_lane\[0\].state_q\[1\] SI ) + USE SIGNAL ;
    - chain_0_1 ( u_lane\[0\].state_q\[1\] QN ) ( u_lane\[0\].state_q\[2\] SI ) + USE SIGNAL ;
    - scan_out[0] ( u_lane\[0\].state_q\[2\] QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_lane\[1\].state_q\[0\] SI ) + USE SIGNAL ;
    - chain_1_0 ( u_lane\[1\].state_q\[0\] QN ) ( u_lane\[1\].state_q\[1\] SI ) + USE SIGNAL ;
    - chain_1_1 ( u_lane\[1\].state_q\[1\] QN ) ( u_lane\[1\].state_q\[2\] SI ) + USE SIGNAL ;
    - scan_out[1] ( u_lane\[1\].state_q\[2\] QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_lane\[2\].state_q\[0\] SI ) + USE SIGNAL ;
    - chain_2_0 ( u_lane\[2\].state_q\[0\] QN ) ( u_lane\[2\].state_q\[1\] SI ) + USE SIGNAL ;
    - chain_2_1 ( u_lane\[2\].state_q\[1\] QN ) ( u_lane\[2\].state_q\[2\] SI ) + USE SIGNAL ;
    - scan_out[2] ( u_lane\[2\].state_q\[2\] QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_lane\[3\].state_q\[0\] SI ) + USE SIGNAL ;
    - scan_out[3] ( u_lane\[3\].state_q\[0\] QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - fe_data[0] ( PIN fe_data[0] ) + USE SIGNAL ;
    - fe_data[1] ( PIN fe_data[1] ) + USE SIGNAL ;
END NETS
END DESIGN
