# ============================================================================
# trs_tile.def : die of the tile
# ============================================================================
VERSION 5.8 ;
DESIGN trs_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 67392 172800 ) ;
END DESIGN
