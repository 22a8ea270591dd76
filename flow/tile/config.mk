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
# flops, and the port buffers, scan_en leaves, taps, clock tree and every
# repair bring the routed cells to about 6,970 um2, which at 63% needs
# 11,060 um2 of core. The core keeps the full 66.5 um width of the drive
# bank and is 166.3 um high (1:2.5), and the die adds 8 sites and 4 rows
# on each side for the pins. Its sides are whole numbers of sites, rows
# and M3 to M7 tracks.
export DIE_AREA               = 0 0 67.392 168.48
export CORE_AREA              = 0.432 1.08 66.96 167.4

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
