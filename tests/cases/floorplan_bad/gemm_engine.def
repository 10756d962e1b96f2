# ==============================================================================
# gemm_engine.def : an engine too wide, with SRAMs turned and crowded
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gemm_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 200000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 9000 BY 1 STEP 54 0 ;

COMPONENTS 2 ;
- sram_0 fakeram_256x128 + FIXED ( 4000 20000 ) N ;
- sram_1 fakeram_256x128 + FIXED ( 100000 20000 ) FS ;
END COMPONENTS

PINS 2 ;
- act_valid + NET act_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 499952 100000 ) N ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 250000 199952 ) N ;
END PINS

NETS 2 ;
- act_valid ( PIN act_valid ) ( sram_0 we_in ) ;
- clk ( PIN clk ) ( sram_0 clk ) ( sram_1 clk ) ;
END NETS

END DESIGN
