VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_chan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 330 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) FS ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 5400 1080 ) FS ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 10012 9988 ) N ;
    - rclk[0] + NET rclk_0 + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 15012 12 ) N ;
    - lane_rdata[0] + NET lane_rdata_0 + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 3012 9988 ) N ;
    - scan_in[0] + NET scan_in_0 + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 2412 ) N ;
    - scan_out[0] + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 3012 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M6 ( -10000 -16 ) ( 10000 16 ) + FIXED ( 10000 208 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M6 32 + SHAPE STRIPE ( 0 208 ) ( 20000 208 )
      + USE POWER ;
END SPECIALNETS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( first CLK ) ;
    - rclk_0 ( PIN rclk[0] ) ( second CLK ) ;
    - lane_rdata_0 ( PIN lane_rdata[0] ) ( first D ) ( second D ) ;
    - scan_in_0 ( PIN scan_in[0] ) ( first SI ) ;
    - chain_0 ( first QN ) ( second SI ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
