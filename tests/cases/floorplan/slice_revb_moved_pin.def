VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN harq_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 179712 194130 ) ;
ROW ROW_0 asap7sc7p5t 216 270 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_716 asap7sc7p5t 216 193590 FS DO 3320 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - bank0 fakeram_256x128 + FIXED ( 216 24768 ) FN ;
    - bank1 fakeram_256x128 + FIXED ( 65900 24768 ) N ;
    - bank2 fakeram_256x128 + FIXED ( 82620 24768 ) FN ;
    - bank3 fakeram_256x128 + FIXED ( 148304 24768 ) N ;
    - bank4 fakeram_256x128 + FIXED ( 216 108840 ) S ;
    - bank5 fakeram_256x128 + FIXED ( 65900 108840 ) FS ;
    - bank6 fakeram_256x128 + FIXED ( 82620 108840 ) S ;
    - bank7 fakeram_256x128 + FIXED ( 148304 108840 ) FS ;
END COMPONENTS
PINS 3 ;
    - rd_valid + NET rd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -144 ) ( 9 144 )
        + PLACED ( 80001 144 ) N ;
    - rd_credit + NET rd_credit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + PLACED ( 80763 144 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -144 ) ( 9 144 )
        + PLACED ( 81009 144 ) N ;
END PINS
END DESIGN
