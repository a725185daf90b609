VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kangra_hds ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 384480 0 ) ( 384480 105840 ) ( 248400 105840 ) ( 248400 192240 ) ( 0 192240 ) ;
COMPONENTS 2 ;
    - u_staging_bank0 fakeram_256x128 + FIXED ( 32184 2160 ) S ;
    - u_staging_bank1 fakeram_256x128 + FIXED ( 48904 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - mac_rx_tvalid + NET mac_rx_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 384468 50000 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100000 12 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 300000 105828 ) N ;
END PINS
NETS 3 ;
    - mac_rx_tvalid ( PIN mac_rx_tvalid ) ;
    - axi_awvalid ( PIN axi_awvalid ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
