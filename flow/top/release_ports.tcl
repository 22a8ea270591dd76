# ============================================================================
# release_ports.tcl : port buffers freed after global routing
# ============================================================================

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
foreach port [get_ports {drv_out[*] rx_out_data[*] rx_out_valid}] {
  set net [get_nets -of_objects $port]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    unset_dont_touch $cell
    unset_dont_touch $net
    unset_dont_touch [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}
