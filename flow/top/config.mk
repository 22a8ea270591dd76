# ============================================================================
# config.mk : flow settings for the trs_top level
# ============================================================================

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
export DESIGN_NAME             = trs_top
export DESIGN_NICKNAME         = trs_top
export PLATFORM                = asap7

TOP_DIR                        = $(dir $(DESIGN_CONFIG))
TILE_VIEWS                     = $(abspath $(TOP_DIR)../../build/flow/trs_tile)
TILE_GDS                       = $(TILE_VIEWS)/results/asap7/trs_tile/base/6_final.gds
SRAM_LIB                       = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------
# The SRAM has a typical view only, which both corners read.
export ASAP7_USE_VT            = LVT RVT
export CORNER                  = WC
export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/trs_tile_slow.lib
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/trs_tile_fast.lib

export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_VIEWS)/trs_tile.lef
export ADDITIONAL_LIBS         = $(SRAM_LIB) $(TILE_VIEWS)/trs_tile_slow.lib

# The SRAM abstract has no layout of its own.
export ADDITIONAL_GDS          = $(TILE_GDS)
export GDS_ALLOW_EMPTY         = fakeram.*

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Width: eight 82.944 um tiles, seven channels just under 10 um and a 5 um
# strip at each end. Height: a 5 um strip, the 216 um tile row, 33.5 um
# for the spine and table logic, the 84 um SRAM row and a 5 um strip for
# the north ports. The band kept 29 um when the tile row shrank in an
# earlier layout, and its M2 and M4 tracks then overflowed just above the
# tile row, where the tiles' north pins meet the spine.
export DIE_AREA                = 0 0 743.4 343.5
export CORE_AREA               = 0.54 0.54 742.86 342.96

export POST_FLOORPLAN_TCL      = $(TOP_DIR)floorplan.tcl
export IO_CONSTRAINTS          = $(TOP_DIR)pins.tcl
export MACRO_ROWS_HALO_X       = 1.0
# The tiles' north pins meet the spine along the top edge of the tile row,
# and the SRAM pin edges meet the band at the foot of each pin channel.
# With rows 1 um from the macros, global routing overflowed by a track on
# a few gcell edges at both, so the rows stop 2.5 um short of them.
export MACRO_ROWS_HALO_Y       = 2.5
export TAPCELL_TCL             = $(TOP_DIR)tapcell.tcl
export PDN_TCL                 = $(TOP_DIR)pdn.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# The top's logic gathers in the band under the SRAM row and in the
# schedule beside it, and at 45% their M2, M4 and M6 tracks overflowed in
# global routing. A lower target and two sites of padding on each side of
# every cell keep the local density down.
export PLACE_DENSITY           = 0.35
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PRE_GLOBAL_PLACE_TCL    = $(TOP_DIR)place.tcl
export POST_GLOBAL_PLACE_TCL   = $(TOP_DIR)global_place.tcl
export POST_RESIZE_TCL         = $(TOP_DIR)resize.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Port budgets count from the built tree, so repair after the tree runs in
# the hook once the constraints are read again. Hold is repaired at both
# corners with 10 ps beyond the 8 ps uncertainty.
export SKIP_CTS_REPAIR_TIMING  = 1
export PRE_CTS_TCL             = $(TOP_DIR)clock_tree.tcl
export POST_CTS_TCL            = $(TOP_DIR)cts.tcl
export HOLD_SLACK_MARGIN       = 10

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export MIN_CLK_ROUTING_LAYER   = M4
export PRE_GLOBAL_ROUTE_TCL    = $(TOP_DIR)route.tcl
export POST_GLOBAL_ROUTE_TCL   = $(TOP_DIR)release_ports.tcl
export POST_DETAIL_ROUTE_TCL   = $(TOP_DIR)clock_align.tcl
export TILE_INSERTION          = $(TILE_VIEWS)/clock_insertion.tcl
# The tile clock alignment extracts the routed top with the open tool that
# sign-off extracts with, see clock_align.tcl.
export ALIGN_EXTRACTOR         ?= openroad

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL    = $(TOP_DIR)final_report.tcl
