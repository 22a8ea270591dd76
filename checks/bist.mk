# ============================================================================
# bist.mk : memory BIST on the final netlist
# ============================================================================

BIST_WORK = build/bist

# The netlists are written from the latest layout databases on every call.
# Other netlists, such as the synthesized ones, can be named instead.
BIST_WRITTEN_TOP  = $(BIST_WORK)/netlists/trs_top.v
BIST_WRITTEN_TILE = $(BIST_WORK)/netlists/trs_tile.v
BIST_TOP_NETLIST  ?= $(BIST_WRITTEN_TOP)
BIST_TILE_NETLIST ?= $(BIST_WRITTEN_TILE)

BIST_NETLIST = python3 checks/bist_netlist.py --cell-file $(CELL_FILE) \
               --simulate "$(SIMULATE)" --simulator-options="$(SIMULATE_OPTIONS)"

.PHONY: bist-netlist $(BIST_WRITTEN_TOP) $(BIST_WRITTEN_TILE)

$(BIST_WRITTEN_TOP):
	$(call write_netlist,trs_top,$(TOP_LAYOUT),$@)

$(BIST_WRITTEN_TILE):
	$(call write_netlist,trs_tile,$(TILE_LAYOUT),$@)

bist-netlist: $(CELL_FILE) $(BIST_TOP_NETLIST) $(BIST_TILE_NETLIST)
	$(BIST_NETLIST) --top-netlist $(BIST_TOP_NETLIST) --tile-netlist $(BIST_TILE_NETLIST) \
	  --work $(BIST_WORK)/runs
