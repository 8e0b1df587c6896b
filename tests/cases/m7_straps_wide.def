VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tlp_order ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21504 13440 ) ;
TRACKS X 16 DO 336 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 210 STEP 64 LAYER M7 ;
BLOCKAGES 4 ;
    - LAYER M7 RECT ( 0 0 ) ( 1776 13440 ) ;
    - LAYER M7 RECT ( 5360 0 ) ( 7152 13440 ) ;
    - LAYER M7 RECT ( 10736 0 ) ( 12528 13440 ) ;
    - LAYER M7 RECT ( 16112 0 ) ( 17904 13440 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED M7 1600 + SHAPE STRIPE ( 3568 0 ) ( 3568 13440 )
      NEW M7 1600 + SHAPE STRIPE ( 14320 0 ) ( 14320 13440 )
      + USE POWER ;
    - VSS ( * VSS )
      + ROUTED M7 1600 + SHAPE STRIPE ( 8944 0 ) ( 8944 13440 )
      NEW M7 1600 + SHAPE STRIPE ( 19696 0 ) ( 19696 13440 )
      + USE GROUND ;
END SPECIALNETS
END DESIGN
