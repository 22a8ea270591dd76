# ============================================================================
# Makefile : build, flow and sign-off targets
# ============================================================================

include tools/flow.mk
include tools/bist.mk
include tools/handoff.mk
include checks/checks.mk
include checks/bist.mk
include checks/bench.mk
include checks/handoff.mk
include checks/power.mk
include checks/ilk_shift.mk

SIGNOFF ?= signoff

.PHONY: all synth synth-tile synth-top bench early early-tile early-top \
        tile-views ci ci-function ci-early-tile ci-early-top signoff clean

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

# Pictures of the routed levels for the documents
.PHONY: pictures

pictures:
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_LEFS="" PICTURE_WIDTH=300 \
	  PICTURE_DEF=$(trs_tile_RESULTS)/6_final.def PICTURE=$(CURDIR)/doc/figures/trs_tile.png \
	  openroad -exit -no_init flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_WIDTH=900 \
	  PICTURE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(TILE_VIEWS_DIR)/trs_tile.lef" \
	  PICTURE_DEF=$(trs_top_RESULTS)/6_final.def PICTURE=$(CURDIR)/doc/figures/trs_top.png \
	  openroad -exit -no_init flow/picture.tcl
	$(MAKE) --no-print-directory floorplan-picture

# Floorplan of the top, drawn from its DEF without the wires
.PHONY: floorplan-picture

floorplan-picture:
	python3 flow/floorplan_picture.py --def $(trs_top_RESULTS)/6_final.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef --lef $(TILE_VIEWS_DIR)/trs_tile.lef \
	  --width 900 --out doc/figures/trs_top_floorplan.png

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

# The whole build from a clean checkout, then sign-off of every level.
# The top is synthesized again once the tile has its views, so that its
# boundary paths are sized against the tile's timing. The top's run starts
# only once the tile's has ended, since its levels and power checks read
# the tile's judged run. The checks that read neither level's sign-off
# folder go beside the top's run, those that read it (the hand-off among
# them, which carries sign-off's parasitics) follow, and the top's
# width-1 run comes last, because it sets the tile's runs aside. Every
# level is judged and every check runs even when an earlier one fails.
SIGNOFF_LOGS = build/logs/signoff

BESIDE_CHECKS = scan-shift reset-x slvt-share floorplan-targets flow-gate
BESIDE_TOP    = bist-netlist longest-firing ilk-count-wrap ilk-shift mutant-proofs power-width1-tile \
                $(addprefix check-,$(BESIDE_CHECKS))
AFTER_TOP     = handoff check-flat-timing test-checks \
                $(addprefix check-,$(filter-out flat-timing $(BESIDE_CHECKS),$(CHECKS))) \
                correlate-trs_tile correlate-trs_top
LAST          = power-width1-top check-ir-maps-width1

.PHONY: signoff-beside-top signoff-after-top signoff-last

signoff: synth
	$(MAKE) tile-views
	$(MAKE) -B synth-top
	$(MAKE) top-finish
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(SIGNOFF) run signoff/trs_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/trs_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/trs_top.log 2>&1 & \
	top=$$!; \
	$(MAKE) --no-print-directory signoff-beside-top || status=1; \
	wait $$top || status=1; \
	cat $(SIGNOFF_LOGS)/trs_top.log; \
	$(MAKE) --no-print-directory flat-parasitics || status=1; \
	$(MAKE) --no-print-directory signoff-after-top || status=1; \
	$(MAKE) --no-print-directory signoff-last || status=1; \
	echo "make signoff: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# summarize_checks GROUP : one line a check, its log kept in SIGNOFF_LOGS
define summarize_checks
	@grep -h "" $(addprefix $(SIGNOFF_LOGS)/,$(addsuffix .verdict,$(1)))
	@! grep -q "^FAIL" $(addprefix $(SIGNOFF_LOGS)/,$(addsuffix .verdict,$(1)))
endef

$(SIGNOFF_LOGS)/%.verdict: FORCE
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* > $(SIGNOFF_LOGS)/$*.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict  $*  $$(( $$(date +%s) - start )) s" > $@; \
	cat $(SIGNOFF_LOGS)/$*.log; cat $@

.PHONY: FORCE
FORCE:

# The hand-off carries sign-off's parasitics, and the model checks and
# their bad inputs read the hand-off.
$(SIGNOFF_LOGS)/check-liberty-model.verdict $(SIGNOFF_LOGS)/test-checks.verdict: $(SIGNOFF_LOGS)/handoff.verdict

signoff-beside-top:
	@$(MAKE) --no-print-directory -j 2 --output-sync=target $(addprefix $(SIGNOFF_LOGS)/,$(addsuffix .verdict,$(BESIDE_TOP)))
	$(call summarize_checks,$(BESIDE_TOP))

signoff-after-top:
	@$(MAKE) --no-print-directory -j 2 --output-sync=target $(addprefix $(SIGNOFF_LOGS)/,$(addsuffix .verdict,$(AFTER_TOP)))
	$(call summarize_checks,$(AFTER_TOP))

signoff-last:
	@$(MAKE) --no-print-directory $(addprefix $(SIGNOFF_LOGS)/,$(addsuffix .verdict,$(LAST)))
	$(call summarize_checks,$(LAST))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_JOBS ?= 8

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a whole run.
SIGNOFF_FLAGS ?=

# Its own folder, since the early runs of the build steps beside it empty
# the top's default one.
CI_FUNCTION_OUT = build/ci/function

ci-function:
	$(SIGNOFF) run signoff/trs_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out $(CI_FUNCTION_OUT)

# Early sign-off takes the placed DEF, which is written here first.
ci-early-tile: $(trs_tile_RESULTS)/3_place.def
	$(MAKE) --no-print-directory early-tile

ci-early-top: $(trs_top_RESULTS)/3_place.def
	$(MAKE) --no-print-directory early-top

# Each step is a make call of its own, so that it sees the files of the
# steps before it. Each level is placed, held to its constraints and
# floorplan, then taken on through its last stage and gated. A failed check
# lets the run go on, but a failed build step ends it, because every later
# step needs its results. The bench, its mutants and coverage need no build
# step, so that step, the longest, runs beside the others from the start,
# and its log and verdict follow theirs.
CI_BUILD_STEPS = tools-present tile-place tile-views top-place \
                 $(filter-out top-place,top-$(TOP_GATE_THROUGH))

CI_BESIDE = ci-function

CI_STEPS = tools-present ci-function accumulator-bound \
           tile-place ci-early-tile check-placed-floorplan-tile tile-views \
           test-flow-gate test-flat-spef check-flow-gate-tile \
           top-place ci-early-top check-placed-floorplan-top \
           $(filter-out top-place,top-$(TOP_GATE_THROUGH)) check-flow-gate-top \
           equivalence equivalence-layout

CI_RESULTS = build/ci/steps.txt

ci:
	@mkdir -p $(dir $(CI_RESULTS))
	@rm -f $(CI_RESULTS) $(dir $(CI_RESULTS))beside-*
	@failed=0; beside=""; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if echo " $(CI_BESIDE) " | grep -q " $$step "; then \
	    echo "---- ci step $$step, beside the others"; \
	    ( if $(MAKE) --no-print-directory $$step > $(dir $(CI_RESULTS))beside-$$step.log 2>&1; \
	      then verdict=PASS; else verdict=FAIL; fi; \
	      echo "$$verdict  $$step  $$(( $$(date +%s) - start )) s" > $(dir $(CI_RESULTS))beside-$$step.txt ) & \
	    beside="$$beside $$!:$$step"; \
	    continue; \
	  fi; \
	  echo "---- ci step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  echo "$$verdict  $$step  $$(( $$(date +%s) - start )) s" | tee -a $(CI_RESULTS); \
	  if [ $$verdict = FAIL ] && echo " $(CI_BUILD_STEPS) " | grep -q " $$step "; then \
	    echo "ci stopped: later steps need $$step"; break; \
	  fi; \
	done; \
	for job in $$beside; do \
	  step=$${job#*:}; \
	  wait $${job%%:*}; \
	  echo "---- ci step $$step, log"; \
	  cat $(dir $(CI_RESULTS))beside-$$step.log; \
	  if [ -f $(dir $(CI_RESULTS))beside-$$step.txt ]; then \
	    cat $(dir $(CI_RESULTS))beside-$$step.txt | tee -a $(CI_RESULTS); \
	  else \
	    echo "FAIL  $$step  no verdict" | tee -a $(CI_RESULTS); \
	  fi; \
	  grep -q "^PASS" $(dir $(CI_RESULTS))beside-$$step.txt 2>/dev/null || failed=1; \
	done; \
	exit $$failed

clean:
	rm -rf build/synth build/flow build/signoff
