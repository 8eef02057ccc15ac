VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pyr_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 12420 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 190 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 190 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_core.q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_core.q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_core.q\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - u_core.q\[3\] SDFHx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - u_core.q\[4\] SDFHx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - u_core.q\[5\] SDFHx1_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - u_core.q\[6\] SDFHx1_ASAP7_75t_L + PLACED ( 3240 1350 ) FS ;
    - u_core.q\[7\] SDFHx1_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
    - u_icg.u_cell ICGx2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - u_core.spare_buffer BUFx4_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 84 12 )
    + PLACED ( 0 3000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 84 12 )
    + PLACED ( 0 3500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 84 )
    + PLACED ( 2000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 84 )
    + PLACED ( 2500 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 84 12 )
    + PLACED ( 0 4000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 84 12 )
    + PLACED ( 0 4500 ) N ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( u_icg.u_cell CLK ) ;
    - gclk ( u_icg.u_cell GCLK ) ( u_core.q\[0\] CLK ) ( u_core.q\[1\] CLK ) ( u_core.q\[2\] CLK ) ( u_core.q\[3\] CLK ) ( u_core.q\[4\] CLK ) ( u_core.q\[5\] CLK ) ( u_core.q\[6\] CLK ) ( u_core.q\[7\] CLK ) ;
    - scan_en ( PIN scan_en ) ( u_icg.u_cell SE ) ( u_core.q\[0\] SE ) ( u_core.q\[1\] SE ) ( u_core.q\[2\] SE ) ( u_core.q\[3\] SE ) ( u_core.q\[4\] SE ) ( u_core.q\[5\] SE ) ( u_core.q\[6\] SE ) ( u_core.q\[7\] SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core.q\[0\] SI ) ;
    - link_0_0 ( u_core.q\[0\] QN ) ( u_core.q\[1\] SI ) ;
    - link_0_1 ( u_core.q\[1\] QN ) ( u_core.q\[2\] SI ) ;
    - link_0_2 ( u_core.q\[2\] QN ) ( u_core.q\[3\] SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_core.q\[3\] QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_core.q\[4\] SI ) ;
    - link_1_0 ( u_core.q\[4\] QN ) ( u_core.q\[5\] SI ) ;
    - link_1_1 ( u_core.q\[5\] QN ) ( u_core.q\[6\] SI ) ;
    - link_1_2 ( u_core.q\[6\] QN ) ( u_core.q\[7\] SI ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_core.q\[7\] QN ) ;
END NETS
END DESIGN
