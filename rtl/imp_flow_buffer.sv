// ============================================================================
// imp_flow_buffer.sv
// Per-flow unit queues in three banks
// ============================================================================

module imp_flow_buffer (
  input  logic         clk,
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

  function automatic logic [2:0] bank_of(logic [3:0] entry, logic [5:0] flow);
    logic [6:0] sum;
    sum = {3'b000, entry} + {1'b0, flow};
    return 3'b001 << (sum % 7'd3);
  endfunction

  function automatic logic [1:0] row_of(logic [3:0] entry);
    return 2'(entry / 4'd3);
  endfunction

  function automatic logic [3:0] queue_next(logic [3:0] pointer);
    return (pointer == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : pointer + 4'd1;
  endfunction

  // ==========================================================================
  // Flow pointers
  // ==========================================================================

  logic [4:0]  tail [64];
  logic [4:0]  head [64];
  logic [3:0]  flow_held [64];
  logic [4:0]  flow_after [64];
  logic [63:0] flow_full;
  logic [63:0] flow_eleven;
  logic [2:0]  flow_bank [64];
  logic [1:0]  flow_row [64];

  // Per-flow state of the tail entry, formed ahead of the flow selection.
  // Full and eleven held are equality tests, which are shallower than the
  // held count.
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      flow_held[i]   = units_held(tail[i], head[i]);
      flow_after[i]  = pointer_add(tail[i], 3'd1);
      flow_full[i]   = (tail[i][3:0] == head[i][3:0]) & (tail[i][4] != head[i][4]);
      flow_eleven[i] = (head[i] == {~flow_after[i][4], flow_after[i][3:0]});
      flow_bank[i]   = bank_of(tail[i][3:0], 6'(i));
      flow_row[i]    = row_of(tail[i][3:0]);
    end
  end

  // ==========================================================================
  // Write queue
  // ==========================================================================

  // Storage is written at the write pointer for every arriving unit; the
  // pointer advances only when the unit did not go straight to the bank
  // write register.
  logic [5:0]   queue_flow [QUEUE_DEPTH];
  logic [256:0] queue_unit [QUEUE_DEPTH];
  logic [3:0]   queue_write_pointer;
  logic [QUEUE_DEPTH-1:0] queue_read_select;
  logic [3:0]   queue_count;
  logic [3:0]   queue_count_next;
  logic         queued;
  logic [5:0]   queue_head_flow;
  logic [5:0]   queue_second_flow;
  logic [256:0] queue_head_unit;
  logic         enqueue;
  logic         queue_pop;
  logic         write_open;

  // The read pointer is one-hot, so that the head unit mux starts at a flop
  always_comb begin
    queue_head_unit   = '0;
    queue_second_flow = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_head_unit   = queue_head_unit | ({257{queue_read_select[i]}} & queue_unit[i]);
      queue_second_flow = queue_second_flow | ({6{queue_read_select[(i + QUEUE_DEPTH - 1) % QUEUE_DEPTH]}} & queue_flow[i]);
    end
  end

  assign queue_pop        = queued & write_open;
  assign enqueue          = unit_valid & (queued | ~write_open);
  assign queue_count_next = queue_count + 4'(enqueue) - 4'(queue_pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (unit_valid && queue_write_pointer == 4'(i)) begin
        queue_flow[i] <= unit_flow;
        queue_unit[i] <= unit_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_pointer <= 4'd0;
      queue_read_select   <= QUEUE_DEPTH'(1);
      queue_count         <= 4'd0;
      queued              <= 1'b0;
    end
    else begin
      if (enqueue) begin
        queue_write_pointer <= queue_next(queue_write_pointer);
      end
      if (queue_pop) begin
        queue_read_select <= {queue_read_select[QUEUE_DEPTH-2:0], queue_read_select[QUEUE_DEPTH-1]};
      end
      queue_count <= queue_count_next;
      queued      <= (queue_count_next != 4'd0);
    end
  end

  // Head flow copy, kept so that the pointer lookup starts from a flop
  always_ff @(posedge clk) begin
    if (!queued || (queue_pop && queue_count == 4'd1)) begin
      queue_head_flow <= unit_flow;
    end
    else if (queue_pop) begin
      queue_head_flow <= queue_second_flow;
    end
  end

  // ==========================================================================
  // Bank write register
  // ==========================================================================

  // The next unit to write, with its entry, bank and parity formed on load.
  // A unit of the flow written in the same cycle takes the entry after it.
  logic         load_valid;
  logic [5:0]   load_flow;
  logic [63:0]  load_select;
  logic [4:0]   load_tail;
  logic [4:0]   load_after;
  logic [2:0]   load_tail_bank;
  logic [1:0]   load_tail_row;
  logic         load_tail_full;
  logic         load_tail_eleven;
  logic [1:0]   load_row;
  logic [256:0] load_unit;
  logic         load_chain;
  logic         load_freed;
  logic [4:0]   load_position;
  logic [2:0]   load_bank;
  logic         load_full;
  logic [31:0]  load_parity;

  logic         write_valid;
  logic         write_full;
  logic [5:0]   write_flow;
  logic [4:0]   write_position;
  logic [4:0]   write_next_position;
  logic [1:0]   write_next_row;
  logic [2:0]   write_bank;
  logic [1:0]   write_row;
  logic [256:0] write_unit;
  logic [31:0]  write_parity;
  logic         write_go;
  logic         drop;

  assign load_valid = queued | unit_valid;
  assign load_flow  = queued ? queue_head_flow : unit_flow;
  assign load_unit  = queued ? queue_head_unit : unit_data;

  // Both candidate flows are decoded before the choice, which keeps the
  // queue state off the decoder
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      load_select[i] = queued ? (queue_head_flow == 6'(i)) : (unit_flow == 6'(i));
    end
  end

  always_comb begin
    load_tail        = '0;
    load_after       = '0;
    load_tail_bank   = '0;
    load_tail_row    = '0;
    load_tail_full   = 1'b0;
    load_tail_eleven = 1'b0;
    for (int i = 0; i < 64; i++) begin
      load_tail        = load_tail | ({5{load_select[i]}} & tail[i]);
      load_after       = load_after | ({5{load_select[i]}} & flow_after[i]);
      load_tail_bank   = load_tail_bank | ({3{load_select[i]}} & flow_bank[i]);
      load_tail_row    = load_tail_row | ({2{load_select[i]}} & flow_row[i]);
      load_tail_full   = load_tail_full | (load_select[i] & flow_full[i]);
      load_tail_eleven = load_tail_eleven | (load_select[i] & flow_eleven[i]);
    end
  end

  assign load_chain    = write_go & (write_flow == load_flow);
  assign load_freed    = free_valid & (free_flow == load_flow) & (free_count != 3'd0);
  assign load_position = load_chain ? write_next_position : load_tail;
  assign load_bank     = load_chain ? {write_bank[1:0], write_bank[2]} : load_tail_bank;
  assign load_row      = load_chain ? write_next_row : load_tail_row;
  assign load_full     = (load_chain ? load_tail_eleven : load_tail_full) & ~load_freed;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      load_parity[i] = ^load_unit[8 * i + 1 +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end
    else if (write_open) begin
      write_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_open) begin
      write_flow     <= load_flow;
      write_position <= load_position;
      write_bank     <= load_bank;
      write_row      <= load_row;
      write_full     <= load_full;
      write_unit     <= load_unit;
      write_parity   <= load_parity;
    end
  end

  assign write_next_position = pointer_add(write_position, 3'd1);
  assign write_next_row      = row_of(write_next_position[3:0]);

  // ==========================================================================
  // Read request register
  // ==========================================================================

  // A read reaches its bank one cycle after it is accepted and always wins
  // it. It is refused when the queue could exceed 12 units before the read
  // has passed: at 12, and at 11 while another read is about to win.
  logic       read_accept;
  logic       read_valid;
  logic [5:0] read_flow;
  logic [1:0] read_row;
  logic [2:0] read_bank;
  logic       read_lap;

  assign read_accept = rd_valid & rd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ready   <= 1'b0;
      read_valid <= 1'b0;
    end
    else begin
      rd_ready   <= (queue_count_next < 4'd11) | ((queue_count_next == 4'd11) & ~read_accept);
      read_valid <= read_accept;
    end
  end

  // Loaded every cycle, which keeps the late request valid off the enables
  always_ff @(posedge clk) begin
    read_flow <= rd_flow;
    read_row  <= row_of(rd_entry[3:0]);
    read_bank <= bank_of(rd_entry[3:0], rd_flow);
    read_lap  <= rd_entry[4];
  end

  // ==========================================================================
  // Bank arbitration and pointer updates
  // ==========================================================================

  assign drop       = write_valid & write_full;
  assign write_go   = write_valid & ~write_full & ~(read_valid & (|(read_bank & write_bank)));
  assign write_open = ~write_valid | drop | write_go;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (rst) begin
        tail[i] <= 5'd0;
      end
      else if (write_go && write_flow == 6'(i)) begin
        tail[i] <= write_next_position;
      end
    end
  end

  // Every flow adds its own gated count, which keeps the free off a shared
  // pointer mux and adder
  logic [2:0] flow_free_count [64];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      flow_free_count[i] = (free_valid && free_flow == 6'(i)) ? free_count : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (rst) begin
        head[i] <= 5'd0;
      end
      else begin
        head[i] <= pointer_add(head[i], flow_free_count[i]);
      end
    end
  end

  // ==========================================================================
  // Banks and side words
  // ==========================================================================

  logic [255:0] bank_read [3];
  logic [33:0]  side_read [3];

  // The macros run on the engine clock. A macro drives its read word only
  // until its next edge, so on the free clock a stop of the engine between
  // the read and the response register would lose the word.
  for (genvar k = 0; k < 3; k++) begin : g_bank
    logic       read_here;
    logic       write_here;
    logic [7:0] address;

    assign read_here  = read_valid & read_bank[k];
    assign write_here = write_go & write_bank[k];
    assign address    = read_here ? {read_flow, read_row} : {write_flow, write_row};

    imp_sram_1rw #(
      .DEPTH (256),
      .WIDTH (256)
    ) u_bank (
      .clk   (clk),
      .ce    (read_here | write_here),
      .we    (write_here),
      .addr  (address),
      .wdata (write_unit[256:1]),
      .rdata (bank_read[k])
    );

    imp_sram_1rw #(
      .DEPTH (256),
      .WIDTH (34)
    ) u_side (
      .clk   (clk),
      .ce    (read_here | write_here),
      .we    (write_here),
      .addr  (address),
      .wdata ({write_position[4], write_parity, write_unit[0]}),
      .rdata (side_read[k])
    );
  end

  // ==========================================================================
  // Read response
  // ==========================================================================

  // The macro outputs are registered before the check, so the error follows
  // the unit by one cycle.
  logic         response_pending;
  logic [2:0]   response_bank;
  logic         response_lap;
  logic [255:0] response_word;
  logic [33:0]  response_side;
  logic [31:0]  check_parity;
  logic         check_stored_lap;
  logic         check_lap;
  logic [31:0]  parity_fault;
  logic         check_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_pending <= 1'b0;
      rd_resp_valid    <= 1'b0;
      rd_resp_error    <= 1'b0;
    end
    else begin
      response_pending <= read_valid;
      rd_resp_valid    <= response_pending;
      rd_resp_error    <= rd_resp_valid & check_error;
    end
  end

  always_ff @(posedge clk) begin
    response_bank <= read_bank;
    response_lap  <= read_lap;
  end

  always_comb begin
    response_word = '0;
    response_side = '0;
    for (int k = 0; k < 3; k++) begin
      response_word = response_word | ({256{response_bank[k]}} & bank_read[k]);
      response_side = response_side | ({34{response_bank[k]}} & side_read[k]);
    end
  end

  always_ff @(posedge clk) begin
    rd_resp_unit     <= {response_word, response_side[0]};
    check_parity     <= response_side[32:1];
    check_stored_lap <= response_side[33];
    check_lap        <= response_lap;
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      parity_fault[i] = (^rd_resp_unit[8 * i + 1 +: 8]) ^ check_parity[i];
    end
  end

  assign check_error      = (|parity_fault) | (check_stored_lap != check_lap);
  assign event_unit_error = rd_resp_error;

  // ==========================================================================
  // High marks, lookup and events
  // ==========================================================================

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

  // A free or write in the same cycle is not applied. The scheduler looks
  // up a flow one cycle after the edge that applies its last free.
  always_ff @(posedge clk) begin
    look_head <= head[look_flow];
    look_held <= flow_held[look_flow];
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
