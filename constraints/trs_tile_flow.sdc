# ============================================================================
# trs_tile_flow.sdc : tile constraints for placement and routing
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 666.667 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# ----------------------------------------------------------------------------
# Spine interface
# ----------------------------------------------------------------------------

# Delays count from the mean clock arrival at the tile's registers, which the
# top aligns with its own. Of the 647 ps left after uncertainty, the spine
# station's clock-to-output and up to 150 um of buffered wire take 420, and
# the tile keeps 227 between its north pins and its entry registers.
set outside [at_mean_arrival clk]

set north_inputs [get_ports {rst_n reload_data[*] reload_index[*] reload_valid fire_strobe fire_cycles[*] fire_half_period[*] leak_rate[*] cutoff}]
set_input_delay  {*}$outside -max 420 $north_inputs
set_input_delay  {*}$outside -min 0   $north_inputs
set_output_delay {*}$outside -max 420 [get_ports over_limit]
set_output_delay {*}$outside -min 0   [get_ports over_limit]

# ----------------------------------------------------------------------------
# Receive bus
# ----------------------------------------------------------------------------

# 330 ps on each side leaves the top 60 ps for its port buffer and wire within
# its 270 ps budgets, and two tiles in a row still meet 647 ps with 13 ps for
# the wire across the channel between them.
set receive_inputs  [get_ports {rx_in_data[*] rx_in_valid}]
set receive_outputs [get_ports {rx_out_data[*] rx_out_valid}]
set_input_delay  {*}$outside -max 330 $receive_inputs
set_input_delay  {*}$outside -min 0   $receive_inputs
set_output_delay {*}$outside -max 330 $receive_outputs
set_output_delay {*}$outside -min 0   $receive_outputs

# ----------------------------------------------------------------------------
# Drive outputs
# ----------------------------------------------------------------------------

# The top's 300 ps budget plus 60 ps for its port buffer below the pin
set_output_delay {*}$outside -max 360 [get_ports drv_out[*]]
set_output_delay {*}$outside -min 0   [get_ports drv_out[*]]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Both signed-off modes hold scan_en and test_mode constant. They are left
# free here, so that shift paths get hold repair, and their fan-out trees get
# the whole period.
set_input_delay  {*}$outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay  {*}$outside -min 0 [get_ports {scan_en test_mode}]

# Scan data ports get a fifth of the period.
set_input_delay  {*}$outside -max 130 [get_ports scan_in[*]]
set_input_delay  {*}$outside -min 0   [get_ports scan_in[*]]
set_output_delay {*}$outside -max 130 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0   [get_ports scan_out[*]]
