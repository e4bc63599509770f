VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN topmetal2_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 100000 295000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 200000 295000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 20000 50000 ) ( 150000 50000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 150000 50000 ) ( 380000 50000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 20000 150000 ) ( 60000 150000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 20000 220000 ) ( 380000 220000 )
      NEW TopMetal2 8000 + SHAPE STRIPE ( 20000 250000 ) ( 150000 250000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 100000 260000 ) ( 100000 290000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 100000 60000 ) ( 200000 60000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 20000 160000 ) ( 60000 160000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 20000 227000 ) ( 380000 227000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 200000 260000 ) ( 200000 290000 ) ;
END SPECIALNETS
NETS 1 ;
    - spare_route + ROUTED TopMetal2 ( 20000 243000 ) ( 120000 243000 ) ;
END NETS
END DESIGN
