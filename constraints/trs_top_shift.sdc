# ============================================================================
# trs_top_shift.sdc : top constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 20  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold  8   [get_clocks reg_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: scan enable and test mode are both held high
set_case_analysis 1 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so it gets twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------

# Every port gets 30% of the shift period outside the top.
set core_outside [at_mean_arrival clk]

set core_inputs  [get_ports {rx_in_data[*] rx_in_valid trig_in ilk_in scan_en test_mode}]
set core_outputs [get_ports {rx_out_data[*] rx_out_valid drv_out[*] trig_out ilk_out}]
for {set chain 0} {$chain < 71} {incr chain} {
  lappend core_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_outside -max 3000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ----------------------------------------------------------------------------
# Register clock ports
# ----------------------------------------------------------------------------

set register_outside [at_mean_arrival reg_clk]

set register_inputs  [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*] scan_in[71]}]
set register_outputs [get_ports {csr_ack csr_rdata[*] scan_out[71]}]
set_input_delay  {*}$register_outside -max 3000 $register_inputs
set_input_delay  {*}$register_outside -min 0    $register_inputs
set_output_delay {*}$register_outside -max 3000 $register_outputs
set_output_delay {*}$register_outside -min 0    $register_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets assert asynchronously and release through two-flop
# synchronizers. The pin path to the first register that a reset clears is
# bounded by one clk period, the bound from which the reset edges count.
set_max_delay 666.667 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# The synchronizers take care of release, so no hold check applies.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Register port crossings
# ----------------------------------------------------------------------------

# The request level and the held address, data and write flag enter clk
# through a two-flop synchronizer and a load qualified by it. A bound below
# one clk period keeps the held bits ahead of the synchronized level.
set_max_delay 600 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The acknowledge level and the held read data return the same way, with the
# read data load qualified by the synchronized acknowledge.
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
