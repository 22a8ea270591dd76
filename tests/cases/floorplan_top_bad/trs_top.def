# ============================================================================
# trs_top.def : floorplan with a raised tile, an SRAM and a port misplaced
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 640000 305000 ) ;
REGIONS 2 ;
    - spine_west ( 139992 187110 ) ( 179992 195110 ) ;
    - spine_east ( 459864 187110 ) ( 499864 195110 ) ;
END REGIONS
COMPONENTS 16 ;
    - u_sram\[0\].u_macro fakeram_256x128 + FIXED ( 211120 216000 ) FN ;
    - u_sram\[1\].u_macro fakeram_256x128 + FIXED ( 239840 216000 ) N ;
    - u_sram\[2\].u_macro fakeram_256x128 + FIXED ( 268560 216000 ) N ;
    - u_sram\[3\].u_macro fakeram_256x128 + FIXED ( 297280 216000 ) N ;
    - u_sram\[4\].u_macro fakeram_256x128 + FIXED ( 326000 216000 ) FN ;
    - u_sram\[5\].u_macro fakeram_256x128 + FIXED ( 354720 216000 ) N ;
    - u_sram\[6\].u_macro fakeram_256x128 + FIXED ( 383440 216000 ) FN ;
    - u_sram\[7\].u_macro fakeram_256x128 + FIXED ( 412160 216000 ) N ;
    - u_tile\[0\].u_tile trs_tile + FIXED ( 5040 5040 ) N ;
    - u_tile\[1\].u_tile trs_tile + FIXED ( 85008 5040 ) N ;
    - u_tile\[2\].u_tile trs_tile + FIXED ( 164976 5040 ) N ;
    - u_tile\[3\].u_tile trs_tile + FIXED ( 244944 5040 ) N ;
    - u_tile\[4\].u_tile trs_tile + FIXED ( 324912 5040 ) N ;
    - u_tile\[5\].u_tile trs_tile + FIXED ( 404880 25040 ) N ;
    - u_tile\[6\].u_tile trs_tile + FIXED ( 484848 5040 ) N ;
    - u_tile\[7\].u_tile trs_tile + FIXED ( 564816 5040 ) N  ;
END COMPONENTS
PINS 21 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 319740 304880 ) N ;
    - csr_req + NET csr_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 189852 304880 ) N ;
    - drv_out[0] + NET drv_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 9468 120 ) N ;
    - drv_out[1] + NET drv_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 12708 120 ) N ;
    - drv_out[256] + NET drv_out[256] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 89436 120 ) N ;
    - drv_out[257] + NET drv_out[257] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 89676 120 ) N ;
    - drv_out[258] + NET drv_out[258] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 89916 120 ) N ;
    - drv_out[259] + NET drv_out[259] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 90156 120 ) N ;
    - drv_out[2] + NET drv_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 9948 120 ) N ;
    - drv_out[3] + NET drv_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 10188 120 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 320220 304880 ) N ;
    - rx_in_data[0] + NET rx_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 8076 ) N ;
    - rx_in_data[1] + NET rx_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 8748 ) N ;
    - rx_in_data[2] + NET rx_in_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 9420 ) N ;
    - rx_in_data[3] + NET rx_in_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 10092 ) N ;
    - rx_out_data[0] + NET rx_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 639880 8076 ) N ;
    - rx_out_data[1] + NET rx_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 639880 8748 ) N ;
    - rx_out_data[2] + NET rx_out_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 639880 9420 ) N ;
    - rx_out_data[3] + NET rx_out_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 639880 10092 ) N ;
    - scan_in[64] + NET scan_in[64] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 434316 304880 ) N ;
    - scan_out[64] + NET scan_out[64] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 438156 304880 ) N ;
END PINS
BLOCKAGES 6 ;
    - PLACEMENT RECT ( 75040 5040 ) ( 85008 187040 ) ;
    - PLACEMENT RECT ( 155008 5040 ) ( 164976 187040 ) ;
    - PLACEMENT RECT ( 234976 5040 ) ( 244944 187040 ) ;
    - PLACEMENT RECT ( 314944 5040 ) ( 324912 187040 ) ;
    - PLACEMENT RECT ( 394912 5040 ) ( 404880 187040 ) ;
    - PLACEMENT RECT ( 474880 5040 ) ( 484848 187040 ) ;
END BLOCKAGES
END DESIGN
