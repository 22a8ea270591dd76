# ============================================================================
# eco.mk : synthesis and equivalence of the release 1.1 ECO
# ============================================================================

# The patched RTL is synthesized as the top of release 1.0 was, against the
# tile's slow view. Its netlist is the reference of the ECO's sign-off.
ECO_SYNTH_DIR   = $(ECO_WORK)/synth
ECO_TOP_NETLIST = $(ECO_SYNTH_DIR)/trs_top/trs_top.v
ECO_TOP_RTL     = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-synth equivalence-eco

eco-synth: $(ECO_TOP_NETLIST)

$(ECO_TOP_NETLIST): $(ECO_TOP_RTL) constraints/trs_top_func.sdc tools/synth.tcl $(TILE_SLOW_LIB)
	mkdir -p $(@D)
	SYNTH_TOP=trs_top \
	SYNTH_OUT=$(@D) \
	SYNTH_VT="RVT LVT" \
	SYNTH_MACRO_LIBS="$(SRAM_LIB) $(TILE_SLOW_LIB)" \
	SYNTH_BLACKBOXES="trs_tile" \
	SYNTH_PARAMETERS="" \
	SYNTH_SOURCES="$(ECO_TOP_RTL)" \
	SYNTH_SDC=constraints/trs_top_func.sdc \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	FLOW_HOME=$(FLOW_HOME) \
	$(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -h "FLOW-040" $(@D)/synth.log
	cat $(@D)/summary.txt

# The ECO's routed netlist against the patched RTL, as the layout of
# release 1.0 is held to its own
equivalence-eco:
	$(call layout_netlist,trs_top_eco,$(ECO_RESULTS)/6_final.odb)
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH_DIR) eco-equivalence-job

.PHONY: eco-equivalence-job

eco-equivalence-job: $(ECO_TOP_NETLIST)
	$(call eqcheck_job,trs_top,$(EQCHECK_LAYOUT)/trs_top_eco.v,$(ECO_TOP_RTL),clk$(comma) reg_clk,$(TOP_EQCHECK_KEYS)$(LAYOUT_EQCHECK_KEYS),$(SRAM_LIB),--blackbox trs_tile --remove-port scan_out,-eco)
