# One macro is moved by 0.54 um and one M5 strap by 0.48 um. The net of
# scan_out[0] is renamed, as where a new flop ends a chain, which is allowed.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kangra_hds ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 40000 ) ( 50000 40000 ) ( 50000 25000 ) ( 80000 25000 ) ( 80000 0 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 1400 BY 1 STEP 54 0 ;
VIAS 1 ;
    - via5_6_120_288_1_2_58_58 + VIARULE M6_M5widePWR1p152 + CUTSIZE 40 40  + LAYERS M5 V5 M6  + CUTSPACING 40 40  + ENCLOSURE 40 4 4 40  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 3 ;
    - u_macro_west fakeram_256x64 + FIXED ( 5000 5000 ) N ;
    - u_macro_east fakeram7_256x32 + FIXED ( 55540 5000 ) FN ;
    - u_cell INVx1_ASAP7_75t_L + PLACED ( 30000 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 24000 39958 ) N ;
    - scan_out[0] + NET eco_flop_scan + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 26000 39958 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 288 + SHAPE STRIPE ( 10000 2000 ) ( 10000 38000 )
      NEW M5 288 + SHAPE STRIPE ( 30480 2000 ) ( 30480 38000 )
      NEW M5 0 + SHAPE STRIPE ( 10000 2160 ) via5_6_120_288_1_2_58_58
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 77760 2160 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M5 288 + SHAPE STRIPE ( 12000 2000 ) ( 12000 38000 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 77760 2430 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
