// ============================================================================
// imp_pool.sv
// Lags of the pooled flows and the member furthest behind its rate
// ============================================================================

// Each flow has a signed lag in 1/1024 frame. At every slot, before the slot's
// flow is chosen, each member of the slot's bank adds its ingress rate to its
// lag, up to LAG_MAX, and every other flow's lag becomes 0. A pool slot gives
// its frame to the member of the largest lag, the lowest flow number among
// equal lags, and that lag falls by one frame, to no less than LAG_FLOOR.

module imp_pool (
  input  logic                   clk,
  input  logic                   rst,

  // Both banks' rate copies, the pool bit above the 12-bit rate
  input  logic [1:0][63:0][12:0] rate_copies,

  input  logic                   step,
  input  logic                   step_bank,
  input  logic                   take,
  input  logic [5:0]             take_flow,

  output logic [63:0]            members,
  output logic [5:0]             winner
);

  localparam logic signed [11:0] LAG_MAX    = 12'sd2047;
  localparam logic signed [11:0] LAG_FLOOR  = -12'sd1024;
  localparam logic signed [11:0] FRAME_LAG  = 12'sd1024;

  logic signed [11:0] lag [64];

  // ==========================================================================
  // Lags
  // ==========================================================================

  for (genvar f = 0; f < 64; f++) begin : g_flow
    logic               member_next;
    logic [11:0]        rate;
    logic signed [13:0] raised;
    logic signed [11:0] stepped;
    logic signed [11:0] charged;

    assign member_next = rate_copies[step_bank][f][12];
    assign rate        = rate_copies[step_bank][f][11:0];
    assign raised      = 14'(lag[f]) + $signed({2'b00, rate});
    assign stepped     = (raised > 14'(LAG_MAX)) ? LAG_MAX : raised[11:0];
    assign charged     = lag[f][11] ? LAG_FLOOR : lag[f] - FRAME_LAG;

    always_ff @(posedge clk) begin
      if (rst) begin
        members[f] <= 1'b0;
        lag[f]     <= 12'sd0;
      end
      else if (step) begin
        members[f] <= member_next;
        lag[f]     <= member_next ? stepped : 12'sd0;
      end
      else if (take && (take_flow == 6'(f))) begin
        lag[f]     <= charged;
      end
    end
  end

  // ==========================================================================
  // Largest lag, two levels a cycle: 64 to 16, 16 to 4, and 4 to 1 unregistered
  // ==========================================================================

  typedef struct packed {
    logic               member;
    logic signed [11:0] lag;
    logic [5:0]         flow;
  } entry_t;

  // The left entry, which holds the lower flow numbers, wins a tie
  function automatic entry_t larger(entry_t left, entry_t right);
    if (right.member && (!left.member || (right.lag > left.lag))) begin
      return right;
    end
    return left;
  endfunction

  function automatic entry_t largest4(entry_t [3:0] entries);
    return larger(larger(entries[0], entries[1]), larger(entries[2], entries[3]));
  endfunction

  entry_t [15:0] quarter_best;
  entry_t [3:0]  group_best;

  for (genvar g = 0; g < 16; g++) begin : g_quarter
    entry_t [3:0] entries;

    for (genvar i = 0; i < 4; i++) begin : g_entry
      assign entries[i] = {members[4 * g + i], lag[4 * g + i], 6'(4 * g + i)};
    end

    always_ff @(posedge clk) begin
      quarter_best[g] <= largest4(entries);
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_group
    always_ff @(posedge clk) begin
      group_best[g] <= largest4(quarter_best[4 * g +: 4]);
    end
  end

  assign winner = largest4(group_best).flow;

endmodule
