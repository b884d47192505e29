# Deliberately bad top floorplan for the floorplan check: a buffer inside the sensor keep-out,
# no routing blockage over it, slice 5 mirrored, core 1's pins west of core 0's, and no scan ports.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bobolink_qu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 606528 150930 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- u_slice0 qu_slice + FIXED ( 4032 29970 ) N ;
- u_slice1 qu_slice + FIXED ( 74736 29970 ) N ;
- u_slice2 qu_slice + FIXED ( 145584 29970 ) N ;
- u_slice3 qu_slice + FIXED ( 216432 29970 ) N ;
- u_slice4 qu_slice + FIXED ( 325152 29970 ) N ;
- u_slice5 qu_slice + FIXED ( 396000 29970 ) FN ;
- u_slice6 qu_slice + FIXED ( 466848 29970 ) N ;
- u_slice7 qu_slice + FIXED ( 537552 29970 ) N ;
- u_sensor thermal_droop_sensor + FIXED ( 288288 28032 ) N ;
- u_stray BUFx2_ASAP7_75t_R + PLACED ( 300024 60750 ) N ;
END COMPONENTS
PINS 6 ;
- core0_req_valid + NET core0_req_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 30012 24 ) N ;
- core0_req_ready + NET core0_req_ready + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 31012 24 ) N ;
- core1_req_valid + NET core1_req_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 20012 24 ) N ;
- core1_req_ready + NET core1_req_ready + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 21012 24 ) N ;
- net_in_valid + NET net_in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 300012 24 ) N ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 24 15000 ) N ;
END PINS
NETS 6 ;
- core0_req_valid ( PIN core0_req_valid ) ;
- core0_req_ready ( PIN core0_req_ready ) ;
- core1_req_valid ( PIN core1_req_valid ) ;
- core1_req_ready ( PIN core1_req_ready ) ;
- net_in_valid ( PIN net_in_valid ) ;
- clk ( PIN clk ) ;
END NETS
END DESIGN
