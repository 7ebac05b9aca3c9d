// Stuck-bit selection for the SRAM models
package qm_sram_fault_pkg;

  // An empty path leaves every macro fault free. The path is compared with the %m of the macro
  // instance, for example "tb.dut.gen_macro[3].u_sram.u_macro".
  string stuck_path = "";
  int    stuck_addr = 0;
  int    stuck_bit = 0;
  bit    stuck_value = 1'b0;

endpackage
