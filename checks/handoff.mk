# ============================================================================
# handoff.mk : checks of the hand-off views
# ============================================================================

.PHONY: check-liberty-model

# ----------------------------------------------------------------------------
# Timing model of the top
# ----------------------------------------------------------------------------

# The model of each corner against flat timing of the routed top, linked
# from the hand-off's own netlists and parasitics, which must not predate
# the layouts.
LIBERTY_MODEL = python3 checks/liberty_model.py --run "$(ROUTER_RUN)" --script checks/liberty_model.tcl \
                --libraries $(FLOW_HOME)/platforms/asap7/lib/NLDM --threads 4 --sdc constraints/trs_top_func.sdc

check-liberty-model:
	$(LIBERTY_MODEL) --model '$(HANDOFF_TOP)/trs_top_{view}.lib' \
	  --top-netlist $(HANDOFF_TOP)/trs_top.v --tile-netlist $(HANDOFF_TILE)/trs_tile.v \
	  --top-spef '$(HANDOFF_TOP)/trs_top_{corner}.spef' --tile-spef '$(HANDOFF_TILE)/trs_tile_{corner}.spef' \
	  $(foreach view,slow typ fast,--derived $(HANDOFF_TOP)/trs_top_$(view).lib $(TOP_DATABASE) \
	                               --derived $(HANDOFF_TOP)/trs_top_$(view).lib $(TILE_DATABASE)) \
	  --derived $(HANDOFF_TOP)/trs_top.v $(TOP_DATABASE) --derived $(HANDOFF_TILE)/trs_tile.v $(TILE_DATABASE) \
	  --work $(CHECKS_WORK)/liberty_model
