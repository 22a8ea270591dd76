# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library gives the units. Flavours follow SYNTH_VT, RVT first.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $::env(SYNTH_VT) {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# Macros and hardened blocks come last.
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, and the scan swap takes plain flops only.
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  read_rtl -parameter $parameter
}
read_rtl -top $top $::env(SYNTH_SOURCES)

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Replicated stations, cluster registers and the reset tree stay as written,
# since merging them undoes the fan-out tree.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, so the tree
# depth must not be charged to port paths here.
set_clock_latency 0 [all_clocks]

# Instantiated clock gates stay, also those that are always open.
set_dont_touch [get_cells -hierarchical *u_icg]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results                 > $out_dir/results.txt
report_cell_usage -flat        > $out_dir/cells.txt
report_checks -path_count 20   > $out_dir/paths.txt
report_estimate -path_count 4  > $out_dir/estimate.txt
write_netlist $out_dir/$top.v

# ----------------------------------------------------------------------------
# Cell summary
# ----------------------------------------------------------------------------

array set count {total 0 flops 0 latches 0 buffers 0 inverters 0 clock_gates 0 R 0 L 0 SL 0 macros 0}
set usage [open $out_dir/cells.txt]
foreach line [split [read $usage] \n] {
  if {[scan $line "%d %f %s" number area cell] != 3 || $cell eq "cells"} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
    incr count(macros) $number
    continue
  }
  incr count(total) $number
  incr count($vt) $number
  switch -glob $cell {
    DFF*  -
    SDF*  { incr count(flops) $number }
    DHL*  -
    DLL*  { incr count(latches) $number }
    BUF*  -
    HB*   { incr count(buffers) $number }
    INV*  -
    CKINV* { incr count(inverters) $number }
    ICG*  { incr count(clock_gates) $number }
  }
}
close $usage

set summary [open $out_dir/summary.txt w]
foreach key {total flops latches buffers inverters clock_gates R L SL macros} {
  puts $summary [format "%-12s %8d" $key $count($key)]
}
puts $summary [format "%-12s %8.1f" slvt_pct [expr {100.0 * $count(SL) / max(1, $count(total))}]]
close $summary
