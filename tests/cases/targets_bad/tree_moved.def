VERSION 5.8 ;
DESIGN moved ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - clkbuf_0_clk BUFx12_ASAP7_75t_L + SOURCE TIMING + FIXED ( 88344 191970 ) FS ;
    - clkbuf_leaf_1_clk BUFx12_ASAP7_75t_L + SOURCE TIMING + FIXED ( 72630 153480 ) N ;
    - g_bank\[2\].u_wport.u_capture_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 60264 152280 ) N ;
END COMPONENTS
END DESIGN
