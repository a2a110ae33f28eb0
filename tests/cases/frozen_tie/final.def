VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tie_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1080 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 20 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_hi TIEHIx1_ASAP7_75t_R + FIXED ( 270 270 ) N ;
    - u_lo TIELOx1_ASAP7_75t_R + FIXED ( 432 270 ) N ;
END COMPONENTS
PINS 1 ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 18 )
        + FIXED ( 405 0 ) N ;
END PINS
NETS 1 ;
    - out ( PIN out ) ( u_lo L ) + USE SIGNAL ;
END NETS
END DESIGN
