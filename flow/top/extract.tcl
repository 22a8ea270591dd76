# ============================================================================
# extract.tcl : routed top extracted as sign-off extracts it
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [lsort [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef]] {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# ---------------------------------------------------------------------------
# Via resistance
# ---------------------------------------------------------------------------
# The technology LEF gives the cuts no resistance. The platform's RC
# settings give each via layer one, in kilohms.
set settings [open $::env(SET_RC_TCL)]
foreach line [split [read $settings] "\n"] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $settings

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The kit's rules hold one model, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
