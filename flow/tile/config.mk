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

# Synthesis gives 9,186 um2 of cells at 128 channels. Scan, port buffers,
# taps, the clock tree and repair brought the routed cells of the 80-channel
# tile to 1.195 times its synthesized area, so about 10,980 um2 is expected
# here, which at 63% needs 17,430 um2 of core. The die is 82.944 x 216 um
# (1:2.60), its sides whole numbers of sites, rows and M3 to M7 tracks, and
# the core leaves 8 sites and 4 rows on each side for the pins.
export DIE_AREA               = 0 0 82.944 216
export CORE_AREA              = 0.432 1.08 82.512 214.92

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

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(dir $(DESIGN_CONFIG))final_report.tcl
