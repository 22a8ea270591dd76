# ============================================================================
# ilk_shift.mk : interlock count after scan load and rst_n
# ============================================================================

ILK_SHIFT_WORK = $(CHECKS_WORK)/ilk_shift

# The netlists are written from the latest layout databases on every call,
# into a folder of their own, since other checks write theirs beside it.
ILK_SHIFT_WRITTEN_TOP  = $(ILK_SHIFT_WORK)/netlists/trs_top.v
ILK_SHIFT_WRITTEN_TILE = $(ILK_SHIFT_WORK)/netlists/trs_tile.v

ILK_SHIFT_TOP_NETLIST  ?= $(ILK_SHIFT_WRITTEN_TOP)
ILK_SHIFT_TILE_NETLIST ?= $(ILK_SHIFT_WRITTEN_TILE)
ILK_SHIFT_TOP_REPORTS  ?= $(trs_top_RESULTS)/scan_chains_clk.txt $(trs_top_RESULTS)/scan_chains_reg_clk.txt
ILK_SHIFT_TILE_REPORTS ?= $(trs_tile_RESULTS)/scan_chains.txt
ILK_SHIFT_CELL_FILE    ?= $(CELL_FILE)
ILK_SHIFT_WORD         ?= 0xA5C3

ILK_SHIFT = python3 checks/ilk_shift.py --models $(CELL_MODELS) --cell-file $(ILK_SHIFT_CELL_FILE) \
            --simulate "$(SIMULATE)" --simulator-options="$(SIMULATE_OPTIONS)" \
            --top-netlist $(ILK_SHIFT_TOP_NETLIST) --tile-netlist $(ILK_SHIFT_TILE_NETLIST) \
            --reports $(ILK_SHIFT_TOP_REPORTS) --tile-reports $(ILK_SHIFT_TILE_REPORTS)

.PHONY: ilk-shift test-ilk-shift $(ILK_SHIFT_WRITTEN_TOP) $(ILK_SHIFT_WRITTEN_TILE)

$(ILK_SHIFT_WRITTEN_TOP):
	$(call write_netlist,trs_top,$(TOP_LAYOUT),$@)

$(ILK_SHIFT_WRITTEN_TILE):
	$(call write_netlist,trs_tile,$(TILE_LAYOUT),$@)

ilk-shift: $(ILK_SHIFT_CELL_FILE) $(ILK_SHIFT_TOP_NETLIST) $(ILK_SHIFT_TILE_NETLIST)
	$(ILK_SHIFT) --word $(ILK_SHIFT_WORD) --work $(ILK_SHIFT_WORK)/word

# Bad inputs: every interlock flop loaded one chain position late, which
# must fail the load and the count alone, and a correct load held to
# another word, which must fail the count alone.
test-ilk-shift: $(ILK_SHIFT_CELL_FILE) $(ILK_SHIFT_TOP_NETLIST) $(ILK_SHIFT_TILE_NETLIST)
	$(call expect_failure,ilk_shift offset,ilk_shift_offset.log,FAIL  ilk_shift: count: ILK_COUNT [0-9a-f]* then [0-9a-f]*$(comma) expected a5c3,\
	  $(ILK_SHIFT) --word 0xA5C3 --position-offset 1 --work $(CHECKS_WORK)/cases/ilk_shift/offset)
	$(call expect_failure,ilk_shift expectation,ilk_shift_expect.log,FAIL  ilk_shift: count: ILK_COUNT a5c3 then a5c3$(comma) expected 5a3c,\
	  $(ILK_SHIFT) --word 0xA5C3 --expect 0x5A3C --work $(CHECKS_WORK)/cases/ilk_shift/expect)
	@test $$(grep -c "^FAIL  ilk_shift: " $(CHECKS_WORK)/cases/ilk_shift_offset.log) = 2 \
	  || { echo "FAIL  test-ilk-shift: the offset case failed on more than its load and count"; exit 1; }
	@test $$(grep -c "^FAIL  ilk_shift: " $(CHECKS_WORK)/cases/ilk_shift_expect.log) = 1 \
	  || { echo "FAIL  test-ilk-shift: the expectation case failed on more than its count"; exit 1; }
	@echo "PASS  test-ilk-shift"
