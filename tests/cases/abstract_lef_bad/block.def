# ==========================================================================
# block.def  Small top with three ports and straps on M8 and M9
# ==========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abstract_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -20 ) ( 800 20 )
        + FIXED ( 5000 9980 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -20 ) ( 800 20 )
        + FIXED ( 15000 9980 ) N ;
    - clock + NET clock + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5004 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 6084 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12012 9958 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 5000 0 ) ( 5000 10000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 2600 ) ( 20000 2600 )
      NEW M8 0 + SHAPE STRIPE ( 5000 2600 ) via8_9_1600_1600_14_14_114_114
      NEW M7 544 + SHAPE STRIPE ( 5400 0 ) ( 5400 10000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 15000 0 ) ( 15000 10000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 7800 ) ( 20000 7800 )
      NEW M8 0 + SHAPE STRIPE ( 15000 7800 ) via8_9_1600_1600_14_14_114_114
      NEW M7 544 + SHAPE STRIPE ( 14600 0 ) ( 14600 10000 ) ;
END SPECIALNETS
END DESIGN
