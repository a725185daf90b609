VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kangra_hds ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 196560 ) ( 254880 196560 ) ( 254880 110160 ) ( 393120 110160 ) ( 393120 0 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 389560 2151 ) ( * 109160 )
      NEW M8 1600 + SHAPE STRIPE ( 8288 106760 ) ( 390360 * )
      NEW M9 1600 + SHAPE STRIPE ( 200000 2151 ) ( * 194400 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 384160 2151 ) ( * 109160 ) ;
END SPECIALNETS
END DESIGN
