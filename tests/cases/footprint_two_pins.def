# Footprint of tlp_order: die area, the rows that bound the core, the macros and every pin
# Written by scripts/footprint.py from a layout with clk_core at x 99.660 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tlp_order ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 216594 135540 ) ;
ROW ROW_0 asap7sc7p5t 1728 1080 N DO 3947 BY 1 STEP 54 0 ;
ROW ROW_493 asap7sc7p5t 1728 134190 FS DO 3947 BY 1 STEP 54 0 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 99660 135498 ) N ;
    - egr_valid[0] + NET egr_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 216552 68076 ) N ;
END PINS
NETS 2 ;
    - clk_core ( PIN clk_core ) + USE SIGNAL ;
    - egr_valid[0] ( PIN egr_valid[0] ) + USE SIGNAL ;
END NETS
END DESIGN
