VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdet ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 204320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 60210 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 101790 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 201790 FS DO 1852 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 2173 STEP 48 LAYER M4 ;
COMPONENTS 7 ;
    - u_weight0.u_ram fakeram7_64x256 + FIXED ( 10000 50000 ) N ;
    - u_score_line.u_ram fakeram7_256x256 + FIXED ( 60000 16000 ) FN + HALO 1000 1000 1000 1000 ;
    - u_partial0.u_ram fakeram7_256x256 + FIXED ( 50000 118060 ) N + HALO 2160 1080 2160 1080 ;
    - u_partial1.u_ram fakeram7_256x256 + FIXED ( 50000 20000 ) N + HALO 2160 1080 2160 1080 ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 20000 2160 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 22000 2160 ) N ;
    - third SDFHx1_ASAP7_75t_L + PLACED ( 24000 2160 ) N ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 52000 204278 ) N ;
    - link_clk + NET link_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 10044 ) N ;
    - link_in_data[0] + NET link_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M8 ( -42 -20 ) ( 42 20 ) + FIXED ( 42 12036 ) N ;
    - link_out_data[0] + NET link_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 104278 14436 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 35012 42 ) N ;
    - pix_tvalid + NET pix_tvalid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 20012 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 30012 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 40012 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 41020 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M9 ( -800 -1000 ) ( 800 1000 ) + FIXED ( 5400 103320 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 102168 2160 )
      NEW M9 1600 + SHAPE STRIPE ( 5400 2160 ) ( 5400 102160 ) + USE POWER ;
END SPECIALNETS
NETS 8 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) + USE SIGNAL ;
    - link_clk ( PIN link_clk ) ( third CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first SE ) ( second SE ) ( third SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - chain_1 ( first QN ) ( second SI ) ( first D ) + USE SIGNAL ;
    - chain_2 ( second QN ) ( third SI ) ( second D ) + USE SIGNAL ;
    - chain_3 ( third QN ) ( PIN scan_out[0] ) ( third D ) + USE SIGNAL ;
    - pix_tvalid ( PIN pix_tvalid ) + USE SIGNAL ;
END NETS
END DESIGN
