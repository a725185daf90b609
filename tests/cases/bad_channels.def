VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kangra_hds ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
COMPONENTS 2 ;
    - u_pool_ring0 fakeram7_256x32 + FIXED ( 2000 2000 ) FN ;
    - u_pool_ring1 fakeram7_256x32 + FIXED ( 20000 2000 ) N ;
END COMPONENTS
END DESIGN
