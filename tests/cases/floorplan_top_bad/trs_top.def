# ============================================================================
# trs_top.def : floorplan with a raised tile, an SRAM and a port misplaced
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 619000 296000 ) ;
REGIONS 2 ;
    - spine_west ( 130746 177930 ) ( 178746 191930 ) ;
    - spine_east ( 440202 177930 ) ( 488202 191930 ) ;
END REGIONS
COMPONENTS 16 ;
    - u_sram\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 192620 207024 ) FN  ;
    - u_sram\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 225340 207024 ) N  ;
    - u_sram\[2\].u_sram.u_macro fakeram_256x128 + FIXED ( 254060 207024 ) N  ;
    - u_sram\[3\].u_sram.u_macro fakeram_256x128 + FIXED ( 286780 207024 ) N  ;
    - u_sram\[4\].u_sram.u_macro fakeram_256x128 + FIXED ( 315500 207024 ) FN  ;
    - u_sram\[5\].u_sram.u_macro fakeram_256x128 + FIXED ( 348220 207024 ) N  ;
    - u_sram\[6\].u_sram.u_macro fakeram_256x128 + FIXED ( 376940 207024 ) FN  ;
    - u_sram\[7\].u_sram.u_macro fakeram_256x128 + FIXED ( 409660 207024 ) N  ;
    - u_tile\[0\].u_tile trs_tile + FIXED ( 5004 4992 ) N  ;
    - u_tile\[1\].u_tile trs_tile + FIXED ( 82368 4992 ) N  ;
    - u_tile\[2\].u_tile trs_tile + FIXED ( 159732 4992 ) N  ;
    - u_tile\[3\].u_tile trs_tile + FIXED ( 237096 4992 ) N  ;
    - u_tile\[4\].u_tile trs_tile + FIXED ( 314460 4992 ) N  ;
    - u_tile\[5\].u_tile trs_tile + FIXED ( 391824 24992 ) N  ;
    - u_tile\[6\].u_tile trs_tile + FIXED ( 469188 4992 ) N  ;
    - u_tile\[7\].u_tile trs_tile + FIXED ( 546552 4992 ) N  ;
END COMPONENTS
PINS 21 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 309276 295880 ) N ;
    - csr_req + NET csr_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 169404 295880 ) N ;
    - drv_out[0] + NET drv_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 5676 120 ) N ;
    - drv_out[160] + NET drv_out[160] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 83004 120 ) N ;
    - drv_out[161] + NET drv_out[161] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 83436 120 ) N ;
    - drv_out[162] + NET drv_out[162] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 83868 120 ) N ;
    - drv_out[163] + NET drv_out[163] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 84252 120 ) N ;
    - drv_out[1] + NET drv_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 9060 120 ) N ;
    - drv_out[2] + NET drv_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 6492 120 ) N ;
    - drv_out[3] + NET drv_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 6876 120 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 309756 295880 ) N ;
    - rx_in_data[0] + NET rx_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 17676 ) N ;
    - rx_in_data[1] + NET rx_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 18252 ) N ;
    - rx_in_data[2] + NET rx_in_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 18828 ) N ;
    - rx_in_data[3] + NET rx_in_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 19404 ) N ;
    - rx_out_data[0] + NET rx_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 618880 17676 ) N ;
    - rx_out_data[1] + NET rx_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 618880 18252 ) N ;
    - rx_out_data[2] + NET rx_out_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 618880 18828 ) N ;
    - rx_out_data[3] + NET rx_out_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 618880 19404 ) N ;
    - scan_in[64] + NET scan_in[64] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 430860 295880 ) N ;
    - scan_out[64] + NET scan_out_chain_64 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 434700 295880 ) N ;
END PINS
BLOCKAGES 6 ;
    - PLACEMENT RECT ( 72396 4992 ) ( 82368 177792 ) ;
    - PLACEMENT RECT ( 149760 4992 ) ( 159732 177792 ) ;
    - PLACEMENT RECT ( 227124 4992 ) ( 237096 177792 ) ;
    - PLACEMENT RECT ( 304488 4992 ) ( 314460 177792 ) ;
    - PLACEMENT RECT ( 381852 4992 ) ( 391824 177792 ) ;
    - PLACEMENT RECT ( 459216 4992 ) ( 469188 177792 ) ;
END BLOCKAGES
END DESIGN
