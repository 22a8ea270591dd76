# ============================================================================
# handoff.mk : checks of the hand-off views
# ============================================================================

.PHONY: check-liberty-model

# ----------------------------------------------------------------------------
# Timing model of the top
# ----------------------------------------------------------------------------

# The model of each mode and corner against flat timing of the routed top,
# linked from sign-off's own netlists and parasitics in OpenSTA, as the
# flat timing check links them. The router's timer read tile paths slower
# than sign-off, and took a driver as annotated when either level's file
# held part of its net. Every input must be newer than its layout.
LIBERTY_JOBS ?= 2
LIBERTY_MODEL = python3 checks/liberty_model.py --run "$(FLAT_STA)" --script checks/liberty_model.tcl \
                --libraries $(FLOW_HOME)/platforms/asap7/lib/NLDM --threads 4 --jobs $(LIBERTY_JOBS) --sdc 'constraints/trs_top_{mode}.sdc' \
                --top-netlist $(TOP_SIGNOFF)/layout/final.v --tile-netlist $(TILE_SIGNOFF)/layout/final.v \
                --top-spef '$(TOP_SIGNOFF)/parasitics/{corner}.spef' \
                --tile-spef '$(TILE_SIGNOFF)/parasitics/{corner}.spef' \
                --flat-spef '$(FLAT_PARASITICS)/trs_top_flat_{corner}.spef'

HANDOFF_MODELS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/$(call model_of,$(mode),$(corner)).lib))

# The tile's own views are held to the tile alone with the slews and loads
# of the flat top, in the same run.
TILE_MODELS = $(foreach view,slow typ fast,$(HANDOFF_TILE)/trs_tile_$(view).lib)

check-liberty-model: $(foreach corner,$(HANDOFF_CORNERS),$(call flat_spef_of,$(corner)))
	$(LIBERTY_MODEL) --modes $(HANDOFF_MODES) --model '$(HANDOFF_TOP)/trs_top_{mode}_{view}.lib' \
	  --tile-model '$(HANDOFF_TILE)/trs_tile_{view}.lib' --tile-sdc constraints/trs_tile_flow.sdc \
	  $(foreach model,$(HANDOFF_MODELS),--derived $(model) $(TOP_DATABASE) --derived $(model) $(TILE_DATABASE)) \
	  $(foreach model,$(TILE_MODELS),--derived $(model) $(TILE_DATABASE)) \
	  --derived $(TOP_SIGNOFF)/layout/final.v $(TOP_FINAL_DEF) --derived $(TILE_SIGNOFF)/layout/final.v $(TILE_FINAL_DEF) \
	  $(foreach corner,$(HANDOFF_CORNERS),--derived $(TOP_SIGNOFF)/parasitics/$(corner).spef $(TOP_FINAL_DEF) \
	    --derived $(TILE_SIGNOFF)/parasitics/$(corner).spef $(TILE_FINAL_DEF)) \
	  --work $(CHECKS_WORK)/liberty_model
