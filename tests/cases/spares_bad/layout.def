VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 100000 ) ;
COMPONENTS 4 ;
    - spare_2_20_lo0 sg13g2_tielo + PLACED ( 9600 7560 ) N ;
    - spare_2_20_inv0 sg13g2_inv_1 + PLACED ( 12480 7560 ) N ;
    - u_near sg13g2_nand2_1 + PLACED ( 60000 7560 ) N ;
    - u_far sg13g2_nand2_1 + PLACED ( 300000 7560 ) N ;
END COMPONENTS
NETS 1 ;
    - spare_2_20_low1 ( spare_2_20_lo0 L_LO ) ( spare_2_20_inv0 A ) + USE SIGNAL ;
END NETS
END DESIGN
