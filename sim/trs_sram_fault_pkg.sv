// ============================================================================
// trs_sram_fault_pkg.sv : stuck-at faults for the SRAM model
// ============================================================================

package trs_sram_fault_pkg;

  // The testbench sets these before it starts a run.
  /* verilator lint_off UNDRIVEN */
  int fault_count = 0;
  int fault_macro[4];
  int fault_addr[4];
  int fault_bit[4];
  bit fault_value[4];
  /* verilator lint_on UNDRIVEN */

endpackage
