# ============================================================================
# trs_top_flow.sdc : top constraints for placement and routing
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 666.667 [get_ports clk]
create_clock -name reg_clk -period 5000    [get_ports reg_clk]
set_clock_uncertainty -setup 20  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold  8   [get_clocks reg_clk]

# The tile clock pins get no latency here. The tile's views carry its
# insertion delay as a clock tree path, which timing before the tree already
# takes as each pin's lead, and which the tree builder then builds.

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

set core_outside [at_mean_arrival clk]

# Receive bus
set receive_inputs  [get_ports {rx_in_data[*] rx_in_valid}]
set receive_outputs [get_ports {rx_out_data[*] rx_out_valid}]
set_input_delay  {*}$core_outside -max 270 $receive_inputs
set_input_delay  {*}$core_outside -min 0   $receive_inputs
set_output_delay {*}$core_outside -max 270 $receive_outputs
set_output_delay {*}$core_outside -min 0   $receive_outputs

# Drive outputs
set_output_delay {*}$core_outside -max 300 [get_ports drv_out[*]]
set_output_delay {*}$core_outside -min 0   [get_ports drv_out[*]]

# Trigger and interlock
set north_inputs  [get_ports {trig_in ilk_in}]
set north_outputs [get_ports {trig_out ilk_out}]
set_input_delay  {*}$core_outside -max 360 $north_inputs
set_input_delay  {*}$core_outside -min 0   $north_inputs
set_output_delay {*}$core_outside -max 360 $north_outputs
set_output_delay {*}$core_outside -min 0   $north_outputs

# Both signed-off modes hold scan_en and test_mode constant. They are left
# free here, so that shift paths get hold repair.
set_input_delay  {*}$core_outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
# Either control changes only between shifts and settles within one 10 ns
# shift cycle, so its fan-out into eight tiles is bounded by that.
set_max_delay 10000 -from [get_ports {scan_en test_mode}]

# Chains 0 to 70 shift on clk, and their ports get a fifth of the period.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 71} {incr chain} {
  lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_outside -max 130 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
set_output_delay {*}$core_outside -max 130 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs

# ----------------------------------------------------------------------------
# Register clock ports
# ----------------------------------------------------------------------------

set register_outside [at_mean_arrival reg_clk]

set csr_inputs  [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay  {*}$register_outside -max 2500 $csr_inputs
set_input_delay  {*}$register_outside -min 0    $csr_inputs
set_output_delay {*}$register_outside -max 2500 $csr_outputs
set_output_delay {*}$register_outside -min 0    $csr_outputs

# Chain 71 shifts on reg_clk.
set_input_delay  {*}$register_outside -max 1000 [get_ports {scan_in[71]}]
set_input_delay  {*}$register_outside -min 0    [get_ports {scan_in[71]}]
set_output_delay {*}$register_outside -max 1000 [get_ports {scan_out[71]}]
set_output_delay {*}$register_outside -min 0    [get_ports {scan_out[71]}]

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
