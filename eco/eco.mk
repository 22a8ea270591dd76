# ============================================================================
# eco.mk : release 1.1, the latched-interlock ECO of release 1.0
# ============================================================================

ECO_WORK    = build/eco
ECO_SRC     = $(ECO_WORK)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGN  = $(ECO_SRC)/design.json

# Everything that a patch may touch is copied, so that the copy stands for
# the released design as a whole.
ECO_COPIED  = rtl model tb sim designs design.json

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The copy is made again whenever a released file or a patch changes in
# content. The design description of the copy names the patched files.
ECO_SOURCES = $(sort $(wildcard rtl/* model/* tb/* sim/* designs/*)) design.json $(ECO_PATCHES) eco/design.py
ECO_STAMP   = $(ECO_SRC)/sources.sha256

.PHONY: eco-sources

eco-sources:
	@new=$$(cat $(ECO_SOURCES) | sha256sum | cut -d' ' -f1); \
	if [ "$$new" != "$$(cat $(ECO_STAMP) 2>/dev/null)" ]; then \
	  rm -rf $(ECO_SRC); \
	  mkdir -p $(ECO_SRC); \
	  cp -r $(ECO_COPIED) $(ECO_SRC)/; \
	  for patch in $(ECO_PATCHES); do \
	    patch -s -d $(ECO_SRC) -p1 < $$patch || { echo "FAIL  eco: $$patch does not apply"; exit 1; }; \
	  done; \
	  python3 eco/design.py --design $(ECO_SRC)/design.json --root $(ECO_SRC) --out $(ECO_DESIGN) || exit 1; \
	  echo $$new > $(ECO_STAMP); \
	  echo "eco: sources patched into $(ECO_SRC)"; \
	fi

$(ECO_DESIGN): eco-sources

# ----------------------------------------------------------------------------
# ECO layout
# ----------------------------------------------------------------------------

# The ECO starts from the routed top of release 1.0, which the frozen flow
# scripts rebuild, and is laid out as the flow variant "eco" beside it. The
# flow's last stage then writes its database, netlist, parasitics and GDS.
ECO_RESULTS = $(trs_top_WORK)/results/asap7/trs_top/eco
ECO_START   = $(trs_top_RESULTS)/6_1_fill.odb
ECO_LAYOUT_INPUTS = $(ECO_START) $(trs_top_RESULTS)/6_1_fill.sdc \
                    $(trs_top_RESULTS)/scan_chains_clk.txt $(trs_top_RESULTS)/scan_chains_reg_clk.txt \
                    flow/eco/latched_interlock.tcl
ECO_LAYOUT_STAMP = $(ECO_RESULTS)/inputs.sha256
ECO_VARIANT_DIRS = $(foreach kind,results logs reports objects,$(trs_top_WORK)/$(kind)/asap7/trs_top/eco)

.PHONY: eco-layout

eco-layout:
	@for input in $(ECO_LAYOUT_INPUTS); do \
	  test -f $$input || { echo "FAIL  eco: missing $$input; route release 1.0 first (make top-finish)"; exit 1; }; \
	done
	@new=$$(cat $(ECO_LAYOUT_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ "$$new" != "$$(cat $(ECO_LAYOUT_STAMP) 2>/dev/null)" ] || [ ! -f $(ECO_RESULTS)/6_final.gds ]; then \
	  rm -rf $(ECO_VARIANT_DIRS); \
	  mkdir -p $(ECO_RESULTS); \
	  $(trs_top_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco/latched_interlock.tcl \
	    RUN_LOG_NAME_STEM=eco > $(ECO_RESULTS)/eco.log 2>&1 || { tail -20 $(ECO_RESULTS)/eco.log; exit 1; }; \
	  cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc; \
	  $(trs_top_FLOW) FLOW_VARIANT=eco do-6_report do-gds > $(ECO_RESULTS)/finish.log 2>&1 \
	    || { tail -20 $(ECO_RESULTS)/finish.log; exit 1; }; \
	  echo $$new > $(ECO_LAYOUT_STAMP); \
	fi
	@grep -h "^eco:\|^worst slack" $(ECO_RESULTS)/eco.log

# ----------------------------------------------------------------------------
# Sign-off and project checks of release 1.1
# ----------------------------------------------------------------------------

ECO_SIGNOFF      = $(SIGNOFF_WORK)/trs_top_eco
ECO_CHECKS_WORK  = build/checks-eco
ECO_TOP_LAYOUT   = $(ECO_RESULTS)/6_final.odb
ECO_LAYOUT_NETLIST = $(ECO_CHECKS_WORK)/netlists/trs_top.v
ECO_IR_FIGURES  ?= $(ECO_CHECKS_WORK)/ir_maps/figures

# The checks of release 1.0, pointed at the ECO's database, chain reports
# and sign-off outputs
ECO_CHECK_VARS = trs_top_RESULTS=$(ECO_RESULTS) TOP_LAYOUT=$(ECO_TOP_LAYOUT) \
                 TOP_LAYOUT_NETLIST=$(ECO_LAYOUT_NETLIST) TOP_SIGNOFF=$(ECO_SIGNOFF) \
                 TOP_FINAL_DEF=$(ECO_RESULTS)/6_final.def CHECKS_WORK=$(ECO_CHECKS_WORK) \
                 IR_FIGURES=$(ECO_IR_FIGURES)

ECO_CHECKS = scan-shift-top flat-timing clock-tree-sharing ir-maps liberty-model

.PHONY: eco eco-build eco-signoff eco-check-all eco-check-reset-x $(addprefix eco-check-,$(ECO_CHECKS))

$(addprefix eco-check-,$(ECO_CHECKS)): eco-check-%:
	$(MAKE) --no-print-directory check-$* $(ECO_CHECK_VARS)

# Four-state reset run of the patched RTL and of the ECO's routed netlist:
# ilk_out, the OR of the flag, must be known and 0 after the core reset.
eco-check-reset-x: $(CELL_FILE)
	$(call write_netlist,trs_top,$(ECO_TOP_LAYOUT),$(ECO_LAYOUT_NETLIST))
	$(call write_netlist,trs_tile,$(TILE_LAYOUT),$(TILE_LAYOUT_NETLIST))
	$(RESET_X) --design $(ECO_DESIGN) --top-netlist $(ECO_LAYOUT_NETLIST) \
	  --tile-netlist $(TILE_LAYOUT_NETLIST) --work $(ECO_CHECKS_WORK)/reset_x

eco-check-all:
	@failed=""; \
	for check in $(ECO_CHECKS) reset-x; do \
	  $(MAKE) --no-print-directory eco-check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  eco-check-all:$$failed"; exit 1; fi; \
	echo "PASS  eco-check-all"

# The ECO from the routed top of release 1.0
eco-build:
	$(MAKE) --no-print-directory eco-sources
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-layout

eco-signoff:
	$(SIGNOFF) run signoff/trs_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Release 1.1 from a checkout in which release 1.0 is built: the ECO, its
# sign-off, its hand-off views and the project's checks on it, each run
# even when one before it fails.
eco: eco-build
	@status=0; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1.1 || status=1; \
	$(MAKE) --no-print-directory eco-check-all || status=1; \
	exit $$status
