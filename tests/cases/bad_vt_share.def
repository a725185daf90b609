VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kangra_hds ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
COMPONENTS 8 ;
    - u_ingress.port_valid_buffer BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_ingress.port_ready_inverter INVx1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - u_parser.stage_and AND2x2_ASAP7_75t_SL + PLACED ( 864 0 ) N ;
    - u_parser.stage_flop SDFHx1_ASAP7_75t_L + PLACED ( 1296 0 ) N ;
    - u_tracker.entry_or OR2x2_ASAP7_75t_L + PLACED ( 0 1080 ) FS ;
    - u_tracker.entry_flop SDFHx1_ASAP7_75t_L + PLACED ( 432 1080 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 3888 0 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_L + PLACED ( 4212 0 ) N ;
END COMPONENTS
END DESIGN
