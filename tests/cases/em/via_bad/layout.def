VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_via_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
VIAS 2 ;
    - via5_6_single + VIARULE viaTop1Array + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 130 370 130 370  + ROWCOL 1 1  ;
    - via6_7_6000_6000_3_3_1960_1960 + VIARULE viaTop2Array + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 100 100 100 100  + ROWCOL 3 3  ;
END VIAS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -3000 ) ( 5000 3000 )
        + FIXED ( 185000 100000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 20000 100000 ) ( 190000 100000 )
      NEW TopMetal1 6000 + SHAPE STRIPE ( 100000 20000 ) ( 100000 180000 )
      NEW Metal5 3000 + SHAPE STRIPE ( 20000 60000 ) ( 180000 60000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 100000 100000 ) via6_7_6000_6000_3_3_1960_1960
      NEW Metal5 0 + SHAPE STRIPE ( 100000 60000 ) via5_6_single ;
END SPECIALNETS
END DESIGN
