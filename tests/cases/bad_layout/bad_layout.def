VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN anthurium_irb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_wbank.g_macro\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 40000 4000 ) E ;
    - u_wbank.g_macro\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 60000 4000 ) FN ;
    - u_sram_beside SDFHx1_ASAP7_75t_R + PLACED ( 59800 4000 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - act_in_tdata[0] + NET act_in_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -96 ) ( 12 96 )
        + PLACED ( 20000 59904 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -96 ) ( 12 96 )
        + PLACED ( 30000 59904 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 16 2000 ) ( 16 50000 ) ;
END SPECIALNETS
NETS 2 ;
    - act_in_tdata[0] ( PIN act_in_tdata[0] ) ( u_flop D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_sram_beside SI ) ;
END NETS
END DESIGN
