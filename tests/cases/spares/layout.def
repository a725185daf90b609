VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 1400 BY 1 STEP 54 0 ;
COMPONENTS 52 ;
    - spare_00_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 5400 5400 ) N ;
    - spare_00_flop_1 SDFHx1_ASAP7_75t_L + FIXED ( 6750 5400 ) N ;
    - spare_00_and4_0 AND4x1_ASAP7_75t_L + FIXED ( 8100 5400 ) N ;
    - spare_00_and4_1 AND4x1_ASAP7_75t_L + FIXED ( 8478 5400 ) N ;
    - spare_00_or4_0 OR4x1_ASAP7_75t_L + FIXED ( 8856 5400 ) N ;
    - spare_00_or4_1 OR4x1_ASAP7_75t_L + FIXED ( 9234 5400 ) N ;
    - spare_00_aoi22_0 AOI22x1_ASAP7_75t_L + FIXED ( 5400 5670 ) FS ;
    - spare_00_oai22_0 OAI22x1_ASAP7_75t_L + FIXED ( 5940 5670 ) FS ;
    - spare_00_xor2_0 XOR2x2_ASAP7_75t_L + FIXED ( 6480 5670 ) FS ;
    - spare_00_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 7074 5670 ) FS ;
    - spare_00_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 7398 5670 ) FS ;
    - spare_00_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 7722 5670 ) FS ;
    - spare_00_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 8046 5670 ) FS ;
    - spare_00_inv_0 INVx1_ASAP7_75t_L + FIXED ( 8370 5670 ) FS ;
    - spare_00_inv_1 INVx1_ASAP7_75t_L + FIXED ( 8532 5670 ) FS ;
    - spare_00_buf_0 BUFx4f_ASAP7_75t_L + FIXED ( 8694 5670 ) FS ;
    - spare_00_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 9126 5670 ) FS ;
    - spare_00_tiehi_0 TIEHIx1_ASAP7_75t_L + FIXED ( 9288 5670 ) FS ;
    - spare_01_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 35100 5400 ) N ;
    - spare_01_flop_1 SDFHx1_ASAP7_75t_L + FIXED ( 36450 5400 ) N ;
    - spare_01_and4_0 AND4x1_ASAP7_75t_L + FIXED ( 37800 5400 ) N ;
    - spare_01_and4_1 AND4x1_ASAP7_75t_L + FIXED ( 38178 5400 ) N ;
    - spare_01_or4_0 OR4x1_ASAP7_75t_L + FIXED ( 38556 5400 ) N ;
    - spare_01_or4_1 OR4x1_ASAP7_75t_L + FIXED ( 38934 5400 ) N ;
    - spare_01_aoi22_0 AOI22x1_ASAP7_75t_L + FIXED ( 35100 5670 ) FS ;
    - spare_01_oai22_0 OAI22x1_ASAP7_75t_L + FIXED ( 35640 5670 ) FS ;
    - spare_01_xor2_0 XOR2x2_ASAP7_75t_L + FIXED ( 36180 5670 ) FS ;
    - spare_01_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 36774 5670 ) FS ;
    - spare_01_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 37098 5670 ) FS ;
    - spare_01_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 37422 5670 ) FS ;
    - spare_01_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 37746 5670 ) FS ;
    - spare_01_inv_0 INVx1_ASAP7_75t_L + FIXED ( 38070 5670 ) FS ;
    - spare_01_inv_1 INVx1_ASAP7_75t_L + FIXED ( 38232 5670 ) FS ;
    - spare_01_buf_0 BUFx4f_ASAP7_75t_L + FIXED ( 38394 5670 ) FS ;
    - spare_01_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 38826 5670 ) FS ;
    - spare_01_tiehi_0 TIEHIx1_ASAP7_75t_L + FIXED ( 38988 5670 ) FS ;
    - u_post.flop_a SDFHx1_ASAP7_75t_L + PLACED ( 12000 8100 ) N ;
    - u_post.flop_b SDFHx1_ASAP7_75t_L + PLACED ( 14000 8100 ) N ;
    - u_post.zero NAND2x1_ASAP7_75t_L + PLACED ( 13500 8370 ) FS ;
    - u_post.gate ICGx1_ASAP7_75t_L + PLACED ( 10000 8370 ) FS ;
    - u_post.tie TIELOx1_ASAP7_75t_L + PLACED ( 11000 8370 ) FS ;
    - u_fifo.flop_c SDFHx1_ASAP7_75t_L + PLACED ( 38000 8100 ) N ;
    - clock_inv_0 CKINVDCx5p33_ASAP7_75t_L + PLACED ( 8000 10800 ) N ;
    - clock_inv_1 CKINVDCx5p33_ASAP7_75t_L + PLACED ( 9500 10800 ) N ;
    - host_clock_buf BUFx4_ASAP7_75t_L + PLACED ( 36000 10800 ) N ;
    - scan_enable_buf BUFx2_ASAP7_75t_L + PLACED ( 20000 10800 ) N ;
    - hold_0 HB1xp67_ASAP7_75t_L + PLACED ( 13000 10800 ) N ;
    - chain_inv INVx1_ASAP7_75t_L + PLACED ( 15000 10800 ) N ;
    - scan_out_buf BUFx2_ASAP7_75t_L + PLACED ( 40000 10800 ) N ;
    - u_far.flag_inv INVx1_ASAP7_75t_L + PLACED ( 75000 35100 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 2160 2160 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2268 2160 ) N ;
END COMPONENTS
PINS 13 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 1000 40000 ) S ;
    - host_clk + NET host_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 3000 40000 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 5000 40000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 7000 40000 ) S ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 9000 40000 ) S ;
    - post_valid + NET post_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 11000 40000 ) S ;
    - post_page[0] + NET post_page[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 13000 40000 ) S ;
    - host_data + NET host_data + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 15000 40000 ) S ;
    - scan_out[0] + NET drop_pulse + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 17000 40000 ) S ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 19000 40000 ) S ;
    - drop_pulse + NET drop_pulse + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 21000 40000 ) S ;
    - host_flag + NET host_flag + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 23000 40000 ) S ;
    - far_flag + NET far_flag + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 25000 40000 ) S ;
END PINS
NETS 29 ;
    - spare_00_tie_low ( spare_00_flop_0 D ) ( spare_00_flop_1 D ) ( spare_00_and4_0 A ) ( spare_00_and4_0 B )
      ( spare_00_and4_0 C ) ( spare_00_and4_0 D ) ( spare_00_and4_1 A ) ( spare_00_and4_1 B ) ( spare_00_and4_1 C ) ( spare_00_and4_1 D ) ( spare_00_or4_0 A ) ( spare_00_or4_0 B ) ( spare_00_or4_0 C ) ( spare_00_or4_0 D ) ( spare_00_or4_1 A ) ( spare_00_or4_1 B ) ( spare_00_or4_1 C ) ( spare_00_or4_1 D ) ( spare_00_aoi22_0 A1 ) ( spare_00_aoi22_0 A2 ) ( spare_00_aoi22_0 B1 ) ( spare_00_aoi22_0 B2 ) ( spare_00_oai22_0 A1 ) ( spare_00_oai22_0 A2 ) ( spare_00_oai22_0 B1 ) ( spare_00_oai22_0 B2 ) ( spare_00_xor2_0 A ) ( spare_00_xor2_0 B ) ( spare_00_nand2_0 A ) ( spare_00_nand2_0 B ) ( spare_00_nand2_1 A ) ( spare_00_nand2_1 B ) ( spare_00_nor2_0 A ) ( spare_00_nor2_0 B ) ( spare_00_nor2_1 A ) ( spare_00_nor2_1 B ) ( spare_00_inv_0 A ) ( spare_00_inv_1 A ) ( spare_00_buf_0 A ) ( spare_00_tielo_0 L ) + USE SIGNAL
      + ROUTED M2 ( 1000 5400 ) ( * 5670 )
      NEW M1 ( 1000 5400 ) VIA12 ;
    - spare_01_tie_low ( spare_01_flop_0 D ) ( spare_01_flop_1 D ) ( spare_01_and4_0 A ) ( spare_01_and4_0 B )
      ( spare_01_and4_0 C ) ( spare_01_and4_0 D ) ( spare_01_and4_1 A ) ( spare_01_and4_1 B ) ( spare_01_and4_1 C ) ( spare_01_and4_1 D ) ( spare_01_or4_0 A ) ( spare_01_or4_0 B ) ( spare_01_or4_0 C ) ( spare_01_or4_0 D ) ( spare_01_or4_1 A ) ( spare_01_or4_1 B ) ( spare_01_or4_1 C ) ( spare_01_or4_1 D ) ( spare_01_aoi22_0 A1 ) ( spare_01_aoi22_0 A2 ) ( spare_01_aoi22_0 B1 ) ( spare_01_aoi22_0 B2 ) ( spare_01_oai22_0 A1 ) ( spare_01_oai22_0 A2 ) ( spare_01_oai22_0 B1 ) ( spare_01_oai22_0 B2 ) ( spare_01_xor2_0 A ) ( spare_01_xor2_0 B ) ( spare_01_nand2_0 A ) ( spare_01_nand2_0 B ) ( spare_01_nand2_1 A ) ( spare_01_nand2_1 B ) ( spare_01_nor2_0 A ) ( spare_01_nor2_0 B ) ( spare_01_nor2_1 A ) ( spare_01_nor2_1 B ) ( spare_01_inv_0 A ) ( spare_01_inv_1 A ) ( spare_01_buf_0 A ) ( spare_01_tielo_0 L ) + USE SIGNAL
      ;
    - spare_00_and4_0_y ( spare_00_and4_0 Y ) + USE SIGNAL
      ;
    - core_clk ( PIN core_clk ) ( clock_inv_0 A ) + USE CLOCK
      + ROUTED M2 ( 1300 5400 ) ( * 5670 )
      NEW M1 ( 1300 5400 ) VIA12 ;
    - clock_inverted ( clock_inv_0 Y ) ( clock_inv_1 A ) + USE SIGNAL
      ;
    - core_clk_leaf_0 ( clock_inv_1 Y ) ( spare_00_flop_0 CLK ) ( spare_00_flop_1 CLK ) ( spare_01_flop_1 CLK )
      ( u_post.flop_a CLK ) ( u_post.gate CLK ) + USE CLOCK
      ;
    - core_clk_gated ( u_post.gate GCLK ) ( u_post.flop_b CLK ) + USE CLOCK
      + ROUTED M2 ( 1600 5400 ) ( * 5670 )
      NEW M1 ( 1600 5400 ) VIA12 ;
    - post_tie_low ( u_post.tie L ) ( u_post.gate SE ) + USE SIGNAL
      ;
    - host_clk ( PIN host_clk ) ( host_clock_buf A ) + USE CLOCK
      ;
    - host_clk_leaf_0 ( host_clock_buf Y ) ( spare_01_flop_0 CLK ) ( u_fifo.flop_c CLK ) + USE CLOCK
      + ROUTED M2 ( 1900 5400 ) ( * 5670 )
      NEW M1 ( 1900 5400 ) VIA12 ;
    - scan_en ( PIN scan_en ) ( scan_enable_buf A ) + USE SIGNAL
      ;
    - scan_enable_tree ( spare_00_flop_0 SE ) ( spare_00_flop_1 SE ) ( spare_01_flop_0 SE ) ( spare_01_flop_1 SE )
      ( u_post.flop_a SE ) ( u_post.flop_b SE ) ( u_fifo.flop_c SE ) ( scan_enable_buf Y ) + USE SIGNAL
      ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_post.flop_a SI ) + USE SIGNAL
      + ROUTED M2 ( 2200 5400 ) ( * 5670 )
      NEW M1 ( 2200 5400 ) VIA12 ;
    - post_valid_q ( u_post.flop_a QN ) ( hold_0 A ) ( u_post.zero A ) + USE SIGNAL
      ;
    - scan_chain_0_1 ( hold_0 Y ) ( spare_00_flop_0 SI ) + USE SIGNAL
      ;
    - scan_chain_0_2 ( spare_00_flop_0 QN ) ( spare_00_flop_1 SI ) + USE SIGNAL
      + ROUTED M2 ( 2500 5400 ) ( * 5670 )
      NEW M1 ( 2500 5400 ) VIA12 ;
    - scan_chain_0_3 ( spare_00_flop_1 QN ) ( chain_inv A ) + USE SIGNAL
      ;
    - scan_chain_0_4 ( chain_inv Y ) ( u_post.flop_b SI ) + USE SIGNAL
      ;
    - drop_pulse ( u_post.flop_b QN ) ( PIN scan_out[0] ) ( PIN drop_pulse ) + USE SIGNAL
      + ROUTED M2 ( 2800 5400 ) ( * 5670 )
      NEW M1 ( 2800 5400 ) VIA12 ;
    - scan_in[1] ( PIN scan_in[1] ) ( spare_01_flop_0 SI ) + USE SIGNAL
      ;
    - scan_chain_1_1 ( spare_01_flop_0 QN ) ( u_fifo.flop_c SI ) + USE SIGNAL
      ;
    - host_flag ( u_fifo.flop_c QN ) ( spare_01_flop_1 SI ) ( PIN host_flag ) + USE SIGNAL
      + ROUTED M2 ( 3100 5400 ) ( * 5670 )
      NEW M1 ( 3100 5400 ) VIA12 ;
    - scan_chain_1_2 ( spare_01_flop_1 QN ) ( scan_out_buf A ) + USE SIGNAL
      ;
    - scan_out[1] ( scan_out_buf Y ) ( PIN scan_out[1] ) + USE SIGNAL
      ;
    - post_valid ( PIN post_valid ) ( u_post.flop_a D ) + USE SIGNAL
      + ROUTED M2 ( 3400 5400 ) ( * 5670 )
      NEW M1 ( 3400 5400 ) VIA12 ;
    - post_page[0] ( PIN post_page[0] ) ( u_post.zero B ) + USE SIGNAL
      ;
    - post_zero ( u_post.zero Y ) ( u_post.flop_b D ) ( u_post.gate ENA ) + USE SIGNAL
      ;
    - host_data ( PIN host_data ) ( u_fifo.flop_c D ) ( u_far.flag_inv A ) + USE SIGNAL
      + ROUTED M2 ( 3700 5400 ) ( * 5670 )
      NEW M1 ( 3700 5400 ) VIA12 ;
    - far_flag ( u_far.flag_inv Y ) ( PIN far_flag ) + USE SIGNAL
      ;
END NETS
END DESIGN
