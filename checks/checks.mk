# ============================================================================
# checks.mk : project checks beside sign-off
# ============================================================================

CHECKS_WORK = build/checks
comma       := ,
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_FILE   = $(CHECKS_WORK)/cells/asap7_cells.v

# The latest database of a level, routed or not
layout_of = $(firstword $(wildcard $(addprefix $(1)/,6_final.odb 5_route.odb 5_2_route.odb 4_cts.odb 3_place.odb)))

TILE_LAYOUT ?= $(call layout_of,$(trs_tile_RESULTS))
TOP_LAYOUT  ?= $(call layout_of,$(trs_top_RESULTS))

TILE_LAYOUT_NETLIST = $(CHECKS_WORK)/netlists/trs_tile.v
TOP_LAYOUT_NETLIST  = $(CHECKS_WORK)/netlists/trs_top.v
TILE_DIE_FILE       = $(CHECKS_WORK)/floorplan/trs_tile_die.txt

CHECKS = scan-shift reset-x slvt-share floorplan-targets clock-tree-sharing flow-gate flat-timing ir-maps \
         liberty-model

.PHONY: check-all test-checks $(addprefix check-,$(CHECKS)) \
        $(foreach check,$(CHECKS),check-$(check)-tile check-$(check)-top)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The kit models only RVT cells, so each model is also written under the LVT
# and SLVT names. The copy stays in the build folder.
$(CELL_FILE): $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v)
	@test -n "$^" || { echo "FAIL  no cell models in $(CELL_MODELS)"; exit 1; }
	mkdir -p $(@D)
	for vt in R L SL; do \
	  for model in $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model; \
	  done; \
	done > $@

# write_netlist LEVEL DATABASE NETLIST
define write_netlist
	@test -f "$(2)" || { echo "FAIL  $(1): no layout database"; exit 1; }
	mkdir -p $(dir $(3))
	LAYOUT_DB=$(abspath $(2)) NETLIST_OUT=$(abspath $(3)) $(LAYOUT_NETLIST) > $(3).log 2>&1 \
	  || { tail -5 $(3).log; echo "FAIL  $(1): netlist not written from $(2)"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_SHIFT = python3 checks/scan_shift.py --models $(CELL_MODELS) --cell-file $(CELL_FILE) \
             --simulate $(SIMULATE)

check-scan-shift: check-scan-shift-tile check-scan-shift-top

check-scan-shift-tile: $(CELL_FILE)
	$(call write_netlist,trs_tile,$(TILE_LAYOUT),$(TILE_LAYOUT_NETLIST))
	$(SCAN_SHIFT) --level trs_tile --netlist $(TILE_LAYOUT_NETLIST) \
	  --reports $(trs_tile_RESULTS)/scan_chains.txt --work $(CHECKS_WORK)/scan_shift/trs_tile

check-scan-shift-top: $(CELL_FILE)
	$(call write_netlist,trs_top,$(TOP_LAYOUT),$(TOP_LAYOUT_NETLIST))
	$(call write_netlist,trs_tile,$(TILE_LAYOUT),$(TILE_LAYOUT_NETLIST))
	$(SCAN_SHIFT) --level trs_top --netlist $(TOP_LAYOUT_NETLIST) \
	  --reports $(trs_top_RESULTS)/scan_chains_clk.txt $(trs_top_RESULTS)/scan_chains_reg_clk.txt \
	  --tile-netlist $(TILE_LAYOUT_NETLIST) --tile-reports $(trs_tile_RESULTS)/scan_chains.txt \
	  --work $(CHECKS_WORK)/scan_shift/trs_top

# ----------------------------------------------------------------------------
# Outputs after reset
# ----------------------------------------------------------------------------

RESET_X = python3 checks/reset_x.py --cell-file $(CELL_FILE) --simulate $(SIMULATE)

check-reset-x: $(CELL_FILE) $(TOP_NETLIST) $(TILE_NETLIST)
	$(RESET_X) --top-netlist $(TOP_NETLIST) --tile-netlist $(TILE_NETLIST) --work $(CHECKS_WORK)/reset_x

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

check-slvt-share: check-slvt-share-tile check-slvt-share-top

check-slvt-share-tile:
	$(call write_netlist,trs_tile,$(TILE_LAYOUT),$(TILE_LAYOUT_NETLIST))
	python3 checks/slvt_share.py trs_tile=$(TILE_LAYOUT_NETLIST)

check-slvt-share-top:
	$(call write_netlist,trs_tile,$(TILE_LAYOUT),$(TILE_LAYOUT_NETLIST))
	$(call write_netlist,trs_top,$(TOP_LAYOUT),$(TOP_LAYOUT_NETLIST))
	python3 checks/slvt_share.py trs_tile=$(TILE_LAYOUT_NETLIST) trs_top=$(TOP_LAYOUT_NETLIST)

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------

check-floorplan-targets: check-floorplan-targets-tile check-floorplan-targets-top

check-floorplan-targets-tile:
	@test -f "$(TILE_LAYOUT)" || { echo "FAIL  floorplan_targets trs_tile: no layout database"; exit 1; }
	LAYOUT_DB=$(abspath $(TILE_LAYOUT)) DIE_FILE=$(abspath $(TILE_DIE_FILE)) FLOW_HOME=$(FLOW_HOME) \
	  $(ROUTER_RUN) checks/floorplan_targets.tcl

# The top compares its tile abstract with the die that the tile's run
# writes, whether that run passes or not.
check-floorplan-targets-top:
	@test -f "$(TOP_LAYOUT)" || { echo "FAIL  floorplan_targets trs_top: no layout database"; exit 1; }
	-@LAYOUT_DB=$(abspath $(TILE_LAYOUT)) DIE_FILE=$(abspath $(TILE_DIE_FILE)) FLOW_HOME=$(FLOW_HOME) \
	  $(ROUTER_RUN) checks/floorplan_targets.tcl > /dev/null 2>&1
	LAYOUT_DB=$(abspath $(TOP_LAYOUT)) DIE_FILE=$(abspath $(TILE_DIE_FILE)) FLOW_HOME=$(FLOW_HOME) \
	  $(ROUTER_RUN) checks/floorplan_targets.tcl

# ----------------------------------------------------------------------------
# Flat parasitics
# ----------------------------------------------------------------------------

# Sign-off's parasitics of the top and of the tile joined into one flat file
# for each corner, each boundary net whole, which every flat session reads.
# Read as two files with a path for each tile, the timer lost the coupling
# capacitance at the tile's port nodes.
FLAT_PARASITICS = $(CHECKS_WORK)/parasitics
flat_spef_of    = $(FLAT_PARASITICS)/trs_top_flat_$(1).spef
JOIN_SPEF       = python3 flow/handoff/flat_spef.py --jobs 4

.PHONY: flat-parasitics
flat-parasitics: $(foreach corner,SS TT FF,$(call flat_spef_of,$(corner)))

$(FLAT_PARASITICS)/trs_top_flat_%.spef: $(SIGNOFF_WORK)/trs_top/parasitics/%.spef $(SIGNOFF_WORK)/trs_tile/parasitics/%.spef \
    flow/handoff/flat_spef.py
	mkdir -p $(@D)
	$(JOIN_SPEF) --top $< --tile $(word 2,$^) --output $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Clock tree sharing
# ----------------------------------------------------------------------------

CLOCK_TREE_SHARING = python3 checks/clock_tree_sharing.py --run "$(ROUTER_RUN)" \
                     --script checks/clock_tree_sharing.tcl \
                     --libraries $(FLOW_HOME)/platforms/asap7/lib/NLDM --threads 4 \
                     --tile-netlist $(TILE_SIGNOFF)/layout/final.v \
                     --flat-spef '$(FLAT_PARASITICS)/trs_top_flat_{corner}.spef'

check-clock-tree-sharing: $(call flat_spef_of,SS) $(call flat_spef_of,FF)
	$(CLOCK_TREE_SHARING) --top-netlist $(TOP_SIGNOFF)/layout/final.v \
	  --derived $(TOP_SIGNOFF)/layout/final.v $(TOP_FINAL_DEF) \
	  --derived $(TILE_SIGNOFF)/layout/final.v $(TILE_FINAL_DEF) \
	  --derived '$(TOP_SIGNOFF)/parasitics/{corner}.spef' $(TOP_FINAL_DEF) \
	  --derived '$(TILE_SIGNOFF)/parasitics/{corner}.spef' $(TILE_FINAL_DEF) \
	  --pending signoff/pending --work $(CHECKS_WORK)/clock_tree_sharing

# ----------------------------------------------------------------------------
# Placed floorplan
# ----------------------------------------------------------------------------

.PHONY: check-placed-floorplan check-placed-floorplan-tile check-placed-floorplan-top

check-placed-floorplan: check-placed-floorplan-tile check-placed-floorplan-top

check-placed-floorplan-tile: $(trs_tile_RESULTS)/3_place.def
	DEF=$(abspath $<) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init flow/check_floorplan.tcl

check-placed-floorplan-top: $(trs_top_RESULTS)/3_place.def
	DEF=$(abspath $<) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init flow/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Flow gate
# ----------------------------------------------------------------------------

# Last stage of the flow that CI runs at each level. A level that has not
# routed yet is judged as far as it goes.
TILE_GATE_THROUGH ?= finish
TOP_GATE_THROUGH  ?= finish

FLOW_GATE = python3 checks/flow_gate.py --messages $(ROUTER_MESSAGES) --pending signoff/pending

# flow_gate_of LEVEL
flow_gate_of = --level $(1) --logs $($(1)_WORK)/logs/asap7/$(1)/base --reports $($(1)_WORK)/reports/asap7/$(1)/base

check-flow-gate: check-flow-gate-tile check-flow-gate-top

check-flow-gate-tile:
	$(FLOW_GATE) $(call flow_gate_of,trs_tile) --through $(TILE_GATE_THROUGH)

check-flow-gate-top:
	$(FLOW_GATE) $(call flow_gate_of,trs_top) --through $(TOP_GATE_THROUGH)

# ----------------------------------------------------------------------------
# Flow against sign-off
# ----------------------------------------------------------------------------

# The flow's final timing, read as its final report reads it, at the worst
# 100 setup and hold endpoints of each level's sign-off, with the port
# budgets as the routing stage left them (before) and as the final report
# sets them again (after). A record of the gap, not a check.
CORRELATE_WORK = $(CHECKS_WORK)/correlate

# correlate_level LEVEL
define correlate_level
.PHONY: correlate-$(1)
correlate-$(1):
	@mkdir -p $(CORRELATE_WORK)/$(1)
	python3 flow/correlate.py endpoints --side setup --out $(CORRELATE_WORK)/$(1)/setup.txt \
	  --tsv $$(SIGNOFF_WORK)/$(1)/timing/func/SS/sta.tsv
	python3 flow/correlate.py endpoints --side hold --out $(CORRELATE_WORK)/$(1)/hold.txt \
	  --tsv $$(SIGNOFF_WORK)/$(1)/timing/func/FF/sta.tsv
	cat $(CORRELATE_WORK)/$(1)/setup.txt $(CORRELATE_WORK)/$(1)/hold.txt > $(CORRELATE_WORK)/$(1)/endpoints.txt
	for anchor in 0 1; do \
	  $$($(1)_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/correlate.tcl RUN_LOG_NAME_STEM=correlate_$$$$anchor \
	    CORRELATE_ENDPOINTS=$(CURDIR)/$(CORRELATE_WORK)/$(1)/endpoints.txt CORRELATE_ANCHOR=$$$$anchor \
	    CORRELATE_OUT=$(CURDIR)/$(CORRELATE_WORK)/$(1)/flow_$$$$anchor.tsv > $(CORRELATE_WORK)/$(1)/flow_$$$$anchor.log 2>&1 \
	  || { tail -20 $(CORRELATE_WORK)/$(1)/flow_$$$$anchor.log; exit 1; }; \
	done
	@for anchor in 0 1; do \
	  label="$(1), port budgets $$$$([ $$$$anchor = 0 ] && echo 'of the routing stage' || echo 'set again')"; \
	  python3 flow/correlate.py join --side setup --tsv $$(SIGNOFF_WORK)/$(1)/timing/func/SS/sta.tsv \
	    --flow $(CORRELATE_WORK)/$(1)/flow_$$$$anchor.tsv --label "$$$$label" || exit 1; \
	  python3 flow/correlate.py join --side hold --tsv $$(SIGNOFF_WORK)/$(1)/timing/func/FF/sta.tsv \
	    --flow $(CORRELATE_WORK)/$(1)/flow_$$$$anchor.tsv --label "$$$$label" || exit 1; \
	done > $(CORRELATE_WORK)/$(1)/summary.txt; \
	status=$$$$?; cat $(CORRELATE_WORK)/$(1)/summary.txt; exit $$$$status
endef

$(eval $(call correlate_level,trs_tile))
$(eval $(call correlate_level,trs_top))

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Both levels are read as sign-off exported and extracted them, and each
# must be newer than the flow's layout of its level.
SIGNOFF_WORK   = build/signoff
TOP_SIGNOFF    = $(SIGNOFF_WORK)/trs_top
TILE_SIGNOFF   = $(SIGNOFF_WORK)/trs_tile
TOP_FINAL_DEF  = $(trs_top_RESULTS)/6_final.def
TILE_FINAL_DEF = $(trs_tile_RESULTS)/6_final.def

# Flat timing runs in OpenSTA. The router's own timer read the tile's
# accumulator paths up to 28 ps slower than sign-off did on the same
# netlist and parasitics, where OpenSTA reads them as sign-off does.
FLAT_JOBS  ?= 2
FLAT_STA    = sta -no_splash -no_init -threads 4 -exit
FLAT_TIMING = python3 checks/flat_timing.py --run "$(FLAT_STA)" --script checks/flat_timing.tcl \
              --libraries $(FLOW_HOME)/platforms/asap7/lib/NLDM --threads 4 --jobs $(FLAT_JOBS) \
              --top-netlist $(TOP_SIGNOFF)/layout/final.v --tile-netlist $(TILE_SIGNOFF)/layout/final.v \
              --flat-spef '$(FLAT_PARASITICS)/trs_top_flat_{corner}.spef'

check-flat-timing: $(call flat_spef_of,SS) $(call flat_spef_of,FF)
	$(FLAT_TIMING) --sdc 'constraints/trs_top_{mode}.sdc' \
	  --derived $(TOP_SIGNOFF)/layout/final.v $(TOP_FINAL_DEF) \
	  --derived $(TILE_SIGNOFF)/layout/final.v $(TILE_FINAL_DEF) \
	  --pending signoff/pending --work $(CHECKS_WORK)/flat_timing

# ----------------------------------------------------------------------------
# IR maps
# ----------------------------------------------------------------------------

# IR_FIGURES=doc/figures/ir refreshes the committed maps.
IR_FIGURES ?= $(CHECKS_WORK)/ir_maps/figures

check-ir-maps:
	python3 checks/ir_maps.py --top-ir $(TOP_SIGNOFF)/ir --tile-ir $(TILE_SIGNOFF)/ir \
	  --top-def $(TOP_SIGNOFF)/layout/final.def --tile-def $(TILE_SIGNOFF)/layout/final.def \
	  --derived $(TOP_SIGNOFF)/ir/VDD.voltage.csv $(TOP_FINAL_DEF) \
	  --derived $(TILE_SIGNOFF)/ir/VDD.voltage.csv $(TILE_FINAL_DEF) \
	  --pending signoff/pending --figures $(IR_FIGURES)

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------

check-all:
	@failed=""; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  check-all:$$failed"; exit 1; fi; \
	echo "PASS  check-all"

# ----------------------------------------------------------------------------
# Checks on their bad inputs
# ----------------------------------------------------------------------------

# Each check must fail on its case, with the fault that the case holds.
# expect_failure NAME LOG PATTERN COMMAND
define expect_failure
	@mkdir -p $(CHECKS_WORK)/cases
	@if $(4) > $(CHECKS_WORK)/cases/$(2) 2>&1; then \
	  cat $(CHECKS_WORK)/cases/$(2); echo "FAIL  test-checks: $(1) passed its bad input"; exit 1; \
	elif ! grep -q -- "$(3)" $(CHECKS_WORK)/cases/$(2); then \
	  cat $(CHECKS_WORK)/cases/$(2); echo "FAIL  test-checks: $(1) failed, but not on the fault of its case"; exit 1; \
	else \
	  grep -- "$(3)" $(CHECKS_WORK)/cases/$(2) | head -2; echo "ok    test-checks: $(1) fails on its bad input"; \
	fi
endef

RESET_CASE      = $(CHECKS_WORK)/cases/reset_x
CLOCK_TREE_CASE = $(CHECKS_WORK)/cases/clock_tree_sharing

test-checks: $(CELL_FILE) $(TOP_NETLIST) $(TILE_NETLIST)
	$(call expect_failure,scan_shift,scan_shift.log,chain 2: shift length 3,\
	  $(SCAN_SHIFT) --level trs_tile --netlist tests/cases/scan_shift/trs_tile_swapped.v \
	  --reports tests/cases/scan_shift/scan_chains.txt --work $(CHECKS_WORK)/cases/scan_shift)
	rm -rf $(RESET_CASE)
	mkdir -p $(RESET_CASE)
	cp -r rtl $(RESET_CASE)/rtl
	patch -s -d $(RESET_CASE) -p1 < tests/cases/reset_x/drive_bank_without_reset.patch
	$(MAKE) --no-print-directory SYNTH_DIR=$(RESET_CASE)/synth TILE_RTL="$(addprefix $(RESET_CASE)/,$(TILE_RTL))" \
	  $(RESET_CASE)/synth/trs_tile/trs_tile.v > $(RESET_CASE)/synth.log
	$(call expect_failure,reset_x,reset_x.log,drv_out *FAIL unknown,\
	  $(RESET_X) --rtl-root $(RESET_CASE) --top-netlist $(TOP_NETLIST) \
	  --tile-netlist $(RESET_CASE)/synth/trs_tile/trs_tile.v --work $(RESET_CASE)/runs)
	$(call expect_failure,slvt_share,slvt_share.log,30.0 % *over,\
	  python3 checks/slvt_share.py trs_tile=tests/cases/slvt_share/trs_tile_slvt.v)
	$(call expect_failure,floorplan_targets,floorplan_targets.log,utilization_routed *FAIL *75.0,\
	  LAYOUT_DB=$(abspath tests/cases/floorplan_targets/trs_tile_crowded.def) FLOW_HOME=$(FLOW_HOME) \
	  $(ROUTER_RUN) checks/floorplan_targets.tcl)
	rm -rf $(CLOCK_TREE_CASE)
	mkdir -p $(CLOCK_TREE_CASE)
	sed -f tests/cases/clock_tree_sharing/sram_on_reg_clk.sed $(TOP_SIGNOFF)/layout/final.v > $(CLOCK_TREE_CASE)/trs_top.v
	$(call expect_failure,clock_tree_sharing,clock_tree_sharing.log,u_sram.3..u_sram.u_macro/clk: clocked from port reg_clk,\
	  $(CLOCK_TREE_SHARING) --top-netlist $(CLOCK_TREE_CASE)/trs_top.v --corners SS \
	  --pending tests/cases/clock_tree_sharing/pending --work $(CLOCK_TREE_CASE)/sram)
	$(call expect_failure,clock_tree_sharing window,clock_tree_sharing_window.log,FAIL *SS *tile_alignment,\
	  $(CLOCK_TREE_SHARING) --top-netlist $(TOP_SIGNOFF)/layout/final.v --corners SS --tile-window 0.05 \
	  --pending tests/cases/clock_tree_sharing/pending --work $(CLOCK_TREE_CASE)/window)
	$(call expect_failure,bist_netlist,bist_netlist.log,macro 5 result word 0 is 00080000,\
	  $(BIST_NETLIST) --top-netlist $(TOP_NETLIST) --tile-netlist $(TILE_NETLIST) --runs stuck_at_1 \
	  --plusargs-file tests/cases/bist_netlist/told_elsewhere.args --work $(CHECKS_WORK)/cases/bist_netlist)
	mkdir -p $(CHECKS_WORK)/cases/accumulator_bound
	sed "s/16'd65283/16'd3000/" tb/trs_accumulator_bound.sv > $(CHECKS_WORK)/cases/accumulator_bound/bound_3000.sv
	$(call expect_failure,accumulator_bound,accumulator_bound.log,accumulator 3001 above 3000,\
	  $(MAKE) --no-print-directory accumulator-bound BOUND_TESTS=workload \
	  BOUND_FILE=$(CHECKS_WORK)/cases/accumulator_bound/bound_3000.sv BOUND_WORK=$(CHECKS_WORK)/cases/accumulator_bound)
	$(call expect_failure,liberty_model,liberty_model.log,beyond +30.00 ps  rx_in_valid clk setup rise,\
	  $(LIBERTY_MODEL) --model 'tests/cases/liberty_model/trs_top_{mode}_{view}.lib' --modes func --corners SS \
	  --reference 'tests/cases/liberty_model/flat_{mode}_{corner}.tsv' --work $(CHECKS_WORK)/cases/liberty_model)
	$(call expect_failure,liberty_model shift,liberty_model_shift.log,not in flat timing    trig_out clk output_max rise,\
	  $(LIBERTY_MODEL) --model 'tests/cases/liberty_model/trs_top_{mode}_{view}.lib' --modes shift --corners SS \
	  --reference 'tests/cases/liberty_model/flat_{mode}_{corner}.tsv' --work $(CHECKS_WORK)/cases/liberty_model)
	mkdir -p $(CHECKS_WORK)/cases/liberty_model_net
	awk -f tests/cases/flat_timing/without_net.awk $(TOP_SIGNOFF)/parasitics/SS.spef \
	  > $(CHECKS_WORK)/cases/liberty_model_net/trs_top_SS.spef
	$(JOIN_SPEF) --top $(CHECKS_WORK)/cases/liberty_model_net/trs_top_SS.spef --tile $(TILE_SIGNOFF)/parasitics/SS.spef \
	  --output $(CHECKS_WORK)/cases/liberty_model_net/trs_top_flat_SS.spef
	$(call expect_failure,liberty_model parasitics,liberty_model_net.log,unannotated$(comma) loaded:\|partly annotated:,\
	  $(LIBERTY_MODEL) --top-spef $(CHECKS_WORK)/cases/liberty_model_net/trs_top_SS.spef \
	  --flat-spef $(CHECKS_WORK)/cases/liberty_model_net/trs_top_flat_SS.spef \
	  --model '$(HANDOFF_TOP)/trs_top_{mode}_{view}.lib' --modes func --corners SS \
	  --work $(CHECKS_WORK)/cases/liberty_model_net)
	@$(MAKE) --no-print-directory test-flow-gate
	@$(MAKE) --no-print-directory test-ilk-shift
	$(call expect_failure,flat_timing,flat_timing.log,FAIL *func *SS *setup,\
	  $(FLAT_TIMING) --sdc tests/cases/flat_timing/trs_top_func_half_period.sdc --modes func --corners SS \
	  --pending tests/cases/flat_timing/pending --work $(CHECKS_WORK)/cases/flat_timing)
	mkdir -p $(CHECKS_WORK)/cases/flat_timing_net
	awk -f tests/cases/flat_timing/without_net.awk $(TOP_SIGNOFF)/parasitics/SS.spef \
	  > $(CHECKS_WORK)/cases/flat_timing_net/trs_top_SS.spef
	$(JOIN_SPEF) --top $(CHECKS_WORK)/cases/flat_timing_net/trs_top_SS.spef --tile $(TILE_SIGNOFF)/parasitics/SS.spef \
	  --output $(CHECKS_WORK)/cases/flat_timing_net/trs_top_flat_SS.spef
	$(call expect_failure,flat_timing parasitics,flat_timing_net.log,unannotated$(comma) loaded:\|partly annotated:,\
	  $(FLAT_TIMING) --flat-spef $(CHECKS_WORK)/cases/flat_timing_net/trs_top_flat_SS.spef \
	  --sdc 'constraints/trs_top_{mode}.sdc' --modes func --corners SS \
	  --pending signoff/pending --work $(CHECKS_WORK)/cases/flat_timing_net)
	$(call expect_failure,ir_maps,ir_maps.log,FAIL *VDD *tile,\
	  python3 checks/ir_maps.py --top-ir tests/cases/ir_maps/trs_top --tile-ir tests/cases/ir_maps/trs_tile \
	  --top-def tests/cases/ir_maps/trs_top.def --tile-def tests/cases/ir_maps/trs_tile.def \
	  --pending tests/cases/ir_maps/pending --figures $(CHECKS_WORK)/cases/ir_maps)
	@echo "PASS  test-checks"

# The join of the flat parasitics on two small SPEFs, against the output
# that was read in full when it was written, and a tile SPEF with a port
# on two nets, which the join must refuse.
FLAT_SPEF_CASE = tests/cases/flat_spef

.PHONY: test-flat-spef
test-flat-spef:
	mkdir -p $(CHECKS_WORK)/cases/flat_spef
	$(JOIN_SPEF) --top $(FLAT_SPEF_CASE)/top.spef --tile $(FLAT_SPEF_CASE)/tile.spef --cell leaf \
	  --output $(CHECKS_WORK)/cases/flat_spef/joined.spef
	diff $(FLAT_SPEF_CASE)/expected.spef $(CHECKS_WORK)/cases/flat_spef/joined.spef \
	  || { echo "FAIL  test-flat-spef: the join differs from $(FLAT_SPEF_CASE)/expected.spef"; exit 1; }
	$(JOIN_SPEF) --top $(FLAT_SPEF_CASE)/top_without_net.spef --tile $(FLAT_SPEF_CASE)/tile.spef --cell leaf \
	  --output $(CHECKS_WORK)/cases/flat_spef/joined_without_net.spef
	diff $(FLAT_SPEF_CASE)/expected_without_net.spef $(CHECKS_WORK)/cases/flat_spef/joined_without_net.spef \
	  || { echo "FAIL  test-flat-spef: the join differs from $(FLAT_SPEF_CASE)/expected_without_net.spef"; exit 1; }
	$(call expect_failure,flat_spef,flat_spef.log,port y on two nets,\
	  $(JOIN_SPEF) --top $(FLAT_SPEF_CASE)/top.spef --tile $(FLAT_SPEF_CASE)/tile_port_twice.spef --cell leaf \
	  --output $(CHECKS_WORK)/cases/flat_spef/refused.spef)
	@echo "PASS  test-flat-spef"

# The case's own pending list holds a row of the other level only, which
# must not excuse the tile.
.PHONY: test-flow-gate

test-flow-gate:
	$(call expect_failure,flow_gate,flow_gate.log,trs_tile drc .*3 in 5_2_route.log,\
	  $(FLOW_GATE) --level trs_tile --logs tests/cases/flow_gate/logs \
	  --reports tests/cases/flow_gate/reports --stages grt route --pending tests/cases/flow_gate/pending)
