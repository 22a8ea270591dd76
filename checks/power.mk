# ============================================================================
# power.mk : power and IR drop of the burst at width 1
# ============================================================================

POWER_JOBS            ?= 4
POWER_TILE_CONFIG     ?= signoff/trs_tile.toml
POWER_WIDTH1_OUT       = build/power-width1
POWER_WIDTH1_TILE_OUT  = build/power-width1-tile
POWER_WIDTH1_WORKLOAD  = test=workload +workload_width=1 +load_period_ns=0.66667
POWER_ASIDE            = build/power-width1-aside

.PHONY: power-width1 power-width1-tile power-width1-top

# ----------------------------------------------------------------------------
# Width 1
# ----------------------------------------------------------------------------

# The top counts each tile at the power of the newest tile run beside it
# that names the same GDS, a whole run before any other, and a power run
# alone does not read the GDS. The tile therefore runs first with lvs, the
# tile's other runs are set aside while the top runs and put back after
# it, and the figure below fails unless the top counted exactly that run.
# Nothing else may read the tile's runs while the top's part runs.
define POWER_FIGURES
import json, sys

tile, top = (json.load(open(path)) for path in sys.argv[1:3])
parts = ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro")
for run in (tile, top):
    figures = run["figures"]
    shares = "  ".join(f"{part} {figures[part + '_power_mw']:.2f}" for part in parts)
    print(f"{run['top']:9s} {figures['power_mw']:8.2f} mW   {shares}")
for run in (tile, top):
    print(f"{run['top']:9s} static drop {run['figures']['ir_drop_pct']:.3f} % at this workload")
notes = top["checks"]["power"]["notes"]
print("\n".join(notes))
counted = f"each trs_tile counts with the {tile['figures']['power_mw']:.4g} mW of its own run"
if counted not in notes:
    sys.exit("FAIL  the top did not count the tile at this tile run's power")
endef
export POWER_FIGURES

power-width1: power-width1-tile
	$(MAKE) --no-print-directory power-width1-top

power-width1-tile:
	$(SIGNOFF) run $(POWER_TILE_CONFIG) --only power,ir,lvs -j $(POWER_JOBS) --out $(POWER_WIDTH1_TILE_OUT) \
	  -D power_workload="$(POWER_WIDTH1_WORKLOAD)"

power-width1-top:
	@test -f $(POWER_WIDTH1_TILE_OUT)/report.json || { echo "FAIL  power-width1-top: no width-1 tile run in $(POWER_WIDTH1_TILE_OUT)"; exit 1; }
	@rm -rf $(POWER_ASIDE); mkdir -p $(POWER_ASIDE)
	@for report in build/*/report.json build/signoff/*/report.json; do \
	  run=$$(dirname $$report); \
	  if [ "$$run" != "$(POWER_WIDTH1_TILE_OUT)" ] && grep -q '"top": "trs_tile"' $$report; then \
	    echo "set aside while the top runs at width 1: $$run"; \
	    mkdir -p $(POWER_ASIDE)/$$(dirname $$run); mv $$run $(POWER_ASIDE)/$$run; \
	  fi; \
	done
	@status=0; \
	$(SIGNOFF) run signoff/trs_top.toml --only power,ir -j $(POWER_JOBS) --out $(POWER_WIDTH1_OUT) \
	  -D power_workload="$(POWER_WIDTH1_WORKLOAD)" || status=1; \
	for run in $$(cd $(POWER_ASIDE) && find . -name report.json -printf '%h\n'); do \
	  mv $(POWER_ASIDE)/$$run $$run; \
	done; \
	exit $$status
	@python3 -c "$$POWER_FIGURES" $(POWER_WIDTH1_TILE_OUT)/report.json $(POWER_WIDTH1_OUT)/report.json

# ----------------------------------------------------------------------------
# IR maps at width 1
# ----------------------------------------------------------------------------

# The same maps as check-ir-maps, from the width-1 runs above, at every
# tile position.
IR_WIDTH1_FIGURES ?= $(CHECKS_WORK)/ir_maps_width1/figures

.PHONY: check-ir-maps-width1

check-ir-maps-width1:
	$(MAKE) --no-print-directory check-ir-maps TOP_SIGNOFF=$(POWER_WIDTH1_OUT) \
	  TILE_SIGNOFF=$(POWER_WIDTH1_TILE_OUT) IR_FIGURES=$(IR_WIDTH1_FIGURES)
