# ============================================================================
# Makefile : build, flow and sign-off targets
# ============================================================================

include tools/flow.mk
include checks/checks.mk

SIGNOFF ?= signoff

.PHONY: all synth synth-tile synth-top bench early early-tile early-top \
        tile-views ci signoff clean

all: synth

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: synth-tile synth-top

synth-tile: $(TILE_NETLIST)

synth-top: $(TOP_NETLIST)

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

# Any stage of the flow, such as tile-floorplan, tile-route or top-finish.
tile-%: $(TILE_FLOW_INPUTS)
	$(trs_tile_FLOW) $*

top-%: $(TOP_FLOW_INPUTS)
	$(trs_top_FLOW) $*

tile-views: tile-finish
	$(tile_views)
	cp $(trs_tile_RESULTS)/trs_tile.lef $(TILE_VIEWS_DIR)/trs_tile.lef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run signoff/trs_top.toml --only lock,design,bench

# Constraints and taps on the placed tile, or on its netlist before placement.
TILE_EARLY = $(firstword $(wildcard $(trs_tile_RESULTS)/3_place.def) $(TILE_NETLIST))
TOP_EARLY  = $(firstword $(wildcard $(trs_top_RESULTS)/3_place.def) $(TOP_NETLIST))

early: early-tile early-top

early-tile: $(TILE_NETLIST)
	$(SIGNOFF) run signoff/trs_tile.toml --early $(TILE_EARLY)

early-top: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/trs_top.toml --early $(TOP_EARLY)

ci: tools-present bench early equivalence

# The whole build from a clean checkout, then sign-off of every level.
signoff: synth
	$(MAKE) tile-views
	$(MAKE) -B synth-top
	$(MAKE) top-finish
	$(SIGNOFF) run signoff/trs_tile.toml
	$(SIGNOFF) run signoff/trs_top.toml

clean:
	rm -rf build/synth build/flow build/signoff
