# ============================================================================
# release_ports.tcl : port buffers freed after global routing
# ============================================================================

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
foreach port [get_ports {drv_out[*] rx_out_data[*] rx_out_valid rx_in_data[*] rx_in_valid}] {
  set net [get_nets -of_objects $port]
  foreach pin [get_pins -of_objects $net] {
    set cell [get_cells -of_objects $pin]
    unset_dont_touch $cell
    unset_dont_touch [get_nets -of_objects [get_pins -of_objects $cell]]
  }
}
