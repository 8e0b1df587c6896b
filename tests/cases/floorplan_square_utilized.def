VERSION 5.8 ;
# The outline of floorplan_square.def with rows of 24 sites, so that its two cells fill 45.8% of the core
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tlp_order ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 24 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 24 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - stage_register DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 20000 39900 ) N ;
    - egr_valid[0] + NET egr_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 20000 ) N ;
    - ing_valid[0] + NET ing_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 0 12 ) + PLACED ( 40000 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 10000 39900 ) N ;
END PINS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( stage_register CLK ) + USE SIGNAL ;
    - ing_valid[0] ( PIN ing_valid[0] ) ( stage_register D ) + USE SIGNAL ;
    - egr_valid[0] ( PIN egr_valid[0] ) ( stage_register QN ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
