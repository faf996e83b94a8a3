// ============================================================================
// imp_scheduler.sv
// Calendar walk, pool slots, sigma-delta data counts, table access
// ============================================================================

module imp_scheduler (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst,
  input  logic        engine_enable,

  input  logic        switch_request,
  output logic        switch_pending,
  output logic        active_bank,
  output logic        event_switch_done,

  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [1:0]  tbl_table,
  input  logic [8:0]  tbl_index,
  input  logic [63:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [63:0] tbl_rdata,

  output logic        rate_wr_valid,
  output logic        rate_wr_bank,
  output logic [5:0]  rate_wr_flow,
  output logic [12:0] rate_wr_value,
  input  logic [1:0][63:0][12:0] rate_copies,

  output logic [5:0]  look_flow,
  input  logic [4:0]  look_head,
  input  logic [3:0]  look_held,

  output logic        issue_valid,
  output logic [5:0]  issue_flow,
  output logic [7:0]  issue_count,
  output logic [8:0]  issue_offset,
  output logic [4:0]  issue_head,
  output logic [15:0] issue_seq,
  output logic [2:0]  issue_free,
  input  logic        issue_ready,
  input  logic        frame_done,
  output logic        event_frame,
  output logic        event_tick_lost
);

  localparam logic [4:0]  TICK_LAST  = 5'd21;
  localparam logic [4:0]  TICK_HELD  = 5'd18;
  localparam logic [17:0] RATE_CAP   = 18'd47104;
  localparam logic [7:0]  DATA_LIMIT = 8'd184;

  localparam logic [1:0] TABLE_CALENDAR = 2'd0;
  localparam logic [1:0] TABLE_RATE     = 2'd1;
  localparam logic [1:0] TABLE_CONTEXT  = 2'd2;

  // Slot phases, in order
  typedef enum logic [3:0] {
    PHASE_CALENDAR = 4'd0,
    PHASE_CALENDAR_WAIT,
    PHASE_CALENDAR_DATA,
    PHASE_FLOW,
    PHASE_RATE,
    PHASE_RATE_WAIT,
    PHASE_RATE_DATA,
    PHASE_SUM,
    PHASE_RATE_BYTES,
    PHASE_WAIT_DONE,
    PHASE_HELD,
    PHASE_COUNT,
    PHASE_FINAL,
    PHASE_ISSUE
  } phase_t;

  typedef enum logic [2:0] {
    TABLE_IDLE = 3'd0,
    TABLE_READ,
    TABLE_READ_WAIT,
    TABLE_READ_DATA,
    TABLE_WRITE,
    TABLE_ACK
  } table_state_t;

  // Slot walk
  phase_t      phase;
  logic [4:0]  tick_count;
  logic        tick_pending;
  logic [7:0]  slot;
  logic [3:0]  multiframe;
  logic        frame_outstanding;
  logic        slot_bank;
  logic        flip_now;
  logic        held_due;
  logic        issue_accept;
  logic        tick_lost;

  // Macro ports, scheduler side
  logic        own_calendar_read;
  logic        own_rate_read;
  logic        own_context_read;
  logic        own_context_write;
  logic        calendar_issued;
  logic        calendar_arrived;
  logic        rate_issued;
  logic        rate_arrived;
  logic [31:0] calendar_word;
  logic [15:0] rate_word;
  logic [41:0] context_word;

  // Flow choice
  logic [15:0] half;
  logic [3:0]  multiframe_reversed;
  logic [5:0]  calendar_flow;
  logic [5:0]  slot_flow;

  // Pool
  logic        pool_step;
  logic        pool_take;
  logic        pool_slot;
  logic        pool_taken;
  logic [63:0] pool_members;
  logic [5:0]  pool_winner;

  // Sigma-delta
  logic [17:0] capped_rate;
  logic [17:0] rate_sum;
  logic [7:0]  rate_bytes;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] held_bits;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  held_eighths;
  logic [8:0]  held_bytes;
  logic [4:0]  head_entry;
  logic [7:0]  data_count;
  logic [17:0] rest;
  logic [11:0] data_bits;
  logic [8:0]  end_bit;
  logic [11:0] boundary [7];
  logic [6:0]  past_boundary;
  logic [11:0] beyond [7];
  logic [2:0]  units_freed;
  logic [8:0]  offset_after;
  logic [16:0] accumulator_after;
  logic [8:0]  offset_update;
  logic [15:0] sequence_update;

  // Table access
  table_state_t table_state;
  logic         table_served;
  logic         table_write;
  logic [1:0]   table_kind;
  logic [8:0]   table_index;
  logic [63:0]  table_data;
  logic         table_read_grant;
  logic         table_write_grant;
  logic         table_calendar_read;
  logic         table_rate_read;
  logic         table_context_read;
  logic         table_calendar_write;
  logic         table_rate_write;
  logic         table_context_write;
  logic [63:0]  table_read_word;
  logic [31:0]  calendar_merged;

  // Macro pins
  logic         calendar_ce;
  logic         calendar_we;
  logic [7:0]   calendar_address;
  logic [31:0]  calendar_wdata;
  logic [31:0]  calendar_rdata;
  logic         rate_ce;
  logic         rate_we;
  logic [6:0]   rate_address;
  logic [63:0]  rate_wdata;
  logic [63:0]  rate_rdata;
  logic         context_write_enable;
  logic [5:0]   context_write_address;
  logic [63:0]  context_write_data;
  logic         context_read_enable;
  logic [5:0]   context_read_address;
  logic [63:0]  context_rdata;

  // ==========================================================================
  // Slot tick and frame credit
  // ==========================================================================

  assign issue_accept = issue_valid & issue_ready;

  // A tick is lost when it comes while one is held and no frame takes the
  // held one in that cycle; a frame issued on the tick leaves the new one held
  assign tick_lost = engine_enable & (tick_count == TICK_LAST) & tick_pending & ~issue_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_count   <= 5'd0;
      tick_pending <= 1'b0;
    end
    else if (engine_enable) begin
      if (tick_count == TICK_LAST) begin
        tick_count <= 5'd0;
      end
      else begin
        tick_count <= tick_count + 5'd1;
      end

      // One tick is held at most while a frame waits
      if (tick_count == TICK_LAST) begin
        tick_pending <= 1'b1;
      end
      else if (issue_accept) begin
        tick_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_outstanding <= 1'b0;
    end
    else if (issue_accept) begin
      frame_outstanding <= 1'b1;
    end
    else if (frame_done) begin
      frame_outstanding <= 1'b0;
    end
  end

  // ==========================================================================
  // Slot phases
  // ==========================================================================

  // The bank flips before slot 0 of a multiframe is read
  assign flip_now = (phase == PHASE_CALENDAR) & engine_enable & (slot == 8'd0) & switch_pending;

  // The held count is sampled four cycles before the tick, not right after
  // the free. An earlier sample leaves the units of that wait in the buffer
  // for another slot, and a full lane then overflows twelve units.
  assign held_due = tick_pending | (tick_count >= TICK_HELD);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase      <= PHASE_CALENDAR;
      slot       <= 8'd0;
      multiframe <= 4'd0;
    end
    else if (engine_enable) begin
      case (phase)
        PHASE_WAIT_DONE: begin
          if (!frame_outstanding && held_due) begin
            phase <= PHASE_HELD;
          end
        end
        PHASE_ISSUE: begin
          if (issue_accept) begin
            phase <= PHASE_CALENDAR;
            slot  <= slot + 8'd1;
            if (slot == 8'hFF) begin
              multiframe <= multiframe + 4'd1;
            end
          end
        end
        default: begin
          phase <= phase_t'(phase + 4'd1);
        end
      endcase
    end
  end

  always_ff @(posedge clk_free) begin
    if (rst) begin
      active_bank       <= 1'b0;
      switch_pending    <= 1'b0;
      event_switch_done <= 1'b0;
      event_frame       <= 1'b0;
      event_tick_lost   <= 1'b0;
    end
    else begin
      event_switch_done <= flip_now;
      event_frame       <= issue_accept & engine_enable;
      event_tick_lost   <= tick_lost;
      if (flip_now) begin
        active_bank    <= ~active_bank;
        switch_pending <= 1'b0;
      end
      else if (switch_request) begin
        switch_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_CALENDAR) begin
      slot_bank <= active_bank ^ flip_now;
    end
  end

  // ==========================================================================
  // Scheduler reads, captured on the free clock
  // ==========================================================================

  // Requests count only in enabled cycles, the ones the gated flops see. The
  // macro pins are registered, so read data arrives two cycles after the
  // request. It is captured on the free clock, so a table access while the
  // engine is stopped cannot replace it.
  assign own_calendar_read = engine_enable & (phase == PHASE_CALENDAR);
  assign own_rate_read     = engine_enable & (phase == PHASE_RATE);
  assign own_context_read  = own_rate_read;
  assign own_context_write = engine_enable & issue_accept;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      calendar_issued  <= 1'b0;
      calendar_arrived <= 1'b0;
      rate_issued      <= 1'b0;
      rate_arrived     <= 1'b0;
    end
    else begin
      calendar_issued  <= own_calendar_read;
      calendar_arrived <= calendar_issued;
      rate_issued      <= own_rate_read;
      rate_arrived     <= rate_issued;
    end
  end

  always_ff @(posedge clk_free) begin
    if (calendar_arrived) begin
      calendar_word <= calendar_rdata;
    end
    if (rate_arrived) begin
      rate_word    <= rate_rdata[15:0];
      context_word <= context_rdata[41:0];
    end
  end

  // ==========================================================================
  // Flow choice
  // ==========================================================================

  assign half                = slot_bank ? calendar_word[31:16] : calendar_word[15:0];
  assign multiframe_reversed = {multiframe[0], multiframe[1], multiframe[2], multiframe[3]};
  assign calendar_flow       = (multiframe_reversed < half[15:12]) ? half[5:0] : half[11:6];

  // A slot whose calendar flow is a pool member is a pool slot, and its frame
  // goes to the member furthest behind its rate. The lags step as the slot's
  // calendar word is read, with the bank that the slot uses, and the largest
  // is ready three cycles later, when the flow is chosen. The chosen member
  // pays for its frame a cycle later, which keeps the calendar decode out of
  // the lag registers' path.
  assign pool_step = (phase == PHASE_CALENDAR);
  assign pool_slot = pool_members[calendar_flow];
  assign pool_take = (phase == PHASE_RATE) & pool_taken;

  always_ff @(posedge clk) begin
    if (phase == PHASE_FLOW) begin
      pool_taken <= pool_slot;
    end
  end

  imp_pool u_pool (
    .clk         (clk),
    .rst         (rst),
    .rate_copies (rate_copies),
    .step        (pool_step),
    .step_bank   (active_bank ^ flip_now),
    .take        (pool_take),
    .take_flow   (slot_flow),
    .members     (pool_members),
    .winner      (pool_winner)
  );

  always_ff @(posedge clk) begin
    if (phase == PHASE_FLOW) begin
      slot_flow <= pool_slot ? pool_winner : calendar_flow;
    end
  end

  assign look_flow = slot_flow;

  // ==========================================================================
  // Sigma-delta
  // ==========================================================================

  // Context fields: offset [8:0], accumulator [25:9], sequence [41:26]
  assign capped_rate = ({2'b00, rate_word} > RATE_CAP) ? RATE_CAP : {2'b00, rate_word};

  always_ff @(posedge clk) begin
    if (phase == PHASE_SUM) begin
      rate_sum <= {1'b0, context_word[25:9]} + capped_rate;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_RATE_BYTES) begin
      rate_bytes <= (rate_sum[17:8] > {2'b00, DATA_LIMIT}) ? DATA_LIMIT : rate_sum[15:8];
    end
  end

  // The free of the last frame is applied on the edge that ends frame_done,
  // and the lookup answer one cycle later reflects it.
  assign held_bits = {1'b0, look_held, 8'h00} + {9'h000, look_held} - {4'h0, context_word[8:0]};

  always_ff @(posedge clk) begin
    if (phase == PHASE_HELD) begin
      held_eighths <= held_bits[12:3];
      head_entry   <= look_head;
    end
  end

  // Negative only for a context that no longer matches the buffer
  assign held_bytes = held_eighths[9] ? 9'd0 : held_eighths[8:0];

  always_ff @(posedge clk) begin
    if (phase == PHASE_COUNT) begin
      data_count <= ({1'b0, rate_bytes} > held_bytes) ? held_bytes[7:0] : rate_bytes;
    end
  end

  // Unit boundaries past the offset, 257j - s, are ready before the count
  always_ff @(posedge clk) begin
    if (phase == PHASE_RATE_BYTES) begin
      for (int unit = 0; unit < 7; unit++) begin
        boundary[unit] <= 12'(257 * (unit + 1)) - {3'b000, context_word[8:0]};
      end
    end
  end

  assign rest       = rate_sum - {2'b00, data_count, 8'h00};
  assign data_bits  = {1'b0, data_count, 3'b000};
  assign end_bit    = context_word[8:0] + data_bits[8:0];

  always_comb begin
    units_freed  = 3'd0;
    offset_after = end_bit;
    for (int unit = 0; unit < 7; unit++) begin
      past_boundary[unit] = signed'(data_bits) >= signed'(boundary[unit]);
      beyond[unit]        = data_bits - boundary[unit];
      if (past_boundary[unit]) begin
        units_freed  = 3'(unit + 1);
        offset_after = beyond[unit][8:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_FINAL) begin
      issue_flow        <= slot_flow;
      issue_count       <= data_count;
      issue_offset      <= context_word[8:0];
      issue_head        <= head_entry;
      issue_seq         <= context_word[41:26];
      issue_free        <= units_freed;
      accumulator_after <= (rest > RATE_CAP) ? RATE_CAP[16:0] : rest[16:0];
      offset_update     <= offset_after;
      sequence_update   <= context_word[41:26] + 16'd1;
    end
  end

  assign issue_valid = (phase == PHASE_ISSUE) & tick_pending;

  // ==========================================================================
  // Table access
  // ==========================================================================

  // A request is taken once, then tbl_req must fall before the next one
  always_ff @(posedge clk_free) begin
    if (rst) begin
      table_state   <= TABLE_IDLE;
      table_served  <= 1'b0;
      tbl_ack       <= 1'b0;
      rate_wr_valid <= 1'b0;
    end
    else begin
      tbl_ack       <= 1'b0;
      rate_wr_valid <= table_rate_write;

      if (!tbl_req) begin
        table_served <= 1'b0;
      end

      case (table_state)
        TABLE_IDLE: begin
          if (tbl_req && !table_served) begin
            table_served <= 1'b1;
            if (tbl_write && (tbl_table != TABLE_CALENDAR)) begin
              table_state <= TABLE_WRITE;
            end
            else begin
              table_state <= TABLE_READ;
            end
          end
        end
        TABLE_READ: begin
          if (table_read_grant) begin
            table_state <= TABLE_READ_WAIT;
          end
        end
        TABLE_READ_WAIT: begin
          table_state <= TABLE_READ_DATA;
        end
        TABLE_READ_DATA: begin
          if (table_write) begin
            table_state <= TABLE_WRITE;
          end
          else begin
            table_state <= TABLE_ACK;
          end
        end
        TABLE_WRITE: begin
          if (table_write_grant) begin
            table_state <= TABLE_ACK;
          end
        end
        default: begin
          tbl_ack     <= 1'b1;
          table_state <= TABLE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_free) begin
    if ((table_state == TABLE_IDLE) && tbl_req && !table_served) begin
      table_write <= tbl_write;
      table_kind  <= tbl_table;
      table_index <= tbl_index;
      table_data  <= tbl_wdata;
    end
    else if (table_state == TABLE_READ_DATA) begin
      table_data[31:0] <= calendar_merged;
    end
  end

  // Scheduler accesses win each macro port
  assign table_read_grant = ((table_kind == TABLE_CALENDAR) & ~own_calendar_read)
                          | ((table_kind == TABLE_RATE) & ~own_rate_read)
                          | ((table_kind == TABLE_CONTEXT) & ~own_context_read)
                          | (table_kind == 2'd3);
  assign table_write_grant = ((table_kind == TABLE_CALENDAR) & ~own_calendar_read)
                           | ((table_kind == TABLE_RATE) & ~own_rate_read)
                           | ((table_kind == TABLE_CONTEXT) & ~own_context_write)
                           | (table_kind == 2'd3);

  assign table_calendar_read  = (table_state == TABLE_READ) & (table_kind == TABLE_CALENDAR) & ~own_calendar_read;
  assign table_rate_read      = (table_state == TABLE_READ) & (table_kind == TABLE_RATE) & ~own_rate_read;
  assign table_context_read   = (table_state == TABLE_READ) & (table_kind == TABLE_CONTEXT) & ~own_context_read;
  assign table_calendar_write = (table_state == TABLE_WRITE) & (table_kind == TABLE_CALENDAR) & ~own_calendar_read;
  assign table_rate_write     = (table_state == TABLE_WRITE) & (table_kind == TABLE_RATE) & ~own_rate_read;
  assign table_context_write  = (table_state == TABLE_WRITE) & (table_kind == TABLE_CONTEXT) & ~own_context_write;

  // Calendar writes replace one bank's half of the word read just before
  always_comb begin
    case (table_kind)
      TABLE_CALENDAR: table_read_word = {48'h0, table_index[8] ? calendar_rdata[31:16] : calendar_rdata[15:0]};
      TABLE_RATE:     table_read_word = rate_rdata;
      TABLE_CONTEXT:  table_read_word = context_rdata;
      default:        table_read_word = 64'h0;
    endcase
  end

  assign calendar_merged = table_index[8] ? {table_data[15:0], calendar_rdata[15:0]} : {calendar_rdata[31:16], table_data[15:0]};

  always_ff @(posedge clk_free) begin
    if ((table_state == TABLE_READ_DATA) && !table_write) begin
      tbl_rdata <= table_read_word;
    end
  end

  always_ff @(posedge clk_free) begin
    if (table_rate_write) begin
      rate_wr_bank  <= table_index[6];
      rate_wr_flow  <= table_index[5:0];
      rate_wr_value <= table_data[28:16];
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Macro pins come straight from flops
  always_ff @(posedge clk_free) begin
    if (rst) begin
      calendar_ce          <= 1'b0;
      calendar_we          <= 1'b0;
      rate_ce              <= 1'b0;
      rate_we              <= 1'b0;
      context_write_enable <= 1'b0;
      context_read_enable  <= 1'b0;
    end
    else begin
      calendar_ce          <= own_calendar_read | table_calendar_read | table_calendar_write;
      calendar_we          <= table_calendar_write;
      rate_ce              <= own_rate_read | table_rate_read | table_rate_write;
      rate_we              <= table_rate_write;
      context_write_enable <= own_context_write | table_context_write;
      context_read_enable  <= own_context_read | table_context_read;
    end
  end

  always_ff @(posedge clk_free) begin
    calendar_address      <= own_calendar_read ? slot : table_index[7:0];
    calendar_wdata        <= table_data[31:0];
    rate_address          <= own_rate_read ? {slot_bank, slot_flow} : table_index[6:0];
    rate_wdata            <= table_data;
    context_write_address <= own_context_write ? issue_flow : table_index[5:0];
    context_write_data    <= own_context_write ? {22'h000000, sequence_update, accumulator_after, offset_update} : table_data;
    context_read_address  <= own_context_read ? slot_flow : table_index[5:0];
  end

  imp_sram_1rw #(
    .DEPTH (256),
    .WIDTH (32)
  ) u_calendar (
    .clk   (clk_free),
    .ce    (calendar_ce),
    .we    (calendar_we),
    .addr  (calendar_address),
    .wdata (calendar_wdata),
    .rdata (calendar_rdata)
  );

  imp_sram_1rw #(
    .DEPTH (128),
    .WIDTH (64)
  ) u_rate (
    .clk   (clk_free),
    .ce    (rate_ce),
    .we    (rate_we),
    .addr  (rate_address),
    .wdata (rate_wdata),
    .rdata (rate_rdata)
  );

  imp_sram_2p u_context (
    .clk          (clk_free),
    .write_enable (context_write_enable),
    .write_addr   (context_write_address),
    .write_data   (context_write_data),
    .write_mask   ({64{1'b1}}),
    .read_enable  (context_read_enable),
    .read_addr    (context_read_address),
    .read_data    (context_rdata)
  );

endmodule
