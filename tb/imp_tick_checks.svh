// ============================================================================
// imp_tick_checks.svh
// Slot tick monitors and checks, included in imp_tb
// ============================================================================

  import imp_tick_model_pkg::*;

  localparam int TICK_BINS = 2 * SLOT_CYCLES;

  imp_tick_model tick_models [ENGINES];

  initial begin : tick_models_new
    for (int engine = 0; engine < ENGINES; engine++) begin
      tick_models[engine] = new();
    end
  end

  // ==========================================================================
  // Engine enables seen on the bus, and core resets
  // ==========================================================================

  realtime   core_edge_time   = 0.0;
  bit        fab_readyout     = 1'b1;
  bit        fab_response     = 1'b0;
  bit        watch_busy       = 1'b0;
  bit        watch_write      = 1'b0;
  bit [15:0] watch_address    = '0;
  longint    watch_first      = 0;
  realtime   watch_first_time = 0.0;

  always @(posedge clk_core) begin
    core_edge_time = $realtime;
  end

  // The slave's outputs are taken at the falling edge, where they are stable
  always @(negedge clk_fab) begin
    fab_readyout = ahb_hreadyout;
    fab_response = ahb_hresp;
  end

  // A CTRL write that ends OKAY takes effect on a core edge inside its transfer
  always @(posedge clk_fab) begin
    if (!rst_fab_n || test_mode) begin
      watch_busy = 1'b0;
    end else begin
      if (watch_busy && fab_readyout) begin
        int engine;
        engine = int'(watch_address[15:12]) - 1;
        if (watch_write && !fab_response && rst_core_n && engine >= 0 && engine < engines_present &&
            watch_address[11:0] == REG_CTRL) begin
          tick_models[engine].set_enable(ahb_hwdata[0], watch_first, core_cycle, watch_first_time);
        end
        watch_busy = 1'b0;
      end
      if (ahb_hsel && fab_readyout && !hready_block && ahb_htrans[1]) begin
        watch_busy       = 1'b1;
        watch_write      = ahb_hwrite;
        watch_address    = ahb_haddr;
        watch_first      = core_cycle;
        watch_first_time = core_edge_time;
      end
    end
  end

  always @(negedge rst_core_n) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      tick_models[engine].restart();
    end
  end

  // ==========================================================================
  // Frame offers on each slice
  // ==========================================================================

  // Beat 0 of a frame is offered when it first appears, and taken at the next
  // rising edge with server_ready high. The ready read at a falling edge is
  // the one that the rising edge before it used.
  longint    offer_count [ENGINES];
  realtime   offer_times [ENGINES][$];
  bit [ENGINES-1:0] offer_valid = '0;
  bit [ENGINES-1:0] offer_sof   = '0;

  initial begin : offer_counts_clear
    for (int lane = 0; lane < ENGINES; lane++) begin
      offer_count[lane] = 0;
    end
  end

  always @(negedge clk_otn) begin
    for (int lane = 0; lane < ENGINES; lane++) begin
      bit held;
      held = offer_valid[lane] && offer_sof[lane] && !server_ready[lane];
      if (rst_otn_n && server_valid[lane] === 1'b1 && server_sof[lane] === 1'b1 && !held) begin
        offer_count[lane]++;
        offer_times[lane].push_back($realtime);
        if (offer_times[lane].size() > 64) begin
          void'(offer_times[lane].pop_front());
        end
      end
      offer_valid[lane] = rst_otn_n && server_valid[lane] === 1'b1;
      offer_sof[lane]   = server_sof[lane] === 1'b1;
    end
  end

  // One frame per slot over the last `frames` offers. A slice that catches up
  // after a stall sends its frames about 0.3 ns a slot early, so 32 frames
  // tell it from one that follows the ticks.
  function automatic bit offers_steady(int lane, int frames);
    realtime span;
    realtime slot;
    int      last;
    last = offer_times[lane].size() - 1;
    if (last < frames) begin
      return 1'b0;
    end
    slot = SLOT_CYCLES * core_period;
    span = offer_times[lane][last] - offer_times[lane][last - frames];
    return span > frames * slot - 2.0 * otn_period && span < frames * slot + 2.0 * otn_period;
  endfunction

  task automatic wait_offers_steady(int lane, int limit_slots);
    int waited;
    waited = 0;
    while (!offers_steady(lane, 32) && waited < limit_slots) begin
      repeat (SLOT_CYCLES) @(posedge clk_core);
      waited++;
    end
    if (!offers_steady(lane, 32)) begin
      bench_error($sformatf("lane %0d: frames not at one per slot after waiting %0d slots", lane, waited));
    end
  endtask

  // ==========================================================================
  // Counter reads against the tick model
  // ==========================================================================

  // An engine read sampled on a core edge after `first` and at or before `last`
  task automatic tick_read(int engine, bit [11:0] offset, output bit [31:0] value, output longint first,
                           output longint last);
    first = core_cycle;
    engine_read(engine, offset, value);
    last = core_cycle;
  endtask

  // Counts lag their events by two edges, so the lower tick bound is taken
  // three edges before the read
  task automatic tick_identity(int engine, bit [31:0] frames, bit [31:0] lost, int held, longint first,
                               longint last, string what);
    longint low;
    longint high;
    longint counted;
    tick_models[engine].ticks(first - 3, last, low, high);
    counted = longint'(frames) + longint'(lost) + held;
    if (counted < low || counted > high) begin
      bench_error($sformatf("engine %0d, %s: CNT_FRAMES %0d + CNT_TICKS_LOST %0d + %0d held is %0d, %s", engine,
                            what, frames, lost, held, counted, $sformatf("model %0d to %0d ticks", low, high)));
    end
  endtask

  // With the lane quiet the held tick is 0 or 1 and no tick is lost. EVENT[4] is
  // set exactly when CNT_TICKS_LOST has moved since the bit was last cleared,
  // and check_counters then clears it.
  task automatic check_ticks_quiet(int engine, bit event_lost);
    bit [31:0] frames;
    bit [31:0] lost;
    bit [31:0] lost_again;
    longint    first;
    longint    last;
    longint    low;
    longint    high;
    longint    unused;

    tick_read(engine, REG_CNT_LOST, lost, unused, unused);
    tick_read(engine, REG_CNT_FRAMES, frames, first, last);
    tick_read(engine, REG_CNT_LOST, lost_again, unused, unused);
    if (lost_again != lost) begin
      bench_error($sformatf("engine %0d: CNT_TICKS_LOST went from %0d to %0d with the lane quiet", engine, lost,
                            lost_again));
    end
    tick_models[engine].ticks(first - 3, last, low, high);
    if (longint'(frames) + longint'(lost) < low - 1 || longint'(frames) + longint'(lost) > high) begin
      bench_error($sformatf("engine %0d: CNT_TICKS_LOST %0d with CNT_FRAMES %0d, model %0d to %0d ticks lost",
                            engine, lost, frames, low - 1 - longint'(frames), high - longint'(frames)));
    end
    if (event_lost != (longint'(lost) != tick_models[engine].lost_cleared)) begin
      bench_error($sformatf("engine %0d: EVENT[4] %0d with CNT_TICKS_LOST %0d, %0d when it was last cleared", engine,
                            event_lost, lost, tick_models[engine].lost_cleared));
    end
    tick_models[engine].lost_cleared = longint'(lost);
  endtask

  // ==========================================================================
  // Stalls that end at every position of the tick count
  // ==========================================================================

  // A stall starts as beat 0 of a frame is taken, so the slice holds beat 1 of
  // it and the frame builder waits inside the next one, the same at every
  // stall. It ends so that server_ready is first seen high in a half-cycle bin
  // of the tick count not used before, and the frame that waits then issues a
  // fixed number of core cycles later. The bins, counted from the earliest
  // enable edge, cover every phase of the count and so every cycle of issue.
  task automatic tick_stall_sweep(int lane);
    bit        used [TICK_BINS];
    longint    count;
    bit [31:0] frames;
    bit [31:0] lost;
    longint    first;
    longint    last;
    longint    unused;

    foreach (used[bin]) begin
      used[bin] = 1'b0;
    end
    for (int stall = 1; stall <= TICK_BINS; stall++) begin
      count = offer_count[lane];
      do begin
        @(negedge clk_otn);
        #(0.1);
      end while (offer_count[lane] == count);
      ready_mode[lane] = READY_LOW;

      // Frames stop within a slot, and a tick is held from the next
      repeat (2 * SLOT_CYCLES) @(posedge clk_core);
      tick_read(lane, REG_CNT_FRAMES, frames, unused, unused);
      tick_read(lane, REG_CNT_LOST, lost, first, last);
      tick_identity(lane, frames, lost, 1, first, last, $sformatf("stall %0d", stall));

      // Ready set now is driven at the next falling edge and seen at the rising edge after it
      forever begin
        int bin;
        @(negedge clk_otn);
        #(0.1);
        bin = int'($floor(2.0 * tick_models[lane].phase($realtime - 0.1 + 1.5 * otn_period, core_period)));
        if (bin >= 0 && bin < TICK_BINS && !used[bin]) begin
          used[bin] = 1'b1;
          break;
        end
      end
      ready_mode[lane] = READY_ALWAYS;
      repeat (3 * SLOT_CYCLES) @(posedge clk_core);
    end
  endtask

  // Each engine's stalls run in a process of their own
  bit [1:0] tick_sweeps = '0;

  for (genvar lane = 0; lane < 2; lane++) begin : g_tick_sweep
    initial begin
      wait (tick_sweeps[lane]);
      tick_stall_sweep(lane);
      tick_sweeps[lane] = 1'b0;
    end
  end

  // Ticks lost over the stalls of both engines in mid-traffic. Frames that
  // follow the ticks issue on the cycle after a tick, so between two such
  // frames the ticks counted are their distance in slots and the frames issued
  // are those offered, which gives the ticks lost exactly.
  task automatic slot_tick_stalls();
    longint    first_count [2];
    realtime   first_time [2];
    bit [31:0] lost_before [2];
    bit [31:0] lost_after [2];

    traffic[0].balanced_runs(0, FLOWS, 4, 4, 30);
    traffic[0].set_mix(5, 3, 4);
    traffic[1].balanced_runs(0, 16, 4, 4, 20);
    traffic[1].set_mix(5, 3, 4);
    for (int lane = 0; lane < 2; lane++) begin
      wait_offers_steady(lane, 8 * FLOWS);
      first_count[lane] = offer_count[lane];
      first_time[lane]  = offer_times[lane][offer_times[lane].size() - 1];
      engine_read(lane, REG_CNT_LOST, lost_before[lane]);
    end

    tick_sweeps = 2'b11;
    wait (tick_sweeps == 2'b00);

    drain(4'b0011, 4 * MULTIFRAME);
    for (int lane = 0; lane < 2; lane++) begin
      longint slots;
      longint frames;
      wait_offers_steady(lane, 8 * FLOWS);
      slots  = $rtoi((offer_times[lane][offer_times[lane].size() - 1] - first_time[lane]) /
                     (SLOT_CYCLES * core_period) + 0.5);
      frames = offer_count[lane] - first_count[lane];
      engine_read(lane, REG_CNT_LOST, lost_after[lane]);
      if (longint'(lost_after[lane] - lost_before[lane]) != slots - frames) begin
        bench_error($sformatf("engine %0d: CNT_TICKS_LOST rose by %0d over %0d stalls, model %0d (%0d ticks, %s)", lane,
                              lost_after[lane] - lost_before[lane], TICK_BINS, slots - frames, slots,
                              $sformatf("%0d frames", frames)));
      end
      $display("backpressure: engine %0d lost %0d ticks in %0d stalls over %0d slots", lane,
               lost_after[lane] - lost_before[lane], TICK_BINS, slots);
    end

    // EVENT[4] is set with its interrupt enable clear, then check_counters clears it
    check_irq_quiet();
    check_counters(0, 0, 4'b0000, 4'b0000, 3);
    check_counters(1, 0, 4'b0000, 4'b0000, 3);
  endtask

  // ==========================================================================
  // EVENT[4], EVENT_EN[4] and CNT_TICKS_LOST on the bus
  // ==========================================================================

  // Engine 0 runs with every event but EVENT[4] enabled. Six slots of low
  // server_ready lose ticks while the interrupt stays low.
  task automatic tick_lost_event_checks();
    bit [31:0] lost_first;
    bit [31:0] lost_next;

    engine_check(0, REG_EVENT, 32'h0);
    engine_read(0, REG_CNT_LOST, lost_first);
    ready_mode[0] = READY_LOW;
    repeat (6 * SLOT_CYCLES) @(posedge clk_core);
    ready_mode[0] = READY_ALWAYS;
    repeat (2 * SLOT_CYCLES) @(posedge clk_core);
    engine_read(0, REG_CNT_LOST, lost_next);
    if (lost_next == lost_first) begin
      bench_error("engine 0: no tick lost in six slots of low server_ready");
    end
    engine_check(0, REG_EVENT, 32'h10);
    repeat (10) @(posedge clk_fab);
    ahb_check(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
    if (ahb_irq !== 1'b0) begin
      bench_error("ahb_irq high for EVENT[4] with EVENT_EN[4] clear");
    end

    // Interrupt on EVENT[4] alone, which clears of the other bits leave set
    engine_write(0, REG_EVENT_EN, 32'h10);
    repeat (8) @(posedge clk_fab);
    ahb_check(ADDR_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF);
    if (ahb_irq !== 1'b1) begin
      bench_error("ahb_irq low for EVENT[4] with EVENT_EN[4] set");
    end
    engine_write(0, REG_EVENT, 32'hFFFF_FFEF);
    engine_check(0, REG_EVENT, 32'h10);

    // A write to the read-only CNT_TICKS_LOST is answered OKAY and ignored
    engine_write(0, REG_CNT_LOST, 32'hFFFF_FFFF);
    engine_check(0, REG_CNT_LOST, lost_next);
    engine_write(0, REG_CNT_LOST, 32'h0);
    engine_check(0, REG_CNT_LOST, lost_next);

    engine_write(0, REG_EVENT, 32'h10);
    engine_check(0, REG_EVENT, 32'h0);
    tick_models[0].lost_cleared = longint'(lost_next);
    repeat (8) @(posedge clk_fab);
    ahb_check(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
    if (ahb_irq !== 1'b0) begin
      bench_error("ahb_irq high after EVENT[4] was cleared");
    end
    engine_write(0, REG_EVENT_EN, 32'hF);
  endtask
