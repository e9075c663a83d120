# Placed bank with a fault for each floorplan and scan check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vsc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 38610 N DO 1070 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_sram0.u_macro fakeregfile_64x64 + FIXED ( 2160 10260 ) FN ;
    - u_sram1.u_macro fakeregfile_64x64 + FIXED ( 16200 10260 ) N ;
    - u_sram2.u_macro fakeregfile_64x64 + FIXED ( 30240 10260 ) N ;
    - u_sram3.u_macro fakeregfile_64x64 + FIXED ( 44280 10260 ) FN ;
    - first_q SDFHx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - second_q SDFHx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - third_q SDFHx1_ASAP7_75t_R + PLACED ( 40000 1080 ) N ;
    - plain_q DFFHQNx1_ASAP7_75t_R + PLACED ( 45000 1080 ) N ;
    - near_sram INVx1_ASAP7_75t_R + PLACED ( 10800 38610 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 30012 120 ) N ;
    - beat_valid + NET beat_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 5012 39880 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 29012 120 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 29512 120 ) N ;
    - scan_out[0] + NET second_qn + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -120 ) ( 16 120 )
        + FIXED ( 30512 120 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 31012 120 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( first_q CLK ) ( second_q CLK ) ( third_q CLK ) ( plain_q CLK ) + USE CLOCK ;
    - beat_valid ( PIN beat_valid ) ( first_q D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_q SI ) + USE SIGNAL ;
    - first_qn ( first_q QN ) ( second_q SI ) ( second_q D ) + USE SIGNAL ;
    - second_qn ( second_q QN ) ( PIN scan_out[0] ) ( near_sram A ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( third_q SI ) + USE SIGNAL ;
    - third_qn ( third_q QN ) ( plain_q D ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
