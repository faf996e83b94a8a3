// ============================================================================
// imp_traffic.sv
// Client lane traffic patterns and block contents
// ============================================================================

`timescale 1ns / 1ps

package imp_traffic_pkg;

  import imp_tb_pkg::*;

  typedef enum int {
    PATTERN_OFF,
    PATTERN_ROUND_ROBIN,
    PATTERN_RUNS,
    PATTERN_WEIGHTED,
    PATTERN_DRAW,
    PATTERN_SCRIPT
  } pattern_t;

  // An empty step drives no block but puts its flow on the lane's flow field; a lost step is a
  // block whose unit the engine must drop
  typedef struct {
    int          flow;
    block_kind_t kind;
    bit          empty;
    bit          lost;
  } script_step_t;

  // A data block carries its lane, flow and a per-flow serial number, so any block seen at the
  // server side names its origin; control blocks carry the same fields above their type byte.
  class imp_lane_traffic;
    int           lane;
    imp_random    random;
    pattern_t     pattern;
    int           load;
    int           flows [$];
    int           weights [$];
    int           credits [$];
    int           run_longest;
    int           round_blocks;
    int           percent_control;
    int           percent_ordered_set;
    int           percent_idle;
    int           flow_control [FLOWS];
    int           flow_ordered_set [FLOWS];
    int           flow_idle [FLOWS];
    bit           group_masks;
    int           serial [FLOWS];
    int           sent [FLOWS];
    int           runs [$];
    int           run_lengths [$];
    int           run_flow;
    int           run_left;
    script_step_t script [$];
    longint       blocks_sent;

    function new(int lane_index, bit [63:0] seed);
      lane   = lane_index;
      random = new(seed + 64'(lane_index) * 64'h1000_0001);
      for (int flow = 0; flow < FLOWS; flow++) begin
        serial[flow]           = 0;
        sent[flow]             = 0;
        flow_control[flow]     = -1;
        flow_ordered_set[flow] = -1;
        flow_idle[flow]        = -1;
      end
      blocks_sent = 0;
      stop();
      set_mix(0, 0, 0);
    endfunction

    function void stop();
      pattern      = PATTERN_OFF;
      load         = 100;
      run_longest  = 4;
      round_blocks = 4;
      group_masks  = 1'b0;
      run_left     = 0;
      flows.delete();
      weights.delete();
      credits.delete();
      runs.delete();
      run_lengths.delete();
      script.delete();
    endfunction

    function void set_mix(int control, int ordered_set, int idle);
      percent_control     = control;
      percent_ordered_set = ordered_set;
      percent_idle        = idle;
    endfunction

    // Block mix of one flow, in place of the lane's
    function void set_flow_mix(int flow, int control, int ordered_set, int idle);
      flow_control[flow]     = control;
      flow_ordered_set[flow] = ordered_set;
      flow_idle[flow]        = idle;
    endfunction

    function void round_robin(int first, int count, int percent_load);
      stop();
      for (int flow = first; flow < first + count; flow++) begin
        flows.push_back(flow);
      end
      load    = percent_load;
      pattern = PATTERN_ROUND_ROBIN;
    endfunction

    // Every flow of the set gets `blocks` blocks per round, in runs of 1 to `longest`, rounds shuffled
    function void balanced_runs(int first, int count, int blocks, int longest, int percent_load);
      stop();
      for (int flow = first; flow < first + count; flow++) begin
        flows.push_back(flow);
      end
      round_blocks = blocks;
      run_longest  = longest;
      load         = percent_load;
      pattern      = PATTERN_RUNS;
    endfunction

    // Smooth weighted round robin; flow -1 stands for an empty cycle
    function void weighted(int flow_list [$], int weight_list [$]);
      stop();
      flows   = flow_list;
      weights = weight_list;
      foreach (flows[index]) begin
        credits.push_back(0);
      end
      pattern = PATTERN_WEIGHTED;
    endfunction

    // Independent draw in every cycle with the same weights, so that arrival times vary
    function void drawn(int flow_list [$], int weight_list [$]);
      weighted(flow_list, weight_list);
      pattern = PATTERN_DRAW;
    endfunction

    function void add_step(int flow, block_kind_t kind);
      script_step_t step;
      step.flow  = flow;
      step.kind  = kind;
      step.empty = 1'b0;
      step.lost  = 1'b0;
      script.push_back(step);
      pattern = PATTERN_SCRIPT;
    endfunction

    function void add_empty(int flow);
      add_step(flow, KIND_DATA);
      script[$].empty = 1'b1;
    endfunction

    function void add_lost(int flow, block_kind_t kind);
      add_step(flow, kind);
      script[$].lost = 1'b1;
    endfunction

    function bit script_done();
      return script.size() == 0;
    endfunction

    function void refill_runs();
      int order [$];
      foreach (flows[index]) begin
        int left;
        left = round_blocks;
        while (left > 0) begin
          int length;
          length = 1 + random.below(run_longest);
          if (length > left) begin
            length = left;
          end
          runs.push_back(flows[index]);
          run_lengths.push_back(length);
          left -= length;
        end
      end
      for (int index = runs.size() - 1; index > 0; index--) begin
        int other;
        int flow_swap;
        int length_swap;
        other              = random.below(index + 1);
        flow_swap          = runs[index];
        runs[index]        = runs[other];
        runs[other]        = flow_swap;
        length_swap        = run_lengths[index];
        run_lengths[index] = run_lengths[other];
        run_lengths[other] = length_swap;
      end
    endfunction

    function block_kind_t pick_kind(int flow);
      int draw;
      int control;
      int ordered_set;
      int idle;
      if (group_masks) begin
        int mask;
        int position;
        mask     = (sent[flow] / 4) % 16;
        position = sent[flow] % 4;
        return mask[position] ? KIND_CONTROL : KIND_DATA;
      end
      control     = (flow_control[flow] >= 0) ? flow_control[flow] : percent_control;
      ordered_set = (flow_ordered_set[flow] >= 0) ? flow_ordered_set[flow] : percent_ordered_set;
      idle        = (flow_idle[flow] >= 0) ? flow_idle[flow] : percent_idle;
      draw        = random.below(100);
      if (draw < idle) begin
        return KIND_IDLE;
      end
      draw -= idle;
      if (draw < ordered_set) begin
        return KIND_ORDERED_SET;
      end
      draw -= ordered_set;
      if (draw < control) begin
        return KIND_CONTROL;
      end
      return KIND_DATA;
    endfunction

    // In group mode the first control block of group g has type g mod 15, so every type comes first in some group
    function int group_type(int flow);
      int mask;
      int position;
      mask     = (sent[flow] / 4) % 16;
      position = sent[flow] % 4;
      if (!group_masks || (mask & ((1 << position) - 1)) != 0) begin
        return -1;
      end
      return (sent[flow] / 4) % 15;
    endfunction

    function bit [65:0] make_block(int flow, block_kind_t kind, int type_index);
      bit [63:0] payload;
      bit [7:0]  block_type;
      bit [63:0] noise;

      noise = random.next();
      if (kind == KIND_IDLE) begin
        return idle_block();
      end
      serial[flow]++;
      if (kind == KIND_DATA) begin
        payload = {2'(lane), 6'(flow), 24'(serial[flow]), noise[31:0]};
        return {payload, SYNC_DATA};
      end
      if (kind == KIND_ORDERED_SET) begin
        block_type = TYPE_ORDERED_SET;
      end else if (type_index >= 0) begin
        block_type = CONTROL_TYPES[type_index];
      end else begin
        block_type = CONTROL_TYPES[random.below(15)];
      end
      payload    = {2'(lane), 6'(flow), 24'(serial[flow]), noise[23:0], block_type};
      return {payload, SYNC_CONTROL};
    endfunction

    // Flow -1 on an empty cycle leaves the lane's flow field to the caller
    function void next(longint cycle, output bit valid, output int flow, output bit [65:0] block, output bit lost);
      block_kind_t kind;
      longint      count;
      int          position;

      valid = 1'b0;
      flow  = -1;
      block = '0;
      lost  = 1'b0;
      kind  = KIND_DATA;

      case (pattern)
        PATTERN_ROUND_ROBIN: begin
          if (!random.chance(load)) begin
            return;
          end
          count    = longint'(flows.size());
          position = int'(cycle % count);
          flow     = flows[position];
          kind     = pick_kind(flow);
        end
        PATTERN_RUNS: begin
          if (!random.chance(load)) begin
            return;
          end
          if (run_left == 0) begin
            if (runs.size() == 0) begin
              refill_runs();
            end
            run_flow = runs.pop_front();
            run_left = run_lengths.pop_front();
          end
          flow = run_flow;
          run_left--;
          kind = pick_kind(flow);
        end
        PATTERN_WEIGHTED: begin
          int total;
          int best;
          total = 0;
          best  = 0;
          foreach (flows[index]) begin
            credits[index] += weights[index];
            total          += weights[index];
            if (credits[index] > credits[best]) begin
              best = index;
            end
          end
          credits[best] -= total;
          if (flows[best] < 0) begin
            return;
          end
          flow = flows[best];
          kind = pick_kind(flow);
        end
        PATTERN_DRAW: begin
          int total;
          int draw;
          int chosen;
          total  = 0;
          chosen = 0;
          foreach (weights[index]) begin
            total += weights[index];
          end
          draw = random.below(total);
          foreach (weights[index]) begin
            if (draw < weights[index]) begin
              chosen = index;
              break;
            end
            draw -= weights[index];
          end
          if (flows[chosen] < 0) begin
            return;
          end
          flow = flows[chosen];
          kind = pick_kind(flow);
        end
        PATTERN_SCRIPT: begin
          script_step_t step;
          if (script.size() == 0) begin
            return;
          end
          step = script.pop_front();
          if (step.flow < 0) begin
            return;
          end
          flow = step.flow;
          if (step.empty) begin
            return;
          end
          kind = step.kind;
          lost = step.lost;
        end
        default: begin
          return;
        end
      endcase

      valid = 1'b1;
      block = make_block(flow, kind, group_type(flow));
      sent[flow]++;
      blocks_sent++;
    endfunction
  endclass

endpackage
