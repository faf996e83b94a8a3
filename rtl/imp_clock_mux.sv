// ============================================================================
// imp_clock_mux.sv
// Test clock selection for one domain
// ============================================================================

module imp_clock_mux (
  input  logic clk_functional,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  // The kit has no clock mux cell, so synthesis maps this to AND-OR gates.
  // test_mode is static, so the select never switches under a running clock.
  assign clk_out = test_mode ? clk_scan : clk_functional;

endmodule
