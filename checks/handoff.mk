# ============================================================================
# handoff.mk : checks of the hand-off views
# ============================================================================

.PHONY: check-liberty-model

# ----------------------------------------------------------------------------
# Timing model of the top
# ----------------------------------------------------------------------------

# The model of each mode and corner against flat timing of the routed top,
# linked from the hand-off's own netlists and parasitics, which must not
# predate the layouts.
LIBERTY_MODEL = python3 checks/liberty_model.py --run "$(ROUTER_RUN)" --script checks/liberty_model.tcl \
                --libraries $(FLOW_HOME)/platforms/asap7/lib/NLDM --threads 4 --sdc 'constraints/trs_top_{mode}.sdc'

HANDOFF_MODELS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/$(call model_of,$(mode),$(corner)).lib))

check-liberty-model:
	$(LIBERTY_MODEL) --modes $(HANDOFF_MODES) --model '$(HANDOFF_TOP)/trs_top_{mode}_{view}.lib' \
	  --top-netlist $(HANDOFF_TOP)/trs_top.v --tile-netlist $(HANDOFF_TILE)/trs_tile.v \
	  --top-spef '$(HANDOFF_TOP)/trs_top_{corner}.spef' --tile-spef '$(HANDOFF_TILE)/trs_tile_{corner}.spef' \
	  $(foreach model,$(HANDOFF_MODELS),--derived $(model) $(TOP_DATABASE) --derived $(model) $(TILE_DATABASE)) \
	  --derived $(HANDOFF_TOP)/trs_top.v $(TOP_DATABASE) --derived $(HANDOFF_TILE)/trs_tile.v $(TILE_DATABASE) \
	  --work $(CHECKS_WORK)/liberty_model
