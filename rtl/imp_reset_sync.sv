// ============================================================================
// imp_reset_sync.sv
// Domain reset synchronizer, asynchronous assertion
// ============================================================================

module imp_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_sync
);

  logic stage;
  logic held;

  // Only asynchronous reset of the block. Assertion reaches the output
  // at once, release waits for two clock edges.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage <= 1'b1;
      held  <= 1'b1;
    end
    else begin
      stage <= 1'b0;
      held  <= stage;
    end
  end

  // Inactive in test mode
  assign reset_sync = held & ~test_mode;

endmodule
