# ============================================================================
# handoff.mk : hand-off views from the routed levels
# ============================================================================

# Source of the top's layout and the folders written. Release 1.0 is
# handed off from the flow's results, an ECO from its own database.
HANDOFF_TOP_SOURCE   ?= $(trs_top_RESULTS)
HANDOFF_TOP_DATABASE ?= $(HANDOFF_TOP_SOURCE)/6_final.odb
HANDOFF_TOP_GDS      ?= $(HANDOFF_TOP_SOURCE)/6_final.gds
HANDOFF              ?= build/handoff
HANDOFF_WORK         ?= build/handoff-work
HANDOFF_THREADS      ?= 4

HANDOFF_TOP  = $(HANDOFF)/trs_top
HANDOFF_TILE = $(HANDOFF)/trs_tile

KIT_LIBERTY      = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EXTRACTION_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES   = func shift
view_of         = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typ,fast))

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

# Every view is built from a copy of the closing layouts, taken together at
# the start, so that a flow run that starts meanwhile cannot mix two
# layouts of a level. A copy keeps the date of the run that made it.
LAYOUTS       = $(HANDOFF_WORK)/layouts
TOP_LAYOUTS   = $(LAYOUTS)/trs_top
TILE_LAYOUTS  = $(LAYOUTS)/trs_tile
TOP_DATABASE  = $(TOP_LAYOUTS)/6_final.odb
TILE_DATABASE = $(TILE_LAYOUTS)/6_final.odb

# Each pair is a source and its copy.
LAYOUT_SOURCES = $(HANDOFF_TOP_DATABASE):$(TOP_DATABASE) \
                 $(HANDOFF_TOP_GDS):$(TOP_LAYOUTS)/6_final.gds \
                 $(trs_tile_RESULTS)/6_final.odb:$(TILE_DATABASE) \
                 $(trs_tile_RESULTS)/6_final.gds:$(TILE_LAYOUTS)/6_final.gds \
                 $(trs_tile_RESULTS)/6_final.def:$(TILE_LAYOUTS)/6_final.def \
                 $(TILE_VIEWS_DIR)/trs_tile.lef:$(TILE_LAYOUTS)/trs_tile.lef

SNAPSHOT        = $(foreach pair,$(LAYOUT_SOURCES),$(lastword $(subst :, ,$(pair))))
SNAPSHOT_ORIGIN = $(LAYOUTS)/sources.txt

.PHONY: handoff handoff-layouts handoff-sources

handoff-layouts: $(SNAPSHOT)

# A copy renewed from another source could be older than the views made
# from the first one, which make would then keep. The sources of a work
# folder are recorded, and a change of source needs new folders.
handoff-sources:
	@for pair in $(LAYOUT_SOURCES); do \
	  source=$${pair%%:*}; \
	  test -f $$source || { echo "FAIL  handoff: missing $$source; route both levels and write the tile views first"; exit 1; }; \
	done
	@if [ -f $(SNAPSHOT_ORIGIN) ] && [ "$$(cat $(SNAPSHOT_ORIGIN))" != "$(abspath $(HANDOFF_TOP_DATABASE))" ]; then \
	  echo "FAIL  handoff: $(HANDOFF_WORK) holds the layout of $$(cat $(SNAPSHOT_ORIGIN)); give HANDOFF and HANDOFF_WORK new folders"; exit 1; \
	fi

# The copy is renewed on every call where the source holds a newer file.
$(SNAPSHOT) &: handoff-sources
	@mkdir -p $(TOP_LAYOUTS) $(TILE_LAYOUTS)
	@echo "$(abspath $(HANDOFF_TOP_DATABASE))" > $(SNAPSHOT_ORIGIN)
	@for pair in $(LAYOUT_SOURCES); do \
	  source=$${pair%%:*}; copy=$${pair##*:}; \
	  if [ ! -f $$copy ] || [ $$source -nt $$copy ]; then cp -p $$source $$copy.part && mv $$copy.part $$copy || exit 1; echo "copied $$source"; fi; \
	done
	@for copy in $(filter-out %.odb,$(SNAPSHOT)); do \
	  if [ $$copy -ot $$(dirname $$copy)/6_final.odb ]; then \
	    echo "FAIL  handoff: $$copy is older than its database"; exit 1; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The kit's clock gates carry a condition on their clock arc that the timer
# reads as never true once an enable is held high, which leaves gated
# registers untimed. Run-time copies of the sequential libraries go without
# it, as in the flat timing check.
$(HANDOFF_WORK)/liberty/asap7sc7p5t_SEQ_%.lib: $(KIT_LIBERTY)/asap7sc7p5t_SEQ_%.lib
	mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# corner_liberty CORNER : the cells in RVT, LVT and SLVT, then the SRAM
corner_liberty = $(foreach vt,RVT LVT SLVT,\
  $(KIT_LIBERTY)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBERTY)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIBERTY)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBERTY)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(HANDOFF_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(KIT_LIBERTY)/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# The parasitics are sign-off's own, so that the views and the models
# built from them are the design that flat timing reads. The router's
# extraction of the same layouts held 11 to 15% more wire capacitance,
# and models built from it were up to 36 ps off flat timing at SS. Its
# files stay in the work folder, and only its netlist is handed off.
SIGNOFF_WORK ?= build/signoff
EXTRACTED     = $(HANDOFF_WORK)/extracted

# handoff_extract LEVEL DATABASE FOLDER
define handoff_extract
$(3)/$(1).v $(foreach corner,$(HANDOFF_CORNERS),$(EXTRACTED)/$(1)_$(corner).spef) &: $(2) flow/handoff/extract.tcl
	mkdir -p $(3) $(EXTRACTED)
	HANDOFF_LAYOUT=$$(abspath $(2)) \
	HANDOFF_RULES=$(EXTRACTION_RULES) \
	HANDOFF_SPEF="$$(abspath $(foreach corner,$(HANDOFF_CORNERS),$(EXTRACTED)/$(1)_$(corner).spef))" \
	HANDOFF_NETLIST=$$(abspath $(3)/$(1).v) \
	$(ROUTER_RUN) -threads $(HANDOFF_THREADS) flow/handoff/extract.tcl > $(HANDOFF_WORK)/extract_$(1).log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/extract_$(1).log; exit 1; }

$(3)/$(1)_%.spef: $(SIGNOFF_WORK)/$(1)/parasitics/%.spef $(2)
	@test $$< -nt $(2) || { echo "FAIL  handoff: $$< is older than $(2); run sign-off of $(1) on that layout first"; exit 1; }
	mkdir -p $$(@D)
	cp -p $$< $$@
endef

$(eval $(call handoff_extract,trs_tile,$(TILE_DATABASE),$(HANDOFF_TILE)))
$(eval $(call handoff_extract,trs_top,$(TOP_DATABASE),$(HANDOFF_TOP)))

# ----------------------------------------------------------------------------
# Tile database and views
# ----------------------------------------------------------------------------

$(HANDOFF_TILE)/trs_tile.%: $(TILE_LAYOUTS)/6_final.%
	mkdir -p $(@D)
	cp -p $< $@

$(HANDOFF_TILE)/trs_tile.lef: $(TILE_LAYOUTS)/trs_tile.lef
	mkdir -p $(@D)
	cp -p $< $@

# The tile's constraints without their port drivers, which a timing model
# would count into every arc.
$(HANDOFF_WORK)/trs_tile_model.sdc: constraints/trs_tile_flow.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

# The tile's Liberty views, one session for each corner with that corner's
# libraries alone, from sign-off's parasitics of the tile. The flow's own
# views come from the router's extraction, which holds 11 to 15% more wire
# capacitance, and read up to 21.6 ps later than the tile timed with
# sign-off's; the top's closure used those.
# handoff_tile_view CORNER
define handoff_tile_view
$(HANDOFF_TILE)/trs_tile_$(call view_of,$(1)).lib: $(HANDOFF_TILE)/trs_tile.v $(HANDOFF_TILE)/trs_tile_$(1).spef \
    $(HANDOFF_WORK)/trs_tile_model.sdc flow/handoff/tile_view.tcl tools/timer_settings.tcl $(call corner_liberty,$(1))
	HANDOFF_THREADS=$(HANDOFF_THREADS) \
	HANDOFF_LIBERTY="$(abspath $(call corner_liberty,$(1)))" \
	HANDOFF_TILE_NETLIST=$$(abspath $(HANDOFF_TILE)/trs_tile.v) \
	HANDOFF_TILE_SPEF=$$(abspath $(HANDOFF_TILE)/trs_tile_$(1).spef) \
	HANDOFF_SDC=$$(abspath $(HANDOFF_WORK)/trs_tile_model.sdc) \
	HANDOFF_LIBRARY=trs_tile \
	HANDOFF_TIMER_SETTINGS=$$(abspath tools/timer_settings.tcl) \
	HANDOFF_MODEL=$$(abspath $$@) \
	$(ROUTER_RUN) flow/handoff/tile_view.tcl > $(HANDOFF_WORK)/tile_view_$(1).log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/tile_view_$(1).log; exit 1; }
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_tile_view,$(corner))))

TILE_HANDOFF = $(addprefix $(HANDOFF_TILE)/trs_tile,.odb .def .gds .lef .v \
                 $(foreach view,slow typ fast,_$(view).lib) $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef))

# ----------------------------------------------------------------------------
# Top layout and abstract
# ----------------------------------------------------------------------------

$(HANDOFF_TOP)/trs_top.gds: $(TOP_LAYOUTS)/6_final.gds $(TILE_LAYOUTS)/6_final.gds flow/handoff/gds_blocks.py
	mkdir -p $(@D)
	python3 flow/handoff/gds_blocks.py --gds $< --top trs_top --block trs_tile \
	  --block-gds $(TILE_LAYOUTS)/6_final.gds --instances 8
	cp -p $< $@

# The bumps land on the M8 and M9 straps, which the abstract offers as the
# supply pins.
$(HANDOFF_TOP)/trs_top.lef: $(TOP_DATABASE) flow/handoff/abstract.tcl
	mkdir -p $(@D)
	HANDOFF_LAYOUT=$(abspath $(TOP_DATABASE)) \
	HANDOFF_SUPPLY_LAYERS="M8 M9" \
	HANDOFF_LEF=$(abspath $@) \
	$(ROUTER_RUN) -threads $(HANDOFF_THREADS) flow/handoff/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/abstract.log; exit 1; }
	grep -h "^pins\|^supply pins" $(HANDOFF_WORK)/abstract.log

# ----------------------------------------------------------------------------
# Top timing models
# ----------------------------------------------------------------------------

# The model counts no driving cell into its input arcs.
$(HANDOFF_WORK)/trs_top_%_model.sdc: constraints/trs_top_%.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

# The top's and the tile's parasitics of each corner joined into one flat
# file, each boundary net whole (flow/handoff/flat_spef.py). The models are
# written from it, and an integration that times the block flat reads it.
$(HANDOFF_TOP)/trs_top_flat_%.spef: $(HANDOFF_TOP)/trs_top_%.spef $(HANDOFF_TILE)/trs_tile_%.spef flow/handoff/flat_spef.py
	python3 flow/handoff/flat_spef.py --jobs $(HANDOFF_THREADS) --top $< --tile $(word 2,$^) --output $@.new
	mv $@.new $@

# One model for each mode and corner, named trs_top_MODE_VIEW. Each corner
# has a session of its own, because with several corners loaded the fast
# model takes the slow clock-to-output.
model_of = trs_top_$(1)_$(call view_of,$(2))

# handoff_model MODE CORNER
define handoff_model
$(HANDOFF_TOP)/$(call model_of,$(1),$(2)).lib: $(HANDOFF_TOP)/trs_top.v $(HANDOFF_TILE)/trs_tile.v \
    $(HANDOFF_TOP)/trs_top_flat_$(2).spef \
    $(HANDOFF_WORK)/trs_top_$(1)_model.sdc flow/handoff/timing_model.tcl tools/timer_settings.tcl $(call corner_liberty,$(2))
	HANDOFF_THREADS=$(HANDOFF_THREADS) \
	HANDOFF_LIBERTY="$(abspath $(call corner_liberty,$(2)))" \
	HANDOFF_TOP_NETLIST=$$(abspath $(HANDOFF_TOP)/trs_top.v) \
	HANDOFF_TILE_NETLIST=$$(abspath $(HANDOFF_TILE)/trs_tile.v) \
	HANDOFF_FLAT_SPEF=$$(abspath $(HANDOFF_TOP)/trs_top_flat_$(2).spef) \
	HANDOFF_SDC=$$(abspath $(HANDOFF_WORK)/trs_top_$(1)_model.sdc) \
	HANDOFF_LIBRARY=$(call model_of,$(1),$(2)) \
	HANDOFF_TIMER_SETTINGS=$$(abspath tools/timer_settings.tcl) \
	HANDOFF_MODEL=$$(abspath $$@) \
	$(ROUTER_RUN) flow/handoff/timing_model.tcl > $(HANDOFF_WORK)/model_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/model_$(1)_$(2).log; exit 1; }
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

# ----------------------------------------------------------------------------
# Top constraints
# ----------------------------------------------------------------------------

# Every corner is loaded, with the tile's own view at each, so that the
# reference pin of the port budgets suits them all.
HANDOFF_CORNER_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),\
  $(corner) {$(abspath $(call corner_liberty,$(corner)) $(HANDOFF_TILE)/trs_tile_$(call view_of,$(corner)).lib)})

$(HANDOFF_TOP)/trs_top_%.sdc: constraints/trs_top_%.sdc $(HANDOFF_TOP)/trs_top.v $(HANDOFF_TOP)/trs_top_SS.spef \
    flow/handoff/constraints.tcl $(foreach corner,$(HANDOFF_CORNERS),$(call corner_liberty,$(corner))) \
    $(foreach view,slow typ fast,$(HANDOFF_TILE)/trs_tile_$(view).lib)
	HANDOFF_THREADS=$(HANDOFF_THREADS) \
	HANDOFF_CORNER_LIBERTY="$(HANDOFF_CORNER_LIBERTY)" \
	HANDOFF_TOP_NETLIST=$(abspath $(HANDOFF_TOP)/trs_top.v) \
	HANDOFF_TOP_SPEF=$(abspath $(HANDOFF_TOP)/trs_top_SS.spef) \
	HANDOFF_SDC=$(abspath $<) \
	HANDOFF_SDC_OUT=$(abspath $@) \
	$(ROUTER_RUN) flow/handoff/constraints.tcl > $(HANDOFF_WORK)/constraints_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/constraints_$*.log; exit 1; }

TOP_HANDOFF = $(addprefix $(HANDOFF_TOP)/trs_top,.gds .lef .v \
                $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _flat_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) \
              $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/$(call model_of,$(mode),$(corner)).lib))

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The manifest is written afresh each time. It fails on any view older than
# its layout and on a file that the hand-off does not build, and names the
# database that the copy was taken from.
handoff: handoff-layouts $(TILE_HANDOFF) $(TOP_HANDOFF)
	python3 flow/handoff/manifest.py --root $(HANDOFF) --views $(TOP_HANDOFF) $(TILE_HANDOFF) \
	  --level trs_top $(TOP_DATABASE) $(HANDOFF_TOP_DATABASE) \
	  --level trs_tile $(TILE_DATABASE) $(trs_tile_RESULTS)/6_final.odb \
	  --output $(HANDOFF)/MANIFEST.txt
