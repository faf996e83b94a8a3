// ============================================================================
// imp_ingress.sv
// Idle deletion against per-flow token buckets
// ============================================================================

module imp_ingress (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        lane_valid,
  input  logic [5:0]  lane_flow,
  input  logic [65:0] lane_block,

  input  logic        engine_enable,
  input  logic [63:0] flow_enable,
  input  logic        active_bank,
  input  logic [63:0] high_mark,

  input  logic        rate_wr_valid,
  input  logic        rate_wr_bank,
  input  logic [5:0]  rate_wr_flow,
  input  logic [12:0] rate_wr_value,

  output logic        blk_valid,
  output logic [5:0]  blk_flow,
  output logic [65:0] blk_data,
  output logic        event_block,
  output logic        event_idle,

  // Rate copies of both banks, pool bit above the rate, for the pool
  output logic [1:0][63:0][12:0] rate_copies
);

  // Tokens in 1/16 block, from -1024 to +256
  localparam logic signed [10:0] TOKEN_MIN   = -11'sd1024;
  localparam logic signed [10:0] TOKEN_MAX   = 11'sd256;
  localparam logic signed [10:0] BLOCK_COST  = 11'sd16;
  localparam logic [65:0]        IDLE_BLOCK  = {64'h0000_0000_0000_001E, 2'b10};

  // ==========================================================================
  // Rate copies
  // ==========================================================================

  // Rate writes arrive on the free-running clock and are registered there,
  // so each group's gate enable comes from a local flop. Each copy holds the
  // pool bit above the ingress rate; the ingress itself reads the rate alone.
  logic        rate_write;
  logic        rate_bank;
  logic [5:0]  rate_flow;
  logic [12:0] rate_value;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      rate_write <= 1'b0;
    end
    else begin
      rate_write <= rate_wr_valid;
    end
  end

  always_ff @(posedge clk_free) begin
    rate_bank  <= rate_wr_bank;
    rate_flow  <= rate_wr_flow;
    rate_value <= rate_wr_value;
  end

  logic [12:0] rate_copy [2][64];
  logic [7:0]  group_clock;

  for (genvar g = 0; g < 8; g++) begin : g_rate_group
    logic [12:0] group_rate [2][8];

    imp_clock_gate u_gate (
      .clk         (clk_free),
      .enable      (rst | (rate_write & (rate_flow[5:3] == 3'(g)))),
      .test_enable (scan_en),
      .gated_clk   (group_clock[g])
    );

    always_ff @(posedge group_clock[g]) begin
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < 8; i++) begin
          if (rst) begin
            group_rate[b][i] <= 13'd0;
          end
          else if (rate_write && rate_bank == 1'(b) && rate_flow[2:0] == 3'(i)) begin
            group_rate[b][i] <= rate_value;
          end
        end
      end
    end

    for (genvar b = 0; b < 2; b++) begin : g_bank
      for (genvar i = 0; i < 8; i++) begin : g_flow
        assign rate_copy[b][8 * g + i]   = group_rate[b][i];
        assign rate_copies[b][8 * g + i] = group_rate[b][i];
      end
    end
  end

  // ==========================================================================
  // Stage 1: decode and context reads
  // ==========================================================================

  logic signed [10:0] tokens [64];
  logic [5:0]         refill_flow;

  logic               decode_valid;
  logic [5:0]         decode_flow;
  logic [65:0]        decode_block;
  logic               decode_idle;
  logic               decode_high;
  logic signed [10:0] decode_tokens;
  logic               refill_valid;
  logic [5:0]         decode_refill_flow;
  logic signed [10:0] refill_tokens;
  logic [11:0]        refill_rate;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
      refill_valid <= 1'b0;
      refill_flow  <= 6'd0;
    end
    else begin
      decode_valid <= lane_valid & engine_enable & flow_enable[lane_flow];
      refill_valid <= engine_enable;
      if (engine_enable) begin
        refill_flow <= refill_flow + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    decode_flow        <= lane_flow;
    decode_block       <= lane_block;
    decode_idle        <= (lane_block == IDLE_BLOCK);
    decode_high        <= high_mark[lane_flow];
    decode_tokens      <= tokens[lane_flow];
    decode_refill_flow <= refill_flow;
    refill_tokens      <= tokens[refill_flow];
    refill_rate        <= rate_copy[active_bank][refill_flow][11:0];
  end

  // ==========================================================================
  // Stage 2: token decision
  // ==========================================================================

  // The reads above miss the updates written on the same edge, so the two
  // writes of the previous cycle are held and take precedence on a match.
  logic               last_block_valid;
  logic [5:0]         last_block_flow;
  logic signed [10:0] last_block_tokens;
  logic               last_refill_valid;
  logic [5:0]         last_refill_flow;
  logic signed [10:0] last_refill_tokens;

  function automatic logic signed [10:0] current_tokens(
    input logic [5:0]         flow,
    input logic signed [10:0] read_value,
    input logic               block_valid,
    input logic [5:0]         block_flow,
    input logic signed [10:0] block_value,
    input logic               held_valid,
    input logic [5:0]         held_flow,
    input logic signed [10:0] held_value
  );
    if (block_valid && block_flow == flow) begin
      return block_value;
    end
    if (held_valid && held_flow == flow) begin
      return held_value;
    end
    return read_value;
  endfunction

  // Saturating refill
  function automatic logic signed [10:0] add_rate(logic signed [10:0] value, logic [11:0] rate);
    logic signed [13:0] sum;
    sum = 14'(value) + $signed({2'b00, rate});
    return (sum > 14'(TOKEN_MAX)) ? TOKEN_MAX : 11'(sum);
  endfunction

  logic signed [10:0] block_tokens;
  logic signed [10:0] refill_current;
  logic               same_flow;
  logic               keep;
  logic signed [10:0] charged;
  logic signed [10:0] block_next;
  logic signed [10:0] refill_next;

  assign block_tokens   = current_tokens(decode_flow, decode_tokens,
                                         last_block_valid, last_block_flow, last_block_tokens,
                                         last_refill_valid, last_refill_flow, last_refill_tokens);
  assign refill_current = current_tokens(decode_refill_flow, refill_tokens,
                                         last_block_valid, last_block_flow, last_block_tokens,
                                         last_refill_valid, last_refill_flow, last_refill_tokens);
  assign same_flow      = refill_valid & (decode_refill_flow == decode_flow);

  // Decision on the count before this cycle's refill; charge, then refill
  assign keep    = ~decode_idle | (~decode_high & (block_tokens >= BLOCK_COST));
  assign charged = !keep ? block_tokens :
                   (block_tokens < TOKEN_MIN + BLOCK_COST) ? TOKEN_MIN :
                   block_tokens - BLOCK_COST;
  assign block_next  = same_flow ? add_rate(charged, refill_rate) : charged;
  assign refill_next = add_rate(refill_current, refill_rate);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (rst) begin
        tokens[i] <= 11'sd0;
      end
      else if (decode_valid && decode_flow == 6'(i)) begin
        tokens[i] <= block_next;
      end
      else if (refill_valid && decode_refill_flow == 6'(i)) begin
        tokens[i] <= refill_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_block_valid  <= 1'b0;
      last_refill_valid <= 1'b0;
    end
    else begin
      last_block_valid  <= decode_valid;
      last_refill_valid <= refill_valid & ~(decode_valid & same_flow);
    end
  end

  always_ff @(posedge clk) begin
    last_block_flow    <= decode_flow;
    last_block_tokens  <= block_next;
    last_refill_flow   <= decode_refill_flow;
    last_refill_tokens <= refill_next;
  end

  // ==========================================================================
  // Kept blocks and events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      blk_valid   <= 1'b0;
      event_block <= 1'b0;
      event_idle  <= 1'b0;
    end
    else begin
      blk_valid   <= decode_valid & keep;
      event_block <= decode_valid;
      event_idle  <= decode_valid & ~keep;
    end
  end

  always_ff @(posedge clk) begin
    blk_flow <= decode_flow;
    blk_data <= decode_block;
  end

endmodule
