// ============================================================================
// imp_frame_builder.sv
// Packs flow units into 192-byte OSU frames
// ============================================================================

module imp_frame_builder (
  input  logic         clk,
  input  logic         rst,

  input  logic         issue_valid,
  input  logic [5:0]   issue_flow,
  input  logic [7:0]   issue_count,
  input  logic [8:0]   issue_offset,
  input  logic [4:0]   issue_head,
  input  logic [15:0]  issue_seq,
  input  logic [2:0]   issue_free,
  output logic         issue_ready,
  output logic         frame_done,

  output logic         rd_valid,
  output logic [5:0]   rd_flow,
  output logic [4:0]   rd_entry,
  input  logic         rd_ready,
  input  logic [256:0] rd_resp_unit,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         rd_resp_valid,
  input  logic         rd_resp_error,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         free_valid,
  output logic [5:0]   free_flow,
  output logic [2:0]   free_count,

  output logic         fifo_valid,
  output logic         fifo_sof,
  output logic [127:0] fifo_data,
  input  logic         fifo_ready,

  input  logic         flush,
  output logic         event_frame_dropped
);

  localparam int UNIT_BITS = 257;
  localparam int SLOTS     = 4;
  localparam int LAST_BEAT = 11;
  localparam int JOIN_BITS = 384;
  localparam int LIFT_BITS = 64;
  localparam int WIDE_BITS = JOIN_BITS + LIFT_BITS;
  localparam int COARSE    = 11;
  localparam int PART_BITS = 159;

  // Cycles from an accepted read request to its unit, fixed by the flow buffer
  localparam int READ_LATENCY = 3;

  // Frame context
  logic [5:0]  frame_flow;
  logic [7:0]  frame_count;
  logic [15:0] frame_seq;
  logic [7:0]  frame_check;
  logic [2:0]  frame_free;
  logic [2:0]  frame_reads;
  logic [2:0]  frame_base;

  // Issue decode
  logic        issue_accept;
  logic [10:0] issue_end_bit;
  logic [10:0] issue_free_bits;
  logic        issue_partial;
  logic [2:0]  issue_reads;
  logic [7:0]  issue_check;

  // Reader
  logic        read_busy;
  logic        read_last;
  logic [2:0]  request_count;
  logic [2:0]  request_next;
  logic        request_accept;
  logic [READ_LATENCY-1:0] request_pipe;
  logic        request_arrive;
  logic [2:0]  expect_count;
  logic [2:0]  expect_next;
  logic [2:0]  request_pointer;
  logic [1:0]  arrive_pointer;
  logic [2:0]  release_pointer;
  logic [2:0]  ring_used;

  // Unit ring, not reset
  logic [UNIT_BITS-1:0] ring [SLOTS];

  // Beat sequencer
  logic              beat_busy;
  logic              beat_prepare;
  logic              beat_first;
  logic [3:0]        beat;
  logic [2:0]        beat_unit;
  logic [8:0]        beat_offset;
  logic signed [9:0] beat_limit;
  logic [3:0]        units_needed;
  logic [3:0]        units_want;
  logic [2:0]        unit_after;
  logic              units_ready;
  logic              advance;
  logic              beat_go;
  logic              offset_wrap;
  logic [8:0]        offset_next;
  logic [2:0]        low_index;
  logic [1:0]        high_slot;
  logic [15:0]       lane_mask;
  logic [3:0]        coarse_index;

  // Stage 1: slot select and coarse shift
  logic                 stage1_valid;
  logic                 stage1_first;
  logic                 stage1_last;
  logic [SLOTS-1:0]     stage1_low_select;
  logic [SLOTS-1:0]     stage1_high_select;
  logic [COARSE-1:0]    stage1_coarse;
  logic [4:0]           stage1_fine;
  logic [15:0]          stage1_mask;
  logic [2:0]           stage1_unit;
  logic [UNIT_BITS-1:0] low_unit;
  logic [UNIT_BITS-1:0] high_unit;
  logic [WIDE_BITS-1:0] lifted;
  logic [PART_BITS-1:0] coarse_part;

  // Stage 2: fine shift, header and stuff
  logic                 stage2_valid;
  logic                 stage2_first;
  logic                 stage2_last;
  logic [4:0]           stage2_fine;
  logic [15:0]          stage2_mask;
  logic [PART_BITS-1:0] stage2_part;
  logic [142:0]         fine_16;
  logic [134:0]         fine_8;
  logic [130:0]         fine_4;
  logic [128:0]         fine_2;
  logic [127:0]         window;
  logic [63:0]          header;
  logic [127:0]         beat_data;

  // Output and frame drop
  logic                 fifo_last;
  logic                 move_beat;
  logic                 frame_open;
  logic                 frame_dropping;
  logic                 drop_beat;
  logic                 drop_event;

  // ==========================================================================
  // Issue decode
  // ==========================================================================

  assign issue_ready  = ~read_busy & ~beat_busy;
  assign issue_accept = issue_valid & issue_ready;

  // Units read: k, plus one when the last data byte ends inside a unit
  assign issue_end_bit   = {2'b00, issue_offset} + {issue_count, 3'b000};
  assign issue_free_bits = {issue_free, 8'h00} + {8'h00, issue_free};
  assign issue_partial   = (issue_end_bit != issue_free_bits) & (issue_count != 8'd0);
  assign issue_reads     = issue_free + {2'b00, issue_partial};

  assign issue_check = {2'b00, issue_flow} ^ issue_count ^ issue_seq[7:0] ^ issue_seq[15:8];

  always_ff @(posedge clk) begin
    if (issue_accept) begin
      frame_flow  <= issue_flow;
      frame_count <= issue_count;
      frame_seq   <= issue_seq;
      frame_check <= issue_check;
      frame_free  <= issue_free;
      frame_reads <= issue_reads;
      frame_base  <= request_pointer;
    end
  end

  // ==========================================================================
  // Unit reader
  // ==========================================================================

  // A slot is reused only once the beats in flight are past its unit. A beat
  // that leaves stage 1 in this cycle no longer holds its slots, because the
  // unit of a request accepted now is written READ_LATENCY edges later.
  assign release_pointer = (stage1_valid && !advance) ? stage1_unit : low_index;
  assign ring_used       = request_pointer - release_pointer;

  assign rd_valid       = read_busy & (request_count != frame_reads) & (ring_used < 3'd4);
  assign request_accept = rd_valid & rd_ready;
  assign request_next   = request_count + {2'b00, request_accept};
  assign read_last      = read_busy & (request_next == frame_reads);

  // The free goes out with the last accepted request. The flow buffer reads
  // the bank on the edge that applies the free, before a write into a freed
  // entry can follow.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy       <= 1'b0;
      request_count   <= 3'd0;
      request_pointer <= 3'd0;
      frame_done      <= 1'b0;
      free_valid      <= 1'b0;
    end
    else begin
      frame_done <= read_last;
      free_valid <= read_last & (frame_free != 3'd0);

      if (issue_accept) begin
        read_busy <= 1'b1;
      end
      else if (read_last) begin
        read_busy <= 1'b0;
      end

      if (read_last) begin
        request_count <= 3'd0;
      end
      else begin
        request_count <= request_next;
      end

      if (request_accept) begin
        request_pointer <= request_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_last) begin
      free_flow  <= frame_flow;
      free_count <= frame_free;
    end
  end

  // Entry walk, lap toggles after entry 11
  always_ff @(posedge clk) begin
    if (issue_accept) begin
      rd_flow  <= issue_flow;
      rd_entry <= issue_head;
    end
    else if (request_accept) begin
      if (rd_entry[3:0] == 4'd11) begin
        rd_entry <= {~rd_entry[4], 4'd0};
      end
      else begin
        rd_entry <= rd_entry + 5'd1;
      end
    end
  end

  // Units arrive exactly READ_LATENCY cycles after their request. The ring
  // and the sequencer follow this copy of the request pipeline, which keeps
  // the late response valid off the slot enables. The flow buffer counts
  // errors.
  assign request_arrive = request_pipe[READ_LATENCY-1];
  assign expect_next    = expect_count + {2'b00, request_arrive};

  always_ff @(posedge clk) begin
    if (rst) begin
      request_pipe   <= '0;
      expect_count   <= 3'd0;
      arrive_pointer <= 2'd0;
    end
    else begin
      request_pipe <= {request_pipe[READ_LATENCY-2:0], request_accept};

      if (beat_go && (beat == LAST_BEAT[3:0])) begin
        expect_count <= 3'd0;
      end
      else begin
        expect_count <= expect_next;
      end

      if (request_arrive) begin
        arrive_pointer <= arrive_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (request_arrive && (arrive_pointer == slot[1:0])) begin
        ring[slot] <= rd_resp_unit;
      end
    end
  end

  // ==========================================================================
  // Beat sequencer
  // ==========================================================================

  // Windows start at s, s + 64, then every 128 bits
  assign offset_wrap = beat_first ? (beat_offset >= 9'd193) : (beat_offset >= 9'd129);

  always_comb begin
    case ({offset_wrap, beat_first})
      2'b00:   offset_next = beat_offset + 9'd128;
      2'b01:   offset_next = beat_offset + 9'd64;
      2'b10:   offset_next = beat_offset - 9'd129;
      default: offset_next = beat_offset - 9'd193;
    endcase
  end

  assign unit_after = (offset_wrap && (beat_unit != frame_reads)) ? (beat_unit + 3'd1) : beat_unit;

  // A beat waits for its two units. Beat 0 also waits for those of beat 1,
  // only 64 bits later, so that one late unit at the start delays the whole
  // frame instead of opening a gap inside it.
  assign units_want  = beat_prepare ? ({1'b0, beat_unit} + 4'd2 + {3'b000, offset_wrap}) : ({1'b0, unit_after} + 4'd2);
  assign units_ready = ({1'b0, expect_next} >= units_needed);
  assign advance     = ~fifo_valid | (fifo_ready & ~flush);
  assign beat_go     = beat_busy & ~beat_prepare & advance & units_ready;

  assign low_index = frame_base + beat_unit;
  assign high_slot  = low_index[1:0] + 2'd1;

  // Lane l carries data when frame byte 16b + l is below D + 8
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      lane_mask[lane] = (beat_limit > signed'(10'(lane)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_busy    <= 1'b0;
      beat_prepare <= 1'b0;
    end
    else begin
      beat_prepare <= issue_accept;
      if (issue_accept) begin
        beat_busy <= 1'b1;
      end
      else if (beat_go && (beat == LAST_BEAT[3:0])) begin
        beat_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_prepare || beat_go) begin
      units_needed <= (units_want < {1'b0, frame_reads}) ? units_want : {1'b0, frame_reads};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_accept) begin
      beat        <= 4'd0;
      beat_first  <= 1'b1;
      beat_unit   <= 3'd0;
      beat_offset <= issue_offset;
      beat_limit  <= {2'b00, issue_count} + 10'sd8;
    end
    else if (beat_go) begin
      beat        <= beat + 4'd1;
      beat_first  <= 1'b0;
      beat_unit   <= unit_after;
      beat_offset <= offset_next;
      beat_limit  <= beat_limit - 10'sd16;
    end
  end

  // ==========================================================================
  // Stage 1: slot select and shift by multiples of 32
  // ==========================================================================

  // Beat 0 carries its data in lanes 8 to 15, so its window is lifted 64 bits
  assign coarse_index = beat_first ? beat_offset[8:5] : (beat_offset[8:5] + 4'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end
    else if (advance) begin
      stage1_valid <= beat_go;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_first <= beat_first;
      stage1_last  <= (beat == LAST_BEAT[3:0]);
      stage1_fine  <= beat_offset[4:0];
      stage1_mask  <= lane_mask;
      stage1_unit  <= low_index;
      for (int slot = 0; slot < SLOTS; slot++) begin
        stage1_low_select[slot] <= (low_index[1:0] == slot[1:0]);
        stage1_high_select[slot] <= (high_slot == slot[1:0]);
      end
      for (int step = 0; step < COARSE; step++) begin
        stage1_coarse[step] <= (coarse_index == step[3:0]);
      end
    end
  end

  always_comb begin
    low_unit = '0;
    high_unit = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      low_unit = low_unit | ({UNIT_BITS{stage1_low_select[slot]}} & ring[slot]);
      high_unit = high_unit | ({UNIT_BITS{stage1_high_select[slot]}} & ring[slot]);
    end
  end

  // A window ends at bit 383 at most, so 127 bits of the upper unit suffice
  assign lifted = {high_unit[JOIN_BITS-UNIT_BITS-1:0], low_unit, {LIFT_BITS{1'b0}}};

  always_comb begin
    coarse_part = '0;
    for (int step = 0; step < COARSE; step++) begin
      for (int bit_index = 0; bit_index < PART_BITS; bit_index++) begin
        if (32 * step + bit_index < WIDE_BITS) begin
          coarse_part[bit_index] = coarse_part[bit_index] | (stage1_coarse[step] & lifted[32 * step + bit_index]);
        end
      end
    end
  end

  // ==========================================================================
  // Stage 2: shift by 0 to 31, header and stuff
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end
    else if (advance) begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage2_first <= stage1_first;
      stage2_last  <= stage1_last;
      stage2_fine  <= stage1_fine;
      stage2_mask  <= stage1_mask;
      stage2_part  <= coarse_part;
    end
  end

  assign fine_16 = stage2_fine[4] ? stage2_part[158:16] : stage2_part[142:0];
  assign fine_8  = stage2_fine[3] ? fine_16[142:8]  : fine_16[134:0];
  assign fine_4  = stage2_fine[2] ? fine_8[134:4]   : fine_8[130:0];
  assign fine_2  = stage2_fine[1] ? fine_4[130:2]   : fine_4[128:0];
  assign window  = stage2_fine[0] ? fine_2[128:1]   : fine_2[127:0];

  // Header fields hold until the next issue, which comes after beat 0 leaves
  assign header = {frame_check, 24'h000000, frame_seq[15:8], frame_seq[7:0], frame_count, 2'b00, frame_flow};

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      if (!stage2_mask[lane]) begin
        beat_data[8 * lane +: 8] = 8'h00;
      end
      else if (stage2_first && (lane < 8)) begin
        beat_data[8 * lane +: 8] = header[8 * (lane % 8) +: 8];
      end
      else begin
        beat_data[8 * lane +: 8] = window[8 * lane +: 8];
      end
    end
  end

  // ==========================================================================
  // Output register and frame drop on flush
  // ==========================================================================

  // A frame touched by a flush is dropped to its last beat. The beat held at
  // the output during a flush is discarded, because the FIFO drops it too.
  assign move_beat  = advance & stage2_valid;
  assign drop_beat  = stage2_first ? flush : (frame_dropping | flush);
  assign drop_event = (flush & frame_open & ~frame_dropping) | (move_beat & stage2_first & flush);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_valid          <= 1'b0;
      fifo_last           <= 1'b0;
      frame_open          <= 1'b0;
      frame_dropping      <= 1'b0;
      event_frame_dropped <= 1'b0;
    end
    else begin
      event_frame_dropped <= drop_event;

      if (flush && fifo_valid) begin
        fifo_valid     <= 1'b0;
        frame_dropping <= 1'b1;
        frame_open     <= ~fifo_last;
      end
      else if (move_beat) begin
        fifo_valid     <= ~drop_beat;
        fifo_last      <= stage2_last;
        frame_dropping <= drop_beat;
        frame_open     <= ~(stage2_last & drop_beat);
      end
      else begin
        if (advance) begin
          fifo_valid <= 1'b0;
        end
        if (fifo_valid && fifo_ready && fifo_last) begin
          frame_open <= 1'b0;
        end
        if (flush && frame_open) begin
          frame_dropping <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      fifo_sof  <= stage2_first;
      fifo_data <= beat_data;
    end
  end

endmodule
