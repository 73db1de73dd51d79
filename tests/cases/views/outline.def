VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abacus_rtr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 4000 ) ( 4000 4000 ) ( 4000 2000 ) ( 8000 2000 ) ( 8000 0 ) ;
END DESIGN
