VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kangra_hds ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 60000 ) ( 65000 60000 ) ( 65000 33000 ) ( 100000 33000 ) ( 100000 0 ) ;
COMPONENTS 6 ;
    - u_pool_ring0 fakeram7_256x32 + FIXED ( 2000 2000 ) N ;
    - u_pool_ring1 fakeram7_256x32 + FIXED ( 6000 10000 ) N ;
    - u_pool_ring2 fakeram7_256x32 + FIXED ( 70000 10000 ) N ;
    - u_pool_ring3 fakeram7_256x32 + PLACED ( 30000 2000 ) N ;
    - u_cell_powered INVx1_ASAP7_75t_L + PLACED ( 20000 1080 ) N ;
    - u_cell_floating INVx1_ASAP7_75t_L + PLACED ( 20540 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -20000 ) ( 800 20000 )
        + FIXED ( 50000 25000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( u_cell_powered VDD ) ( u_pool_ring0 VDD ) ( u_pool_ring1 VDD ) ( u_pool_ring2 VDD ) ( u_pool_ring3 VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
END DESIGN
