VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN harq_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 165240 186300 ) ;
ROW ROW_0 asap7sc7p5t 216 270 FS DO 3052 BY 1 STEP 54 0 ;
ROW ROW_687 asap7sc7p5t 216 185760 N DO 3052 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - bank0 fakeram_256x128 + FIXED ( 216 13230 ) N ;
    - bank1 fakeram_256x128 + FIXED ( 65900 13230 ) N ;
    - bank2 fakeram_256x128 + FIXED ( 82620 13230 ) FN ;
    - bank3 fakeram_256x128 + FIXED ( 148304 13230 ) N ;
    - bank4 fakeram_256x128 + FIXED ( 216 97230 ) S ;
    - bank5 fakeram_256x128 + FIXED ( 65900 97230 ) FS ;
    - bank6 fakeram_256x128 + FIXED ( 82620 97230 ) S ;
    - bank7 fakeram_256x128 + FIXED ( 148304 97230 ) FS ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -144 ) ( 9 144 )
        + FIXED ( 80001 144 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -144 ) ( 9 144 )
        + FIXED ( 80289 144 ) N ;
END PINS
NETS 1 ;
    - scan_in[0] ( PIN scan_in[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
