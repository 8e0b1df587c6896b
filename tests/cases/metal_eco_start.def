# Test input: a routed start layout of one net with an M5 wire, for the metal-only ECO check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tlp_order ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - driver INVx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - load INVx2_ASAP7_75t_L + PLACED ( 8100 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 1 ;
    - long_net ( driver Y ) ( load A ) + USE SIGNAL
      + ROUTED M4 ( 1200 1140 ) ( 8200 * )
      NEW M5 ( 1200 1140 ) ( * 5000 )
      NEW M4 ( 1200 1140 ) VIA45
      NEW M1 ( 1200 1140 ) VIA12 ;
END NETS
END DESIGN
