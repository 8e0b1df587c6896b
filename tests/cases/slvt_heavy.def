VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tlp_order ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 12500 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - lane_buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - lane_buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - lane_buffer_2 BUFx2_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - lane_buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - lane_buffer_4 BUFx2_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - lane_buffer_5 BUFx2_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
END COMPONENTS
END DESIGN
