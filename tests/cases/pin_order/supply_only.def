VERSION 5.8 ;
DESIGN empty ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -100 -10 ) ( 100 10 )
        + FIXED ( 5000 100 ) N ;
END PINS
END DESIGN
