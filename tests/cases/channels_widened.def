# The base layout's 26 macros with the south row moved 1.08 um down, so
# that the channel between the rows is 20.76 um wide, over the 20 um at
# which a gap counts as a macro channel by width alone.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kangra_hds ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 196560 ) ( 254880 196560 ) ( 254880 110160 ) ( 393120 110160 ) ( 393120 0 ) ;
COMPONENTS 26 ;
    - u_header_store.g_half\[0\].g_slice\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 14762 110160 ) FN ;
    - u_header_store.g_half\[0\].g_slice\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 60460 110160 ) FN ;
    - u_header_store.g_half\[0\].g_slice\[2\].u_sram.u_macro fakeram_256x128 + FIXED ( 106090 110160 ) FN ;
    - u_header_store.g_half\[0\].g_slice\[3\].u_sram.u_macro fakeram_256x128 + FIXED ( 151666 110160 ) FN ;
    - u_header_store.g_half\[1\].g_slice\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 43740 110160 ) N ;
    - u_header_store.g_half\[1\].g_slice\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 89370 110160 ) N ;
    - u_header_store.g_half\[1\].g_slice\[2\].u_sram.u_macro fakeram_256x128 + FIXED ( 134946 110160 ) N ;
    - u_header_store.g_half\[1\].g_slice\[3\].u_sram.u_macro fakeram_256x128 + FIXED ( 180576 110160 ) N ;
    - u_page_pools.u_pool\[0\].u_page_pool.u_ring_memory.u_macro fakeram7_256x32 + FIXED ( 294766 64800 ) FN ;
    - u_page_pools.u_pool\[1\].u_page_pool.u_ring_memory.u_macro fakeram7_256x32 + FIXED ( 309960 64800 ) N ;
    - u_page_pools.u_pool\[2\].u_page_pool.u_ring_memory.u_macro fakeram7_256x32 + FIXED ( 318320 64800 ) FN ;
    - u_page_pools.u_pool\[3\].u_page_pool.u_ring_memory.u_macro fakeram7_256x32 + FIXED ( 333342 64800 ) N ;
    - u_page_pools.u_pool\[4\].u_page_pool.u_ring_memory.u_macro fakeram7_256x32 + FIXED ( 341702 64800 ) FN ;
    - u_page_pools.u_pool\[5\].u_page_pool.u_ring_memory.u_macro fakeram7_256x32 + FIXED ( 356670 64800 ) N ;
    - u_page_pools.u_pool\[6\].u_page_pool.u_ring_memory.u_macro fakeram7_256x32 + FIXED ( 365030 64800 ) FN ;
    - u_page_pools.u_pool\[7\].u_page_pool.u_ring_memory.u_macro fakeram7_256x32 + FIXED ( 380052 64800 ) N ;
    - u_staging.slice_memory\[0\].bank_memory\[0\].u_memory.u_macro fakeram_256x128 + FIXED ( 14762 5400 ) FN ;
    - u_staging.slice_memory\[0\].bank_memory\[1\].u_memory.u_macro fakeram_256x128 + FIXED ( 40338 5400 ) N ;
    - u_staging.slice_memory\[1\].bank_memory\[0\].u_memory.u_macro fakeram_256x128 + FIXED ( 57058 5400 ) FN ;
    - u_staging.slice_memory\[1\].bank_memory\[1\].u_memory.u_macro fakeram_256x128 + FIXED ( 82512 5400 ) N ;
    - u_staging.slice_memory\[2\].bank_memory\[0\].u_memory.u_macro fakeram_256x128 + FIXED ( 133886 5400 ) FN ;
    - u_staging.slice_memory\[2\].bank_memory\[1\].u_memory.u_macro fakeram_256x128 + FIXED ( 159462 5400 ) N ;
    - u_staging.slice_memory\[3\].bank_memory\[0\].u_memory.u_macro fakeram_256x128 + FIXED ( 176182 5400 ) FN ;
    - u_staging.slice_memory\[3\].bank_memory\[1\].u_memory.u_macro fakeram_256x128 + FIXED ( 201636 5400 ) N ;
    - u_tracker.u_fragment_map_0.u_macro fakeram_256x64 + FIXED ( 254880 64800 ) FN ;
    - u_tracker.u_fragment_map_1.u_macro fakeram_256x64 + FIXED ( 278046 64800 ) N ;
END COMPONENTS
END DESIGN
