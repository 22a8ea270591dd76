# ============================================================================
# trs_top.def : placements of the eight tiles
# ============================================================================
VERSION 5.8 ;
DESIGN trs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 619000 296000 ) ;
COMPONENTS 8 ;
    - u_tile\[0\].u_tile trs_tile + FIXED ( 5004 4992 ) N ;
    - u_tile\[1\].u_tile trs_tile + FIXED ( 82368 4992 ) N ;
    - u_tile\[2\].u_tile trs_tile + FIXED ( 159732 4992 ) N ;
    - u_tile\[3\].u_tile trs_tile + FIXED ( 237096 4992 ) N ;
    - u_tile\[4\].u_tile trs_tile + FIXED ( 314460 4992 ) N ;
    - u_tile\[5\].u_tile trs_tile + FIXED ( 391824 4992 ) N ;
    - u_tile\[6\].u_tile trs_tile + FIXED ( 469188 4992 ) N ;
    - u_tile\[7\].u_tile trs_tile + FIXED ( 546552 4992 ) N ;
END COMPONENTS
END DESIGN
