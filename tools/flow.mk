# ============================================================================
# flow.mk : synthesis rules and physical flow tool settings
# ============================================================================

GATESYN       ?= gatesyn
LAYPNR        ?= /usr/local/bin/laypnr
SYNTH_THREADS ?= 8
NUM_CORES     ?= 8
FLOW_HOME     ?= /opt/orfs/flow

json_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")

TILE_RTL := $(call json_files,designs/trs_tile.json)
TOP_RTL  := $(call json_files,design.json)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR      = build/synth
TILE_NETLIST   = $(SYNTH_DIR)/trs_tile/trs_tile.v
TOP_NETLIST    = $(SYNTH_DIR)/trs_top/trs_top.v
SRAM_LIB       = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
TILE_VIEWS_DIR = build/flow/trs_tile
TILE_SLOW_LIB  = $(TILE_VIEWS_DIR)/trs_tile_slow.lib

# The top reads the tile's slow view once the tile has one, else synthesis
# takes the tile as a black box without arcs.
TOP_MACRO_LIBS = $(SRAM_LIB) $(wildcard $(TILE_SLOW_LIB))

$(TILE_NETLIST): $(TILE_RTL) constraints/trs_tile_func.sdc tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_TOP=trs_tile \
	SYNTH_OUT=$(@D) \
	SYNTH_VT="RVT LVT" \
	SYNTH_MACRO_LIBS="" \
	SYNTH_BLACKBOXES="" \
	SYNTH_PARAMETERS="" \
	SYNTH_SOURCES="$(TILE_RTL)" \
	SYNTH_SDC=constraints/trs_tile_func.sdc \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	FLOW_HOME=$(FLOW_HOME) \
	$(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -h "FLOW-040" $(@D)/synth.log
	cat $(@D)/summary.txt

$(TOP_NETLIST): $(TOP_RTL) constraints/trs_top_func.sdc tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_TOP=trs_top \
	SYNTH_OUT=$(@D) \
	SYNTH_VT="RVT LVT" \
	SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	SYNTH_BLACKBOXES="trs_tile" \
	SYNTH_PARAMETERS="" \
	SYNTH_SOURCES="$(TOP_RTL)" \
	SYNTH_SDC=constraints/trs_top_func.sdc \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	FLOW_HOME=$(FLOW_HOME) \
	$(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -h "FLOW-040" $(@D)/synth.log
	cat $(@D)/summary.txt

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

# The flow takes the synthesized netlist as it stands. Its own synthesis
# results are copied in and named with -o, so make never rebuilds them.
# DONT_USE_CELLS goes on the command line because the platform overwrites it.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# flow_level LEVEL CONFIG_DIR NETLIST FLOW_SDC LOWER_LEVEL_VIEWS
define flow_level
$(1)_WORK    = $(CURDIR)/build/flow/$(1)
$(1)_RESULTS = $$($(1)_WORK)/results/asap7/$(1)/base
$(1)_FLOW    = $(MAKE) -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/$(2)/config.mk \
               WORK_HOME=$$($(1)_WORK) \
               OPENROAD_EXE=$(LAYPNR) \
               NUM_CORES=$(NUM_CORES) \
               SYNTH_NETLIST_FILES=$(CURDIR)/$(3) \
               DONT_USE_CELLS="$(FLOW_DONT_USE)" \
               -o $$($(1)_RESULTS)/1_2_yosys.v \
               -o $$($(1)_RESULTS)/1_2_yosys.sdc

# The flow's own rules go by dates and are told never to redo synthesis, so
# a change in the content of any input (netlist, constraints, layout
# scripts, views of a lower level) clears the level's results here, and the
# flow then rebuilds it from the floorplan.
$(1)_INPUTS = $(3) $(4) $$(sort $$(wildcard $(2)/* flow/common/* constraints/$(1)_*.sdc)) $(5)
$(1)_STAMP  = $$($(1)_WORK)/inputs.sha256

.PHONY: $(1)-inputs
$(1)-inputs: $(3) $(4)
	@mkdir -p $$($(1)_RESULTS)
	@new=$$$$(cat $$($(1)_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ "$$$$new" != "$$$$(cat $$($(1)_STAMP) 2>/dev/null)" ]; then \
	  echo "$(1): inputs changed, layout rebuilt from the floorplan"; \
	  rm -rf $$($(1)_WORK)/results $$($(1)_WORK)/logs $$($(1)_WORK)/reports $$($(1)_WORK)/objects; \
	  mkdir -p $$($(1)_RESULTS); \
	  echo $$$$new > $$($(1)_STAMP); \
	fi

$$($(1)_RESULTS)/1_2_yosys.v: $(1)-inputs
	cp $(3) $$@

$$($(1)_RESULTS)/1_2_yosys.sdc: $(1)-inputs
	cp $(4) $$@

$$($(1)_RESULTS)/3_place.def: $$($(1)_RESULTS)/3_place.odb
	$$($(1)_FLOW) 3_place.odb.def
	mv $$($(1)_RESULTS)/3_place.odb.def $$@
endef

$(eval $(call flow_level,trs_tile,flow/tile,$(TILE_NETLIST),constraints/trs_tile_flow.sdc))
$(eval $(call flow_level,trs_top,flow/top,$(TOP_NETLIST),constraints/trs_top_flow.sdc,$(wildcard $(TILE_VIEWS_DIR)/trs_tile.lef $(TILE_VIEWS_DIR)/trs_tile_*.lib $(TILE_VIEWS_DIR)/clock_insertion.tcl)))

TILE_FLOW_INPUTS = $(trs_tile_RESULTS)/1_2_yosys.v $(trs_tile_RESULTS)/1_2_yosys.sdc
TOP_FLOW_INPUTS  = $(trs_top_RESULTS)/1_2_yosys.v $(trs_top_RESULTS)/1_2_yosys.sdc

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------

# One session for each corner, because with several corners loaded the fast
# view takes the slow clock-to-output. The views are written without port
# drivers, which a timing model would count into every arc.
TILE_VIEW_CORNERS = slow typ fast

define tile_view
	sed -i '/set_driving_cell/d' $(trs_tile_RESULTS)/6_final.sdc
	$(trs_tile_FLOW) do-generate_abstract CORNERS=$(1) \
	  TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES)'
	cp $(trs_tile_RESULTS)/trs_tile_$(1).lib $(TILE_VIEWS_DIR)/trs_tile_$(1).lib

endef

# The tile's mean register latency at each corner, which the top's tree
# aligns the tile pins to after global routing.
TILE_INSERTION = $(TILE_VIEWS_DIR)/clock_insertion.tcl

define tile_insertion
	FLOW_HOME=$(FLOW_HOME) INSERTION_CORNER=$(1) \
	  LAYOUT_DB=$(trs_tile_RESULTS)/6_final.odb LAYOUT_SPEF=$(trs_tile_RESULTS)/6_final.spef \
	  INSERTION_OUT=$(TILE_INSERTION).new $(LAYPNR) -exit -no_init flow/tile_insertion.tcl

endef

define tile_views
	$(foreach corner,$(TILE_VIEW_CORNERS),$(call tile_view,$(corner)))
	rm -f $(TILE_INSERTION).new
	$(foreach corner,SS FF,$(call tile_insertion,$(corner)))
	mv $(TILE_INSERTION).new $(TILE_INSERTION)
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its working folder, so
# each job runs in the real build folder with its inputs one folder below.
SYNTH_LIBERTY = $(foreach vt,RVT LVT,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

comma := ,
empty :=
space := $(empty) $(empty)

# eqcheck_job LEVEL NETLIST RTL CLOCKS EXTRA_KEYS MACRO_LIBS REF_OPTIONS [JOB_SUFFIX]
# The synthesis stages serve as hints only where they read, so the black
# boxes of the reference (the hardened tile at the top) are added to each.
define eqcheck_job
	rm -rf build/eqcheck/$(1)$(8)
	mkdir -p build/eqcheck/$(1)$(8)/in build/eqcheck/$(1)$(8)/out
	$(GATESYN) ref --top $(1) $(foreach lib,$(SYNTH_LIBERTY) $(6),--lib $(lib)) $(7) \
	  -o build/eqcheck/$(1)$(8)/in/ref.v $(3) 2> build/eqcheck/$(1)$(8)/out/ref.log
	cp $(2) build/eqcheck/$(1)$(8)/in/net.v
	cp -r $(SYNTH_DIR)/$(1)/stages build/eqcheck/$(1)$(8)/in/stages
	if [ -s build/eqcheck/$(1)$(8)/in/ref.v.boxes ]; then \
	  for stage in build/eqcheck/$(1)$(8)/in/stages/*.v; do \
	    cat build/eqcheck/$(1)$(8)/in/ref.v.boxes >> $$stage; \
	  done; \
	fi
	sed -e 's|@TOP@|$(1)|g' \
	    -e 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBERTY) $(6)))|' \
	    -e 's|@CLOCKS@|$(4)|' tools/eqcheck.yaml > build/eqcheck/$(1)$(8)/job.yaml
	printf '$(5)' >> build/eqcheck/$(1)$(8)/job.yaml
	cd $$(realpath build/eqcheck/$(1)$(8)) && eqcheck --config job.yaml > out/stdout.txt 2>&1 \
	  || (tail -5 out/stdout.txt; exit 1)
	grep -h "Verdict" build/eqcheck/$(1)$(8)/out/stdout.txt
endef

# ----------------------------------------------------------------------------
# Equivalence targets
# ----------------------------------------------------------------------------

.PHONY: equivalence equivalence-tile equivalence-top tools-present

equivalence: equivalence-tile equivalence-top

equivalence-tile: $(TILE_NETLIST)
	$(call eqcheck_job,trs_tile,$(TILE_NETLIST),$(TILE_RTL),clk)

# The crossings are timed by the SDC and judged by sign-off, so the control
# rule, which needs one clock, is off here.
TOP_EQCHECK_KEYS = control_rule: off\n

equivalence-top: $(TOP_NETLIST)
	$(call eqcheck_job,trs_top,$(TOP_NETLIST),$(TOP_RTL),clk$(comma) reg_clk,$(TOP_EQCHECK_KEYS),$(SRAM_LIB),--blackbox trs_tile)

# ----------------------------------------------------------------------------
# Equivalence of the layout netlists
# ----------------------------------------------------------------------------

# The netlist is written from the level's latest database. The chains are
# stitched in the layout and not in the RTL, so scan_en is held at 0 and the
# scan outputs come off both sides. Taps, fill and decap carry no logic and
# have no Liberty, so they are dropped.
EQCHECK_LAYOUT = build/eqcheck/layout

# layout_netlist LEVEL DATABASE
define layout_netlist
	@test -f "$(2)" || { echo "FAIL  equivalence $(1): no layout database"; exit 1; }
	mkdir -p $(EQCHECK_LAYOUT)
	LAYOUT_DB=$(abspath $(2)) NETLIST_OUT=$(abspath $(EQCHECK_LAYOUT))/$(1)_written.v $(LAYOUT_NETLIST) \
	  > $(EQCHECK_LAYOUT)/$(1)_written.log 2>&1 || (tail -5 $(EQCHECK_LAYOUT)/$(1)_written.log; exit 1)
	grep -v -E '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* \S+ \(\);' $(EQCHECK_LAYOUT)/$(1)_written.v \
	  | perl -0pe 's/\n\s*scan_out,//; s/,\n\s*scan_out\)/)/; s/^(\s*)output(\s+\[[0-9:]+\])?\s+scan_out;/$$1wire$$2 scan_out;/m' \
	  > $(EQCHECK_LAYOUT)/$(1).v
endef

.PHONY: equivalence-layout equivalence-layout-tile equivalence-layout-top

equivalence-layout: equivalence-layout-tile equivalence-layout-top

LAYOUT_EQCHECK_KEYS = constants: {scan_en: 0}\n

equivalence-layout-tile: $(TILE_NETLIST)
	$(call layout_netlist,trs_tile,$(TILE_LAYOUT))
	$(call eqcheck_job,trs_tile,$(EQCHECK_LAYOUT)/trs_tile.v,$(TILE_RTL),clk,$(LAYOUT_EQCHECK_KEYS),,--remove-port scan_out,-layout)

equivalence-layout-top: $(TOP_NETLIST)
	$(call layout_netlist,trs_top,$(TOP_LAYOUT))
	$(call eqcheck_job,trs_top,$(EQCHECK_LAYOUT)/trs_top.v,$(TOP_RTL),clk$(comma) reg_clk,$(TOP_EQCHECK_KEYS)$(LAYOUT_EQCHECK_KEYS),$(SRAM_LIB),--blackbox trs_tile --remove-port scan_out,-layout)

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

ROUTER_RUN     = $(LAYPNR) -exit -no_init
LAYOUT_NETLIST = $(ROUTER_RUN) $(CURDIR)/tools/write_netlist.tcl
SIMULATE       = $(CURDIR)/tools/simulate.sh
ROUTER_MESSAGES = $(CURDIR)/tools/router_messages.txt

# ----------------------------------------------------------------------------
# Installed tools
# ----------------------------------------------------------------------------

tools-present:
	@for tool in signoff $(GATESYN) $(LAYPNR) eqcheck poppy verilator openroad sta klayout; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
