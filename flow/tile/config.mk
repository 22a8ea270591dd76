# ============================================================================
# config.mk : tile layout settings for the flow
# ============================================================================

export DESIGN_NAME            = trs_tile
export DESIGN_NICKNAME        = trs_tile
export PLATFORM               = asap7

export SDC_FILE              ?= $(abspath $(dir $(DESIGN_CONFIG))../../constraints/trs_tile_flow.sdc)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT           = LVT RVT
export CORNER                 = WC
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Synthesis gives 5,774 um2 of cells. Scan adds 0.073 um2 to each of 9,871
# flops, and port buffers, scan_en leaves, taps and setup repair about 3%,
# so some 6,690 um2 are placed. The clock tree, hold repair and the repair
# after routing add about 5%, some 7,050 um2 when routed, which at 63%
# needs 11,190 um2 of core, 65.6 x 170.6 um at 1:2.6. The core is rounded
# up to 66.5 x 170.6 um (62% when routed), and the die adds 8 sites and 4
# rows on each side for the pins. Its sides are whole numbers of sites,
# rows and M3 to M7 tracks.
export DIE_AREA               = 0 0 67.392 172.8
export CORE_AREA              = 0.432 1.08 66.96 171.72

export FOOTPRINT_TCL          = $(dir $(DESIGN_CONFIG))pins.tcl
export POST_FLOORPLAN_TCL     = $(dir $(DESIGN_CONFIG))floorplan.tcl
export PDN_TCL                = $(dir $(DESIGN_CONFIG))pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.64
export PRE_GLOBAL_PLACE_TCL   = $(dir $(DESIGN_CONFIG))place.tcl
export POST_GLOBAL_PLACE_TCL  = $(dir $(DESIGN_CONFIG))global_place.tcl
export POST_RESIZE_TCL        = $(dir $(DESIGN_CONFIG))resize.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = $(dir $(DESIGN_CONFIG))clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(dir $(DESIGN_CONFIG))cts.tcl

# Hold inside the tile reads a few ps worse in flat timing at the top than
# alone, so the tile keeps 6 ps in hand.
export HOLD_SLACK_MARGIN      = 6

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(dir $(DESIGN_CONFIG))global_route.tcl
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M6
