// ============================================================================
// imp_tb_pkg.sv
// Testbench formats, block coding and random numbers
// ============================================================================

`timescale 1ns / 1ps

package imp_tb_pkg;

  localparam int FLOWS            = 64;
  localparam int FRAME_BYTES      = 192;
  localparam int FRAME_BEATS      = 12;
  localparam int HEADER_BYTES     = 8;
  localparam int MAX_DATA_BYTES   = 184;
  localparam int UNIT_BITS        = 257;
  localparam int HIGH_MARK        = 8;
  localparam int TOKEN_MAX        = 256;
  localparam int TOKEN_MIN        = -1024;
  localparam int TOKEN_BLOCK      = 16;
  localparam int SLOT_CYCLES      = 22;
  localparam int CALENDAR_SLOTS   = 256;
  localparam int RATE_FULL        = 184 * 256;

  localparam bit [1:0]  SYNC_DATA        = 2'b01;
  localparam bit [1:0]  SYNC_CONTROL     = 2'b10;
  localparam bit [7:0]  TYPE_IDLE        = 8'h1E;
  localparam bit [7:0]  TYPE_ORDERED_SET = 8'h4B;

  // Register map
  localparam bit [15:0] ADDR_ID          = 16'h0000;
  localparam bit [15:0] ADDR_CONFIG      = 16'h0004;
  localparam bit [15:0] ADDR_IRQ_STATUS  = 16'h0008;
  localparam bit [11:0] REG_CTRL         = 12'h000;
  localparam bit [11:0] REG_SWITCH       = 12'h004;
  localparam bit [11:0] REG_FLOW_EN_LO   = 12'h008;
  localparam bit [11:0] REG_FLOW_EN_HI   = 12'h00C;
  localparam bit [11:0] REG_TBL_WDATA_LO = 12'h010;
  localparam bit [11:0] REG_TBL_WDATA_HI = 12'h014;
  localparam bit [11:0] REG_TBL_CMD      = 12'h018;
  localparam bit [11:0] REG_TBL_RDATA_LO = 12'h01C;
  localparam bit [11:0] REG_TBL_RDATA_HI = 12'h020;
  localparam bit [11:0] REG_EVENT        = 12'h024;
  localparam bit [11:0] REG_EVENT_EN     = 12'h028;
  localparam bit [11:0] REG_CNT_BLOCKS   = 12'h030;
  localparam bit [11:0] REG_CNT_IDLES    = 12'h034;
  localparam bit [11:0] REG_CNT_UNITS    = 12'h038;
  localparam bit [11:0] REG_CNT_FRAMES   = 12'h03C;
  localparam bit [11:0] REG_CNT_DROPS    = 12'h040;
  localparam bit [11:0] REG_CNT_LOST     = 12'h044;
  localparam bit [31:0] ID_VALUE         = 32'h494D_5003;

  localparam int TABLE_CALENDAR = 0;
  localparam int TABLE_RATE     = 1;
  localparam int TABLE_CONTEXT  = 2;

  // Valid control block types
  localparam bit [7:0] CONTROL_TYPES [15] = '{8'h1E, 8'h2D, 8'h33, 8'h4B, 8'h55, 8'h66, 8'h78, 8'h87,
                                              8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};

  typedef enum int {
    KIND_DATA,
    KIND_CONTROL,
    KIND_ORDERED_SET,
    KIND_IDLE
  } block_kind_t;

  // Test error count, shared by every checker
  int error_count = 0;
  int error_limit = 20;

  function automatic void bench_error(string text);
    error_count++;
    if (error_count <= error_limit) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic bit [65:0] idle_block();
    return {56'h0, TYPE_IDLE, SYNC_CONTROL};
  endfunction

  function automatic bit is_idle(bit [65:0] block);
    return block == idle_block();
  endfunction

  function automatic bit is_data(bit [65:0] block);
    return block[1:0] == SYNC_DATA;
  endfunction

  // High nibble of a type from its unique low nibble
  function automatic bit restore_type(bit [3:0] low, output bit [7:0] full);
    full = 8'h00;
    foreach (CONTROL_TYPES[index]) begin
      if (CONTROL_TYPES[index][3:0] == low) begin
        full = CONTROL_TYPES[index];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit valid_type(bit [7:0] block_type);
    foreach (CONTROL_TYPES[index]) begin
      if (CONTROL_TYPES[index] == block_type) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit [3:0] bitrev4(bit [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  // Bits below the high nibble of the first control block's type
  function automatic bit [255:0] low_mask(int first_control);
    return (256'd1 << (64 * first_control + 4)) - 256'd1;
  endfunction

  // 256b/257b code of four blocks, block 0 first
  function automatic bit [256:0] encode_unit(bit [3:0][65:0] blocks);
    bit [255:0] payload;
    bit [255:0] packed_bits;
    bit [3:0]   data_flags;
    int         first_control;
    int         low_bits;

    first_control = -1;
    for (int k = 0; k < 4; k++) begin
      payload[64*k +: 64] = blocks[k][65:2];
      data_flags[k]       = blocks[k][1:0] == SYNC_DATA;
      if (!data_flags[k] && first_control < 0) begin
        first_control = k;
      end
    end

    if (first_control < 0) begin
      return {payload, 1'b1};
    end
    low_bits    = 64 * first_control + 4;
    packed_bits = ((payload >> (low_bits + 4)) << low_bits) | (payload & low_mask(first_control));
    return {packed_bits[251:0], data_flags, 1'b0};
  endfunction

  // Inverse of encode_unit; returns 0 on a code that no valid blocks produce
  function automatic bit decode_unit(bit [256:0] unit, output bit [3:0][65:0] blocks);
    bit [255:0] payload;
    bit [255:0] packed_bits;
    bit [3:0]   data_flags;
    bit [7:0]   full_type;
    int         first_control;
    int         low_bits;
    bit         valid;

    valid = 1'b1;
    if (unit[0]) begin
      payload    = unit[256:1];
      data_flags = 4'b1111;
    end else begin
      data_flags    = unit[4:1];
      first_control = -1;
      for (int k = 0; k < 4; k++) begin
        if (!data_flags[k] && first_control < 0) begin
          first_control = k;
        end
      end
      if (first_control < 0) begin
        valid         = 1'b0;
        first_control = 0;
      end
      low_bits    = 64 * first_control + 4;
      packed_bits = {4'h0, unit[256:5]};
      payload     = ((packed_bits >> low_bits) << (low_bits + 4)) | (packed_bits & low_mask(first_control));
      if (!restore_type(payload[low_bits - 4 +: 4], full_type)) begin
        valid = 1'b0;
      end
      payload[low_bits +: 4] = full_type[7:4];
    end

    for (int k = 0; k < 4; k++) begin
      blocks[k] = {payload[64*k +: 64], data_flags[k] ? SYNC_DATA : SYNC_CONTROL};
      if (!data_flags[k] && !valid_type(payload[64*k +: 8])) begin
        valid = 1'b0;
      end
    end
    return valid;
  endfunction

  function automatic string block_text(bit [65:0] block);
    if (is_idle(block)) begin
      return "idle";
    end
    return $sformatf("%s %016h", is_data(block) ? "D" : "C", block[65:2]);
  endfunction

  // Xorshift generator, so that every simulator repeats the same stimulus
  class imp_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'h0) begin
        state = 64'h1;
      end
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // Uniform in 0 .. limit-1
    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

endpackage
