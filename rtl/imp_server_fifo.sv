// ============================================================================
// imp_server_fifo.sv
// Frame FIFO from the core clock to one server slice
// ============================================================================

module imp_server_fifo (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         rst_core,
  input  logic         rst_core_steady,
  input  logic         scan_en,
  input  logic         fifo_valid,
  input  logic         fifo_sof,
  input  logic [127:0] fifo_data,
  output logic         fifo_ready,
  output logic         flush,

  input  logic         clk_otn,
  input  logic         rst_otn,
  output logic         server_valid,
  input  logic         server_ready,
  output logic         server_sof,
  output logic [127:0] server_data
);

  localparam int WORDS       = 16;
  localparam int FRAME_BEATS = 12;

  typedef enum logic [1:0] {
    CORE_HOLD    = 2'd0,
    CORE_RELEASE = 2'd1,
    CORE_RUN     = 2'd2
  } core_state_t;

  typedef enum logic [1:0] {
    OTN_DRAIN = 2'd0,
    OTN_RUN   = 2'd1
  } otn_state_t;

  // Storage, not reset
  logic [128:0]     storage [WORDS];
  logic [WORDS-1:0] word_clk;
  logic [WORDS-1:0] word_write;
  logic [WORDS-1:0] stored_sof;

  // Core side
  core_state_t core_state;
  core_state_t core_next;
  logic        core_hold;
  logic        store;
  logic [4:0]  write_pointer;
  logic [4:0]  write_next;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_seen;
  logic [4:0]  read_seen;
  logic [4:0]  used;
  logic        space_next;
  logic        otn_hold_seen;
  logic        otn_drained_seen;
  logic        otn_reset_seen;
  logic        flush_next;

  // Otn side
  otn_state_t  otn_state;
  logic        rst_otn_sampled;
  logic        rst_otn_steady;
  logic        otn_hold;
  logic        otn_drained;
  logic        core_hold_seen;
  logic        core_reset_seen;
  logic [2:0]  settle_count;
  logic        settled;
  logic        write_stable;
  logic [4:0]  read_pointer;
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_seen;
  logic [4:0]  write_seen;
  logic [4:0]  write_seen_last;
  logic [4:0]  available;
  logic [3:0]  beats_left;
  logic        in_frame;
  logic        output_free;
  logic [FRAME_BEATS-1:0] sof_ahead;
  logic        head_sof;
  logic        frame_clean;
  logic        frame_start;
  logic        beat_load;
  logic        word_skip;

  // ==========================================================================
  // Storage words, one clock gate each
  // ==========================================================================

  // A gate also opens in reset, but only while the otn side holds too. In a
  // core reset alone the words keep the frame the otn side is sending.
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    imp_clock_gate u_gate (
      .clk         (clk_free),
      .enable      (word_write[word] | (rst_core_steady & otn_hold_seen)),
      .test_enable (scan_en),
      .gated_clk   (word_clk[word])
    );

    logic [128:0] word_data;

    always_ff @(posedge word_clk[word]) begin
      word_data <= {fifo_sof, fifo_data};
    end

    assign storage[word]    = word_data;

    assign word_write[word] = store & (write_pointer[3:0] == word[3:0]);
    assign stored_sof[word] = storage[word][128];
  end

  // ==========================================================================
  // Crossings
  // ==========================================================================

  // Crossing synchronizers are never reset, so each side always sees the
  // other's live reset level and pointer, never a value its own reset made.
  imp_sync #(
    .WIDTH (3)
  ) u_otn_status (
    .clk (clk),
    .rst (1'b0),
    .d   ({rst_otn, otn_drained, otn_hold}),
    .q   ({otn_reset_seen, otn_drained_seen, otn_hold_seen})
  );

  imp_sync #(
    .WIDTH (2)
  ) u_core_status (
    .clk (clk_otn),
    .rst (1'b0),
    .d   ({rst_core, core_hold}),
    .q   ({core_reset_seen, core_hold_seen})
  );

  imp_sync #(
    .WIDTH (5)
  ) u_read_pointer (
    .clk (clk),
    .rst (1'b0),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  imp_sync #(
    .WIDTH (5)
  ) u_write_pointer (
    .clk (clk_otn),
    .rst (1'b0),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  assign read_seen  = gray_to_binary(read_gray_seen);
  assign write_seen = gray_to_binary(write_gray_seen);

  // ==========================================================================
  // Core side
  // ==========================================================================

  // Writes are taken only in CORE_RUN. During an otn reset they are
  // discarded with the ready high, and the frame builder drops its frame.
  assign store      = fifo_valid & fifo_ready & (core_state == CORE_RUN) & ~flush;
  assign write_next = write_pointer + {4'h0, store};
  assign used       = write_pointer - read_seen;
  assign space_next = store ? (used < 5'd15) : (used < 5'd16);

  always_comb begin
    core_next = core_state;
    case (core_state)
      CORE_HOLD: begin
        if (otn_drained_seen && !otn_hold_seen) begin
          core_next = CORE_RELEASE;
        end
      end
      CORE_RELEASE: begin
        if (otn_hold_seen) begin
          core_next = CORE_HOLD;
        end
        else if (!otn_drained_seen) begin
          core_next = CORE_RUN;
        end
      end
      default: begin
        if (otn_hold_seen) begin
          core_next = CORE_HOLD;
        end
      end
    endcase
  end

  assign flush_next = (core_next == CORE_HOLD) & otn_hold_seen;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      core_state <= CORE_HOLD;
      core_hold  <= 1'b1;
      fifo_ready <= 1'b0;
      flush      <= 1'b0;
    end
    else begin
      core_state <= core_next;
      core_hold  <= (core_next == CORE_HOLD);
      flush      <= flush_next;
      fifo_ready <= flush_next | ((core_next == CORE_RUN) & space_next);
    end
  end

  // The write pointer survives a core reset alone. It is cleared only while
  // both sides are in reset, when the otn side ignores it until it settles.
  // Both conditions take the sampled reset level, so that every bit of the
  // pointer steps or holds at the edge where the reset rises.
  always_ff @(posedge clk) begin
    if (rst_core_steady && otn_reset_seen) begin
      write_pointer <= 5'd0;
      write_gray    <= 5'd0;
    end
    else if (!rst_core_steady) begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  // ==========================================================================
  // Otn side
  // ==========================================================================

  assign available   = write_seen - read_pointer;
  assign output_free = ~server_valid | server_ready;

  // A frame starts on a start word with all twelve beats stored and no other
  // start word among them, so a frame cut by a reset is skipped whole.
  always_comb begin
    for (int offset = 0; offset < FRAME_BEATS; offset++) begin
      sof_ahead[offset] = stored_sof[4'(read_pointer[3:0] + offset[3:0])];
    end
  end

  assign head_sof    = sof_ahead[0];
  assign frame_clean = ~|sof_ahead[FRAME_BEATS-1:1];

  assign frame_start = (otn_state == OTN_RUN) & ~core_hold_seen & ~in_frame & output_free
                     & (available >= 5'(FRAME_BEATS)) & head_sof & frame_clean;
  assign beat_load   = frame_start | (in_frame & output_free);
  assign word_skip   = ~in_frame & ~frame_start & (available != 5'd0)
                     & (((otn_state == OTN_RUN) & ~core_hold_seen & (~head_sof | ((available >= 5'(FRAME_BEATS)) & ~frame_clean)))
                        | ((otn_state == OTN_DRAIN) & core_hold_seen & ~otn_drained));

  // A pointer cleared in a reset of both sides reaches the otn side within a
  // few cycles of its own reset; the drain waits for it and for a stable value.
  assign settled      = (settle_count == 3'd7);
  assign write_stable = (write_seen == write_seen_last);

  always_ff @(posedge clk_otn) begin
    if (rst_otn) begin
      otn_state    <= OTN_DRAIN;
      otn_hold     <= 1'b1;
      otn_drained  <= 1'b0;
      settle_count <= 3'd0;
      in_frame     <= 1'b0;
      beats_left   <= 4'd0;
      server_valid <= 1'b0;
      server_sof   <= 1'b0;
    end
    else begin
      if (!settled) begin
        settle_count <= settle_count + 3'd1;
      end

      // Drained once the pointer has caught a settled write pointer; the
      // report holds until the core side lets go of its hold
      if (otn_drained) begin
        otn_hold <= 1'b0;
      end

      case (otn_state)
        OTN_DRAIN: begin
          if (otn_drained && !core_hold_seen) begin
            otn_state   <= OTN_RUN;
            otn_drained <= 1'b0;
          end
          else if (core_hold_seen && settled && write_stable && (read_pointer == write_seen)) begin
            otn_drained <= 1'b1;
          end
        end
        default: begin
          if (core_hold_seen && !in_frame) begin
            otn_state <= OTN_DRAIN;
          end
        end
      endcase

      if (frame_start) begin
        in_frame   <= 1'b1;
        beats_left <= 4'(FRAME_BEATS - 1);
      end
      else if (beat_load) begin
        beats_left <= beats_left - 4'd1;
        if (beats_left == 4'd1) begin
          in_frame <= 1'b0;
        end
      end

      if (beat_load) begin
        server_valid <= 1'b1;
        server_sof   <= head_sof;
      end
      else if (server_ready) begin
        server_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_otn) begin
    write_seen_last <= write_seen;
    if (beat_load) begin
      server_data <= storage[read_pointer[3:0]][127:0];
    end
  end

  // Otn reset level once an otn edge has taken it, for the read pointer
  always_ff @(posedge clk_otn) begin
    rst_otn_sampled <= rst_otn;
  end

  assign rst_otn_steady = rst_otn & rst_otn_sampled;

  // The read pointer survives an otn reset alone and steps one code a cycle
  always_ff @(posedge clk_otn) begin
    if (rst_otn_steady && core_reset_seen) begin
      read_pointer <= 5'd0;
      read_gray    <= 5'd0;
    end
    else if (!rst_otn_steady && (beat_load || word_skip)) begin
      read_pointer <= read_pointer + 5'd1;
      read_gray    <= (read_pointer + 5'd1) ^ ((read_pointer + 5'd1) >> 1);
    end
  end

  // ==========================================================================
  // Gray decode
  // ==========================================================================

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int index = 3; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray[index];
    end
    return binary;
  endfunction

endmodule
