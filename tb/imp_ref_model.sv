// ============================================================================
// imp_ref_model.sv
// Ingress reference model and per-flow block matcher
// ============================================================================

`timescale 1ns / 1ps

package imp_ref_model_pkg;

  import imp_tb_pkg::*;

  typedef struct {
    bit [65:0] block;
    bit        idle;
    bit        optional;
    bit        lost;
    bit        uncertain;
    bit        tail;
    bit        window;
    bit [63:0] keep_mask;
    bit [63:0] delete_mask;
    longint    cycle;
  } entry_t;

  typedef struct {
    longint cycle;
    int     kept;
  } kept_mark_t;

  // The refill slot of a flow is the engine's cycle counter modulo 64, whose phase against the
  // bench's cycle count is unknown. The model carries all 64 phases (hypotheses) and drops those
  // that the idle counts seen at the output contradict.
  class imp_lane_model;
    int        lane;
    bit        accepting;
    bit        enable_changing;
    bit [63:0] flow_enable;
    int        rate_copy [2][FLOWS];
    int        active_bank;

    // Refill windows whose timing is known only within bounds
    longint    enable_start;
    longint    enable_end;
    bit        enable_fresh [FLOWS];
    longint    switch_start;
    longint    switch_end;
    longint    previous_switch_end;
    int        bank_before;

    // Tokens per phase hypothesis
    int        token_low  [64][FLOWS];
    int        token_high [64][FLOWS];
    longint    last_cycle [FLOWS];
    bit [63:0] live;

    // Counter ranges per hypothesis
    int        kept_low   [64][FLOWS];
    int        kept_high  [64][FLOWS];
    int        delete_low  [64];
    int        delete_high [64];
    int        accepted_blocks;
    int        uncertain_blocks;

    // High mark bounds
    int         kept_most [FLOWS];
    int         kept_least [FLOWS];
    int         freed_units [FLOWS];
    bit         parked [FLOWS];
    kept_mark_t kept_history [FLOWS][$];

    // Expected blocks
    entry_t    expected [FLOWS][$];
    int        pending_idles [FLOWS];
    bit        loose_next [FLOWS];
    bit        tail_mode [FLOWS];
    bit        optional_mode [FLOWS];
    bit        window_open;
    longint    carried;
    longint    matched_blocks;
    longint    skipped_blocks;
    longint    lost_blocks;
    longint    lost_seen;
    int        lost_flow_blocks [FLOWS];
    longint    missing_blocks;
    int        missing_flow_blocks [FLOWS];
    longint    first_missing_cycle;
    int        first_missing_flow;

    function new(int lane_index);
      lane = lane_index;
      for (int bank = 0; bank < 2; bank++) begin
        for (int flow = 0; flow < FLOWS; flow++) begin
          rate_copy[bank][flow] = 0;
        end
      end
      carried        = 0;
      matched_blocks = 0;
      skipped_blocks = 0;
      lost_blocks    = 0;
      lost_seen      = 0;
      foreach (lost_flow_blocks[flow]) begin
        lost_flow_blocks[flow]    = 0;
        missing_flow_blocks[flow] = 0;
      end
      missing_blocks      = 0;
      first_missing_cycle = -1;
      first_missing_flow  = -1;
      window_open    = 1'b0;
      restart();
    endfunction

    // Core reset: every flop of the engine returns to its reset value
    function void restart();
      accepting           = 1'b0;
      enable_changing     = 1'b0;
      flow_enable         = '0;
      active_bank         = 0;
      bank_before         = 0;
      switch_start        = -1;
      switch_end          = -1;
      previous_switch_end = -1;
      live                = '1;
      accepted_blocks     = 0;
      uncertain_blocks    = 0;
      for (int flow = 0; flow < FLOWS; flow++) begin
        rate_copy[0][flow]  = 0;
        rate_copy[1][flow]  = 0;
        enable_fresh[flow]  = 1'b1;
        last_cycle[flow]    = 0;
        kept_most[flow]     = 0;
        kept_least[flow]    = 0;
        freed_units[flow]   = 0;
        parked[flow]        = 1'b0;
        pending_idles[flow] = 0;
        loose_next[flow]    = 1'b0;
        tail_mode[flow]     = 1'b0;
        optional_mode[flow] = 1'b0;
        kept_history[flow].delete();
        expected[flow].delete();
      end
      for (int phase = 0; phase < 64; phase++) begin
        delete_low[phase]  = 0;
        delete_high[phase] = 0;
        for (int flow = 0; flow < FLOWS; flow++) begin
          token_low[phase][flow]  = 0;
          token_high[phase][flow] = 0;
          kept_low[phase][flow]   = 0;
          kept_high[phase][flow]  = 0;
        end
      end
    endfunction

    // Configuration mirrors
    function void set_rate(int bank, int flow, int value);
      rate_copy[bank][flow] = value;
    endfunction

    function void enable(longint start_cycle, longint end_cycle);
      accepting       = 1'b1;
      enable_changing = 1'b0;
      enable_start    = start_cycle;
      enable_end      = end_cycle;
      for (int flow = 0; flow < FLOWS; flow++) begin
        enable_fresh[flow] = 1'b1;
      end
    endfunction

    // A block sent while a CTRL[0] write is in flight may or may not be taken
    function void enable_change_begin();
      accepting       = 1'b1;
      enable_changing = 1'b1;
    endfunction

    // Engine disabled: its state holds. The refill counter stops for a time
    // that is known only within the two CTRL writes, so every refill phase
    // is possible again and the token counts are bounded only by their limits.
    function void hold();
      accepting       = 1'b0;
      enable_changing = 1'b0;
      for (int flow = 0; flow < FLOWS; flow++) begin
        int kept_least_phase;
        int kept_most_phase;
        kept_least_phase = 1 << 30;
        kept_most_phase  = 0;
        for (int phase = 0; phase < 64; phase++) begin
          if (live[phase]) begin
            kept_least_phase = (kept_low[phase][flow] < kept_least_phase) ? kept_low[phase][flow] : kept_least_phase;
            kept_most_phase  = (kept_high[phase][flow] > kept_most_phase) ? kept_high[phase][flow] : kept_most_phase;
          end
        end
        for (int phase = 0; phase < 64; phase++) begin
          kept_low[phase][flow]   = kept_least_phase;
          kept_high[phase][flow]  = kept_most_phase;
          token_low[phase][flow]  = TOKEN_MIN;
          token_high[phase][flow] = TOKEN_MAX;
        end
      end
      begin
        int deleted_least;
        int deleted_most;
        deleted_least = 1 << 30;
        deleted_most  = 0;
        for (int phase = 0; phase < 64; phase++) begin
          if (live[phase]) begin
            deleted_least = (delete_low[phase] < deleted_least) ? delete_low[phase] : deleted_least;
            deleted_most  = (delete_high[phase] > deleted_most) ? delete_high[phase] : deleted_most;
          end
        end
        for (int phase = 0; phase < 64; phase++) begin
          delete_low[phase]  = deleted_least;
          delete_high[phase] = deleted_most;
        end
      end
      live = '1;
    endfunction

    function void switch_begin(longint cycle);
      bank_before         = active_bank;
      active_bank         = 1 - active_bank;
      previous_switch_end = switch_end;
      switch_start        = cycle;
      switch_end          = 64'sh7FFF_FFFF_FFFF_FFFF;
    endfunction

    function void switch_end_at(longint cycle);
      switch_end = cycle;
    endfunction

    // Blocks lost to a reset need not come out; the idle counts around them are bounded above only
    function void mark_all_optional();
      for (int flow = 0; flow < FLOWS; flow++) begin
        foreach (expected[flow][index]) begin
          expected[flow][index].optional = 1'b1;
        end
        loose_next[flow] = 1'b1;
      end
    endfunction

    function void mark_optional_before(longint cycle);
      for (int flow = 0; flow < FLOWS; flow++) begin
        foreach (expected[flow][index]) begin
          if (expected[flow][index].cycle < cycle) begin
            expected[flow][index].optional = 1'b1;
          end
        end
      end
    endfunction

    // Count of t in (after, upto] at which flow refills, under one phase hypothesis
    function automatic longint refills(int flow, int phase, longint after, longint upto);
      longint first;
      longint count_after;
      longint count_upto;
      first = longint'((flow - phase) & 63);
      count_after = (after < first) ? 0 : (after - first) / 64 + 1;
      count_upto  = (upto < first) ? 0 : (upto - first) / 64 + 1;
      if (after < 0) begin
        count_after = 0;
      end
      return (count_upto > count_after) ? count_upto - count_after : 0;
    endfunction

    function automatic void rate_bounds(int flow, longint after, longint upto, output int low, output int high);
      int before_rate;
      int after_rate;
      before_rate = rate_copy[bank_before][flow];
      after_rate  = rate_copy[active_bank][flow];
      if (after >= switch_end) begin
        low  = after_rate;
        high = after_rate;
      end else if (upto <= switch_start && after >= previous_switch_end) begin
        low  = before_rate;
        high = before_rate;
      end else begin
        low  = (before_rate < after_rate) ? before_rate : after_rate;
        high = (before_rate > after_rate) ? before_rate : after_rate;
      end
    endfunction

    function automatic int saturate(longint value);
      if (value > TOKEN_MAX) begin
        return TOKEN_MAX;
      end
      if (value < TOKEN_MIN) begin
        return TOKEN_MIN;
      end
      return int'(value);
    endfunction

    // Units surely written at least 64 cycles ago, for a flow that never had a calendar slot
    function automatic int held_least(int flow, longint cycle);
      int kept;
      kept = 0;
      while (kept_history[flow].size() > 1 && kept_history[flow][1].cycle <= cycle - 64) begin
        void'(kept_history[flow].pop_front());
      end
      if (kept_history[flow].size() > 0 && kept_history[flow][0].cycle <= cycle - 64) begin
        kept = kept_history[flow][0].kept;
      end
      return kept / 4 - freed_units[flow];
    endfunction

    // One client block at the pins in bench cycle `cycle`; `lost` marks a block whose unit the
    // engine must drop, which the matcher then counts in lost_blocks when it is passed over
    function void accept(longint cycle, int flow, bit [65:0] block, bit lost);
      entry_t    entry;
      bit        high_mark_clear;
      bit        high_mark_set;
      int        rate_low;
      int        rate_high;
      bit [63:0] certain_keep;

      if (!accepting || !flow_enable[flow]) begin
        return;
      end

      entry.block       = block;
      entry.idle        = is_idle(block);
      entry.optional    = optional_mode[flow] | lost | enable_changing;
      entry.lost        = lost;
      entry.uncertain   = enable_changing;
      entry.tail        = tail_mode[flow];
      entry.window      = window_open;
      entry.cycle       = cycle;
      entry.keep_mask   = '0;
      entry.delete_mask = '0;

      // Taken or not, decided when the stream shows it. The CTRL[0] writes
      // come just before and after hold, which leaves the token counts at
      // their limits, so only the kept counts move here.
      if (enable_changing) begin
        if (entry.idle) begin
          bench_error($sformatf("lane %0d flow %0d: idle block sent during a CTRL write, which the model cannot bound",
                                lane, flow));
        end
        uncertain_blocks++;
        for (int phase = 0; phase < 64; phase++) begin
          kept_high[phase][flow]++;
        end
        kept_most[flow]++;
        expected[flow].push_back(entry);
        return;
      end
      accepted_blocks++;

      // Held units are bounded by the blocks kept over all phases, and within one phase by its own count
      high_mark_clear = (kept_most[flow] / 4 - freed_units[flow]) < HIGH_MARK;
      high_mark_set   = parked[flow] && held_least(flow, cycle) >= HIGH_MARK;
      rate_bounds(flow, enable_fresh[flow] ? enable_start : last_cycle[flow], cycle, rate_low, rate_high);

      for (int phase = 0; phase < 64; phase++) begin
        longint grow_low;
        longint grow_high;
        int     low;
        int     high;

        if (!live[phase]) begin
          continue;
        end
        if (enable_fresh[flow]) begin
          grow_low  = refills(flow, phase, enable_end + 16, cycle) * rate_low;
          grow_high = refills(flow, phase, enable_start - 16, cycle) * rate_high;
        end else begin
          grow_low  = refills(flow, phase, last_cycle[flow], cycle) * rate_low;
          grow_high = refills(flow, phase, last_cycle[flow], cycle) * rate_high;
        end
        low  = saturate(token_low[phase][flow] + grow_low);
        high = saturate(token_high[phase][flow] + grow_high);

        if (!entry.idle) begin
          low  = saturate(low - TOKEN_BLOCK);
          high = saturate(high - TOKEN_BLOCK);
          kept_low[phase][flow]++;
          kept_high[phase][flow]++;
        end else if (high < TOKEN_BLOCK || high_mark_set) begin
          entry.delete_mask[phase] = 1'b1;
          delete_low[phase]++;
          delete_high[phase]++;
        end else if (low >= TOKEN_BLOCK &&
                     (high_mark_clear || (kept_high[phase][flow] / 4 - freed_units[flow]) < HIGH_MARK)) begin
          entry.keep_mask[phase] = 1'b1;
          low  = saturate(low - TOKEN_BLOCK);
          high = saturate(high - TOKEN_BLOCK);
          kept_low[phase][flow]++;
          kept_high[phase][flow]++;
        end else begin
          low = saturate(low - TOKEN_BLOCK);
          kept_high[phase][flow]++;
          delete_high[phase]++;
        end
        token_low[phase][flow]  = low;
        token_high[phase][flow] = high;
      end
      enable_fresh[flow] = 1'b0;
      last_cycle[flow]   = cycle;

      certain_keep = entry.keep_mask | ~live;
      if (!entry.idle || certain_keep == '1) begin
        kept_least[flow]++;
      end
      if (!entry.idle || (entry.delete_mask | ~live) != '1) begin
        kept_most[flow]++;
      end
      if (parked[flow]) begin
        kept_mark_t mark;
        mark.cycle = cycle;
        mark.kept  = kept_least[flow];
        kept_history[flow].push_back(mark);
      end

      expected[flow].push_back(entry);
    endfunction

    // Position of an awaited block at or after `from`, or -1
    function int find(int flow, bit [65:0] block, int from);
      for (int index = from; index < expected[flow].size(); index++) begin
        if (!expected[flow][index].idle && expected[flow][index].block == block) begin
          return index;
        end
      end
      return -1;
    endfunction

    // The stream lost bits: idles seen since the last block no longer bound anything
    function void resync(int flow);
      pending_idles[flow] = 0;
      loose_next[flow]    = 1'b1;
    endfunction

    // A block sent during a CTRL write, shown taken by its own arrival or not
    // taken by the arrival of a later one
    function void settle_uncertain(int flow, bit taken);
      uncertain_blocks--;
      for (int phase = 0; phase < 64; phase++) begin
        if (taken) begin
          kept_low[phase][flow]++;
        end else begin
          kept_high[phase][flow]--;
        end
      end
      if (taken) begin
        accepted_blocks++;
        kept_least[flow]++;
      end else begin
        kept_most[flow]--;
      end
    endfunction

    // A block decoded from the server side
    function void match(int flow, bit [65:0] block);
      int        found;
      bit        loose;
      bit [63:0] consistent;
      int        least_all;
      int        most_all;

      if (is_idle(block)) begin
        pending_idles[flow]++;
        return;
      end

      found = -1;
      loose = loose_next[flow];
      foreach (expected[flow][index]) begin
        if (expected[flow][index].idle) begin
          if (expected[flow][index].optional) begin
            loose = 1'b1;
          end
          continue;
        end
        if (expected[flow][index].block == block) begin
          found = index;
          break;
        end
        if (expected[flow][index].optional) begin
          loose = 1'b1;
          continue;
        end
        for (int later = index + 1; later < expected[flow].size(); later++) begin
          if (!expected[flow][later].idle && expected[flow][later].block == block) begin
            found = later;
            break;
          end
        end
        if (found >= 0) begin
          bench_error($sformatf("lane %0d flow %0d: block %s missing, next seen is %s",
                                lane, flow, block_text(expected[flow][index].block), block_text(block)));
          loose = 1'b1;
        end
        break;
      end

      if (found < 0) begin
        bench_error($sformatf("lane %0d flow %0d: block %s not expected (duplicate, stale or corrupt)",
                              lane, flow, block_text(block)));
        pending_idles[flow] = 0;
        return;
      end

      consistent = '0;
      least_all  = 1 << 30;
      most_all   = 0;
      for (int phase = 0; phase < 64; phase++) begin
        int least;
        int most;
        if (!live[phase]) begin
          continue;
        end
        least = 0;
        most  = 0;
        for (int index = 0; index < found; index++) begin
          if (expected[flow][index].idle) begin
            if (expected[flow][index].keep_mask[phase]) begin
              least++;
            end
            if (!expected[flow][index].delete_mask[phase]) begin
              most++;
            end
          end
        end
        if (loose) begin
          least = 0;
        end
        if (least < least_all) begin
          least_all = least;
        end
        if (most > most_all) begin
          most_all = most;
        end
        if (pending_idles[flow] >= least && pending_idles[flow] <= most) begin
          consistent[phase] = 1'b1;
        end
      end
      if (consistent == '0) begin
        bench_error($sformatf("lane %0d flow %0d: %0d idles before %s, model allows %0d to %0d",
                              lane, flow, pending_idles[flow], block_text(block), least_all, most_all));
      end else begin
        live = consistent;
      end

      for (int index = 0; index <= found; index++) begin
        entry_t entry;
        entry = expected[flow].pop_front();
        if (entry.window) begin
          carried++;
        end
        if (entry.uncertain) begin
          settle_uncertain(flow, index == found);
          continue;
        end
        if (index < found && entry.optional && !entry.idle) begin
          skipped_blocks++;
          if (entry.lost) begin
            lost_blocks++;
            lost_flow_blocks[flow]++;
          end
        end

        // Awaited blocks passed over, already reported above
        if (index < found && !entry.optional && !entry.idle) begin
          missing_blocks++;
          missing_flow_blocks[flow]++;
          if (first_missing_cycle < 0 || entry.cycle < first_missing_cycle) begin
            first_missing_cycle = entry.cycle;
            first_missing_flow  = flow;
          end
        end
        if (index == found && entry.lost) begin
          lost_seen++;
        end
      end
      matched_blocks++;
      pending_idles[flow] = 0;
      loose_next[flow]    = 1'b0;
    endfunction

    // End of run: every block that had to come out did, and no surplus idles came out
    function void finish();
      for (int flow = 0; flow < FLOWS; flow++) begin
        int idles_ahead;
        bit block_seen;
        bit reported;
        idles_ahead = 0;
        block_seen  = 1'b0;
        reported    = 1'b0;
        foreach (expected[flow][index]) begin
          if (expected[flow][index].idle) begin
            if (!block_seen) begin
              idles_ahead++;
            end
            continue;
          end
          block_seen = 1'b1;
          if (!expected[flow][index].optional && !expected[flow][index].tail && !reported) begin
            bench_error($sformatf("lane %0d flow %0d: block %s sent at cycle %0d never came out",
                                  lane, flow, block_text(expected[flow][index].block),
                                  expected[flow][index].cycle));
            reported = 1'b1;
          end
        end
        if (pending_idles[flow] > idles_ahead) begin
          bench_error($sformatf("lane %0d flow %0d: %0d idles came out where at most %0d were sent",
                                lane, flow, pending_idles[flow], idles_ahead));
        end
      end
    endfunction

    // Counter checks against every live hypothesis
    function bit idles_deleted_possible(longint value);
      for (int phase = 0; phase < 64; phase++) begin
        if (live[phase] && value >= delete_low[phase] && value <= delete_high[phase]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void idles_deleted_range(output int low, output int high);
      low  = 1 << 30;
      high = 0;
      for (int phase = 0; phase < 64; phase++) begin
        if (live[phase]) begin
          if (delete_low[phase] < low) begin
            low = delete_low[phase];
          end
          if (delete_high[phase] > high) begin
            high = delete_high[phase];
          end
        end
      end
    endfunction

    function void units_range(output int low, output int high);
      low  = 1 << 30;
      high = 0;
      for (int phase = 0; phase < 64; phase++) begin
        int units_low;
        int units_high;
        if (!live[phase]) begin
          continue;
        end
        units_low  = 0;
        units_high = 0;
        for (int flow = 0; flow < FLOWS; flow++) begin
          units_low  += kept_low[phase][flow] / 4;
          units_high += kept_high[phase][flow] / 4;
        end
        if (units_low < low) begin
          low = units_low;
        end
        if (units_high > high) begin
          high = units_high;
        end
      end
    endfunction

    // Blocks sent before the flush that have neither come out nor been passed over
    function int awaited_before_tail(int flow);
      int count;
      count = 0;
      foreach (expected[flow][index]) begin
        if (!expected[flow][index].idle && !expected[flow][index].tail) begin
          count++;
        end
      end
      return count;
    endfunction
  endclass

endpackage
