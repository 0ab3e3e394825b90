VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN harq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 775872 271080 ) ;
PINS 3 ;
    - spill_data[1] + NET spill_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -32 -192 ) ( 32 192 )
        + PLACED ( 300000 270888 ) N ;
    - spill_data[0] + NET spill_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -32 -192 ) ( 32 192 )
        + PLACED ( 300672 270888 ) N ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + PLACED ( 330000 192 ) N ;
END PINS
END DESIGN
