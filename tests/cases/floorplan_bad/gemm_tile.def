# ==============================================================================
# gemm_tile.def : a tile placed wide, with the clock pin north
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gemm_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;

COMPONENTS 2 ;
- stage_0 SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
- stage_1 SDFHx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
END COMPONENTS

PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 10000 9952 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 8000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 4000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 6000 0 ) N ;
END PINS

NETS 5 ;
- clk ( PIN clk ) ( stage_0 CLK ) ( stage_1 CLK ) ;
- scan_en ( PIN scan_en ) ( stage_0 SE ) ( stage_1 SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( stage_0 SI ) ;
- link_0 ( stage_0 QN ) ( stage_1 SI ) ;
- scan_out[0] ( stage_1 QN ) ( PIN scan_out[0] ) ;
END NETS

END DESIGN
