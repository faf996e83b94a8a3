// ============================================================================
// imp_scoreboard.sv
// Server slice frame decoder and checker
// ============================================================================

`timescale 1ns / 1ps

package imp_scoreboard_pkg;

  import imp_tb_pkg::*;
  import imp_ref_model_pkg::*;

  typedef enum int {
    SWITCH_NONE,
    SWITCH_OPEN,
    SWITCH_CLOSING
  } switch_state_t;

  typedef struct {
    int      flow;
    int      count;
    int      number;
    realtime at;
  } frame_record_t;

  // Pool lags, in 1/1024 frame
  localparam int LAG_MAX   = 2047;
  localparam int LAG_FLOOR = -1024;
  localparam int FRAME_LAG = 1024;

  // Lags of every flow under one hypothesis of the bank in use. A loose set has lost track of
  // the lags, so any member of its bank may take a pool slot.
  class imp_pool_lags;
    int bank;
    bit loose;
    bit zero;
    int lag [FLOWS];

    function new(int bank_index);
      bank  = bank_index;
      loose = 1'b0;
      zero  = 1'b1;
      foreach (lag[flow]) begin
        lag[flow] = 0;
      end
    endfunction

    function imp_pool_lags copy(int bank_index);
      imp_pool_lags other;
      other       = new(bank_index);
      other.loose = loose;
      other.zero  = zero;
      foreach (lag[flow]) begin
        other.lag[flow] = lag[flow];
      end
      return other;
    endfunction

    function bit same(imp_pool_lags other);
      if (other.bank != bank || other.loose != loose) begin
        return 1'b0;
      end
      foreach (lag[flow]) begin
        if (other.lag[flow] != lag[flow]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction
  endclass

  class imp_lane_scoreboard;
    int             lane;
    imp_lane_model  model;

    // Software's table writes
    bit [15:0]      calendar [2][CALENDAR_SLOTS];
    bit             calendar_known [2][CALENDAR_SLOTS];
    int             frame_rate [2][FLOWS];
    bit             rate_known [2][FLOWS];
    int             ingress_rate [2][FLOWS];
    bit             pool_member [2][FLOWS];
    int             pool_members [2];

    // Calendar walk
    bit             running;
    int             slot;
    int             multiframe;
    bit [1:0]       banks;
    switch_state_t  switch_state;
    int             switch_from;
    bit             walk_search;

    // Pool lags, one set for each bank hypothesis of the walk
    imp_pool_lags   pools [$];
    bit             slots_live;
    int             loose_windows;

    // Frame assembly
    bit             in_frame;
    int             beats;
    bit [7:0]       frame [FRAME_BYTES];
    bit             previous_valid;
    bit             previous_ready;
    bit             previous_sof;
    bit [127:0]     previous_data;
    bit             core_down;
    realtime        core_down_deadline;
    bit             stopped;
    realtime        stop_deadline;
    bit             offering;
    realtime        offer_time;

    // Per flow
    int             next_sequence [FLOWS];
    bit             jump_allowed [FLOWS];
    int             frames_lost [FLOWS];
    bit             lost_known;
    int             accumulator [2][FLOWS];
    bit             accumulator_loose [FLOWS];
    byte unsigned   stream [FLOWS][$];
    int             stream_bit [FLOWS];
    longint         stream_bits [FLOWS];
    bit             searching [FLOWS];

    bit             trace;

    // Frames seen while the log is on, and the first offer after an otn reset
    bit             log_on;
    frame_record_t  log [$];
    bit             awaiting_offer;
    realtime        first_offer;
    realtime        release_time;

    // Statistics
    longint         frames;
    longint         epoch_frames;
    longint         data_frames;
    longint         data_bytes;
    longint         units;
    longint         stalls;
    longint         partial_frames_cut;
    longint         pool_slots;
    longint         pool_floors;
    longint         pool_saturations;

    function new(int lane_index, imp_lane_model lane_model);
      lane  = lane_index;
      model = lane_model;
      for (int bank = 0; bank < 2; bank++) begin
        for (int index = 0; index < CALENDAR_SLOTS; index++) begin
          calendar[bank][index]       = 16'h0;
          calendar_known[bank][index] = 1'b0;
        end
        for (int flow = 0; flow < FLOWS; flow++) begin
          frame_rate[bank][flow]   = 0;
          rate_known[bank][flow]   = 1'b0;
          ingress_rate[bank][flow] = 0;
          pool_member[bank][flow]  = 1'b0;
        end
        pool_members[bank] = 0;
      end
      trace              = 1'b0;
      log_on             = 1'b0;
      awaiting_offer     = 1'b0;
      first_offer        = 0.0;
      release_time       = 0.0;
      frames             = 0;
      data_frames        = 0;
      data_bytes         = 0;
      units              = 0;
      stalls             = 0;
      partial_frames_cut = 0;
      pool_slots         = 0;
      pool_floors        = 0;
      pool_saturations   = 0;
      in_frame           = 1'b0;
      beats              = 0;
      previous_valid     = 1'b0;
      previous_ready     = 1'b0;
      previous_sof       = 1'b0;
      previous_data      = '0;
      core_down          = 1'b0;
      core_down_deadline = 0.0;
      stopped            = 1'b0;
      stop_deadline      = 0.0;
      offering           = 1'b0;
      offer_time         = 0.0;
      running            = 1'b0;
      loose_windows      = 0;
      restart();
    endfunction

    // Engine state after a core reset and a provisioning with zeroed contexts. The reset clears
    // the ingress rate copies, which hold the pool bits, but not the rate table.
    function void restart();
      imp_pool_lags first_lags;
      if (core_down) begin
        for (int bank = 0; bank < 2; bank++) begin
          for (int flow = 0; flow < FLOWS; flow++) begin
            ingress_rate[bank][flow] = 0;
            pool_member[bank][flow]  = 1'b0;
          end
          pool_members[bank] = 0;
        end
      end
      pools.delete();
      first_lags = new(0);
      pools.push_back(first_lags);
      slots_live   = 1'b0;
      slot         = 0;
      multiframe   = 0;
      banks        = 2'b01;
      switch_state = SWITCH_NONE;
      switch_from  = 0;
      walk_search  = 1'b0;
      core_down    = 1'b0;
      stopped      = 1'b0;
      epoch_frames = 0;
      lost_known   = 1'b0;
      for (int flow = 0; flow < FLOWS; flow++) begin
        next_sequence[flow]         = 0;
        jump_allowed[flow]     = 1'b0;
        frames_lost[flow]      = 0;
        accumulator[0][flow]    = 0;
        accumulator[1][flow]    = 0;
        accumulator_loose[flow] = 1'b0;
        stream[flow].delete();
        stream_bit[flow]       = 0;
        stream_bits[flow]      = 0;
        searching[flow]        = 1'b0;
      end
    endfunction

    function void set_calendar(int bank, int index, bit [15:0] half);
      calendar[bank][index]       = half;
      calendar_known[bank][index] = 1'b1;
    endfunction

    // A write that changes the pool of a bank in use cannot be placed against the slots that the
    // engine has passed and the scoreboard has not seen yet, so that bank's lags go loose. One that
    // removes the bank's last member is taken at once, and the bench makes none while slots run.
    function void set_rate(int bank, int flow, int rate, int ingress = 0, bit member = 1'b0);
      bit changed;
      changed = member != pool_member[bank][flow] || (member && ingress != ingress_rate[bank][flow]);
      pool_members[bank] += int'(member) - int'(pool_member[bank][flow]);
      frame_rate[bank][flow]   = rate;
      rate_known[bank][flow]   = 1'b1;
      ingress_rate[bank][flow] = ingress;
      pool_member[bank][flow]  = member;
      if (slots_live && changed) begin
        foreach (pools[index]) begin
          if (pools[index].bank == bank) begin
            lags_lost(pools[index], $sformatf("a write of flow %0d's rate word", flow));
          end
        end
      end
    endfunction

    function void start();
      running    = 1'b1;
      slots_live = 1'b1;
    endfunction

    function void switch_begin(int from_bank);
      switch_state = SWITCH_OPEN;
      switch_from  = from_bank;
    endfunction

    function void switch_end();
      switch_state = SWITCH_CLOSING;
    endfunction

    // A second core reset before the engine is provisioned again keeps the first deadline
    function void core_reset_begin(realtime deadline);
      if (!core_down) begin
        core_down_deadline = deadline;
      end
      core_down = 1'b1;
    endfunction

    // CTRL[0] cleared: a frame that issued before may still start until the deadline
    function void stop_begin(realtime deadline);
      stopped       = 1'b1;
      stop_deadline = deadline;
    endfunction

    function void stop_end();
      stopped = 1'b0;
    endfunction

    // A frame cut by the otn reset is discarded; frames after it may skip sequence numbers and slots
    function void otn_reset_begin();
      if (in_frame) begin
        partial_frames_cut++;
      end
      in_frame       = 1'b0;
      beats          = 0;
      previous_valid = 1'b0;
      offering       = 1'b0;
    endfunction

    // Frames lost at an earlier otn reset add up until the flow's next frame shows them
    function void otn_reset_end();
      walk_search    = 1'b1;
      awaiting_offer = 1'b1;
      release_time   = $realtime;
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (!jump_allowed[flow]) begin
          frames_lost[flow] = 0;
        end
        jump_allowed[flow]      = 1'b1;
        accumulator_loose[flow] = 1'b1;
      end
    endfunction

    function automatic int calendar_flow(int bank, int index, int frame_multiframe);
      bit [15:0] half;
      half = calendar[bank][index];
      if (bitrev4(4'(frame_multiframe)) < half[15:12]) begin
        return int'(half[5:0]);
      end
      return int'(half[11:6]);
    endfunction

    function automatic bit pool_slot(int bank, int index, int frame_multiframe);
      return calendar_known[bank][index] && pool_member[bank][calendar_flow(bank, index, frame_multiframe)];
    endfunction

    // ------------------------------------------------------------------------
    // Pool
    // ------------------------------------------------------------------------

    function automatic bit pool_used(int bank);
      return pool_members[bank] > 0;
    endfunction

    // Only a bank with members needs its lags
    function void lags_lost(imp_pool_lags lags, string cause);
      if (!lags.loose && pool_used(lags.bank)) begin
        loose_windows++;
        $display("note: lane %0d: pool lags of bank %0d unknown after %s, any member may take a pool slot %s",
                 lane, lags.bank, cause, "until a slot without members or a core reset");
      end
      lags.loose = 1'b1;
    endfunction

    // Step of every slot, before its flow is chosen; a bank without members makes every lag 0.
    // Returns the lags held at the limit.
    function automatic int pool_step(imp_pool_lags lags);
      int saturated;
      saturated = 0;
      if (!pool_used(lags.bank)) begin
        lags.loose = 1'b0;
        if (lags.zero) begin
          return 0;
        end
      end
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (pool_member[lags.bank][flow]) begin
          lags.lag[flow] = lags.lag[flow] + ingress_rate[lags.bank][flow];
          if (lags.lag[flow] > LAG_MAX) begin
            lags.lag[flow] = LAG_MAX;
            saturated++;
          end
        end else begin
          lags.lag[flow] = 0;
        end
      end
      lags.zero = !pool_used(lags.bank);
      return saturated;
    endfunction

    // Largest lag, lowest flow number among equal lags
    function automatic int pool_winner(imp_pool_lags lags);
      int best;
      best = -1;
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (pool_member[lags.bank][flow] && (best < 0 || lags.lag[flow] > lags.lag[best])) begin
          best = flow;
        end
      end
      return best;
    endfunction

    function void pool_take(imp_pool_lags lags, int flow);
      lags.lag[flow] = (lags.lag[flow] < 0) ? LAG_FLOOR : lags.lag[flow] - FRAME_LAG;
      lags.zero      = 1'b0;
    endfunction

    // Flow of a slot under one hypothesis, after the slot's step; -1 stands for any member of a
    // pool slot whose lags are loose
    function automatic int slot_flow(imp_pool_lags lags, int index, int frame_multiframe);
      int flow;
      flow = calendar_flow(lags.bank, index, frame_multiframe);
      if (!pool_member[lags.bank][flow]) begin
        return flow;
      end
      if (lags.loose) begin
        return -1;
      end
      return pool_winner(lags);
    endfunction

    function automatic bit slot_matches(imp_pool_lags lags, int index, int frame_multiframe, int flow);
      int wanted;
      if (!calendar_known[lags.bank][index]) begin
        return 1'b1;
      end
      wanted = slot_flow(lags, index, frame_multiframe);
      return wanted == flow || (wanted < 0 && pool_member[lags.bank][flow]);
    endfunction

    // Same match without lags, for a search that cannot follow them
    function automatic bit slot_may_match(int bank, int index, int frame_multiframe, int flow);
      int wanted;
      if (!calendar_known[bank][index]) begin
        return 1'b1;
      end
      wanted = calendar_flow(bank, index, frame_multiframe);
      return wanted == flow || (pool_member[bank][wanted] && pool_member[bank][flow]);
    endfunction

    function void advance_slot();
      slot++;
      if (slot == CALENDAR_SLOTS) begin
        slot       = 0;
        multiframe = (multiframe + 1) % 16;
      end
    endfunction

    // One set of lags for each possible bank, duplicates removed
    function void pool_prune();
      imp_pool_lags kept [$];
      foreach (pools[index]) begin
        bit twin;
        if (!banks[pools[index].bank]) begin
          continue;
        end
        twin = 1'b0;
        foreach (kept[other]) begin
          if (kept[other].same(pools[index])) begin
            twin = 1'b1;
          end
        end
        if (!twin) begin
          kept.push_back(pools[index]);
        end
      end
      for (int bank = 0; bank < 2; bank++) begin
        bit found;
        found = 1'b0;
        foreach (kept[index]) begin
          if (kept[index].bank == bank) begin
            found = 1'b1;
          end
        end
        if (banks[bank] && !found) begin
          imp_pool_lags lags;
          lags = new(bank);
          kept.push_back(lags);
          lags_lost(lags, "a bank without a hypothesis");
        end
      end
      pools = kept;
    endfunction

    // A bank that becomes possible at a slot 0 shares the accumulators' history so far
    function void open_bank(int bank);
      if (!banks[bank]) begin
        for (int flow = 0; flow < FLOWS; flow++) begin
          accumulator[bank][flow] = accumulator[1 - bank][flow];
        end
        banks[bank] = 1'b1;
      end
    endfunction

    // Calendar order of frames, with the bank switch allowed only at slot 0; returns the banks whose
    // calendar gives this flow
    // After an otn reset every slot passed over lost its frame. With one bank and a known calendar
    // the search stops where the slots passed over for this flow equal its sequence gap, and the
    // other flows' gaps are then known exactly. The pool lags step over the slots passed, so they
    // stay exact where the search is; where it is not, or finds no position, they go loose.
    function bit [1:0] walk(int flow, int gap);
      bit [1:0] possible;
      bit       pool_flow;

      if (walk_search) begin
        int skipped;
        int passed [FLOWS];
        int bank;
        bit exact;
        bit found;
        int start_slot;
        int start_multiframe;
        imp_pool_lags lags;
        imp_pool_lags saved;

        bank  = banks[0] ? 0 : 1;
        exact = banks != 2'b11 && switch_state == SWITCH_NONE && pools.size() == 1 &&
                (!pools[0].loose || !pool_used(bank));
        for (int index = 0; index < CALENDAR_SLOTS; index++) begin
          if (!calendar_known[bank][index]) begin
            exact = 1'b0;
          end
        end
        start_slot       = slot;
        start_multiframe = multiframe;
        found            = 1'b0;
        if (exact) begin
          lags  = pools[0];
          saved = lags.copy(bank);
          foreach (passed[index]) begin
            passed[index] = 0;
          end
          skipped = 0;
          while (skipped < 2 * CALENDAR_SLOTS) begin
            imp_pool_lags trial;
            int           wanted;
            trial = lags.copy(bank);
            void'(pool_step(trial));
            wanted = slot_flow(trial, slot, multiframe);
            if (wanted == flow && frames_lost[flow] + passed[flow] == gap) begin
              found = 1'b1;
              break;
            end
            passed[wanted]++;
            if (pool_slot(bank, slot, multiframe)) begin
              pool_take(trial, wanted);
            end
            lags = trial;
            advance_slot();
            skipped++;
          end
          if (found) begin
            foreach (passed[index]) begin
              frames_lost[index] += passed[index];
            end
            pools[0] = lags;
          end else begin
            bench_error($sformatf("lane %0d flow %0d: no calendar position after the otn reset gives a gap of %0d",
                                  lane, flow, gap));
            pools[0]   = saved;
            slot       = start_slot;
            multiframe = start_multiframe;
          end
        end
        lost_known = found;
        if (!found) begin
          foreach (pools[index]) begin
            lags_lost(pools[index], "an otn reset whose lost slots are not known");
          end
          skipped = 0;
          while (skipped < CALENDAR_SLOTS) begin
            if ((banks[0] && slot_may_match(0, slot, multiframe, flow)) ||
                (banks[1] && slot_may_match(1, slot, multiframe, flow))) begin
              break;
            end
            advance_slot();
            skipped++;
          end
        end
        walk_search = 1'b0;
      end

      // The new bank's lags start from the old bank's at every slot 0 where the switch may
      // take place
      if (slot == 0 && switch_state != SWITCH_NONE) begin
        if (banks[switch_from]) begin
          imp_pool_lags switched [$];
          open_bank(1 - switch_from);
          foreach (pools[index]) begin
            if (pools[index].bank == switch_from) begin
              switched.push_back(pools[index].copy(1 - switch_from));
            end
          end
          foreach (switched[index]) begin
            pools.push_back(switched[index]);
          end
        end
        if (switch_state == SWITCH_CLOSING) begin
          banks[switch_from] = 1'b0;
          switch_state       = SWITCH_NONE;
        end
        pool_prune();
      end

      // Step, choice and the winner's charge under each hypothesis that gives this flow
      possible = 2'b00;
      foreach (pools[index]) begin
        int saturated;
        saturated = pool_step(pools[index]);
        if (index == 0 && !pools[index].loose) begin
          pool_saturations += saturated;
        end
        if (banks[pools[index].bank] && slot_matches(pools[index], slot, multiframe, flow)) begin
          possible[pools[index].bank] = 1'b1;
        end
      end
      if (possible == 2'b00) begin
        string wanted;
        wanted = "";
        foreach (pools[index]) begin
          int choice;
          choice = slot_flow(pools[index], slot, multiframe);
          wanted = {wanted, (wanted == "") ? "" : " or ", pool_slot(pools[index].bank, slot, multiframe) ?
                    ((choice < 0) ? "the pool gives any member" : $sformatf("the pool gives flow %0d", choice)) :
                    $sformatf("the calendar gives flow %0d", choice)};
        end
        bench_error($sformatf("lane %0d: frame for flow %0d at slot %0d multiframe %0d, %s", lane, flow, slot,
                              multiframe, wanted));
        possible = banks;
        foreach (pools[index]) begin
          lags_lost(pools[index], "a frame that no hypothesis gives");
        end
      end else begin
        imp_pool_lags kept [$];
        foreach (pools[index]) begin
          if (banks[pools[index].bank] && slot_matches(pools[index], slot, multiframe, flow)) begin
            kept.push_back(pools[index]);
          end
        end
        pools = kept;
      end
      foreach (pools[index]) begin
        pool_flow = pool_member[pools[index].bank][flow];
        if (!calendar_known[pools[index].bank][slot]) begin
          if (pool_used(pools[index].bank)) begin
            lags_lost(pools[index], "a slot of an unknown calendar word");
          end
        end else if (pool_slot(pools[index].bank, slot, multiframe) && pool_flow) begin
          if (index == 0) begin
            pool_slots++;
            if (!pools[index].loose && pools[index].lag[flow] < 0) begin
              pool_floors++;
            end
          end
          pool_take(pools[index], flow);
        end
      end
      advance_slot();
      return possible;
    endfunction

    // Bits of a flow's stream from `offset` past the next unread bit
    function automatic bit [256:0] stream_unit(int flow, int offset);
      bit [279:0] window;
      int         position;
      int         base;
      position = stream_bit[flow] + offset;
      base     = position >> 3;
      window   = '0;
      for (int k = 0; k < 35; k++) begin
        if (base + k < stream[flow].size()) begin
          window[8*k +: 8] = stream[flow][base + k];
        end
      end
      window = window >> (position & 7);
      return window[256:0];
    endfunction

    function automatic int stream_available(int flow);
      return stream[flow].size() * 8 - stream_bit[flow];
    endfunction

    function void stream_consume(int flow, int count);
      int position;
      position = stream_bit[flow] + count;
      for (int k = 0; k < (position >> 3); k++) begin
        void'(stream[flow].pop_front());
      end
      stream_bit[flow] = position & 7;
    endfunction

    // Alignment after lost frames: the one bit phase at which every unit decodes and every block
    // decoded is awaited, in order. A phase 64 bits off can pass a few all-data units, so the
    // search looks at several units and waits for more while two phases pass.
    function void search(int flow);
      int available;
      int alignments;
      int chosen;

      available = stream_available(flow);
      if (available < 7 * UNIT_BITS) begin
        return;
      end
      alignments = 0;
      chosen     = 0;
      for (int phase = 0; phase < UNIT_BITS; phase++) begin
        int count;
        int position;
        bit anchored;
        bit valid;
        count    = (available - phase) / UNIT_BITS;
        position = 0;
        anchored = 1'b0;
        valid    = 1'b1;
        if (count > 16) begin
          count = 16;
        end
        for (int index = 0; index < count && valid; index++) begin
          bit [3:0][65:0] blocks;
          if (!decode_unit(stream_unit(flow, phase + index * UNIT_BITS), blocks)) begin
            valid = 1'b0;
            break;
          end
          for (int k = 0; k < 4; k++) begin
            if (!is_idle(blocks[k])) begin
              position = model.find(flow, blocks[k], position);
              if (position < 0) begin
                valid = 1'b0;
                break;
              end
              position++;
              anchored = 1'b1;
            end
          end
        end
        if (valid && anchored) begin
          alignments++;
          chosen = phase;
        end
      end

      if (alignments == 1) begin
        stream_consume(flow, chosen);
        searching[flow] = 1'b0;
        model.resync(flow);
      end else if (available > 16 * UNIT_BITS + UNIT_BITS) begin
        bench_error($sformatf("lane %0d flow %0d: %0d stream alignments after lost frames", lane, flow, alignments));
        stream_consume(flow, available);
        searching[flow] = 1'b0;
      end
    endfunction

    function void decode_stream(int flow);
      if (searching[flow]) begin
        search(flow);
        if (searching[flow]) begin
          return;
        end
      end
      while (stream_available(flow) >= UNIT_BITS) begin
        bit [3:0][65:0] blocks;
        bit [256:0]     unit;
        unit = stream_unit(flow, 0);
        stream_consume(flow, UNIT_BITS);
        units++;
        if (!decode_unit(unit, blocks)) begin
          bench_error($sformatf("lane %0d flow %0d: invalid 257-bit unit %h", lane, flow, unit));
          continue;
        end
        for (int k = 0; k < 4; k++) begin
          model.match(flow, blocks[k]);
        end
      end
    endfunction

    function void frame_done();
      int       flow;
      int       count;
      int       number;
      bit [7:0] check;
      bit [1:0] possible;
      bit [1:0] allowed;
      int       limit;
      int       gap;

      frames++;
      epoch_frames++;
      flow   = int'(frame[0][5:0]);
      count  = int'(frame[1]);
      number = int'({frame[3], frame[2]});
      check  = 8'h00;
      for (int index = 0; index < 7; index++) begin
        check ^= frame[index];
      end
      if (frame[0][7:6] != 2'b00 || frame[4] != 8'h00 || frame[5] != 8'h00 || frame[6] != 8'h00) begin
        bench_error($sformatf("lane %0d: frame header %02h %02h %02h %02h %02h %02h %02h %02h has reserved bits set",
                              lane, frame[0], frame[1], frame[2], frame[3], frame[4], frame[5], frame[6], frame[7]));
      end
      if (frame[7] != check) begin
        bench_error($sformatf("lane %0d: frame header check byte %02h, expected %02h", lane, frame[7], check));
      end
      if (!running) begin
        bench_error($sformatf("lane %0d: frame for flow %0d from an engine that is not running", lane, flow));
        return;
      end
      if (count > MAX_DATA_BYTES) begin
        bench_error($sformatf("lane %0d flow %0d: data count %0d", lane, flow, count));
        return;
      end
      for (int index = HEADER_BYTES + count; index < FRAME_BYTES; index++) begin
        if (frame[index] != 8'h00) begin
          bench_error($sformatf("lane %0d flow %0d: stuff byte %0d is %02h", lane, flow, index, frame[index]));
          break;
        end
      end

      if (trace) begin
        $display("frame lane %0d at %0.3f ns: slot %0d multiframe %0d flow %0d count %0d sequence %0d, %0d units %s",
                 lane, $realtime, slot, multiframe, flow, count, number, model.kept_most[flow] / 4,
                 $sformatf("kept, %0d bits received", stream_bits[flow]));
      end
      if (log_on) begin
        frame_record_t record;
        record.flow   = flow;
        record.count  = count;
        record.number = number;
        record.at     = $realtime;
        log.push_back(record);
      end
      gap      = (number - next_sequence[flow]) & 16'hFFFF;
      possible = walk(flow, gap);

      // After an otn reset the gap is exactly the flow's frames lost, when the walk knows them
      if (jump_allowed[flow] && lost_known && gap != frames_lost[flow]) begin
        bench_error($sformatf("lane %0d flow %0d: sequence %0d skips %0d frames, %0d of its slots lost their frames",
                              lane, flow, number, gap, frames_lost[flow]));
      end
      if (number != next_sequence[flow]) begin
        if (jump_allowed[flow] && gap < 16'h0100) begin
          stream[flow].delete();
          stream_bit[flow] = 0;
          searching[flow]  = 1'b1;
        end else begin
          bench_error($sformatf("lane %0d flow %0d: sequence %0d, expected %0d", lane, flow, number,
                                next_sequence[flow]));
        end
      end
      jump_allowed[flow] = 1'b0;
      frames_lost[flow]  = 0;
      next_sequence[flow]     = (number + 1) & 16'hFFFF;

      // Data count bound of the sigma-delta accumulator, kept exactly for each possible bank
      allowed = 2'b00;
      limit   = 0;
      for (int bank = 0; bank < 2; bank++) begin
        int rate;
        int bound;
        if (!possible[bank]) begin
          continue;
        end
        rate = rate_known[bank][flow] ? frame_rate[bank][flow] : RATE_FULL;
        if (rate > RATE_FULL) begin
          rate = RATE_FULL;
        end
        bound = accumulator_loose[flow] ? MAX_DATA_BYTES : (accumulator[bank][flow] + rate) / 256;
        if (bound > MAX_DATA_BYTES) begin
          bound = MAX_DATA_BYTES;
        end
        if (bound > limit) begin
          limit = bound;
        end
        if (count <= bound) begin
          allowed[bank]             = 1'b1;
          accumulator[bank][flow]   = accumulator[bank][flow] + rate - 256 * count;
          if (accumulator[bank][flow] > RATE_FULL || accumulator_loose[flow]) begin
            accumulator[bank][flow] = RATE_FULL;
          end
        end
      end
      if (allowed == 2'b00) begin
        bench_error($sformatf("lane %0d flow %0d: data count %0d above the accumulator's %0d", lane, flow, count,
                              limit));
      end else begin
        banks = allowed;
        pool_prune();
      end

      if (count > 0) begin
        data_frames++;
      end
      data_bytes        += count;
      stream_bits[flow] += 8 * count;
      model.freed_units[flow] = int'(stream_bits[flow] / UNIT_BITS);
      for (int index = 0; index < count; index++) begin
        stream[flow].push_back(frame[HEADER_BYTES + index]);
      end
      decode_stream(flow);
    endfunction

    // What the next rising edge of clk_otn takes; `held_in_reset` is set while valid must be low
    function void sample(bit valid, bit ready, bit sof, bit [127:0] data, bit held_in_reset, realtime now);
      if (held_in_reset) begin
        if (valid) begin
          bench_error($sformatf("lane %0d: server_valid high while the otn domain is in reset", lane));
        end
        previous_valid = 1'b0;
        return;
      end

      if (previous_valid && !previous_ready) begin
        if (!valid || sof != previous_sof || data != previous_data) begin
          bench_error($sformatf("lane %0d: beat changed or withdrawn while server_ready was low", lane));
        end
      end
      if (in_frame && !valid) begin
        bench_error($sformatf("lane %0d: server_valid low inside a frame after beat %0d", lane, beats));
        in_frame = 1'b0;
      end
      if (valid && !ready) begin
        stalls++;
      end

      // A frame starts when its beat 0 is first offered, which may be long before it is taken
      if (valid && sof && !in_frame && !offering) begin
        offering   = 1'b1;
        offer_time = now;
      end
      if (valid && sof && awaiting_offer) begin
        awaiting_offer = 1'b0;
        first_offer    = now;
      end

      if (valid && ready) begin
        if (sof) begin
          if (in_frame) begin
            bench_error($sformatf("lane %0d: frame cut after %0d beats", lane, beats));
          end
          if (core_down && offer_time > core_down_deadline) begin
            bench_error($sformatf("lane %0d: frame started after the core domain entered reset", lane));
          end
          if (stopped && offer_time > stop_deadline) begin
            bench_error($sformatf("lane %0d: frame started while the engine was disabled", lane));
          end
          offering = 1'b0;
          in_frame = 1'b1;
          beats    = 0;
        end else if (!in_frame) begin
          bench_error($sformatf("lane %0d: beat without start of frame", lane));
        end
        if (in_frame) begin
          for (int k = 0; k < 16; k++) begin
            frame[16 * beats + k] = data[8*k +: 8];
          end
          beats++;
          if (beats == FRAME_BEATS) begin
            in_frame = 1'b0;
            frame_done();
          end
        end
      end

      previous_valid = valid;
      previous_ready = ready;
      previous_sof   = sof;
      previous_data  = data;
    endfunction
  endclass

endpackage
