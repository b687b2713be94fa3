VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cqe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 101304 183330 ) ;
TRACKS X 9 DO 2814 STEP 36 LAYER M3 ;
PINS 8 ;
    - park_done_record[4] + NET park_done_record[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 33381 18 ) N ;
    - park_done_record[5] + NET park_done_record[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 33309 18 ) N ;
    - park_done_record[6] + NET park_done_record[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 33165 18 ) N ;
    - park_done_record[7] + NET park_done_record[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 33237 18 ) N ;
    - park_done_valid + NET park_done_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 33093 18 ) N ;
    - park_has_free + NET park_has_free + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 33021 18 ) N ;
    - park_ready + NET park_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 32949 18 ) N ;
    - park_valid + NET park_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 32877 18 ) N ;
END PINS
END DESIGN
