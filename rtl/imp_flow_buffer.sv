// ============================================================================
// imp_flow_buffer.sv
// Per-flow unit queues in three banks
// ============================================================================

module imp_flow_buffer (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         rst,

  input  logic         unit_valid,
  input  logic [5:0]   unit_flow,
  input  logic [256:0] unit_data,

  output logic [63:0]  high_mark,

  input  logic         rd_valid,
  input  logic [5:0]   rd_flow,
  input  logic [4:0]   rd_entry,
  output logic         rd_ready,
  output logic         rd_resp_valid,
  output logic [256:0] rd_resp_unit,
  output logic         rd_resp_error,

  input  logic         free_valid,
  input  logic [5:0]   free_flow,
  input  logic [2:0]   free_count,

  input  logic [5:0]   look_flow,
  output logic [4:0]   look_head,
  output logic [3:0]   look_held,

  output logic         event_unit_written,
  output logic         event_unit_dropped,
  output logic         event_unit_error
);

  localparam int QUEUE_DEPTH = 12;

  // ==========================================================================
  // Pointer arithmetic
  // ==========================================================================

  // Pointers are {lap, entry 0..11} and count modulo 24

  function automatic logic [3:0] units_held(logic [4:0] tail, logic [4:0] head);
    logic [3:0] difference;
    difference = tail[3:0] - head[3:0];
    if (tail[4] != head[4]) begin
      difference = difference + 4'd12;
    end
    return difference;
  endfunction

  function automatic logic [4:0] pointer_add(logic [4:0] pointer, logic [2:0] count);
    logic [4:0] sum;
    sum = {1'b0, pointer[3:0]} + {2'b00, count};
    if (sum >= 5'd12) begin
      return {~pointer[4], 4'(sum - 5'd12)};
    end
    return {pointer[4], sum[3:0]};
  endfunction

  function automatic logic [1:0] bank_of(logic [3:0] entry, logic [5:0] flow);
    logic [6:0] sum;
    sum = {3'b000, entry} + {1'b0, flow};
    return 2'(sum % 7'd3);
  endfunction

  function automatic logic [1:0] row_of(logic [3:0] entry);
    return 2'(entry / 4'd3);
  endfunction

  // ==========================================================================
  // Write queue
  // ==========================================================================

  // Storage is written at the write pointer for every arriving unit; the
  // pointer advances only when the unit was not written straight to its bank.
  logic [5:0]   queue_flow [QUEUE_DEPTH];
  logic [256:0] queue_unit [QUEUE_DEPTH];
  logic [3:0]   queue_write_pointer;
  logic [3:0]   queue_read_pointer;
  logic [3:0]   queue_count;
  logic         queue_full;
  logic [5:0]   queue_head_flow;

  logic         queued;
  logic         candidate_valid;
  logic [5:0]   candidate_flow;
  logic [256:0] candidate_unit;
  logic         dequeue;
  logic         enqueue;
  logic         queue_pop;

  assign queued          = (queue_count != 4'd0);
  assign candidate_valid = queued | unit_valid;
  assign candidate_flow  = queued ? queue_head_flow : unit_flow;
  assign candidate_unit  = queued ? queue_unit[queue_read_pointer] : unit_data;
  assign queue_pop       = queued & dequeue;
  assign enqueue         = unit_valid & (queued | ~dequeue);

  function automatic logic [3:0] queue_next(logic [3:0] pointer);
    return (pointer == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : pointer + 4'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (unit_valid) begin
      queue_flow[queue_write_pointer] <= unit_flow;
      queue_unit[queue_write_pointer] <= unit_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_pointer <= 4'd0;
      queue_read_pointer  <= 4'd0;
      queue_count         <= 4'd0;
      queue_full          <= 1'b0;
    end
    else begin
      if (enqueue) begin
        queue_write_pointer <= queue_next(queue_write_pointer);
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_next(queue_read_pointer);
      end
      queue_count <= queue_count + 4'(enqueue) - 4'(queue_pop);
      queue_full  <= (queue_count + 4'(enqueue) - 4'(queue_pop) == 4'(QUEUE_DEPTH));
    end
  end

  // Head flow copy, kept so that the pointer lookup starts from a flop
  always_ff @(posedge clk) begin
    if (!queued || (queue_pop && queue_count == 4'd1)) begin
      queue_head_flow <= unit_flow;
    end
    else if (queue_pop) begin
      queue_head_flow <= queue_flow[queue_next(queue_read_pointer)];
    end
  end

  // ==========================================================================
  // Flow pointers
  // ==========================================================================

  logic [4:0] tail [64];
  logic [4:0] head [64];

  // Per-flow state of the tail entry, formed ahead of the flow selection
  logic [63:0] flow_full;
  logic [2:0]  flow_bank [64];
  logic [1:0]  flow_row  [64];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      flow_full[i] = (tail[i][3:0] == head[i][3:0]) & (tail[i][4] != head[i][4]);
      flow_bank[i] = 3'b001 << bank_of(tail[i][3:0], 6'(i));
      flow_row[i]  = row_of(tail[i][3:0]);
    end
  end

  logic       candidate_full;
  logic [2:0] write_bank;
  logic [1:0] write_row;
  logic       write_lap;

  assign candidate_full = flow_full[candidate_flow];
  assign write_bank     = flow_bank[candidate_flow];
  assign write_row      = flow_row[candidate_flow];
  assign write_lap      = tail[candidate_flow][4];

  // ==========================================================================
  // Bank arbitration
  // ==========================================================================

  // A read wins its bank over the queue head, except when the queue is full.
  // The ready is then low for every read, which keeps it off the late bank
  // decision.
  logic       read_go;
  logic [2:0] read_bank;
  logic [1:0] read_row;
  logic       write_blocked;
  logic       write_go;
  logic       drop;

  assign rd_ready      = ~rst & ~queue_full;
  assign read_go       = rd_valid & rd_ready;
  assign read_bank     = 3'b001 << bank_of(rd_entry[3:0], rd_flow);
  assign read_row      = row_of(rd_entry[3:0]);
  assign write_blocked = read_go & (|(read_bank & write_bank));
  assign drop          = candidate_valid & candidate_full;
  assign write_go      = candidate_valid & ~candidate_full & ~write_blocked;
  assign dequeue       = drop | write_go;

  // Tail and head updates
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (rst) begin
        tail[i] <= 5'd0;
      end
      else if (write_go && candidate_flow == 6'(i)) begin
        tail[i] <= pointer_add(tail[i], 3'd1);
      end
    end
  end

  logic [4:0] freed_head;

  assign freed_head = pointer_add(head[free_flow], free_count);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (rst) begin
        head[i] <= 5'd0;
      end
      else if (free_valid && free_flow == 6'(i)) begin
        head[i] <= freed_head;
      end
    end
  end

  // ==========================================================================
  // Banks and side words
  // ==========================================================================

  logic [31:0]  write_parity;
  logic [255:0] bank_read [3];
  logic [33:0]  side_read [3];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      write_parity[i] = ^candidate_unit[8 * i + 1 +: 8];
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_bank
    logic       read_here;
    logic       write_here;
    logic [7:0] address;

    assign read_here  = read_go & read_bank[k];
    assign write_here = write_go & write_bank[k];
    assign address    = read_here ? {rd_flow, read_row} : {candidate_flow, write_row};

    imp_sram_1rw #(
      .DEPTH (256),
      .WIDTH (256)
    ) u_bank (
      .clk   (clk_free),
      .ce    (read_here | write_here),
      .we    (write_here),
      .addr  (address),
      .wdata (candidate_unit[256:1]),
      .rdata (bank_read[k])
    );

    imp_sram_1rw #(
      .DEPTH (256),
      .WIDTH (34)
    ) u_side (
      .clk   (clk_free),
      .ce    (read_here | write_here),
      .we    (write_here),
      .addr  (address),
      .wdata ({write_lap, write_parity, candidate_unit[0]}),
      .rdata (side_read[k])
    );
  end

  // ==========================================================================
  // Read response
  // ==========================================================================

  logic         response_pending;
  logic [2:0]   response_bank;
  logic         response_lap;
  logic [255:0] response_word;
  logic [33:0]  response_side;
  logic [31:0]  parity_fault;
  logic         response_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_pending <= 1'b0;
      rd_resp_valid    <= 1'b0;
      event_unit_error <= 1'b0;
    end
    else begin
      response_pending <= read_go;
      rd_resp_valid    <= response_pending;
      event_unit_error <= response_pending & response_error;
    end
  end

  always_ff @(posedge clk) begin
    response_bank <= read_bank;
    response_lap  <= rd_entry[4];
  end

  always_comb begin
    response_word = '0;
    response_side = '0;
    for (int k = 0; k < 3; k++) begin
      response_word = response_word | ({256{response_bank[k]}} & bank_read[k]);
      response_side = response_side | ({34{response_bank[k]}} & side_read[k]);
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      parity_fault[i] = (^response_word[8 * i +: 8]) ^ response_side[i + 1];
    end
  end

  assign response_error = (|parity_fault) | (response_side[33] != response_lap);

  always_ff @(posedge clk) begin
    rd_resp_unit  <= {response_word, response_side[0]};
    rd_resp_error <= response_error;
  end

  // ==========================================================================
  // High marks, lookup and events
  // ==========================================================================

  logic [3:0] flow_held [64];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      flow_held[i] = units_held(tail[i], head[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (rst) begin
        high_mark[i] <= 1'b0;
      end
      else begin
        high_mark[i] <= (flow_held[i] >= 4'd8);
      end
    end
  end

  // A free in the same cycle is applied to the lookup; a write in the same
  // cycle is not, so the held count can only be low by one.
  logic look_freed;

  assign look_freed = free_valid & (free_flow == look_flow);

  always_ff @(posedge clk) begin
    look_head <= pointer_add(head[look_flow], look_freed ? free_count : 3'd0);
    look_held <= flow_held[look_flow] - (look_freed ? {1'b0, free_count} : 4'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_unit_written <= 1'b0;
      event_unit_dropped <= 1'b0;
    end
    else begin
      event_unit_written <= write_go;
      event_unit_dropped <= drop;
    end
  end

endmodule
