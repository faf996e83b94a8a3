// ============================================================================
// fifo_tear_tb.sv
// Server FIFO frames through resets at pointer steps
// ============================================================================

`timescale 1ns / 1fs

module fifo_tear_tb #(
  parameter int TRIALS = 4000,
  parameter int SEED   = 1
);

  // Clock periods
  localparam real CORE_PERIOD  = 0.64;
  localparam real OTN_PERIOD   = 1.142857;

  // Interface specification, sections 11.1 and 11.3
  localparam real RESET_LENGTH = 32.0;
  localparam real OTN_BOUND    = 58.2;

  // Frames as the engine sends them
  localparam int  FRAME_BEATS  = 12;
  localparam int  SLOT_CYCLES  = 22;

  // Bench limits
  localparam real RESUME_LIMIT = 400.0;
  localparam real TRIAL_LIMIT  = 3000.0;
  localparam int  FRAMES_AFTER = 4;
  localparam int  STEP_LIMIT   = 4000;
  localparam int  REPORT_LIMIT = 3;
  localparam int  LINE_LIMIT   = 24;

  // Pointer values whose step changes several bits
  localparam int STEPS [4] = '{3, 7, 15, 31};

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_core = 1'b0;
  logic clk_otn  = 1'b0;

  initial begin
    #(0.11);
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(0.23);
    forever #(OTN_PERIOD / 2.0) clk_otn = ~clk_otn;
  end

  // ==========================================================================
  // Two copies from the same inputs
  // ==========================================================================

  logic         rst_core_n_a;
  logic         rst_core_n_b;
  logic         rst_otn_n_a;
  logic         rst_otn_n_b;
  logic         engine_enable = 1'b1;
  logic         fifo_valid    = 1'b0;
  logic         fifo_sof      = 1'b0;
  logic [127:0] fifo_data     = '0;
  logic         server_ready  = 1'b0;

  logic         clk_engine_a;
  logic         clk_engine_b;
  logic         rst_core_a;
  logic         rst_core_b;
  logic         rst_otn_a;
  logic         rst_otn_b;
  logic         fifo_ready_a;
  logic         fifo_ready_b;
  logic         flush_a;
  logic         flush_b;
  logic         server_valid_a;
  logic         server_valid_b;
  logic         server_sof_a;
  logic         server_sof_b;
  logic [127:0] server_data_a;
  logic [127:0] server_data_b;

  fifo_tear_copy copy_a (
    .clk_core      (clk_core),
    .clk_otn       (clk_otn),
    .rst_core_n    (rst_core_n_a),
    .rst_otn_n     (rst_otn_n_a),
    .engine_enable (engine_enable),
    .clk_engine    (clk_engine_a),
    .rst_core      (rst_core_a),
    .rst_otn       (rst_otn_a),
    .fifo_valid    (fifo_valid),
    .fifo_sof      (fifo_sof),
    .fifo_data     (fifo_data),
    .fifo_ready    (fifo_ready_a),
    .flush         (flush_a),
    .server_valid  (server_valid_a),
    .server_ready  (server_ready),
    .server_sof    (server_sof_a),
    .server_data   (server_data_a)
  );

  fifo_tear_copy copy_b (
    .clk_core      (clk_core),
    .clk_otn       (clk_otn),
    .rst_core_n    (rst_core_n_b),
    .rst_otn_n     (rst_otn_n_b),
    .engine_enable (engine_enable),
    .clk_engine    (clk_engine_b),
    .rst_core      (rst_core_b),
    .rst_otn       (rst_otn_b),
    .fifo_valid    (fifo_valid),
    .fifo_sof      (fifo_sof),
    .fifo_data     (fifo_data),
    .fifo_ready    (fifo_ready_b),
    .flush         (flush_b),
    .server_valid  (server_valid_b),
    .server_ready  (server_ready),
    .server_sof    (server_sof_b),
    .server_data   (server_data_b)
  );

  // ==========================================================================
  // Failures
  // ==========================================================================

  int trial          = 0;
  int trial_errors   = 0;
  int lines_reported = 0;

  function automatic void fail(string message);
    trial_errors++;
    if (trial_errors <= REPORT_LIMIT && lines_reported < LINE_LIMIT) begin
      lines_reported++;
      $error("fifo tear: trial %0d: %s at %0.3f ns", trial, message, $realtime);
    end
  endfunction

  // ==========================================================================
  // Frame content
  // ==========================================================================

  // Frame number in bits 127:96, beat in 95:88, a hash of both below
  function automatic logic [127:0] beat_data(logic [31:0] frame, int beat);
    logic [63:0] mix;
    mix = {frame, 24'(beat), 8'h5A} ^ 64'h9E37_79B9_7F4A_7C15;
    mix = (mix ^ (mix >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mix = (mix ^ (mix >> 27)) * 64'h94D0_49BB_1331_11EB;
    mix = mix ^ (mix >> 31);
    return {frame, 8'(beat), mix[63:40], mix};
  endfunction

  // ==========================================================================
  // Frame source on the engine clock
  // ==========================================================================

  // One frame issued each slot, as the frame builder does, and dropped
  // where a flush meets it. Frame numbers are never reused.
  logic [31:0] next_frame  = 32'd1;
  logic [31:0] frame_id    = '0;
  int          beat        = 0;
  bit          frame_open  = 1'b0;
  bit          pending     = 1'b0;
  int          slot_count  = 0;

  // Frames stored whole, in order, with the count of reset releases then
  logic [31:0] whole_frames [$];
  int          whole_releases [logic [31:0]];
  int          releases = 0;

  always @(posedge clk_engine_a) begin
    // The FIFO takes a beat on the values before the edge, even at an edge
    // that the reset reaches
    if (fifo_valid && flush_a) begin
      frame_open = 1'b0;
    end
    else if (fifo_valid && fifo_ready_a) begin
      if (beat == FRAME_BEATS - 1) begin
        whole_frames.push_back(frame_id);
        whole_releases[frame_id] = releases;
        frame_open = 1'b0;
      end
      else begin
        beat++;
      end
    end

    if (rst_core_a) begin
      frame_open = 1'b0;
      pending    = 1'b0;
      slot_count = 0;
      fifo_valid <= 1'b0;
      fifo_sof   <= 1'b0;
    end
    else begin
      if (slot_count == 0) begin
        pending = 1'b1;
      end
      slot_count = (slot_count + 1) % SLOT_CYCLES;

      if (!frame_open && pending) begin
        frame_id   = next_frame;
        next_frame = next_frame + 32'd1;
        beat       = 0;
        frame_open = 1'b1;
        pending    = 1'b0;
      end

      fifo_valid <= frame_open;
      fifo_sof   <= frame_open && (beat == 0);
      fifo_data  <= beat_data(frame_id, beat);
    end
  end

  // ==========================================================================
  // Frame sink on the otn clock
  // ==========================================================================

  int          ready_percent    = 100;
  bit          checking         = 1'b0;
  bit          receiving        = 1'b0;
  logic [31:0] receive_frame    = '0;
  int          receive_beat     = 0;
  logic [31:0] last_frame       = '0;
  int          frames_received  = 0;
  int          frame_starts     = 0;
  realtime     last_start       = 0.0;
  bit          presented        = 1'b0;
  bit          presented_before = 1'b0;
  bit          otn_reset_on     = 1'b0;
  int          otn_reset_edges  = 0;
  bit          core_reset_on    = 1'b0;
  realtime     core_quiet_after = 0.0;
  int          core_quiet_edges = 0;
  realtime     otn_edge_time    = 0.0;

  initial begin
    process::self().srandom(SEED + 1);
    forever begin
      @(posedge clk_otn);
      server_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  task automatic take_beat(logic sof, logic [127:0] data);
    logic [31:0] frame;
    logic [31:0] skipped;

    if (sof) begin
      frame = data[127:96];
      if (receiving) begin
        fail($sformatf("frame %0d cut short at beat %0d by frame %0d", receive_frame, receive_beat, frame));
      end
      receiving     = 1'b1;
      receive_frame = frame;
      receive_beat  = 0;

      if (frame <= last_frame) begin
        fail($sformatf("frame %0d repeated or stale after frame %0d", frame, last_frame));
      end
      else begin
        while (whole_frames.size() > 0 && whole_frames[0] < frame) begin
          skipped = whole_frames.pop_front();
          if (whole_releases[skipped] == releases) begin
            fail($sformatf("frame %0d lost with no reset before frame %0d", skipped, frame));
          end
          whole_releases.delete(skipped);
        end
        if (whole_frames.size() > 0 && whole_frames[0] == frame) begin
          void'(whole_frames.pop_front());
          whole_releases.delete(frame);
        end
        else begin
          fail($sformatf("frame %0d sent but never stored whole", frame));
        end
        last_frame = frame;
      end
    end
    else if (!receiving) begin
      fail($sformatf("beat outside a frame, data %h", data));
      return;
    end

    if (data !== beat_data(receive_frame, receive_beat)) begin
      fail($sformatf("frame %0d beat %0d carries %h, expected %h", receive_frame, receive_beat,
                     data, beat_data(receive_frame, receive_beat)));
    end
    receive_beat++;
    if (receive_beat == FRAME_BEATS) begin
      receiving = 1'b0;
      frames_received++;
    end
  endtask

  // Beats taken, on the values before the edge
  always @(posedge clk_otn) begin
    otn_edge_time = $realtime;
    if (otn_reset_on) begin
      otn_reset_edges++;
    end
    if (core_reset_on && $realtime > core_quiet_after) begin
      core_quiet_edges++;
    end

    if (checking) begin
      if ($isunknown(server_valid_a) || (server_valid_a && $isunknown(server_sof_a))) begin
        fail($sformatf("server_valid %b, server_sof %b", server_valid_a, server_sof_a));
      end

      // A reset inside the setup window of an edge may take effect only at
      // the next edge, so the check and the sink start one edge late.
      if (otn_reset_on && otn_reset_edges >= 3 && server_valid_a !== 1'b0) begin
        fail("server_valid high in an otn reset");
      end
      if (server_valid_a === 1'b1 && server_ready === 1'b1 && !(otn_reset_on && otn_reset_edges < 3)) begin
        take_beat(server_sof_a, server_data_a);
      end
    end
  end

  // Frame starts, on the values after the edge. In a core reset no frame
  // starts after the third clk_otn edge that follows the first clk_core
  // edge of the reset, taken one cycle late as above.
  always @(negedge clk_otn) begin
    presented = (server_valid_a === 1'b1) && (server_sof_a === 1'b1);
    if (presented && !presented_before) begin
      frame_starts++;
      last_start = otn_edge_time;
      if (core_reset_on && core_quiet_edges > 3) begin
        fail($sformatf("frame started %0d clk_otn edges into a core reset", core_quiet_edges));
      end
    end
    presented_before = presented;
  end

  // ==========================================================================
  // Tear
  // ==========================================================================

  // A reset that rises inside the setup window of an edge reaches some flops
  // before the edge and others after it. Copy A takes the reset just before
  // the edge and copy B just after it, so every bit that differs between
  // them afterwards was inside that window. Each such bit of A is taken from
  // A or B at random, then B is set equal to A and A runs on.
  logic [128:0] value_a;
  logic [128:0] value_b;
  logic [128:0] value_kept;
  int           state_step;
  int           parted_bits;
  int           pointer_bits;
  string        pointer_note;

  function automatic logic [128:0] part_bits(logic [128:0] early, logic [128:0] late, string name,
                                             bit pointer);
    logic [128:0] kept = early;
    int           parted = 0;
    for (int index = 0; index < 129; index++) begin
      if (early[index] !== late[index]) begin
        parted++;
        if ($urandom_range(1) == 1) begin
          kept[index] = late[index];
        end
      end
    end
    parted_bits += parted;
    if (pointer) begin
      pointer_bits += parted;
      pointer_note = $sformatf("%s%s%s %0d or %0d gave %0d", pointer_note, (pointer_note == "") ? "" : ", ",
                               name, early, late, kept);
    end
    return kept;
  endfunction

`define TEAR_REGISTER(NAME, POINTER) \
  value_a = copy_a.NAME; \
  value_b = copy_b.NAME; \
  if (value_a !== value_b) begin \
    if (!resolving) begin \
      fail({"copies out of step in ", `"NAME`"}); \
    end \
    else begin \
      value_kept = part_bits(value_a, value_b, `"NAME`", POINTER); \
      force copy_a.NAME = value_kept; \
      release copy_a.NAME; \
      force copy_b.NAME = copy_a.NAME; \
      release copy_b.NAME; \
    end \
  end

  // A state register is set through its own type's members
`define TEAR_STATE(NAME) \
  value_a = copy_a.NAME; \
  value_b = copy_b.NAME; \
  if (value_a !== value_b) begin \
    if (!resolving) begin \
      fail({"copies out of step in ", `"NAME`"}); \
    end \
    else begin \
      value_kept = part_bits(value_a, value_b, `"NAME`", 1'b0); \
      for (state_step = 0; state_step < copy_b.NAME.num(); state_step++) begin \
        if (129'(copy_b.NAME.next(state_step)) === value_kept) break; \
      end \
      if (state_step < copy_b.NAME.num()) begin \
        force copy_a.NAME = copy_b.NAME.next(state_step); \
        release copy_a.NAME; \
      end \
      force copy_b.NAME = copy_a.NAME.next(0); \
      release copy_b.NAME; \
    end \
  end

  // Every flop of a copy; the latches of the clock gates follow their
  // enables while the clock is low
  task automatic tear_registers(bit resolving);
    `TEAR_REGISTER(rst_core_sampled, 1'b0)
    `TEAR_REGISTER(u_core_reset.stage, 1'b0)
    `TEAR_REGISTER(u_core_reset.held, 1'b0)
    `TEAR_REGISTER(u_otn_reset.stage, 1'b0)
    `TEAR_REGISTER(u_otn_reset.held, 1'b0)

    // Core side
    `TEAR_STATE(u_fifo.core_state)
    `TEAR_REGISTER(u_fifo.core_hold, 1'b0)
    `TEAR_REGISTER(u_fifo.fifo_ready, 1'b0)
    `TEAR_REGISTER(u_fifo.flush, 1'b0)
    `TEAR_REGISTER(u_fifo.write_pointer, 1'b1)
    `TEAR_REGISTER(u_fifo.write_gray, 1'b1)
    `TEAR_REGISTER(u_fifo.u_otn_status.stage, 1'b0)
    `TEAR_REGISTER(u_fifo.u_otn_status.q, 1'b0)
    `TEAR_REGISTER(u_fifo.u_read_pointer.stage, 1'b0)
    `TEAR_REGISTER(u_fifo.u_read_pointer.q, 1'b0)

    // Storage words
    `TEAR_REGISTER(u_fifo.g_word[0].word_data, 1'b0)
    `TEAR_REGISTER(u_fifo.g_word[1].word_data, 1'b0)
    `TEAR_REGISTER(u_fifo.g_word[2].word_data, 1'b0)
    `TEAR_REGISTER(u_fifo.g_word[3].word_data, 1'b0)
    `TEAR_REGISTER(u_fifo.g_word[4].word_data, 1'b0)
    `TEAR_REGISTER(u_fifo.g_word[5].word_data, 1'b0)
    `TEAR_REGISTER(u_fifo.g_word[6].word_data, 1'b0)
    `TEAR_REGISTER(u_fifo.g_word[7].word_data, 1'b0)
    `TEAR_REGISTER(u_fifo.g_word[8].word_data, 1'b0)
    `TEAR_REGISTER(u_fifo.g_word[9].word_data, 1'b0)
    `TEAR_REGISTER(u_fifo.g_word[10].word_data, 1'b0)
    `TEAR_REGISTER(u_fifo.g_word[11].word_data, 1'b0)
    `TEAR_REGISTER(u_fifo.g_word[12].word_data, 1'b0)
    `TEAR_REGISTER(u_fifo.g_word[13].word_data, 1'b0)
    `TEAR_REGISTER(u_fifo.g_word[14].word_data, 1'b0)
    `TEAR_REGISTER(u_fifo.g_word[15].word_data, 1'b0)

    // Otn side
    `TEAR_STATE(u_fifo.otn_state)
    `TEAR_REGISTER(u_fifo.otn_hold, 1'b0)
    `TEAR_REGISTER(u_fifo.otn_drained, 1'b0)
    `TEAR_REGISTER(u_fifo.settle_count, 1'b0)
    `TEAR_REGISTER(u_fifo.in_frame, 1'b0)
    `TEAR_REGISTER(u_fifo.beats_left, 1'b0)
    `TEAR_REGISTER(u_fifo.server_valid, 1'b0)
    `TEAR_REGISTER(u_fifo.server_sof, 1'b0)
    `TEAR_REGISTER(u_fifo.server_data, 1'b0)
    `TEAR_REGISTER(u_fifo.write_seen_last, 1'b0)
    `TEAR_REGISTER(u_fifo.rst_otn_sampled, 1'b0)
    `TEAR_REGISTER(u_fifo.read_pointer, 1'b1)
    `TEAR_REGISTER(u_fifo.read_gray, 1'b1)
    `TEAR_REGISTER(u_fifo.u_core_status.stage, 1'b0)
    `TEAR_REGISTER(u_fifo.u_core_status.q, 1'b0)
    `TEAR_REGISTER(u_fifo.u_write_pointer.stage, 1'b0)
    `TEAR_REGISTER(u_fifo.u_write_pointer.q, 1'b0)
  endtask

`undef TEAR_REGISTER
`undef TEAR_STATE

  // ==========================================================================
  // Trials
  // ==========================================================================

  // Steps about to be taken at the coming edge, on copy A
  function automatic bit core_step(int target);
    return (copy_a.u_fifo.store === 1'b1) && (copy_a.u_fifo.write_pointer === 5'(target));
  endfunction

  function automatic bit otn_step(int target);
    return ((copy_a.u_fifo.beat_load === 1'b1) || (copy_a.u_fifo.word_skip === 1'b1))
           && (copy_a.u_fifo.read_pointer === 5'(target));
  endfunction

  int      passed         = 0;
  int      failed         = 0;
  int      kind_trials    [2];
  int      kind_failed    [2];
  int      kind_torn      [2];
  int      kind_steps     [2][5];
  realtime kind_slowest   [2];
  int      total_parted   = 0;

  // One reset of one domain, timed against the edge that steps the pointer
  task automatic run_trial(bit core_side);
    int      kind   = core_side ? 0 : 1;
    int      choice = $urandom_range(4);
    int      target = (choice < 4) ? STEPS[choice] : $urandom_range(31);
    real     delta  = 0.001 * $urandom_range(1, 10);
    real     length = RESET_LENGTH + 0.001 * $urandom_range(0, 16000);
    real     half   = core_side ? (CORE_PERIOD / 2.0) : (OTN_PERIOD / 2.0);
    bit      found  = 1'b0;
    int      starts_before;
    int      received_before;
    realtime fall_time;
    realtime release_time;
    realtime resume;
    string   name   = core_side ? "core" : "otn";

    ready_percent = $urandom_range(50, 100);
    parted_bits   = 0;
    pointer_bits  = 0;
    pointer_note  = "";
    kind_trials[kind]++;
    kind_steps[kind][choice]++;

    // Wait for the step
    for (int cycle = 0; cycle < STEP_LIMIT && !found; cycle++) begin
      if (core_side) begin
        @(negedge clk_core);
        if (core_step(target)) begin
          #(half - delta);
          found = core_step(target);
        end
      end
      else begin
        @(negedge clk_otn);
        if (otn_step(target)) begin
          #(half - delta);
          found = otn_step(target);
        end
      end
    end
    if (!found) begin
      fail($sformatf("%s pointer never stepped from %0d", name, target));
      return;
    end

    // Reset of copy A before the edge, of copy B after it
    tear_registers(1'b0);
    fall_time = $realtime;
    if (core_side) begin
      rst_core_n_a     = 1'b0;
      core_reset_on    = 1'b1;
      core_quiet_after = fall_time + delta + CORE_PERIOD;
      core_quiet_edges = 0;
    end
    else begin
      rst_otn_n_a     = 1'b0;
      otn_reset_on    = 1'b1;
      otn_reset_edges = 0;
      receiving       = 1'b0;
    end
    #(2.0 * delta);
    if (core_side) begin
      rst_core_n_b = 1'b0;
    end
    else begin
      rst_otn_n_b = 1'b0;
    end
    #(delta);
    tear_registers(1'b1);

    // Release, then the first frame and a few more
    #(fall_time + length - $realtime);
    if (core_side) begin
      rst_core_n_a  = 1'b1;
      rst_core_n_b  = 1'b1;
      core_reset_on = 1'b0;
    end
    else begin
      rst_otn_n_a  = 1'b1;
      rst_otn_n_b  = 1'b1;
      otn_reset_on = 1'b0;
    end
    releases++;
    release_time    = $realtime;
    starts_before   = frame_starts;
    received_before = frames_received;

    fork
      wait (frame_starts > starts_before);
      #(RESUME_LIMIT);
    join_any
    disable fork;
    if (frame_starts == starts_before) begin
      fail($sformatf("no frame within %0.1f ns of the %s reset release", RESUME_LIMIT, name));
    end
    else begin
      resume = last_start - release_time;
      if (resume > kind_slowest[kind]) begin
        kind_slowest[kind] = resume;
      end
      if (!core_side && resume > OTN_BOUND) begin
        fail($sformatf("first frame %0.3f ns after the otn reset release, bound %0.1f ns", resume, OTN_BOUND));
      end
    end

    fork
      wait (frames_received >= received_before + FRAMES_AFTER);
      #(TRIAL_LIMIT);
    join_any
    disable fork;
    if (frames_received < received_before + FRAMES_AFTER) begin
      fail($sformatf("%0d frames in %0.1f ns after the %s reset", frames_received - received_before,
                     TRIAL_LIMIT, name));
    end

    // Record
    total_parted += parted_bits;
    if (pointer_bits > 0) begin
      kind_torn[kind]++;
    end
    if ((trial_errors > 0 || pointer_bits > 0) && lines_reported < LINE_LIMIT) begin
      lines_reported++;
      $display("fifo tear: trial %0d: %s reset %0.0f ps before the step from %0d, %0d bits parted%s%s, %s",
               trial, name, delta * 1000.0, target, parted_bits, (pointer_note == "") ? "" : ": ",
               pointer_note, (trial_errors > 0) ? "FAIL" : "pass");
    end
  endtask

  // Both domains reset together, which clears both pointers
  task automatic reset_both();
    rst_core_n_a    = 1'b0;
    rst_core_n_b    = 1'b0;
    rst_otn_n_a     = 1'b0;
    rst_otn_n_b     = 1'b0;
    otn_reset_on    = 1'b1;
    otn_reset_edges = 0;
    receiving       = 1'b0;
    #(RESET_LENGTH + 8.0);
    rst_core_n_a = 1'b1;
    rst_core_n_b = 1'b1;
    rst_otn_n_a  = 1'b1;
    rst_otn_n_b  = 1'b1;
    otn_reset_on = 1'b0;
    releases++;
    #(4.0 * OTN_PERIOD);
  endtask

  initial begin
    process::self().srandom(SEED);
    reset_both();
    checking = 1'b1;

    // A failed trial can leave the FIFO stuck, so the next one starts from
    // a reset of both domains
    for (trial = 0; trial < TRIALS; trial++) begin
      trial_errors = 0;
      run_trial(trial % 2 == 0);
      if (trial_errors == 0) begin
        passed++;
      end
      else begin
        failed++;
        kind_failed[(trial % 2 == 0) ? 0 : 1]++;
        reset_both();
      end
    end

    // Summary
    $display("fifo tear: %5s %7s %5s %5s %6s %6s %6s %8s %7s %12s", "reset", "trials", "3->4", "7->8",
             "15->16", "31->0", "other", "pointer", "failed", "first frame");
    for (int kind = 0; kind < 2; kind++) begin
      $display("fifo tear: %5s %7d %5d %5d %6d %6d %6d %8d %7d %9.3f ns", (kind == 0) ? "core" : "otn",
               kind_trials[kind], kind_steps[kind][0], kind_steps[kind][1], kind_steps[kind][2],
               kind_steps[kind][3], kind_steps[kind][4], kind_torn[kind], kind_failed[kind],
               kind_slowest[kind]);
    end
    $display("fifo tear: pointer counts trials with pointer bits parted, first frame is the latest",
             " after a release");
    $display("fifo tear: %0d bits parted, %0d frames received, otn bound %0.1f ns", total_parted,
             frames_received, OTN_BOUND);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #(TRIALS * TRIAL_LIMIT + 1000.0);
    $fatal(1, "fifo tear: time-out in trial %0d", trial);
  end

endmodule
