VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kangra_hds ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 393120 0 ) ( 393120 108000 ) ( 254880 108000 ) ( 254880 196560 ) ( 0 196560 ) ;
END DESIGN
