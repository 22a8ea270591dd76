# ============================================================================
# write_netlist.tcl : layout database to Verilog netlist
# ============================================================================

read_db $::env(LAYOUT_DB)
write_verilog $::env(NETLIST_OUT)
