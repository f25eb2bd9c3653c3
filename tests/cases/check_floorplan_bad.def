VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN harq_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 86400 86400 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1580 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - held_valid DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 540 ) N ;
    - llr_buffer BUFx2_ASAP7_75t_R + PLACED ( 21600 540 ) N ;
END COMPONENTS
PINS 3 ;
    - llr_valid + NET llr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 20004 0 ) N ;
    - pb_wr_valid + NET pb_wr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 0 )
        + PLACED ( 40020 86400 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 60036 0 ) N ;
END PINS
NETS 3 ;
    - llr_valid ( PIN llr_valid ) ( llr_buffer A ) + USE SIGNAL ;
    - pb_wr_valid ( PIN pb_wr_valid ) ( held_valid QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
END NETS
END DESIGN
