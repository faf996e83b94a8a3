// ============================================================================
// imp_tb.sv
// Self-checking top-level testbench of imp_top
// ============================================================================

`timescale 1ns / 1ps

module imp_tb;

  import imp_tb_pkg::*;
  import imp_ref_model_pkg::*;
  import imp_scoreboard_pkg::*;
  import imp_traffic_pkg::*;

  localparam int ENGINES     = 4;
  localparam int SCAN_CHAINS = 40;
  localparam int MULTIFRAME  = CALENDAR_SLOTS * SLOT_CYCLES;
  localparam int RATE_SCALE  = 180928;
  localparam real OTN_NOMINAL = 1.142857;

  localparam bit [1:0] HTRANS_IDLE   = 2'b00;
  localparam bit [1:0] HTRANS_BUSY   = 2'b01;
  localparam bit [1:0] HTRANS_NONSEQ = 2'b10;
  localparam bit [1:0] HTRANS_SEQ    = 2'b11;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string     test_name   = "workload";
  bit [63:0] seed        = 64'd1;
  real       core_period = 0.64;
  real       otn_period  = OTN_NOMINAL;
  real       fab_period  = 2.0;
  real       scan_period = 5.0;
  real       otn_ppm     = 0.0;
  real       watchdog_us = 200.0;
  int        trace_lane  = 0;
  bit        bench_ready = 1'b0;
  imp_random bench_random;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic                         clk_core     = 1'b0;
  logic                         clk_otn      = 1'b0;
  logic                         clk_fab      = 1'b0;
  logic                         clk_scan     = 1'b0;
  logic                         rst_core_n   = 1'b0;
  logic                         rst_otn_n    = 1'b0;
  logic                         rst_fab_n    = 1'b0;
  logic                         test_mode    = 1'b0;
  logic                         scan_en      = 1'b0;
  logic [SCAN_CHAINS-1:0]       scan_in      = '0;
  logic [SCAN_CHAINS-1:0]       scan_out;
  logic [ENGINES-1:0]           client_valid = '0;
  logic [6*ENGINES-1:0]         client_flow  = '0;
  logic [66*ENGINES-1:0]        client_block = '0;
  logic [ENGINES-1:0]           server_valid;
  logic [ENGINES-1:0]           server_ready = '0;
  logic [ENGINES-1:0]           server_sof;
  logic [128*ENGINES-1:0]       server_data;
  logic                         ahb_hsel     = 1'b0;
  logic                         ahb_hwrite   = 1'b0;
  logic                         ahb_hready;
  logic [15:0]                  ahb_haddr    = '0;
  logic [1:0]                   ahb_htrans   = HTRANS_IDLE;
  logic [2:0]                   ahb_hsize    = 3'd2;
  logic [2:0]                   ahb_hburst   = 3'd0;
  logic [3:0]                   ahb_hprot    = 4'b0011;
  logic [31:0]                  ahb_hwdata   = '0;
  logic [31:0]                  ahb_hrdata;
  logic                         ahb_hreadyout;
  logic                         ahb_hresp;
  logic                         ahb_irq;
  logic                         hready_block = 1'b0;

  // Single slave on the bus, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout & ~hready_block;

  imp_top dut (
    .clk_core      (clk_core),
    .clk_otn       (clk_otn),
    .clk_fab       (clk_fab),
    .clk_scan      (clk_scan),
    .rst_core_n    (rst_core_n),
    .rst_otn_n     (rst_otn_n),
    .rst_fab_n     (rst_fab_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .client_valid  (client_valid),
    .client_flow   (client_flow),
    .client_block  (client_block),
    .server_valid  (server_valid),
    .server_ready  (server_ready),
    .server_sof    (server_sof),
    .server_data   (server_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq)
  );

  // ==========================================================================
  // Models, scoreboards and traffic, one per lane
  // ==========================================================================

  imp_lane_model      models  [ENGINES];
  imp_lane_scoreboard boards  [ENGINES];
  imp_lane_traffic    traffic [ENGINES];

  longint core_cycle      = 0;
  int     engines_present = ENGINES;
  bit     measure_window  = 1'b0;
  longint window_cycles  = 0;

  // ==========================================================================
  // Clocks, with every edge placed from the ideal period so the mean is exact
  // ==========================================================================

  initial begin : core_clock
    real edge_at;
    wait (bench_ready);
    edge_at = 0.37;
    #(edge_at);
    forever begin
      clk_core = ~clk_core;
      edge_at  = edge_at + core_period / 2.0;
      #(edge_at - $realtime);
    end
  end

  initial begin : otn_clock
    real edge_at;
    wait (bench_ready);
    edge_at = 0.91;
    #(edge_at);
    forever begin
      clk_otn = ~clk_otn;
      edge_at = edge_at + otn_period / 2.0;
      #(edge_at - $realtime);
    end
  end

  initial begin : fab_clock
    real edge_at;
    wait (bench_ready);
    edge_at = 1.23;
    #(edge_at);
    forever begin
      clk_fab = ~clk_fab;
      edge_at = edge_at + fab_period / 2.0;
      #(edge_at - $realtime);
    end
  end

  initial begin : scan_clock
    real edge_at;
    wait (bench_ready);
    edge_at = 2.05;
    #(edge_at);
    forever begin
      clk_scan = ~clk_scan;
      edge_at  = edge_at + scan_period / 2.0;
      #(edge_at - $realtime);
    end
  end

  // ==========================================================================
  // Reset edge counts: a domain leaves reset on the second edge that samples
  // its input high
  // ==========================================================================

  int      core_high_edges = 0;
  int      fab_high_edges  = 0;
  int      fab_low_edges   = 0;
  int      otn_low_edges   = 0;
  realtime core_leave_time = 0.0;
  realtime fab_edge_times [$];

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_high_edges <= 0;
    end else if (core_high_edges < 1000) begin
      core_high_edges <= core_high_edges + 1;
      if (core_high_edges == 1) begin
        core_leave_time <= $realtime;
      end
    end
  end

  always @(posedge clk_fab) begin
    fab_edge_times.push_back($realtime);
    if (fab_edge_times.size() > 512) begin
      void'(fab_edge_times.pop_front());
    end
    if (!rst_fab_n) begin
      fab_high_edges <= 0;
      fab_low_edges  <= fab_low_edges + 1;
    end else begin
      fab_low_edges <= 0;
      if (fab_high_edges < 1000) begin
        fab_high_edges <= fab_high_edges + 1;
      end
    end
  end

  // ==========================================================================
  // Client lanes: one block per lane per core cycle from the traffic patterns
  // ==========================================================================

  always @(posedge clk_core) begin
    if (bench_ready) begin
      core_cycle <= core_cycle + 1;
      if (measure_window) begin
        window_cycles <= window_cycles + 1;
      end
      for (int lane = 0; lane < ENGINES; lane++) begin
        bit        valid;
        int        flow;
        bit [65:0] block;
        bit        lost;
        bit [63:0] noise;

        traffic[lane].next(core_cycle, valid, flow, block, lost);
        noise = bench_random.next();
        client_valid[lane] <= valid;
        if (valid) begin
          client_flow[6*lane +: 6]   <= 6'(flow);
          client_block[66*lane +: 66] <= block;
          models[lane].window_open = measure_window;
          models[lane].accept(core_cycle, flow, block, lost);
        end else begin
          client_flow[6*lane +: 6]   <= (flow >= 0) ? 6'(flow) : noise[5:0];
          client_block[66*lane +: 66] <= {noise, 2'b10};
        end
      end
    end
  end

  // ==========================================================================
  // Server slices: ready pattern and scoreboard, sampled mid-cycle
  // ==========================================================================

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_BURSTS,
    READY_LOW
  } ready_mode_t;

  ready_mode_t ready_mode [ENGINES];
  int          ready_percent [ENGINES];
  int          ready_left [ENGINES];
  bit          ready_state [ENGINES];
  bit          monitor_on = 1'b0;

  function automatic bit next_ready(int lane);
    case (ready_mode[lane])
      READY_RANDOM: begin
        return bench_random.chance(ready_percent[lane]);
      end
      READY_BURSTS: begin
        if (ready_left[lane] == 0) begin
          ready_state[lane] = !ready_state[lane];
          ready_left[lane]  = ready_state[lane] ? 60 + bench_random.below(240) : 30 + bench_random.below(220);
        end
        ready_left[lane]--;
        return ready_state[lane];
      end
      READY_LOW: begin
        return 1'b0;
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  always @(negedge clk_otn) begin
    if (!rst_otn_n) begin
      otn_low_edges <= otn_low_edges + 1;
    end else begin
      otn_low_edges <= 0;
    end
    if (bench_ready) begin
      for (int lane = 0; lane < ENGINES; lane++) begin
        bit ready;
        ready = (!rst_otn_n) ? bench_random.chance(50) : next_ready(lane);
        server_ready[lane] <= ready;
        if (monitor_on && lane < engines_present) begin
          if ($isunknown({server_valid[lane], server_sof[lane]})) begin
            bench_error($sformatf("lane %0d: server_valid or server_sof unknown", lane));
          end
          if (!server_valid[lane] && server_sof[lane]) begin
            bench_error($sformatf("lane %0d: server_sof high without server_valid", lane));
          end
          boards[lane].sample(server_valid[lane], ready, server_sof[lane], server_data[128*lane +: 128],
                            !rst_otn_n && otn_low_edges >= 1, $realtime);
        end
      end
    end
  end

  // While the fab domain is in reset the slave holds the bus idle
  always @(negedge clk_fab) begin
    if (monitor_on && !rst_fab_n && fab_low_edges >= 1) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_irq !== 1'b0) begin
        bench_error("AHB slave not idle (hreadyout high, OKAY, irq low) during the fab reset");
      end
    end
  end

  // ==========================================================================
  // AHB-Lite master, driven and sampled at the falling edge of clk_fab
  // ==========================================================================

  typedef struct {
    bit        write;
    bit [15:0] address;
    bit [31:0] wdata;
    bit [2:0]  size;
    bit [1:0]  trans;
    bit        select;
    bit        check;
    bit        expect_error;
  } ahb_request_t;

  // Every waiting caller shares this one event, which keeps the simulator's trigger list short
  event         ahb_finished;
  ahb_request_t ahb_queue [$];
  int           ahb_issued        = 0;
  int           ahb_done          = 0;
  bit [31:0]    ahb_result_data   = '0;
  bit           ahb_result_error  = 1'b0;
  int           ahb_result_waits  = 0;
  realtime      ahb_free_time     = -1.0;
  realtime      ahb_address_edge  = 0.0;
  int           ahb_address_count = 0;
  bit           ahb_aborted       = 1'b0;
  int           ahb_engine_waits  = 0;
  int           ahb_transfers     = 0;

  task automatic ahb_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
  endtask

  // One process runs every transfer, so that the transfer code exists once. A transfer may
  // start at the falling edge where the previous one's end is seen, as a pipelined master does.
  initial begin : ahb_master
    ahb_request_t request;
    bit           ready;
    bit           response;
    bit           error_first;
    bit [31:0]    rdata;
    int           waits;

    forever begin
      wait (ahb_issued != ahb_done);
      request     = ahb_queue.pop_front();
      rdata       = '0;
      waits       = 0;
      error_first = 1'b0;
      response    = 1'b0;
      ahb_aborted = 1'b0;

      if ($realtime != ahb_free_time) begin
        @(negedge clk_fab);
      end
      while (fab_high_edges < 2) begin
        @(negedge clk_fab);
      end

      // Address phase, taken on the first rising edge with ahb_hready high
      ahb_hsel   = request.select;
      ahb_haddr  = request.address;
      ahb_htrans = request.trans;
      ahb_hwrite = request.write;
      ahb_hsize  = request.size;
      ahb_hburst = 3'(bench_random.below(8));
      ahb_hprot  = 4'(bench_random.below(16));
      forever begin
        ready = ahb_hready;
        @(negedge clk_fab);
        if (!rst_fab_n || ready) begin
          break;
        end
      end

      if (rst_fab_n) begin
        ahb_address_edge = fab_edge_times[fab_edge_times.size() - 1];
        ahb_address_count++;
        ahb_hsel   = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        ahb_haddr  = 16'(bench_random.next());
        ahb_hwdata = request.write ? request.wdata : 32'(bench_random.next());

        // Data phase
        forever begin
          ready    = ahb_hreadyout;
          response = ahb_hresp;
          rdata    = ahb_hrdata;
          if (ready) begin
            break;
          end
          if (error_first) begin
            bench_error($sformatf("AHB %h: wait state after the first ERROR cycle", request.address));
          end
          if (response) begin
            error_first = 1'b1;
          end
          waits++;
          if (waits > 400) begin
            bench_error($sformatf("AHB %h: no response after %0d wait states", request.address, waits));
            break;
          end
          @(negedge clk_fab);
          if (!rst_fab_n) begin
            break;
          end
        end
      end

      if (!rst_fab_n || !ready) begin
        ahb_idle();
        ahb_aborted = 1'b1;
      end else begin
        if (response && !error_first) begin
          bench_error($sformatf("AHB %h: ERROR response without its first cycle", request.address));
        end
        if (!response && error_first) begin
          bench_error($sformatf("AHB %h: OKAY after an ERROR first cycle", request.address));
        end
        if ($isunknown({ready, response})) begin
          bench_error($sformatf("AHB %h: unknown response", request.address));
        end
        if (request.check) begin
          if (response != request.expect_error) begin
            bench_error($sformatf("AHB %s %h: %s response, expected %s", request.write ? "write" : "read",
                                  request.address, response ? "ERROR" : "OKAY",
                                  request.expect_error ? "ERROR" : "OKAY"));
          end
          if (!response && request.address < 16'h1000 && waits != 0) begin
            bench_error($sformatf("AHB %h: global register answered after %0d wait states", request.address,
                                  waits));
          end
          if (!response && request.address >= 16'h1000 && (waits < 1 || waits > 20)) begin
            bench_error($sformatf("AHB %h: engine register answered after %0d wait states", request.address,
                                  waits));
          end
          if (!response && request.address >= 16'h1000 && waits > ahb_engine_waits) begin
            ahb_engine_waits = waits;
          end
        end
        ahb_free_time = $realtime;
        ahb_transfers++;
      end

      ahb_result_data  = rdata;
      ahb_result_error = response;
      ahb_result_waits = waits;
      ahb_done++;
      -> ahb_finished;
    end
  end

  task automatic ahb_request(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                             input bit [2:0] size, input bit [1:0] trans, input bit select, input bit check,
                             input bit expect_error);
    ahb_request_t request;
    int           ticket;
    request.write        = write;
    request.address      = address;
    request.wdata        = wdata;
    request.size         = size;
    request.trans        = trans;
    request.select       = select;
    request.check        = check;
    request.expect_error = expect_error;
    ahb_queue.push_back(request);
    ahb_issued++;
    ticket = ahb_issued;
    while (ahb_done != ticket) begin
      @(ahb_finished);
    end
  endtask

  task automatic ahb_transfer(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                              input bit [2:0] size, input bit [1:0] trans, input bit select,
                              output bit [31:0] rdata, output bit error, output int waits);
    ahb_request(write, address, wdata, size, trans, select, 1'b0, 1'b0);
    rdata = ahb_result_data;
    error = ahb_result_error;
    waits = ahb_result_waits;
  endtask

  task automatic ahb_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                            input bit expect_error, output bit [31:0] rdata);
    ahb_request(write, address, wdata, 3'd2, HTRANS_NONSEQ, 1'b1, 1'b1, expect_error);
    rdata = ahb_result_data;
  endtask

  task automatic ahb_write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] unused;
    ahb_access(1'b1, address, data, 1'b0, unused);
  endtask

  task automatic ahb_write_error(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] unused;
    ahb_access(1'b1, address, data, 1'b1, unused);
  endtask

  task automatic ahb_read(input bit [15:0] address, output bit [31:0] data);
    ahb_access(1'b0, address, 32'h0, 1'b0, data);
  endtask

  task automatic ahb_read_error(input bit [15:0] address);
    bit [31:0] unused;
    ahb_access(1'b0, address, 32'h0, 1'b1, unused);
  endtask

  task automatic ahb_check(input bit [15:0] address, input bit [31:0] expected, input bit [31:0] mask);
    bit [31:0] data;
    ahb_read(address, data);
    if (!ahb_aborted && (data & mask) != (expected & mask)) begin
      bench_error($sformatf("AHB read %h: %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  function automatic bit [15:0] engine_address(int engine, bit [11:0] offset);
    return 16'(16'h1000 * (engine + 1)) + 16'(offset);
  endfunction

  task automatic engine_write(int engine, bit [11:0] offset, bit [31:0] data);
    ahb_write(engine_address(engine, offset), data);
  endtask

  task automatic engine_read(int engine, bit [11:0] offset, output bit [31:0] data);
    ahb_read(engine_address(engine, offset), data);
  endtask

  task automatic engine_check(int engine, bit [11:0] offset, bit [31:0] expected);
    ahb_check(engine_address(engine, offset), expected, 32'hFFFF_FFFF);
  endtask

  // ==========================================================================
  // Table access through TBL_WDATA and TBL_CMD
  // ==========================================================================

  bit [31:0] table_data_low  [ENGINES];
  bit [31:0] table_data_high [ENGINES];
  bit        table_low_known [ENGINES];
  bit        table_high_known [ENGINES];

  function automatic bit [31:0] table_command(bit write, int table_id, int index);
    return {write, 5'b00000, 2'(table_id), 15'h0000, 9'(index)};
  endfunction

  task automatic table_write(int engine, int table_id, int index, bit [63:0] data);
    if (!table_low_known[engine] || table_data_low[engine] != data[31:0]) begin
      engine_write(engine, REG_TBL_WDATA_LO, data[31:0]);
      table_data_low[engine]  = data[31:0];
      table_low_known[engine] = 1'b1;
    end
    if (table_id != TABLE_CALENDAR && (!table_high_known[engine] || table_data_high[engine] != data[63:32])) begin
      engine_write(engine, REG_TBL_WDATA_HI, data[63:32]);
      table_data_high[engine]  = data[63:32];
      table_high_known[engine] = 1'b1;
    end
    engine_write(engine, REG_TBL_CMD, table_command(1'b1, table_id, index));
  endtask

  task automatic table_read(int engine, int table_id, int index, output bit [63:0] data);
    bit [31:0] low;
    bit [31:0] high;
    engine_write(engine, REG_TBL_CMD, table_command(1'b0, table_id, index));
    engine_read(engine, REG_TBL_RDATA_LO, low);
    engine_read(engine, REG_TBL_RDATA_HI, high);
    data = {high, low};
  endtask

  // ==========================================================================
  // Provisioning plans
  // ==========================================================================

  bit [15:0] plan_calendar [ENGINES][2][CALENDAR_SLOTS];
  bit        plan_calendar_valid [ENGINES][2];
  int        plan_ingress [ENGINES][2][FLOWS];
  int        plan_frame_rate [ENGINES][2][FLOWS];
  bit        plan_pool [ENGINES][2][FLOWS];
  bit [63:0] plan_enable [ENGINES];
  bit [15:0] plan_sequence [ENGINES][FLOWS];

  function automatic bit [15:0] half_word(int flow_a, int flow_b, int share);
    return {4'(share), 6'(flow_b), 6'(flow_a)};
  endfunction

  // First sequence numbers differ per flow but share their high bits, so that a context write
  // changes only TBL_WDATA_LO from one flow to the next
  function automatic void plan_clear(int engine);
    bit [15:0] base;
    for (int bank = 0; bank < 2; bank++) begin
      plan_calendar_valid[engine][bank] = 1'b0;
      for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
        plan_calendar[engine][bank][slot] = 16'h0;
      end
      for (int flow = 0; flow < FLOWS; flow++) begin
        plan_ingress[engine][bank][flow]    = 0;
        plan_frame_rate[engine][bank][flow] = 0;
        plan_pool[engine][bank][flow]       = 1'b0;
      end
    end
    plan_enable[engine] = '0;
    base = 16'(bench_random.next());
    for (int flow = 0; flow < FLOWS; flow++) begin
      plan_sequence[engine][flow] = {base[15:6], 6'(flow)};
    end
  endfunction

  // Slot s goes wholly to flows[s mod count]
  function automatic void plan_slots(int engine, int bank, int flows [$]);
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      int flow;
      flow = flows[slot % flows.size()];
      plan_calendar[engine][bank][slot] = half_word(flow, flow, 0);
    end
    plan_calendar_valid[engine][bank] = 1'b1;
  endfunction

  function automatic int sixteenths(int engine, int bank, int flow);
    int total;
    total = 0;
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      bit [15:0] half;
      half = plan_calendar[engine][bank][slot];
      if (int'(half[5:0]) == flow) begin
        total += (half[5:0] == half[11:6]) ? 16 : int'(half[15:12]);
      end else if (int'(half[11:6]) == flow) begin
        total += 16 - int'(half[15:12]);
      end
    end
    return total;
  endfunction

  // Ingress rate r for a flow outside the pool, and its frame rate from the sixteenths the
  // calendar gives it
  function automatic void plan_rate(int engine, int bank, int flow, int rate);
    int q;
    longint frame_rate;
    q = sixteenths(engine, bank, flow);
    plan_ingress[engine][bank][flow] = rate;
    plan_pool[engine][bank][flow]    = 1'b0;
    if (q == 0) begin
      frame_rate = 0;
    end else begin
      frame_rate = (longint'(RATE_SCALE) * rate + q - 1) / q;
    end
    if (frame_rate > 65535) begin
      frame_rate = 65535;
    end
    plan_frame_rate[engine][bank][flow] = int'(frame_rate);
  endfunction

  // q = ceil(r x 706.75 / 184), where 706.75 / 184 = 2827 / 736
  function automatic int rate_sixteenths(int rate);
    return (rate * 2827 + 735) / 736;
  endfunction

  // A pool member's frame rate comes from its q, since the pool and not the calendar serves it
  function automatic void plan_pooled(int engine, int bank, int flow, int rate);
    int q;
    q = rate_sixteenths(rate);
    plan_ingress[engine][bank][flow]    = rate;
    plan_pool[engine][bank][flow]       = 1'b1;
    plan_frame_rate[engine][bank][flow] = (q == 0) ? 0 : int'((longint'(RATE_SCALE) * rate + q - 1) / q);
  endfunction

  function automatic bit [63:0] calendar_flows(int engine, int bank);
    bit [63:0] named;
    named = '0;
    if (plan_calendar_valid[engine][bank]) begin
      for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
        bit [15:0] half;
        half = plan_calendar[engine][bank][slot];
        if (half[15:12] != 4'd0 || half[5:0] == half[11:6]) begin
          named[half[5:0]] = 1'b1;
        end
        if (half[15:12] != 4'd15 || half[5:0] == half[11:6]) begin
          named[half[11:6]] = 1'b1;
        end
      end
    end
    return named;
  endfunction

  task automatic write_calendar(int engine, int bank);
    bit written [CALENDAR_SLOTS];
    foreach (written[slot]) begin
      written[slot] = 1'b0;
    end
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      bit [15:0] half;
      if (written[slot]) begin
        continue;
      end
      half = plan_calendar[engine][bank][slot];
      for (int other = slot; other < CALENDAR_SLOTS; other++) begin
        if (!written[other] && plan_calendar[engine][bank][other] == half) begin
          table_write(engine, TABLE_CALENDAR, (bank << 8) | other, {48'h0, half});
          boards[engine].set_calendar(bank, other, half);
          written[other] = 1'b1;
        end
      end
    end
  endtask

  task automatic write_rate(int engine, int bank, int flow);
    bit [63:0] word;
    word = {35'h0, plan_pool[engine][bank][flow], 12'(plan_ingress[engine][bank][flow]),
            16'(plan_frame_rate[engine][bank][flow])};
    table_write(engine, TABLE_RATE, (bank << 6) | flow, word);
    models[engine].set_rate(bank, flow, plan_ingress[engine][bank][flow]);
    boards[engine].set_rate(bank, flow, plan_frame_rate[engine][bank][flow], plan_ingress[engine][bank][flow],
                            plan_pool[engine][bank][flow]);
  endtask

  // Bring-up of the interface specification, first part: contexts, rate rows of both banks and the
  // calendar. Engines are started after all their tables are written, which keeps the run short.
  // The calendar survives a core reset, so a bring-up after one may leave it as it is.
  task automatic provision_tables(int engine, bit with_calendar = 1'b1);
    bit [63:0] named;

    boards[engine].restart();
    models[engine].restart();
    named = plan_enable[engine] | calendar_flows(engine, 0) | calendar_flows(engine, 1);

    for (int flow = 0; flow < FLOWS; flow++) begin
      if (named[flow]) begin
        table_write(engine, TABLE_CONTEXT, flow, {22'h0, plan_sequence[engine][flow], 17'h0, 9'h0});
        boards[engine].next_sequence[flow] = int'(plan_sequence[engine][flow]);
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (named[flow]) begin
          write_rate(engine, bank, flow);
        end
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (with_calendar && plan_calendar_valid[engine][bank]) begin
        write_calendar(engine, bank);
      end
    end
  endtask

  // Second part: EVENT_EN, CTRL, then the flow enables
  task automatic provision_start(int engine);
    longint start_cycle;
    engine_write(engine, REG_EVENT_EN, 32'hF);
    boards[engine].start();
    start_cycle = core_cycle;
    engine_write(engine, REG_CTRL, 32'h1);
    models[engine].enable(start_cycle, core_cycle);
    engine_write(engine, REG_FLOW_EN_LO, plan_enable[engine][31:0]);
    engine_write(engine, REG_FLOW_EN_HI, plan_enable[engine][63:32]);
    models[engine].flow_enable = plan_enable[engine];
  endtask

  task automatic provision(int engine);
    provision_tables(engine);
    provision_start(engine);
  endtask

  task automatic provision_pair(int first, int second);
    provision_tables(first);
    provision_tables(second);
    provision_start(first);
    provision_start(second);
  endtask

  // Bank switch through SWITCH, polled until it has taken place
  task automatic bank_switch(int engine);
    int        from_bank;
    longint    start_cycle;
    bit [31:0] status;

    from_bank = models[engine].active_bank;
    boards[engine].switch_begin(from_bank);
    models[engine].switch_begin(core_cycle);
    start_cycle = core_cycle;
    engine_write(engine, REG_SWITCH, 32'h1);
    forever begin
      engine_read(engine, REG_SWITCH, status);
      if (!status[0]) begin
        break;
      end
      if (core_cycle - start_cycle > MULTIFRAME + 4 * SLOT_CYCLES + 400) begin
        bench_error($sformatf("engine %0d: bank switch still pending after %0d cycles", engine,
                              core_cycle - start_cycle));
        break;
      end
      repeat (40) @(posedge clk_core);
    end
    if (status[1] != 1'(1 - from_bank)) begin
      bench_error($sformatf("engine %0d: active bank %0d after a switch from bank %0d", engine, status[1], from_bank));
    end
    models[engine].switch_end_at(core_cycle);
    boards[engine].switch_end();
  endtask

  // ==========================================================================
  // Drain and end-of-run checks
  // ==========================================================================

  // Each flow with blocks in the engine gets eight data blocks, which complete its last group
  // and one more unit, so every earlier block can leave in whole bytes
  task automatic drain(bit [ENGINES-1:0] lanes, int timeout_cycles);
    int  waited;
    bit  done;

    for (int lane = 0; lane < ENGINES; lane++) begin
      if (lanes[lane]) begin
        traffic[lane].stop();
      end
    end
    for (int lane = 0; lane < ENGINES; lane++) begin
      int flush [$];
      if (!lanes[lane]) begin
        continue;
      end
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (models[lane].expected[flow].size() > 0 && models[lane].flow_enable[flow]) begin
          models[lane].tail_mode[flow] = 1'b1;
          flush.push_back(flow);
        end
      end
      for (int count = 0; count < 8; count++) begin
        foreach (flush[index]) begin
          traffic[lane].add_step(flush[index], KIND_DATA);
        end
      end
    end

    waited = 0;
    done   = 1'b0;
    while (!done && waited < timeout_cycles) begin
      repeat (128) @(posedge clk_core);
      waited += 128;
      done = 1'b1;
      for (int lane = 0; lane < ENGINES; lane++) begin
        if (!lanes[lane]) begin
          continue;
        end
        if (!traffic[lane].script_done()) begin
          done = 1'b0;
        end
        for (int flow = 0; flow < FLOWS; flow++) begin
          if (models[lane].awaited_before_tail(flow) > 0) begin
            done = 1'b0;
          end
        end
      end
    end
    for (int lane = 0; lane < ENGINES; lane++) begin
      if (lanes[lane]) begin
        traffic[lane].stop();
        for (int flow = 0; flow < FLOWS; flow++) begin
          models[lane].tail_mode[flow] = 1'b0;
        end
      end
    end
    repeat (32) @(posedge clk_core);
  endtask

  // Counters and events against the model, with the lane quiet
  task automatic check_counters(int engine, int drops, bit [3:0] events_allowed, bit [3:0] events_required,
                                int frame_slack);
    bit [31:0] value;
    int        low;
    int        high;
    longint    frames_before;

    // Blocks sent during a CTRL write are counted once the stream shows whether they were taken
    engine_read(engine, REG_CNT_BLOCKS, value);
    if (value < 32'(models[engine].accepted_blocks) ||
        value > 32'(models[engine].accepted_blocks + models[engine].uncertain_blocks)) begin
      bench_error($sformatf("engine %0d: CNT_BLOCKS %0d, model %0d to %0d", engine, value,
                            models[engine].accepted_blocks,
                            models[engine].accepted_blocks + models[engine].uncertain_blocks));
    end

    engine_read(engine, REG_CNT_IDLES, value);
    if (!models[engine].idles_deleted_possible(longint'(value))) begin
      models[engine].idles_deleted_range(low, high);
      bench_error($sformatf("engine %0d: CNT_IDLES %0d, model %0d to %0d", engine, value, low, high));
    end

    engine_read(engine, REG_CNT_UNITS, value);
    models[engine].units_range(low, high);
    if (int'(value) + drops < low || int'(value) + drops > high) begin
      bench_error($sformatf("engine %0d: CNT_UNITS %0d with %0d drops, model %0d to %0d", engine, value, drops,
                            low, high));
    end

    engine_check(engine, REG_CNT_DROPS, 32'(drops));

    frames_before = boards[engine].epoch_frames;
    engine_read(engine, REG_CNT_FRAMES, value);
    if (longint'(value) < frames_before || longint'(value) > boards[engine].epoch_frames + frame_slack) begin
      bench_error($sformatf("engine %0d: CNT_FRAMES %0d, scoreboard %0d to %0d", engine, value, frames_before,
                            boards[engine].epoch_frames + frame_slack));
    end

    engine_read(engine, REG_EVENT, value);
    check_ticks_quiet(engine, value[4]);
    if ((value[3:0] & ~events_allowed) != 4'h0 || (value[3:0] & events_required) != events_required ||
        value[31:5] != 27'h0) begin
      bench_error($sformatf("engine %0d: EVENT %h, allowed %h, required %h", engine, value, events_allowed,
                            events_required));
    end
    if (value != 32'h0) begin
      engine_write(engine, REG_EVENT, value);
    end
    engine_check(engine, REG_EVENT, 32'h0);
  endtask

  task automatic check_reset_values(int engine);
    engine_check(engine, REG_CTRL, 32'h0);
    engine_check(engine, REG_SWITCH, 32'h0);
    engine_check(engine, REG_FLOW_EN_LO, 32'h0);
    engine_check(engine, REG_FLOW_EN_HI, 32'h0);
    engine_check(engine, REG_TBL_WDATA_LO, 32'h0);
    engine_check(engine, REG_TBL_WDATA_HI, 32'h0);
    engine_check(engine, REG_TBL_CMD, 32'h0);
    engine_check(engine, REG_TBL_RDATA_LO, 32'h0);
    engine_check(engine, REG_TBL_RDATA_HI, 32'h0);
    engine_check(engine, REG_EVENT, 32'h0);
    engine_check(engine, REG_EVENT_EN, 32'h0);
    engine_check(engine, REG_CNT_BLOCKS, 32'h0);
    engine_check(engine, REG_CNT_IDLES, 32'h0);
    engine_check(engine, REG_CNT_UNITS, 32'h0);
    engine_check(engine, REG_CNT_FRAMES, 32'h0);
    engine_check(engine, REG_CNT_DROPS, 32'h0);
    engine_check(engine, REG_CNT_LOST, 32'h0);
  endtask

  task automatic check_irq_quiet();
    repeat (10) @(posedge clk_fab);
    ahb_check(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
    if (ahb_irq !== 1'b0) begin
      bench_error("ahb_irq high with no enabled event");
    end
  endtask

  task automatic finish_run();
    longint frames;
    longint units;
    longint matched;
    frames     = 0;
    units      = 0;
    matched    = 0;
    for (int lane = 0; lane < ENGINES; lane++) begin
      models[lane].finish();
      frames  += boards[lane].frames;
      units   += boards[lane].units;
      matched += models[lane].matched_blocks;
      $display("lane %0d: %0d blocks sent, %0d frames (%0d with data, %0d bytes, %0d cut), %0d units, %s",
               lane, traffic[lane].blocks_sent, boards[lane].frames, boards[lane].data_frames,
               boards[lane].data_bytes, boards[lane].partial_frames_cut, boards[lane].units,
               $sformatf("%0d stalls, %0d hypotheses", boards[lane].stalls, $countones(models[lane].live)));
      if (boards[lane].pool_slots > 0 || boards[lane].loose_windows > 0) begin
        $display("lane %0d pool: %0d pool slots, %0d taken below 0, %0d lag steps held at %0d, %0d loose windows",
                 lane, boards[lane].pool_slots, boards[lane].pool_floors, boards[lane].pool_saturations, LAG_MAX,
                 boards[lane].loose_windows);
      end
    end
    $display("run %s: %0d frames, %0d units, %0d non-idle blocks matched, %0d AHB transfers, most engine waits %0d",
             test_name, frames, units, matched, ahb_transfers, ahb_engine_waits);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic start_bench();
    bit [31:0] value;
    rst_core_n = 1'b0;
    rst_otn_n  = 1'b0;
    rst_fab_n  = 1'b0;
    repeat (24) @(posedge clk_fab);
    @(negedge clk_fab);
    #(0.13);
    rst_fab_n = 1'b1;
    @(negedge clk_core);
    #(0.05);
    rst_core_n = 1'b1;
    @(negedge clk_otn);
    #(0.11);
    rst_otn_n = 1'b1;
    repeat (4) @(posedge clk_otn);
    monitor_on = 1'b1;

    // The engine count is the design's parameter; the bench serves the lanes that exist
    ahb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    ahb_read(ADDR_CONFIG, value);
    engines_present = int'(value[2:0]);
    if (value[31:3] != 29'h0 || engines_present < 2 || engines_present > ENGINES) begin
      bench_error($sformatf("CONFIG %h outside the engine range 2 to %0d", value, ENGINES));
      engines_present = 2;
    end
    if (engines_present != ENGINES) begin
      $display("note: the design has %0d engines, so the bench drives %0d lanes of %0d", engines_present,
               engines_present, ENGINES);
    end
    ahb_check(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
    for (int engine = 0; engine < engines_present; engine++) begin
      table_low_known[engine]  = 1'b1;
      table_high_known[engine] = 1'b1;
      table_data_low[engine]   = 32'h0;
      table_data_high[engine]  = 32'h0;
      engine_check(engine, REG_CTRL, 32'h0);
    end
  endtask

  // Core reset alone: the model forgets the engine's contents, frames may finish but not start.
  // A frame may still start one core and three otn cycles after the fall, and the monitor sees
  // its beat 0 half an otn cycle after that.
  task automatic core_reset_assert();
    rst_core_n = 1'b0;
    for (int lane = 0; lane < ENGINES; lane++) begin
      models[lane].accepting = 1'b0;
      models[lane].mark_all_optional();
      boards[lane].core_reset_begin($realtime + core_period + 3.5 * otn_period);
      table_low_known[lane]  = 1'b1;
      table_high_known[lane] = 1'b1;
      table_data_low[lane]   = 32'h0;
      table_data_high[lane]  = 32'h0;
    end
  endtask

  // Shortest reset of the interface specification, and the bench's own with a margin
  localparam real RESET_MIN_NS = 32.0;
  localparam real RESET_LOW_NS = 33.0;

  // A shorter pulse is outside the interface specification, so the bench never applies one
  realtime reset_fall_time [3] = '{0.0, 0.0, 0.0};

  function automatic void check_reset_pulse(string name, realtime fall_time);
    if ($realtime - fall_time < RESET_MIN_NS) begin
      bench_error($sformatf("%s low for %0.3f ns, under the %0.1f ns minimum", name, $realtime - fall_time,
                            RESET_MIN_NS));
    end
  endfunction

  always @(negedge rst_core_n) reset_fall_time[0] = $realtime;
  always @(negedge rst_otn_n)  reset_fall_time[1] = $realtime;
  always @(negedge rst_fab_n)  reset_fall_time[2] = $realtime;
  always @(posedge rst_core_n) check_reset_pulse("rst_core_n", reset_fall_time[0]);
  always @(posedge rst_otn_n)  check_reset_pulse("rst_otn_n", reset_fall_time[1]);
  always @(posedge rst_fab_n)  check_reset_pulse("rst_fab_n", reset_fall_time[2]);

  task automatic core_reset_pulse();
    core_reset_assert();
    #(RESET_LOW_NS);
    @(negedge clk_core);
    #(0.05);
    rst_core_n = 1'b1;
  endtask

  task automatic otn_reset_begin_all();
    rst_otn_n = 1'b0;
    for (int lane = 0; lane < ENGINES; lane++) begin
      boards[lane].otn_reset_begin();
    end
  endtask

  task automatic otn_reset_end_all();
    rst_otn_n = 1'b1;
    for (int lane = 0; lane < ENGINES; lane++) begin
      boards[lane].otn_reset_end();
    end
  endtask

  // Edges fall a quarter cycle after the monitor's sample, so that it sees them a cycle later
  task automatic otn_reset_pulse();
    @(negedge clk_otn);
    #(otn_period / 4.0);
    otn_reset_begin_all();
    #(RESET_LOW_NS);
    @(negedge clk_otn);
    #(otn_period / 4.0);
    otn_reset_end_all();
  endtask

  // Blocks sent before an otn reset may be lost with the frames dropped there
  task automatic otn_reset_settle();
    repeat (16) @(posedge clk_core);
    for (int lane = 0; lane < ENGINES; lane++) begin
      models[lane].mark_optional_before(core_cycle + 64);
    end
  endtask

  // Wait until the scoreboard's next slot of a lane is `slot`
  task automatic wait_output_slot(int lane, int slot);
    int waited;
    waited = 0;
    while (boards[lane].slot != slot && waited < 2 * MULTIFRAME) begin
      @(negedge clk_otn);
      waited++;
    end
    if (boards[lane].slot != slot) begin
      bench_error($sformatf("lane %0d: slot %0d never reached at the output", lane, slot));
    end
  endtask

  // Frames of one flow in a lane's log
  function automatic void logged_counts(int lane, int flow, output int counts [$]);
    counts.delete();
    foreach (boards[lane].log[index]) begin
      if (boards[lane].log[index].flow == flow) begin
        counts.push_back(boards[lane].log[index].count);
      end
    end
  endfunction

  task automatic wait_logged(int lane, int flow, int frames);
    int counts [$];
    int waited;
    waited = 0;
    logged_counts(lane, flow, counts);
    while (counts.size() < frames && waited < 2 * MULTIFRAME) begin
      repeat (SLOT_CYCLES) @(posedge clk_core);
      waited += SLOT_CYCLES;
      logged_counts(lane, flow, counts);
    end
    if (counts.size() < frames) begin
      bench_error($sformatf("lane %0d flow %0d: %0d frames seen, %0d awaited", lane, flow, counts.size(), frames));
    end
  endtask

  // Data counts of a flow's first frames in the log against their expected values
  task automatic check_logged_counts(int lane, int flow, int expected [$], string what);
    int counts [$];
    logged_counts(lane, flow, counts);
    foreach (expected[index]) begin
      if (index >= counts.size()) begin
        bench_error($sformatf("%s: lane %0d flow %0d sent %0d frames, %0d expected", what, lane, flow, counts.size(),
                              expected.size()));
        break;
      end
      if (counts[index] != expected[index]) begin
        bench_error($sformatf("%s: lane %0d flow %0d frame %0d has data count %0d, expected %0d", what, lane, flow,
                              index, counts[index], expected[index]));
      end
    end
  endtask

  task automatic data_blocks(int lane, int flow, int count);
    for (int index = 0; index < count; index++) begin
      traffic[lane].add_step(flow, KIND_DATA);
    end
    while (!traffic[lane].script_done()) begin
      @(posedge clk_core);
    end
    repeat (16) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Common plans
  // ==========================================================================

  // All 64 flows in round robin, four whole slots each, one block in 64 cycles each
  function automatic void plan_round_robin(int engine);
    int flows [$];
    plan_clear(engine);
    for (int flow = 0; flow < FLOWS; flow++) begin
      flows.push_back(flow);
    end
    plan_slots(engine, 0, flows);
    for (int flow = 0; flow < FLOWS; flow++) begin
      plan_rate(engine, 0, flow, 16);
      plan_rate(engine, 1, flow, 16);
    end
    plan_enable[engine] = '1;
  endfunction

  // Sixteen flows, sixteen slots each, one block in 16 cycles each. They are pooled, and equal
  // lags from 0 give them the calendar's own order, which a reset that leaves the lags would break.
  function automatic void plan_sixteen(int engine);
    int flows [$];
    plan_clear(engine);
    for (int flow = 0; flow < 16; flow++) begin
      flows.push_back(flow);
    end
    plan_slots(engine, 0, flows);
    for (int flow = 0; flow < 16; flow++) begin
      plan_pooled(engine, 0, flow, 64);
      plan_pooled(engine, 1, flow, 64);
    end
    plan_enable[engine] = 64'h0000_0000_0000_FFFF;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained full load on four lanes; gives the throughput figure and the power activity
  task automatic test_workload();
    longint carried;
    real    gbps;

    for (int engine = 0; engine < engines_present; engine++) begin
      plan_round_robin(engine);
      provision_tables(engine);
    end
    for (int engine = 0; engine < engines_present; engine++) begin
      provision_start(engine);
    end
    for (int lane = 0; lane < engines_present; lane++) begin
      traffic[lane].round_robin(0, FLOWS, 100);
      traffic[lane].set_mix(5, 3, 4);
    end
    repeat (1024) @(posedge clk_core);

    measure_window = 1'b1;
    repeat (4096) @(posedge clk_core);
    for (int lane = 0; lane < engines_present; lane++) begin
      traffic[lane].balanced_runs(0, FLOWS, 4, 4, 100);
    end
    repeat (4096) @(posedge clk_core);
    measure_window = 1'b0;

    drain(4'((1 << engines_present) - 1), 3 * MULTIFRAME);
    for (int engine = 0; engine < engines_present; engine++) begin
      check_counters(engine, 0, 4'b0000, 4'b0000, 3);
    end
    check_irq_quiet();

    carried = 0;
    for (int lane = 0; lane < engines_present; lane++) begin
      carried += models[lane].carried;
    end
    gbps = 64.0 * real'(carried) / (real'(window_cycles) * core_period);
    $display("workload: %0d blocks carried in %0d cycles of %0.3f ns", carried, window_cycles, core_period);
    $display("FIGURE client_gbps %0.3f", gbps);
  endtask

  // One flow sending whole groups back to back, control blocks in every position
  task automatic test_groups();
    int pair [$];

    plan_clear(0);
    pair = '{5};
    plan_slots(0, 0, pair);
    plan_rate(0, 0, 5, 1024);
    plan_rate(0, 1, 5, 1024);
    plan_enable[0] = 64'h20;

    plan_clear(1);
    pair = '{9, 10};
    plan_slots(1, 0, pair);
    foreach (pair[index]) begin
      plan_rate(1, 0, pair[index], 512);
      plan_rate(1, 1, pair[index], 512);
    end
    plan_enable[1] = 64'h600;
    provision_pair(0, 1);
    one_unit_and_fill_bypass();

    traffic[0].round_robin(5, 1, 100);
    traffic[0].group_masks = 1'b1;
    traffic[1].balanced_runs(9, 2, 8, 7, 100);
    traffic[1].group_masks = 1'b1;
    repeat (2560) @(posedge clk_core);

    drain(4'b0011, 3 * MULTIFRAME);
    check_counters(0, 0, 4'b0000, 4'b0000, 3);
    check_counters(1, 0, 4'b0000, 4'b0000, 3);
    check_irq_quiet();
  endtask

  // Flow 9 holds exactly one unit: its frame carries the 32 complete bytes of 257 bits and no
  // unit error follows. Then one block of flow 9 and eight of flow 10 back to back, so that
  // flow 10's groups fill through the slot macros' write bypass.
  task automatic one_unit_and_fill_bypass();
    int             counts [$];
    int             data_counts [$];
    bit [3:0][65:0] groups [2];
    bit [513:0]     stream;
    int             waited;

    boards[1].log_on = 1'b1;
    boards[1].log.delete();
    data_blocks(1, 9, 4);
    wait_logged(1, 9, 8);
    logged_counts(1, 9, counts);
    foreach (counts[index]) begin
      if (counts[index] != 0) begin
        data_counts.push_back(counts[index]);
      end
    end
    if (data_counts.size() != 1 || data_counts[0] != 32) begin
      bench_error($sformatf("one unit of flow 9 sent in frames with data counts %p, expected one of 32", data_counts));
    end
    ahb_check(engine_address(1, REG_EVENT), 32'h0, 32'h2);
    repeat (10) @(posedge clk_fab);
    if (ahb_irq !== 1'b0) begin
      bench_error("ahb_irq high after a one-unit frame");
    end

    traffic[1].add_step(9, KIND_DATA);
    data_blocks(1, 10, 8);
    for (int index = 0; index < 8; index++) begin
      groups[index / 4][index % 4] = models[1].expected[10][index].block;
    end
    stream = {encode_unit(groups[1]), encode_unit(groups[0])};
    waited = 0;
    while (boards[1].stream_bits[10] < 512 && waited < 40) begin
      repeat (SLOT_CYCLES) @(posedge clk_core);
      waited++;
    end

    // 64 bytes leave: the first unit is matched block by block, 255 bits of the second wait
    if (boards[1].stream_bits[10] != 512 || models[1].expected[10].size() != 4 ||
        boards[1].stream_available(10) != 255 || boards[1].stream_unit(10, 0) != {2'b00, stream[511:257]}) begin
      bench_error($sformatf("flow 10: %0d bits sent for two units, %0d blocks awaited, tail %h, expected %h",
                            boards[1].stream_bits[10], models[1].expected[10].size(), boards[1].stream_unit(10, 0),
                            {2'b00, stream[511:257]}));
    end
    boards[1].log_on = 1'b0;
  endtask

  // Flow 13 sends an idle in every second cycle at one block per 64 cycles, so that its refill
  // falls on the idles in one half of the run and on the empty cycles between them, which carry
  // its flow number, in the other. Once its tokens run low, exactly one idle per refill is kept.
  function automatic void script_refill_edges(int lane);
    traffic[lane].add_step(13, KIND_DATA);
    for (int period = 0; period < 24; period++) begin
      if (period == 12) begin
        traffic[lane].add_empty(13);
      end
      for (int pair = 0; pair < 32; pair++) begin
        traffic[lane].add_empty(13);
        traffic[lane].add_step(13, KIND_IDLE);
      end
    end
    traffic[lane].add_step(13, KIND_DATA);
  endfunction

  // Idle deletion against the rate and the high mark; ordered sets always kept
  task automatic test_idles();
    int flows [$];
    int weights [$];

    plan_clear(0);
    flows = '{0, 1, 2, 3, 6, 13};
    plan_slots(0, 0, flows);
    flows = '{0, 1, 2, 3, 4, 6, 13};
    plan_slots(0, 1, flows);
    plan_calendar_valid[0][1] = 1'b0;
    for (int bank = 0; bank < 2; bank++) begin
      plan_ingress[0][bank][0]  = 0;
      plan_ingress[0][bank][1]  = 64;
      plan_ingress[0][bank][2]  = 16;
      plan_ingress[0][bank][3]  = 1024;
      plan_ingress[0][bank][4]  = 1024;
      plan_ingress[0][bank][6]  = 64;
      plan_ingress[0][bank][13] = 16;
      for (int flow = 0; flow < 14; flow++) begin
        plan_frame_rate[0][bank][flow] = RATE_FULL;
      end
    end
    plan_enable[0] = 64'h201F;

    plan_clear(1);
    flows = '{13};
    plan_slots(1, 0, flows);
    plan_rate(1, 0, 13, 16);
    plan_rate(1, 1, 13, 16);
    plan_enable[1] = 64'h2000;
    provision_pair(0, 1);
    models[0].parked[4] = 1'b1;

    // Every token count reaches its top before traffic, so the model knows each one exactly
    repeat (1100) @(posedge clk_core);
    script_refill_edges(1);

    flows   = '{0, 1, 2, 3, 4, 6, -1};
    weights = '{10, 25, 10, 10, 3, 3, 39};
    traffic[0].drawn(flows, weights);
    traffic[0].set_flow_mix(0, 0, 20, 80);
    traffic[0].set_flow_mix(1, 5, 5, 80);
    traffic[0].set_flow_mix(2, 0, 5, 95);
    traffic[0].set_flow_mix(3, 5, 5, 80);
    traffic[0].set_flow_mix(4, 0, 8, 92);
    traffic[0].set_flow_mix(6, 0, 0, 0);
    repeat (4000) @(posedge clk_core);

    // Flow 4 stops short of twelve units, then gets slots through the standby calendar
    weights = '{10, 25, 10, 10, 0, 3, 42};
    traffic[0].drawn(flows, weights);
    plan_calendar_valid[0][1] = 1'b1;
    write_calendar(0, 1);
    models[0].parked[4] = 1'b0;
    bank_switch(0);
    repeat (1500) @(posedge clk_core);

    // Flow 13 alone on lane 0 as on lane 1
    script_refill_edges(0);
    while (!traffic[0].script_done() || !traffic[1].script_done()) begin
      @(posedge clk_core);
    end
    repeat (64) @(posedge clk_core);

    drain(4'b0011, 3 * MULTIFRAME);
    check_counters(0, 0, 4'b0100, 4'b0100, 3);
    check_counters(1, 0, 4'b0000, 4'b0000, 3);

    // Lane 1 offers no choice: one idle count fits every refill phase still possible
    begin
      int        low;
      int        high;
      bit [31:0] value;
      models[1].idles_deleted_range(low, high);
      engine_read(1, REG_CNT_IDLES, value);
      if (low != high || value != 32'(low)) begin
        bench_error($sformatf("engine 1: CNT_IDLES %0d, model %0d to %0d where it must be exact", value, low, high));
      end
    end
    check_irq_quiet();
  endtask

  // Calendar shares: four unequal flows filling a whole lane
  function automatic void plan_shares(int engine);
    int rates [4];
    int credit [7];
    int quota [7];

    plan_clear(engine);
    rates = '{410, 307, 205, 102};
    quota = '{98, 73, 49, 24, 1, 1, 10};
    foreach (credit[index]) begin
      credit[index] = 0;
    end

    // Smooth weighted round robin over whole slots, two shared slots and ten spare; each flow
    // has at most one share below a whole slot
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      int best;
      best = 0;
      foreach (quota[index]) begin
        credit[index] += quota[index];
        if (credit[index] > credit[best]) begin
          best = index;
        end
      end
      credit[best] -= CALENDAR_SLOTS;
      case (best)
        0, 1, 2, 3: plan_calendar[engine][0][slot] = half_word(20 + best, 20 + best, 0);
        4:          plan_calendar[engine][0][slot] = half_word(20, 23, 7);
        5:          plan_calendar[engine][0][slot] = half_word(21, 22, 12);
        default:    plan_calendar[engine][0][slot] = half_word(40, 40, 0);
      endcase
    end
    plan_calendar_valid[engine][0] = 1'b1;
    for (int index = 0; index < 4; index++) begin
      plan_rate(engine, 0, 20 + index, rates[index]);
      plan_rate(engine, 1, 20 + index, rates[index]);
    end
    plan_enable[engine] = 64'h0000_0000_00F0_0000;
  endfunction

  // Bank switch with a rate increase and a decrease, and a standby rewrite during traffic. Flows 2
  // to 9 share a pool at unequal rates, two pairs of them at equal ones. In bank 0 every pool slot
  // names flow 2, and the pool has 40% of its slots to spare, so that winners often stand below
  // 0. In bank 1 flow 9 holds whole slots and flow 10 joins the pool, which then has 9% to spare,
  // and in the rewritten bank 0 flows 2 to 10 are pooled.
  localparam int SWITCH_POOLED [9] = '{40, 40, 24, 56, 32, 32, 48, 41, 41};

  task automatic test_switch();
    int flows [$];
    int weights [$];
    int other_old;
    int other_new;
    int pooled_total;

    plan_clear(0);
    other_old = 0;
    other_new = 0;
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      int flow;
      if (slot % 4 == 0) begin
        flow = 0;
      end else if (slot % 4 == 1) begin
        flow = 1;
      end else begin
        flow = 2;
      end
      plan_calendar[0][0][slot] = half_word(flow, flow, 0);
      if (slot % 2 == 0) begin
        flow = 0;
      end else if (slot % 8 == 1) begin
        flow = 1;
      end else begin
        flow      = 2 + other_new % 9;
        other_new = other_new + 1;
      end
      plan_calendar[0][1][slot] = half_word(flow, flow, 0);
    end
    plan_calendar_valid[0][0] = 1'b1;
    plan_calendar_valid[0][1] = 1'b1;
    plan_rate(0, 0, 0, 205);
    plan_rate(0, 0, 1, 205);
    plan_rate(0, 1, 0, 460);
    plan_rate(0, 1, 1, 102);
    for (int flow = 2; flow < 10; flow++) begin
      plan_pooled(0, 0, flow, SWITCH_POOLED[flow - 2]);
      plan_pooled(0, 1, flow, SWITCH_POOLED[flow - 2]);
    end
    plan_rate(0, 1, 9, SWITCH_POOLED[7]);
    plan_pooled(0, 1, 10, SWITCH_POOLED[8]);
    plan_enable[0] = 64'h3FF;
    plan_calendar_valid[0][1] = 1'b0;
    plan_shares(1);
    provision_pair(0, 1);

    // Shares lane: every cycle, in proportion 410 : 307 : 205 : 102
    flows   = '{20, 21, 22, 23};
    weights = '{410, 307, 205, 102};
    traffic[1].weighted(flows, weights);
    traffic[1].set_mix(5, 2, 10);

    // Lane 0 in 1/1024 of the lane, each flow at its rate
    pooled_total = 0;
    for (int flow = 2; flow < 10; flow++) begin
      pooled_total += SWITCH_POOLED[flow - 2];
    end
    flows   = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, -1};
    weights = '{205, 205, SWITCH_POOLED[0], SWITCH_POOLED[1], SWITCH_POOLED[2], SWITCH_POOLED[3],
                SWITCH_POOLED[4], SWITCH_POOLED[5], SWITCH_POOLED[6], SWITCH_POOLED[7], 614 - pooled_total};
    traffic[0].weighted(flows, weights);
    traffic[0].set_mix(5, 3, 5);
    repeat (2000) @(posedge clk_core);

    // Decrease before the switch: flow 1 down to 10%; new flow 10 gets its context and rate row
    weights[1]  = 102;
    weights[10] = 717 - pooled_total;
    traffic[0].weighted(flows, weights);
    traffic[0].set_mix(5, 3, 5);
    table_write(0, TABLE_CONTEXT, 10, {22'h0, plan_sequence[0][10], 17'h0, 9'h0});
    boards[0].next_sequence[10] = int'(plan_sequence[0][10]);
    write_rate(0, 1, 10);
    plan_calendar_valid[0][1] = 1'b1;
    write_calendar(0, 1);
    bank_switch(0);

    // Increase after it: flow 0 up to 45%, and flow 10 enabled
    plan_enable[0][10] = 1'b1;
    engine_write(0, REG_FLOW_EN_LO, plan_enable[0][31:0]);
    models[0].flow_enable = plan_enable[0];
    flows   = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, -1};
    weights = '{460, 102, SWITCH_POOLED[0], SWITCH_POOLED[1], SWITCH_POOLED[2], SWITCH_POOLED[3],
                SWITCH_POOLED[4], SWITCH_POOLED[5], SWITCH_POOLED[6], SWITCH_POOLED[7], SWITCH_POOLED[8],
                462 - pooled_total - SWITCH_POOLED[8]};
    traffic[0].weighted(flows, weights);
    traffic[0].set_mix(5, 3, 5);
    repeat (1000) @(posedge clk_core);
    check_context_live(0, 0);
    check_context_live(0, 3);
    check_context_live(1, 20);

    // Standby bank 0 rewritten while bank 1 is live, then switched back to
    other_old = 0;
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      int flow;
      if (slot % 2 == 1) begin
        flow = 0;
      end else if (slot % 8 == 0) begin
        flow = 1;
      end else begin
        flow      = 2 + other_old % 9;
        other_old = other_old + 1;
      end
      plan_calendar[0][0][slot] = half_word(flow, flow, 0);
    end
    plan_rate(0, 0, 0, 460);
    plan_rate(0, 0, 1, 102);
    for (int flow = 2; flow < 11; flow++) begin
      plan_pooled(0, 0, flow, SWITCH_POOLED[flow - 2]);
    end
    for (int flow = 0; flow < 11; flow++) begin
      write_rate(0, 0, flow);
    end
    write_calendar(0, 0);
    bank_switch(0);
    repeat (1500) @(posedge clk_core);
    switch_held_tick_and_cap();

    drain(4'b0011, 3 * MULTIFRAME);
    check_counters(0, 0, 4'b0100, 4'b0100, 3);
    check_counters(1, 0, 4'b0000, 4'b0000, 3);
    check_irq_quiet();

    // The pool reached its floor and its limit, with its lags known throughout
    if (boards[0].pool_floors == 0 || boards[0].pool_saturations == 0 || boards[0].loose_windows != 0) begin
      bench_error($sformatf("switch: %0d pool slots taken below 0, %0d lag steps at the limit, %0d loose windows",
                            boards[0].pool_floors, boards[0].pool_saturations, boards[0].loose_windows));
    end
  endtask

  // Flow 11 holds ten units without a slot, then a switch gives it every slot at 184.0 bytes
  // while server_ready is low long enough for a tick to be held, so its second frame issues as
  // the first one is done and must see the first one's units freed. Then flow 12 holds five
  // units (160 bytes and 5 bits) when a switch gives it slots 0 to 20 and the even slots after:
  // its frame is capped at the complete bytes held. A last switch serves every flow again for the
  // drain.
  //
  // The held bank has no pool slot, so the lags of its members, flows 5, 8, 9 and 10, rise to the
  // 2,047 limit, and those of flows 2, 3, 4, 6 and 7, outside its pool, become 0. In the capped
  // bank the odd slots from 21 to 253 are pool slots. Flow 2 joins the pool at r = 93, so it stands
  // at 2,046 at slot 21, one below the saturated lags, and the rates there are chosen so that a
  // limit or a floor one away from its value changes a winner within the first multiframe. Flow 12
  // holds slot 255 outside the pool and joins the pool of the last bank, so its lag starts there
  // from 0 and not from a charge for that slot.
  localparam int SWITCH_CAPPED [9] = '{93, 32, 16, 32, 64, 48, 64, 0, 48};

  // Pool members of the last bank in the other groups of 16 flows, without traffic, so that the
  // largest lag is also found across those groups
  localparam int SWITCH_DISTANT [3] = '{17, 38, 59};

  task automatic switch_held_tick_and_cap();
    bit [15:0] layout [CALENDAR_SLOTS];
    int        expected [$];
    int        standby;

    traffic[0].stop();
    layout = plan_calendar[0][models[0].active_bank];
    for (int flow = 11; flow < 13; flow++) begin
      for (int bank = 0; bank < 2; bank++) begin
        plan_ingress[0][bank][flow]    = 64;
        plan_frame_rate[0][bank][flow] = RATE_FULL;
        write_rate(0, bank, flow);
      end
      table_write(0, TABLE_CONTEXT, flow, {22'h0, plan_sequence[0][flow], 17'h0, 9'h0});
      boards[0].next_sequence[flow] = int'(plan_sequence[0][flow]);
      plan_enable[0][flow] = 1'b1;
    end
    engine_write(0, REG_FLOW_EN_LO, plan_enable[0][31:0]);
    models[0].flow_enable = plan_enable[0];

    // Held tick at the switch
    standby = 1 - models[0].active_bank;
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      plan_calendar[0][standby][slot] = half_word(11, 11, 0);
    end
    write_calendar(0, standby);
    for (int flow = 2; flow < 11; flow++) begin
      if (flow == 5 || flow >= 8) begin
        plan_pooled(0, standby, flow, 30 + 8 * flow);
      end else begin
        plan_rate(0, standby, flow, 41);
      end
      write_rate(0, standby, flow);
    end
    data_blocks(0, 11, 40);
    boards[0].log.delete();
    boards[0].log_on = 1'b1;
    wait_output_slot(0, 120);
    fork
      bank_switch(0);
      begin
        wait_output_slot(0, 255);
        ready_mode[0] = READY_LOW;
        repeat (40) @(negedge clk_otn);
        ready_mode[0] = READY_ALWAYS;
      end
    join
    wait_logged(0, 11, 4);
    expected = '{184, 137, 0, 0};
    check_logged_counts(0, 11, expected, "held tick at a switch");

    // Full rate again once the slice has caught up, since ticks lost during the hold slow the
    // flow's service below a full lane
    repeat (300) @(posedge clk_core);
    data_blocks(0, 11, 200);
    repeat (8 * SLOT_CYCLES) @(posedge clk_core);

    // Held-bytes cap after the next switch
    standby = 1 - models[0].active_bank;
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      plan_calendar[0][standby][slot] = (slot >= 21 && slot < 255 && slot % 2 == 1) ? half_word(2, 2, 0) :
                                                                                     half_word(12, 12, 0);
    end
    write_calendar(0, standby);
    for (int flow = 2; flow < 11; flow++) begin
      plan_pooled(0, standby, flow, SWITCH_CAPPED[flow - 2]);
      write_rate(0, standby, flow);
    end
    data_blocks(0, 12, 20);
    boards[0].log.delete();
    bank_switch(0);
    wait_logged(0, 12, 3);
    expected = '{160, 0, 0};
    check_logged_counts(0, 12, expected, "cap after a switch");
    ahb_check(engine_address(0, REG_EVENT), 32'h0, 32'h2);
    boards[0].log_on = 1'b0;

    // Every flow served again
    standby = 1 - models[0].active_bank;
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      if (slot % 16 == 1) begin
        plan_calendar[0][standby][slot] = half_word(11, 11, 0);
      end else if (slot % 16 == 9) begin
        plan_calendar[0][standby][slot] = half_word(12, 12, 0);
      end else begin
        plan_calendar[0][standby][slot] = layout[slot];
      end
    end
    for (int flow = 0; flow < 13; flow++) begin
      if (flow >= 2 && flow < 11) begin
        plan_pooled(0, standby, flow, SWITCH_POOLED[flow - 2]);
      end else if (flow == 12) begin
        plan_pooled(0, standby, flow, 41);
      end else begin
        plan_rate(0, standby, flow, (flow == 0) ? 460 : ((flow == 1) ? 102 : 41));
      end
      write_rate(0, standby, flow);
    end
    foreach (SWITCH_DISTANT[index]) begin
      int flow;
      flow = SWITCH_DISTANT[index];
      table_write(0, TABLE_CONTEXT, flow, {22'h0, plan_sequence[0][flow], 17'h0, 9'h0});
      boards[0].next_sequence[flow] = int'(plan_sequence[0][flow]);
      plan_pooled(0, standby, flow, 9 + index);
      write_rate(0, standby, flow);
    end
    write_calendar(0, standby);
    bank_switch(0);
  endtask

  // Two engines under traffic for the reset runs; after a core reset the calendar is still written
  task automatic reset_setup(bit with_calendar = 1'b1);
    plan_round_robin(0);
    plan_sixteen(1);
    provision_tables(0, with_calendar);
    provision_tables(1, with_calendar);
    provision_start(0);
    provision_start(1);
    reset_traffic();
  endtask

  function automatic void reset_traffic();
    traffic[0].round_robin(0, FLOWS, 100);
    traffic[0].set_mix(5, 3, 4);
    traffic[1].balanced_runs(0, 16, 16, 4, 100);
    traffic[1].set_mix(5, 3, 4);
  endfunction

  // Core reset alone in mid-traffic, with an engine access waiting when it begins
  task automatic test_reset_core();
    realtime   address_edges [$];
    bit        errors [$];
    bit [31:0] values [$];
    realtime   third_edge;
    int        fab_edges_seen;
    int        early_errors;

    reset_setup();
    repeat (2500) @(posedge clk_core);

    fork
      begin
        ahb_read_error(engine_address(0, REG_CTRL));
      end
      begin
        int count;
        count = ahb_address_count;
        wait (ahb_address_count != count);
        #(0.3);
        core_reset_assert();
        ready_mode[0] = READY_LOW;
        ready_mode[1] = READY_LOW;
      end
    join

    // The frame started before the reset completes under a late server_ready
    repeat (60) @(posedge clk_otn);
    ready_mode[0] = READY_ALWAYS;
    ready_mode[1] = READY_ALWAYS;

    // In reset: engines answer ERROR, global registers answer, interrupts fall
    ahb_read_error(engine_address(1, REG_FLOW_EN_LO));
    ahb_write_error(engine_address(0, REG_CTRL), 32'h1);
    ahb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    repeat (8) @(posedge clk_fab);
    ahb_check(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
    repeat (300) @(posedge clk_core);

    // Release mid-cycle, then engine reads from the first cycle on
    @(negedge clk_core);
    #(0.05);
    rst_core_n = 1'b1;
    repeat (12) begin
      bit [31:0] data;
      bit        error;
      int        waits;
      ahb_transfer(1'b0, engine_address(0, REG_CTRL), 32'h0, 3'd2, HTRANS_NONSEQ, 1'b1, data, error, waits);
      address_edges.push_back(ahb_address_edge);
      errors.push_back(error);
      values.push_back(data);
    end
    third_edge     = 0.0;
    fab_edges_seen = 0;
    early_errors   = 0;
    foreach (fab_edge_times[index]) begin
      if (fab_edge_times[index] > core_leave_time && fab_edges_seen < 3) begin
        fab_edges_seen++;
        third_edge = fab_edge_times[index];
      end
    end
    if (fab_edges_seen < 3 || address_edges[0] >= third_edge) begin
      bench_error("the engine reads after the core reset did not start before the third fab edge");
    end
    foreach (errors[index]) begin
      if (errors[index]) begin
        early_errors++;
      end
      if (!errors[index] && values[index] != 32'h0) begin
        bench_error($sformatf("CTRL read %h right after the core reset", values[index]));
      end
      if (errors[index] && address_edges[index] >= third_edge) begin
        bench_error($sformatf("engine access at %0.3f ns ended in ERROR, core left reset at %0.3f ns",
                              address_edges[index], core_leave_time));
      end
    end
    $display("reset_core: %0d of the first %0d engine reads after the reset ended in ERROR", early_errors,
             errors.size());

    // Every engine register is back at its reset value
    for (int engine = 0; engine < engines_present; engine++) begin
      check_reset_values(engine);
    end

    // Blocks sent to a disabled engine are dropped; then bring the engines up again
    repeat (600) @(posedge clk_core);
    traffic[0].stop();
    traffic[1].stop();
    repeat (16) @(posedge clk_core);
    reset_setup();
    repeat (2000) @(posedge clk_core);

    drain(4'b0011, 3 * MULTIFRAME);
    check_counters(0, 0, 4'b0000, 4'b0000, 3);
    check_counters(1, 0, 4'b0000, 4'b0000, 3);
    check_irq_quiet();
    core_reset_twice();
    check_rate_copies(0);
    check_rate_copies(1);
  endtask

  // New frame offers on each slice from the fall of rst_core_n to the deadline after which no
  // frame may start
  task automatic count_early_offers(ref int offers [2]);
    real     deadline;
    bit [1:0] offered;

    deadline = $realtime + core_period + 3.5 * otn_period;
    offered  = server_valid & server_sof;
    while ($realtime <= deadline) begin
      @(posedge clk_otn);
      for (int lane = 0; lane < 2; lane++) begin
        if (server_valid[lane] && server_sof[lane] && !offered[lane] && $realtime <= deadline) begin
          offers[lane]++;
        end
        offered[lane] = server_valid[lane] && server_sof[lane];
      end
    end
  endtask

  // Each round stores a whole frame on both slices under a low server_ready, resets the core,
  // raises server_ready within two otn cycles, and resets the core again while the FIFO is being
  // released, N core cycles after the first reset ends. The stored frame arrives whole or not at
  // all, and after the bring-up only whole frames follow. A frame that a slice first offers
  // before the core reset's deadline may still start, as in a slice stopped at the last beat of
  // a frame with the next one stored.
  task automatic core_reset_twice();
    int     gaps [$];
    longint frames_before [2];
    int     early_offers [2];

    gaps = '{0, 9, 27, 60};
    foreach (gaps[round]) begin
      reset_traffic();
      repeat (600) @(posedge clk_core);
      // A slice stops either at beat 0 of a stored frame or inside a started one
      ready_mode[0] = READY_LOW;
      ready_mode[1] = READY_LOW;
      repeat (30) @(negedge clk_otn);
      for (int lane = 0; lane < 2; lane++) begin
        if (server_valid[lane] !== 1'b1) begin
          bench_error($sformatf("lane %0d: no frame offered after 30 otn cycles of low server_ready", lane));
        end
        frames_before[lane] = boards[lane].frames;
      end

      early_offers = '{0, 0};
      fork
        core_reset_pulse();
        begin
          repeat (round % 3) @(negedge clk_otn);
          ready_mode[0] = READY_ALWAYS;
          ready_mode[1] = READY_ALWAYS;
        end
        count_early_offers(early_offers);
      join
      repeat (gaps[round]) @(posedge clk_core);
      core_reset_pulse();
      repeat (40) @(posedge clk_otn);
      for (int lane = 0; lane < 2; lane++) begin
        if (boards[lane].frames - frames_before[lane] > 1 + early_offers[lane] || boards[lane].in_frame) begin
          bench_error($sformatf("lane %0d: %0d frames after the core reset with one stored%s", lane,
                                boards[lane].frames - frames_before[lane], boards[lane].in_frame ? ", one cut" : ""));
        end
      end

      traffic[0].stop();
      traffic[1].stop();
      repeat (16) @(posedge clk_fab);
      reset_setup(1'b0);
      repeat (1000) @(posedge clk_core);
    end

    drain(4'b0011, 3 * MULTIFRAME);
    check_counters(0, 0, 4'b0000, 4'b0000, 3);
    check_counters(1, 0, 4'b0000, 4'b0000, 3);
    check_irq_quiet();
  endtask

  // Rate copies after a core reset, seen in bank 1. A flow whose group, index (flow bits 5:3 and
  // 2:0) and engine add up to a number of the given parity gets a bank 1 rate row and no traffic.
  // Every other flow keeps the bank 1 copy that the reset cleared, gets a bank 0 rate below 16
  // and sends idles. The switch, requested while the engine is disabled, takes place at the
  // first slot 0, whose frame issues on the first slot tick, so the ingress leaves bank 0 within
  // 24 cycles of the enable. Such a flow gains one bank 0 refill at most, stays below 16 tokens
  // and deletes every idle. A copy reached by a write for another flow or bank, or left by the
  // reset, shows as a kept idle. Bank 1 serves flow 0 alone. The run takes parity 0 and then 1,
  // so that the reset clear of every flow's bank 1 copy is seen once. Every copy holds a nonzero
  // rate before the first reset from the bring-up, and before the second from the first pass.
  task automatic check_rate_copies(int parity);
    int        single [$];
    int        idle_flows [2][$];
    int        weights [$];
    bit [31:0] value;
    bit [31:0] blocks;
    bit [1:0]  pending;
    int        waited;

    // Bank 1 calendars, which the second reset keeps; engine 0's bank 1 rates are those of its
    // round robin plan
    if (parity == 0) begin
      single = '{0};
      for (int engine = 0; engine < 2; engine++) begin
        plan_slots(engine, 1, single);
        write_calendar(engine, 1);
      end
      for (int flow = 0; flow < FLOWS; flow++) begin
        plan_rate(1, 1, flow, 16);
        write_rate(1, 1, flow);
      end
    end
    core_reset_pulse();
    repeat (16) @(posedge clk_fab);

    for (int engine = 0; engine < 2; engine++) begin
      boards[engine].restart();
      models[engine].restart();
      table_write(engine, TABLE_CONTEXT, 0, {22'h0, plan_sequence[engine][0], 17'h0, 9'h0});
      boards[engine].next_sequence[0] = int'(plan_sequence[engine][0]);
      for (int flow = 0; flow < FLOWS; flow++) begin
        if ((flow / 8 + flow % 8 + engine) % 2 == parity) begin
          plan_rate(engine, 1, flow, 64);
          write_rate(engine, 1, flow);
        end else begin
          idle_flows[engine].push_back(flow);
        end
      end
      foreach (idle_flows[engine][index]) begin
        plan_rate(engine, 0, idle_flows[engine][index], 15);
        write_rate(engine, 0, idle_flows[engine][index]);
      end
      boards[engine].switch_begin(0);
      models[engine].switch_begin(core_cycle);
      engine_write(engine, REG_SWITCH, 32'h1);
      plan_enable[engine] = '1;
    end
    provision_start(0);
    provision_start(1);
    pending = 2'b11;
    waited  = 0;
    while (pending != 2'b00 && waited < 20) begin
      repeat (40) @(posedge clk_core);
      waited++;
      for (int engine = 0; engine < 2; engine++) begin
        if (pending[engine]) begin
          engine_read(engine, REG_SWITCH, value);
          if (!value[0]) begin
            if (value != 32'h2) begin
              bench_error($sformatf("engine %0d: SWITCH %h after its first slot 0, expected 2", engine, value));
            end
            pending[engine] = 1'b0;
            models[engine].switch_end_at(core_cycle);
            boards[engine].switch_end();
          end
        end
      end
    end
    if (pending != 2'b00) begin
      bench_error($sformatf("engines %b: bank switch still pending after the first slot 0", pending));
    end

    // Idles alone, then the counts
    foreach (idle_flows[0][index]) begin
      weights.push_back(1);
    end
    for (int lane = 0; lane < 2; lane++) begin
      traffic[lane].weighted(idle_flows[lane], weights);
      traffic[lane].set_mix(0, 0, 100);
    end
    repeat (640) @(posedge clk_core);
    traffic[0].stop();
    traffic[1].stop();
    repeat (64) @(posedge clk_core);
    for (int engine = 0; engine < 2; engine++) begin
      check_counters(engine, 0, 4'b0100, 4'b0100, 3);
      engine_read(engine, REG_CNT_BLOCKS, blocks);
      engine_read(engine, REG_CNT_IDLES, value);
      if (blocks == 32'h0 || value != blocks) begin
        bench_error($sformatf("engine %0d: %0d of %0d idles deleted at rate 0", engine, value, blocks));
      end
    end
    check_irq_quiet();
  endtask

  // Resume bound of the interface specification after an otn reset, for an engine that runs
  localparam int RESUME_OTN_CYCLES  = 24;
  localparam int RESUME_CORE_CYCLES = 48;

  realtime resume_most = 0.0;

  // The monitor samples at the falling edge, half a cycle after beat 0 appears
  task automatic check_resume(int lane, string what);
    realtime limit;
    realtime delay;
    limit = RESUME_OTN_CYCLES * otn_period + RESUME_CORE_CYCLES * core_period;
    delay = boards[lane].first_offer - otn_period / 2.0 - boards[lane].release_time;
    if (boards[lane].awaiting_offer || delay > limit) begin
      bench_error($sformatf("lane %0d, %s: first frame %0.3f ns after the otn reset ends, limit %0.3f ns", lane, what,
                            boards[lane].awaiting_offer ? -1.0 : delay, limit));
    end else if (delay > resume_most) begin
      resume_most = delay;
    end
  endtask

  // Otn reset alone in mid-frame: a long reset falling mid-cycle, then a pulse just over the
  // shortest length falling 100 ps ahead of an edge. Slices stop at the first clk_otn edge of it.
  task automatic test_reset_otn();
    realtime low_time [2];
    realtime lead_time [2];

    low_time  = '{120.0 * OTN_NOMINAL, 32.3};
    lead_time = '{otn_period / 2.0 - 0.2, 0.1};
    reset_setup();
    repeat (2500) @(posedge clk_core);

    for (int round = 0; round < 2; round++) begin
      do begin
        @(negedge clk_otn);
      end while (!(boards[0].in_frame && boards[0].beats >= 3 && server_valid[0]));
      #(otn_period / 2.0 - lead_time[round]);
      if (server_valid[0] !== 1'b1) begin
        bench_error("lane 0: frame not in progress when the otn reset falls");
      end
      rst_otn_n = 1'b0;
      for (int lane = 0; lane < ENGINES; lane++) begin
        boards[lane].otn_reset_begin();
      end
      @(posedge clk_otn);
      #(0.05);
      for (int lane = 0; lane < engines_present; lane++) begin
        if (server_valid[lane] !== 1'b0 || server_sof[lane] !== 1'b0) begin
          bench_error($sformatf("lane %0d: server_valid or server_sof high after the first clk_otn edge of reset",
                                lane));
        end
      end
      #(low_time[round] - lead_time[round] - 0.05);

      // Release mid-cycle; ready may be high from the first edge after it
      rst_otn_n = 1'b1;
      for (int lane = 0; lane < ENGINES; lane++) begin
        boards[lane].otn_reset_end();
      end
      repeat (16) @(posedge clk_core);
      for (int lane = 0; lane < ENGINES; lane++) begin
        models[lane].mark_optional_before(core_cycle + 64);
      end
      repeat (2000) @(posedge clk_core);
      for (int lane = 0; lane < 2; lane++) begin
        check_resume(lane, $sformatf("reset %0d in mid-frame", round));
      end
    end
    otn_reset_twice();
    otn_reset_in_core_reset();
    core_reset_in_otn_reset();
    otn_reset_across_slots();

    drain(4'b0011, 3 * MULTIFRAME);
    check_counters(0, 0, 4'b1000, 4'b1000, 3 + 400);
    check_counters(1, 0, 4'b1000, 4'b1000, 3 + 400);
    check_irq_quiet();
    $display("reset_otn: first frame at most %0.3f ns after an otn reset ends, bound %0.3f ns", resume_most,
             RESUME_OTN_CYCLES * otn_period + RESUME_CORE_CYCLES * core_period);
  endtask

  // Two otn resets, the second M otn cycles after the first ends
  task automatic otn_reset_twice();
    int     gaps [$];
    longint frames_before [2];

    gaps = '{0, 4, 11, 30};
    foreach (gaps[round]) begin
      for (int lane = 0; lane < 2; lane++) begin
        frames_before[lane] = boards[lane].frames;
      end
      otn_reset_pulse();
      repeat (gaps[round]) @(posedge clk_otn);
      otn_reset_pulse();
      otn_reset_settle();
      repeat (700) @(posedge clk_core);
      for (int lane = 0; lane < 2; lane++) begin
        check_resume(lane, $sformatf("second of two resets %0d otn cycles apart", gaps[round]));
        if (boards[lane].frames - frames_before[lane] < 20) begin
          bench_error($sformatf("lane %0d: %0d frames in 700 cycles after two otn resets", lane,
                                boards[lane].frames - frames_before[lane]));
        end
      end
    end
  endtask

  // Otn reset while the core is in reset, and just after the core leaves reset while it waits for
  // the otn side to report the FIFO empty; then the engines are brought up again
  task automatic otn_reset_in_core_reset();
    for (int round = 0; round < 2; round++) begin
      if (round == 0) begin
        fork
          core_reset_pulse();
          begin
            repeat (3) @(posedge clk_otn);
            otn_reset_pulse();
          end
        join
      end else begin
        core_reset_pulse();
        repeat (2) @(posedge clk_otn);
        otn_reset_pulse();
      end
      otn_reset_settle();
      traffic[0].stop();
      traffic[1].stop();
      repeat (16) @(posedge clk_fab);
      reset_setup(1'b0);
      repeat (1500) @(posedge clk_core);
    end
  endtask

  // Otn reset across a core reset and the bring-up, so both FIFO pointers restart. Lane 0 stops
  // with its FIFO full behind the beat it offers, at a beat count since the bring-up that leaves
  // the stored words one short of a lap of 32 pointer codes: a write pointer kept through the
  // reset of both sides, but cleared by a core reset alone, would then cost a flush of 31 words.
  task automatic core_reset_in_otn_reset();
    longint taken;

    // A core reset alone, then a core reset inside an otn reset, leave both pointers at 0 whatever
    // the earlier steps have left and whichever of the two resets clears the write pointer. The
    // beats taken since the bring-up that follows then give the pointers.
    core_reset_pulse();
    repeat (80) @(posedge clk_otn);
    @(negedge clk_otn);
    #(otn_period / 4.0);
    otn_reset_begin_all();
    repeat (8) @(posedge clk_core);
    core_reset_pulse();
    traffic[0].stop();
    traffic[1].stop();
    repeat (16) @(posedge clk_fab);
    @(negedge clk_otn);
    #(otn_period / 4.0);
    otn_reset_end_all();
    otn_reset_settle();
    reset_setup(1'b0);
    repeat (600) @(posedge clk_core);

    ready_mode[0] = READY_LOW;
    ready_mode[1] = READY_LOW;
    repeat (40) @(negedge clk_otn);
    for (int step = 0; step <= 32; step++) begin
      taken = 12 * boards[0].epoch_frames + (boards[0].in_frame ? boards[0].beats : 0);
      if ((taken + 17) % 32 == 31) begin
        break;
      end
      if (step == 32 || server_valid[0] !== 1'b1) begin
        bench_error("lane 0: no full FIFO to stop at before the otn reset");
        break;
      end
      // One beat, then the FIFO fills again
      @(posedge clk_otn);
      #(0.1);
      ready_mode[0] = READY_ALWAYS;
      @(posedge clk_otn);
      #(0.1);
      ready_mode[0] = READY_LOW;
      repeat (8) @(negedge clk_otn);
    end
    repeat (40) @(negedge clk_otn);

    @(negedge clk_otn);
    #(otn_period / 4.0);
    otn_reset_begin_all();
    ready_mode[0] = READY_ALWAYS;
    ready_mode[1] = READY_ALWAYS;
    repeat (8) @(posedge clk_core);
    core_reset_pulse();
    traffic[0].stop();
    traffic[1].stop();
    repeat (16) @(posedge clk_fab);
    reset_setup(1'b0);
    repeat (200) @(posedge clk_core);
    @(negedge clk_otn);
    #(otn_period / 4.0);
    otn_reset_end_all();
    otn_reset_settle();
    repeat (600) @(posedge clk_core);
    for (int lane = 0; lane < 2; lane++) begin
      check_resume(lane, "otn reset across a core reset and the bring-up");
      ahb_check(engine_address(lane, REG_EVENT), 32'h8, 32'h8);
      engine_write(lane, REG_EVENT, 32'h8);
    end
  endtask

  // Otn reset of about 200 otn cycles: the engines go on issuing and dropping frames, which raise
  // EVENT[3], and frames resume within the interface's bound after the reset ends.
  task automatic otn_reset_across_slots();
    bit [31:0] counts [2];
    realtime   read_start [2];
    realtime   read_end [2];
    realtime   low_start;
    realtime   slot_time;
    int        least;
    int        most;

    slot_time = SLOT_CYCLES * core_period;
    for (int lane = 0; lane < 2; lane++) begin
      ahb_check(engine_address(lane, REG_EVENT), 32'h0, 32'h8);
    end

    @(negedge clk_otn);
    #(otn_period / 4.0);
    otn_reset_begin_all();
    low_start = $realtime;
    repeat (20) @(posedge clk_otn);
    for (int index = 0; index < 2; index++) begin
      if (index == 1) begin
        #(low_start + 175.0 * otn_period - $realtime);
      end
      read_start[index] = $realtime;
      engine_read(0, REG_CNT_FRAMES, counts[index]);
      read_end[index] = $realtime;
    end
    least = int'($floor((read_start[1] - read_end[0]) / slot_time)) - 1;
    most  = int'($ceil((read_end[1] - read_start[0]) / slot_time)) + 1;
    if (int'(counts[1] - counts[0]) < least || int'(counts[1] - counts[0]) > most) begin
      bench_error($sformatf("engine 0: CNT_FRAMES rose by %0d during the otn reset, expected %0d to %0d",
                            counts[1] - counts[0], least, most));
    end
    #(low_start + 200.0 * otn_period - $realtime);
    @(negedge clk_otn);
    #(otn_period / 4.0);
    otn_reset_end_all();
    otn_reset_settle();

    repeat (6 * SLOT_CYCLES) @(posedge clk_core);
    for (int lane = 0; lane < 2; lane++) begin
      check_resume(lane, "reset across slots");
      ahb_check(engine_address(lane, REG_EVENT), 32'h8, 32'h8);
    end
    repeat (2000) @(posedge clk_core);
  endtask

  // Fab reset alone, once during an engine write and once during an engine read
  task automatic test_reset_fab();
    bit [31:0] value;
    realtime   release_time;
    int        edges;

    reset_setup();
    repeat (2000) @(posedge clk_core);

    for (int round = 0; round < 2; round++) begin
      bit [31:0] old_low;
      bit [31:0] new_low;
      old_low = table_data_low[0];
      new_low = 32'h1234_5678 + 32'(round);

      @(negedge clk_fab);
      fork
        begin
          bit [31:0] unused;
          if (round == 0) begin
            ahb_access(1'b1, engine_address(0, REG_TBL_WDATA_LO), new_low, 1'b0, unused);
          end else begin
            ahb_access(1'b0, engine_address(1, REG_CNT_BLOCKS), 32'h0, 1'b0, unused);
          end
        end
        begin
          @(posedge clk_fab);
          @(posedge clk_fab);
          #(0.7);
          rst_fab_n = 1'b0;
        end
      join
      if (!ahb_aborted) begin
        bench_error("AHB access completed across the fab reset");
      end
      ahb_idle();
      table_low_known[0] = 1'b0;
      repeat (24) @(posedge clk_fab);

      // Release mid-cycle; the address phase on the third edge is answered normally
      @(negedge clk_fab);
      #(0.2);
      rst_fab_n    = 1'b1;
      release_time = $realtime;
      engine_check(0, REG_CTRL, 32'h1);
      edges = 0;
      foreach (fab_edge_times[index]) begin
        if (fab_edge_times[index] > release_time && fab_edge_times[index] <= ahb_address_edge) begin
          edges++;
        end
      end
      if (edges != 3) begin
        bench_error($sformatf("first access after the fab reset taken on edge %0d, not the third", edges));
      end
      ahb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
      engine_check(0, REG_FLOW_EN_LO, 32'hFFFF_FFFF);
      engine_check(0, REG_FLOW_EN_HI, 32'hFFFF_FFFF);
      engine_check(0, REG_EVENT_EN, 32'hF);
      engine_check(1, REG_CTRL, 32'h1);
      engine_check(1, REG_FLOW_EN_LO, 32'h0000_FFFF);
      engine_read(0, REG_TBL_WDATA_LO, value);
      if (value != old_low && value != new_low) begin
        bench_error($sformatf("TBL_WDATA_LO %h after a write cut by the fab reset, expected %h or %h", value,
                              old_low, new_low));
      end
      table_data_low[0]  = value;
      table_low_known[0] = 1'b1;
      repeat (1000) @(posedge clk_core);
    end

    drain(4'b0011, 3 * MULTIFRAME);
    check_counters(0, 0, 4'b0000, 4'b0000, 3);
    check_counters(1, 0, 4'b0000, 4'b0000, 3);
    check_irq_quiet();
    fab_reset_in_test_mode();
  endtask

  // Test mode holds the reset synchronizers inactive, so a low rst_fab_n leaves the fab domain
  // running on clk_scan and ahb_irq at its level. Last step of a run, since the domains stay on
  // clk_scan.
  task automatic fab_reset_in_test_mode();
    bit low_seen;
    low_seen = 1'b0;
    otn_reset_pulse();
    otn_reset_settle();
    repeat (10) @(posedge clk_fab);
    if (ahb_irq !== 1'b1) begin
      bench_error("ahb_irq low after frames dropped at an otn reset");
    end
    monitor_on = 1'b0;

    // Clocks are polled rather than waited on, which keeps clk_scan out of the bench's triggers.
    // The change comes early in a low phase of clk_scan, at an instant where the functional
    // clocks are low too, and the samples fall early in later low phases.
    while (clk_scan !== 1'b1) #(0.25);
    while (clk_scan !== 1'b0) #(0.25);
    for (int step = 0; step < 40 && {clk_core, clk_otn, clk_fab} !== 3'b000; step++) begin
      #(0.04);
    end
    test_mode = 1'b1;
    #(4 * scan_period);
    if (ahb_irq !== 1'b1) begin
      bench_error("ahb_irq low after the change to test mode");
    end
    rst_fab_n = 1'b0;
    for (int cycle = 0; cycle < 8; cycle++) begin
      #(scan_period);
      if (ahb_irq !== 1'b1 && !low_seen) begin
        bench_error("ahb_irq low in test mode with rst_fab_n low");
        low_seen = 1'b1;
      end
    end
    rst_fab_n = 1'b1;
  endtask

  task automatic check_table_word(int engine, int table_id, int index, bit [63:0] expected, string name);
    bit [63:0] word;
    table_read(engine, table_id, index, word);
    if (word != expected) begin
      bench_error($sformatf("engine %0d: %s read %h, expected %h", engine, name, word, expected));
    end
  endtask

  // Context read of a flow in service: it holds the values for the flow's next frame, so once the
  // frame before that one has come out, the read equals the scoreboard's offset, accumulator and
  // sequence. Frames issued during the read make either value correct, and a read that frames
  // seen during it have already passed is checked on its sequence alone.
  task automatic check_context_live(int engine, int flow);
    bit [63:0] word;
    int        seen_first;
    int        seen_last;
    int        number;
    int        waited;
    int        bank;

    seen_first = boards[engine].next_sequence[flow];
    table_read(engine, TABLE_CONTEXT, flow, word);
    seen_last  = boards[engine].next_sequence[flow];
    number     = int'(word[41:26]);
    if (word[63:42] != 22'h0 || ((number - seen_first) & 16'hFFFF) > ((seen_last - seen_first) & 16'hFFFF) + 4) begin
      bench_error($sformatf("engine %0d flow %0d: context %h read with sequences %0d to %0d seen", engine, flow, word,
                            seen_first, seen_last));
      return;
    end
    waited = 0;
    while (((number - boards[engine].next_sequence[flow]) & 16'hFFFF) < 16'h8000 &&
           boards[engine].next_sequence[flow] != number && waited < 40 * MULTIFRAME / 22) begin
      @(negedge clk_otn);
      waited++;
    end
    if (((number - boards[engine].next_sequence[flow]) & 16'hFFFF) >= 16'h8000) begin
      return;
    end
    if (boards[engine].next_sequence[flow] != number) begin
      bench_error($sformatf("engine %0d flow %0d: context read with sequence %0d, frames stopped at %0d", engine,
                            flow, number, boards[engine].next_sequence[flow]));
      return;
    end
    if (longint'(word[8:0]) != boards[engine].stream_bits[flow] % UNIT_BITS) begin
      bench_error($sformatf("engine %0d flow %0d: context offset %0d, stream at bit %0d", engine, flow, word[8:0],
                            boards[engine].stream_bits[flow]));
    end
    bank = boards[engine].banks[1] ? 1 : 0;
    if (boards[engine].banks != 2'b11 && !boards[engine].accumulator_loose[flow] &&
        int'(word[25:9]) != boards[engine].accumulator[bank][flow]) begin
      bench_error($sformatf("engine %0d flow %0d: context accumulator %0d, scoreboard %0d", engine, flow, word[25:9],
                            boards[engine].accumulator[bank][flow]));
    end
  endtask

  // Table words of one disabled engine, with patterns in both halves of TBL_WDATA
  task automatic check_tables(int engine);
    bit [31:0] patterns [4];

    // Write data registers hold all 32 bits of each half
    patterns = '{32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hFFFF_FFFF, 32'h0000_0000};
    foreach (patterns[index]) begin
      engine_write(engine, REG_TBL_WDATA_LO, patterns[index]);
      engine_write(engine, REG_TBL_WDATA_HI, ~patterns[index]);
      engine_check(engine, REG_TBL_WDATA_LO, patterns[index]);
      engine_check(engine, REG_TBL_WDATA_HI, ~patterns[index]);
    end
    table_data_low[engine]   = 32'h0000_0000;
    table_data_high[engine]  = 32'hFFFF_FFFF;
    table_low_known[engine]  = 1'b1;
    table_high_known[engine] = 1'b1;

    // Calendar: one bank's half-word per access, 0 above it
    table_write(engine, TABLE_CALENDAR, 9'h007, 64'h0000_0000_0000_A1C3);
    table_write(engine, TABLE_CALENDAR, 9'h107, 64'hFFFF_FFFF_FFFF_5E2D);
    table_write(engine, TABLE_CALENDAR, 9'h008, 64'h0000_0000_0000_FFFF);
    check_table_word(engine, TABLE_CALENDAR, 9'h007, 64'h0000_0000_0000_A1C3, "calendar bank 0 slot 7");
    check_table_word(engine, TABLE_CALENDAR, 9'h107, 64'h0000_0000_0000_5E2D, "calendar bank 1 slot 7");
    table_write(engine, TABLE_CALENDAR, 9'h007, 64'h0000_0000_0000_3C3C);
    check_table_word(engine, TABLE_CALENDAR, 9'h107, 64'h0000_0000_0000_5E2D, "calendar bank 1 slot 7 after bank 0");
    check_table_word(engine, TABLE_CALENDAR, 9'h008, 64'h0000_0000_0000_FFFF, "calendar bank 0 slot 8");

    // Rate words: bits 63:28 written as 0, the rest in patterns
    table_write(engine, TABLE_RATE, 9'h1C9, 64'h0000_0000_0ABC_1234);
    table_write(engine, TABLE_RATE, 9'h009, 64'h0000_0000_0123_4321);
    table_write(engine, TABLE_RATE, 9'h00A, 64'h0000_0000_0FFF_FFFF);
    check_table_word(engine, TABLE_RATE, 9'h049, 64'h0000_0000_0ABC_1234, "rate bank 1 flow 9");
    check_table_word(engine, TABLE_RATE, 9'h009, 64'h0000_0000_0123_4321, "rate bank 0 flow 9");
    check_table_word(engine, TABLE_RATE, 9'h00A, 64'h0000_0000_0FFF_FFFF, "rate bank 0 flow 10");

    // Context words: the high half carries sequence bits 41:32, bits 63:42 written as 0
    table_write(engine, TABLE_CONTEXT, 9'h1CC, 64'h0000_03A5_5A5A_50F3);
    table_write(engine, TABLE_CONTEXT, 9'h00D, 64'h0000_005A_A5A5_AF0C);
    table_write(engine, TABLE_CONTEXT, 9'h03F, 64'h0000_03FF_FFFF_FFFF);
    check_table_word(engine, TABLE_CONTEXT, 9'h00C, 64'h0000_03A5_5A5A_50F3, "context flow 12");
    check_table_word(engine, TABLE_CONTEXT, 9'h00D, 64'h0000_005A_A5A5_AF0C, "context flow 13");
    check_table_word(engine, TABLE_CONTEXT, 9'h03F, 64'h0000_03FF_FFFF_FFFF, "context flow 63");
    check_table_word(engine, TABLE_CONTEXT, 9'h14C, 64'h0000_03A5_5A5A_50F3, "context flow 12 by its long index");

    // A reserved table leaves the last result in place
    engine_check(engine, REG_TBL_RDATA_LO, 32'h5A5A_50F3);
    ahb_write_error(engine_address(engine, REG_TBL_CMD), 32'h8300_0005);
    ahb_write_error(engine_address(engine, REG_TBL_CMD), 32'h0300_0005);
    engine_check(engine, REG_TBL_RDATA_LO, 32'h5A5A_50F3);
    engine_check(engine, REG_TBL_RDATA_HI, 32'h0000_03A5);
  endtask

  // Register responses, errors, sizes, read-back, tables, events, the interrupt and engine stops
  task automatic test_ahb();
    bit [31:0] value;
    bit        error;
    int        waits;
    bit [15:0] unmapped [$];
    int        single [$];

    // Reset values, then global registers: no wait state, writes to read-only registers ignored
    for (int engine = 0; engine < engines_present; engine++) begin
      check_reset_values(engine);
    end
    ahb_write(ADDR_ID, 32'h0);
    ahb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    ahb_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    ahb_check(ADDR_CONFIG, 32'(engines_present), 32'hFFFF_FFFF);

    // Unmapped addresses and engines at or above N
    unmapped = '{16'h000C, 16'h0010, 16'h0100, 16'h0FFC, 16'h102C, 16'h1048, 16'h104C, 16'h1100, 16'h1FFC,
                 16'h202C, 16'h2048, 16'h6000, 16'h8000, 16'hF000, 16'hFFFC};
    for (int engine = engines_present; engine <= ENGINES; engine++) begin
      unmapped.push_back(engine_address(engine, REG_CTRL));
      unmapped.push_back(engine_address(engine, REG_CNT_DROPS));
    end
    foreach (unmapped[index]) begin
      ahb_read_error(unmapped[index]);
      ahb_write_error(unmapped[index], 32'hFFFF_FFFF);
    end

    // Wrong sizes and misaligned addresses: ERROR and no effect
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      ahb_transfer(1'b0, ADDR_ID, 32'h0, 3'(size), HTRANS_NONSEQ, 1'b1, value, error, waits);
      if (!error) begin
        bench_error($sformatf("read of ID with size %0d answered OKAY", size));
      end
      ahb_transfer(1'b1, engine_address(1, REG_CTRL), 32'h1, 3'(size), HTRANS_SEQ, 1'b1, value, error, waits);
      if (!error) begin
        bench_error($sformatf("write of CTRL with size %0d answered OKAY", size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_read_error(16'(ADDR_ID + offset));
      ahb_write_error(engine_address(1, 12'(REG_CTRL + offset)), 32'hFFFF_FFFF);
    end
    engine_check(1, REG_CTRL, 32'h0);

    // IDLE and BUSY transfers, and a transfer with the slave not selected
    ahb_transfer(1'b1, engine_address(1, REG_CTRL), 32'h1, 3'd2, HTRANS_IDLE, 1'b1, value, error, waits);
    if (error || waits != 0) begin
      bench_error("IDLE transfer not answered OKAY without wait state");
    end
    ahb_transfer(1'b1, engine_address(1, REG_CTRL), 32'h1, 3'd2, HTRANS_BUSY, 1'b1, value, error, waits);
    if (error || waits != 0) begin
      bench_error("BUSY transfer not answered OKAY without wait state");
    end
    ahb_transfer(1'b1, engine_address(1, REG_CTRL), 32'h1, 3'd2, HTRANS_NONSEQ, 1'b0, value, error, waits);
    if (error || waits != 0) begin
      bench_error("transfer to another slave not ignored");
    end
    engine_check(1, REG_CTRL, 32'h0);

    // An address phase while the bus ready is low is not taken
    @(negedge clk_fab);
    hready_block = 1'b1;
    ahb_hsel     = 1'b1;
    ahb_htrans   = HTRANS_NONSEQ;
    ahb_hwrite   = 1'b1;
    ahb_hsize    = 3'd2;
    ahb_haddr    = engine_address(1, REG_CTRL);
    @(negedge clk_fab);
    ahb_idle();
    hready_block = 1'b0;
    @(negedge clk_fab);
    ahb_hwdata = 32'h1;
    repeat (4) @(negedge clk_fab);
    engine_check(1, REG_CTRL, 32'h0);

    // Read-back and reserved bits on a disabled engine
    engine_write(1, REG_CTRL, 32'hFFFF_FFFE);
    engine_check(1, REG_CTRL, 32'h0);
    engine_write(1, REG_FLOW_EN_LO, 32'hA5C3_0F96);
    engine_write(1, REG_FLOW_EN_HI, 32'h5A3C_F069);
    engine_write(1, REG_TBL_WDATA_LO, 32'hDEAD_BEEF);
    engine_write(1, REG_TBL_WDATA_HI, 32'h0123_4567);
    engine_write(1, REG_EVENT_EN, 32'hFFFF_FFFF);
    engine_check(1, REG_FLOW_EN_LO, 32'hA5C3_0F96);
    engine_check(1, REG_FLOW_EN_HI, 32'h5A3C_F069);
    engine_check(1, REG_TBL_WDATA_LO, 32'hDEAD_BEEF);
    engine_check(1, REG_TBL_WDATA_HI, 32'h0123_4567);
    engine_check(1, REG_EVENT_EN, 32'h1F);
    engine_check(1, REG_TBL_CMD, 32'h0);
    engine_check(1, REG_SWITCH, 32'h0);
    engine_write(1, REG_CNT_BLOCKS, 32'hFFFF_FFFF);
    engine_check(1, REG_CNT_BLOCKS, 32'h0);
    engine_write(1, REG_TBL_RDATA_LO, 32'hFFFF_FFFF);
    engine_check(1, REG_TBL_RDATA_LO, 32'h0);
    engine_write(1, REG_EVENT, 32'hFFFF_FFFF);
    engine_check(1, REG_EVENT, 32'h0);
    engine_write(1, REG_FLOW_EN_LO, 32'h0);
    engine_write(1, REG_FLOW_EN_HI, 32'h0);
    engine_write(1, REG_EVENT_EN, 32'h0);
    table_low_known[1]  = 1'b0;
    table_high_known[1] = 1'b0;
    engine_check(engines_present - 1, REG_CTRL, 32'h0);

    // Tables on every disabled engine: calendar halves kept apart, rate and context words, index bits
    for (int engine = 0; engine < engines_present; engine++) begin
      check_tables(engine);
    end
    table_low_known[1]  = 1'b0;
    table_high_known[1] = 1'b0;

    // Engine 0: every slot to flow 0 with no frame rate, flow 1 enabled without a slot
    plan_clear(0);
    single   = '{0};
    plan_slots(0, 0, single);
    plan_slots(0, 1, single);
    plan_enable[0] = 64'h3;
    provision(0);
    models[0].optional_mode[1] = 1'b1;
    engine_write(0, REG_EVENT_EN, 32'h0);
    engine_check(0, REG_CTRL, 32'h1);
    engine_check(0, REG_EVENT_EN, 32'h0);

    // Switch done: event without interrupt, then with it, then cleared
    bank_switch(0);
    engine_check(0, REG_SWITCH, 32'h2);
    engine_check(0, REG_EVENT, 32'h4);
    repeat (10) @(posedge clk_fab);
    ahb_check(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
    if (ahb_irq !== 1'b0) begin
      bench_error("ahb_irq high for a disabled event");
    end
    engine_write(0, REG_EVENT_EN, 32'h4);
    repeat (8) @(posedge clk_fab);
    ahb_check(ADDR_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF);
    if (ahb_irq !== 1'b1) begin
      bench_error("ahb_irq low with an enabled event");
    end
    engine_write(0, REG_EVENT, 32'h4);
    repeat (8) @(posedge clk_fab);
    ahb_check(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
    if (ahb_irq !== 1'b0) begin
      bench_error("ahb_irq high after the event was cleared");
    end
    engine_check(0, REG_EVENT, 32'h0);

    // A request while one is pending is ignored: two writes, one switch
    boards[0].switch_begin(1);
    models[0].switch_begin(core_cycle);
    engine_write(0, REG_SWITCH, 32'h1);
    engine_write(0, REG_SWITCH, 32'h1);
    do begin
      repeat (200) @(posedge clk_core);
      engine_read(0, REG_SWITCH, value);
    end while (value[0]);
    models[0].switch_end_at(core_cycle);
    boards[0].switch_end();
    repeat (MULTIFRAME + 200) @(posedge clk_core);
    engine_check(0, REG_SWITCH, 32'h0);
    engine_check(0, REG_EVENT, 32'h4);
    engine_write(0, REG_EVENT, 32'h4);

    // Fourteen units for a flow without a slot: twelve kept, two dropped
    engine_write(0, REG_EVENT_EN, 32'h1);
    for (int count = 0; count < 56; count++) begin
      traffic[0].add_step(1, KIND_DATA);
    end
    repeat (120) @(posedge clk_core);
    engine_check(0, REG_CNT_BLOCKS, 32'd56);
    engine_check(0, REG_CNT_UNITS, 32'd12);
    engine_check(0, REG_CNT_DROPS, 32'd2);
    engine_check(0, REG_EVENT, 32'h1);
    repeat (8) @(posedge clk_fab);
    if (ahb_irq !== 1'b1) begin
      bench_error("ahb_irq low after a unit drop");
    end
    engine_write(0, REG_EVENT, 32'h1);
    engine_write(0, REG_EVENT_EN, 32'hF);
    tick_lost_event_checks();

    // Disabled engine: no slots and no intake; enabled again, it resumes at the next slot
    begin
      longint frames_before;
      models[0].accepting = 1'b0;
      engine_write(0, REG_CTRL, 32'h0);
      repeat (4 * SLOT_CYCLES) @(posedge clk_core);
      frames_before = boards[0].frames;
      for (int count = 0; count < 8; count++) begin
        traffic[0].add_step(0, KIND_DATA);
      end
      repeat (20 * SLOT_CYCLES) @(posedge clk_core);
      if (boards[0].frames != frames_before) begin
        bench_error($sformatf("%0d frames from a disabled engine", boards[0].frames - frames_before));
      end
      engine_check(0, REG_CNT_BLOCKS, 32'd56);
      engine_write(0, REG_CTRL, 32'h1);
      models[0].accepting = 1'b1;
      repeat (10 * SLOT_CYCLES) @(posedge clk_core);
      if (boards[0].frames < frames_before + 8) begin
        bench_error("engine did not resume its slots");
      end
    end

    // Flow 0 has a frame rate of 0, so its units stay in the buffer and every frame is stuff
    models[0].optional_mode[0] = 1'b1;
    for (int count = 0; count < 16; count++) begin
      traffic[0].add_step(0, KIND_DATA);
    end
    repeat (20 * SLOT_CYCLES) @(posedge clk_core);
    for (int round = 0; round < 4; round++) begin
      check_context_live(0, 0);
      check_context_live(0, 1);
    end
    check_counters(0, 2, 4'b0000, 4'b0000, 3);
    disable_resume_checks(1);
    check_irq_quiet();
  endtask

  // Engine enable cleared and set again in mid-traffic. The gate closes at a
  // random point, so some stops fall between a bank read and its response
  // register, or between a slot read and the unit register. One round in
  // three stops the lane first, the others keep it sending through the stop.
  localparam int DISABLE_ROUNDS = 48;

  task automatic disable_resume_checks(int engine);
    int        pair [$];
    int        flows [$];
    int        weights [$];
    bit [31:0] value;
    longint    first;
    longint    frames_before;
    int        waited;

    // Two flows in alternate slots, so that a skipped or repeated slot breaks the calendar order.
    // They are pooled at slightly unequal rates, so the pool's order leaves the calendar's now
    // and then, and a stop that repeats or skips a step or a charge of the pool shows.
    plan_clear(engine);
    pair = '{7, 40};
    plan_slots(engine, 0, pair);
    // The standby bank swaps the rates, so that a pool reading the wrong
    // bank's copies shows too
    foreach (pair[index]) begin
      plan_pooled(engine, 0, pair[index], (index == 0) ? 520 : 504);
      plan_pooled(engine, 1, pair[index], (index == 0) ? 504 : 520);
    end
    plan_enable[engine] = (64'h1 << 7) | (64'h1 << 40);
    provision(engine);
    traffic[engine].set_mix(8, 4, 0);
    flows   = '{7, 40, -1};
    weights = '{9, 9, 2};

    for (int round = 0; round < DISABLE_ROUNDS; round++) begin
      if (round % 3 == 0) begin
        traffic[engine].stop();
        for (int count = 0; count < 20; count++) begin
          traffic[engine].add_step(7, KIND_DATA);
          traffic[engine].add_step(40, KIND_DATA);
        end
        while (!traffic[engine].script_done()) begin
          @(posedge clk_core);
        end
        repeat (bench_random.below(25)) @(posedge clk_core);
      end else begin
        traffic[engine].weighted(flows, weights);
        repeat (60 + bench_random.below(241)) @(posedge clk_core);
      end

      // Stop: frames already issued may still start for two slot times
      models[engine].enable_change_begin();
      engine_write(engine, REG_CTRL, 32'h0);
      models[engine].hold();
      boards[engine].stop_begin($realtime + 2.0 * SLOT_CYCLES * core_period);
      #(100.0 + real'(bench_random.below(501)));
      boards[engine].stop_end();

      // Resume at the next slot, with every block taken before the stop still to come out
      frames_before = boards[engine].frames;
      models[engine].enable_change_begin();
      first = core_cycle;
      engine_write(engine, REG_CTRL, 32'h1);
      models[engine].enable(first, core_cycle);
      waited = 0;
      while (boards[engine].frames < frames_before + 2 && waited < 8) begin
        repeat (SLOT_CYCLES) @(posedge clk_core);
        waited++;
      end
      if (boards[engine].frames < frames_before + 2) begin
        bench_error($sformatf("engine %0d: slots not resumed after stop %0d", engine, round));
      end
      engine_read(engine, REG_EVENT, value);
      if (value[1]) begin
        bench_error($sformatf("engine %0d: EVENT[1] set after stop %0d, a unit read across the stop changed", engine,
                              round));
      end else if (value != 32'h0) begin
        bench_error($sformatf("engine %0d: EVENT %h after stop %0d", engine, value, round));
      end
      if (value != 32'h0) begin
        engine_write(engine, REG_EVENT, value);
      end
    end

    drain(4'(1 << engine), 3 * MULTIFRAME);
    check_counters(engine, 0, 4'b0000, 4'b0000, 3);
  endtask

  // Server ready toggling, and a flow owning pairs of consecutive slots while ready is low
  task automatic test_backpressure();
    int drops;
    int flows [$];
    int weights [$];
    int others [$];
    int next_other;

    plan_round_robin(0);

    plan_clear(1);
    for (int flow = 0; flow < 16; flow++) begin
      if (flow != 5) begin
        others.push_back(flow);
      end
    end
    next_other = 0;
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      int flow;
      if (slot % 8 == 2 || slot % 8 == 3) begin
        flow = 5;
      end else begin
        flow       = others[next_other % others.size()];
        next_other = next_other + 1;
      end
      plan_calendar[1][0][slot] = half_word(flow, flow, 0);
    end
    plan_calendar_valid[1][0] = 1'b1;
    plan_rate(1, 0, 5, 128);
    plan_rate(1, 1, 5, 128);
    foreach (others[index]) begin
      plan_rate(1, 0, others[index], 32);
      plan_rate(1, 1, others[index], 32);
    end
    plan_enable[1] = 64'hFFFF;
    provision_pair(0, 1);

    ready_mode[0]    = READY_RANDOM;
    ready_percent[0] = 60;
    ready_mode[1]    = READY_BURSTS;
    traffic[0].balanced_runs(0, FLOWS, 4, 4, 40);
    traffic[0].set_mix(5, 3, 4);
    flows   = '{5};
    weights = '{50};
    foreach (others[index]) begin
      flows.push_back(others[index]);
      weights.push_back(5);
    end
    flows.push_back(-1);
    weights.push_back(1000 - 50 - 5 * others.size());
    traffic[1].weighted(flows, weights);
    traffic[1].set_mix(5, 3, 4);
    repeat (9000) @(posedge clk_core);

    ready_mode[0] = READY_ALWAYS;
    ready_mode[1] = READY_ALWAYS;
    drain(4'b0011, 4 * MULTIFRAME);
    check_counters(0, 0, 4'b0000, 4'b0000, 3);
    check_counters(1, 0, 4'b0000, 4'b0000, 3);
    slot_tick_stalls();

    // Ready held low under full data traffic from empty buffers: every unit beyond twelve is
    // dropped whole, so the blocks missing at the output come in fours and match CNT_DROPS.
    // The buffers drain for a multiframe before the flush, so no flush block is dropped.
    ready_mode[0] = READY_LOW;
    for (int flow = 0; flow < FLOWS; flow++) begin
      models[0].optional_mode[flow] = 1'b1;
    end
    traffic[0].round_robin(0, FLOWS, 100);
    traffic[0].set_mix(0, 0, 0);
    repeat (3600) @(posedge clk_core);
    traffic[0].stop();
    repeat (16) @(posedge clk_core);
    for (int flow = 0; flow < FLOWS; flow++) begin
      models[0].optional_mode[flow] = 1'b0;
    end
    ready_mode[0] = READY_ALWAYS;
    repeat (MULTIFRAME) @(posedge clk_core);

    drain(4'b0001, 2 * MULTIFRAME);
    drops = int'(models[0].skipped_blocks / 4);
    if (models[0].skipped_blocks % 4 != 0 || drops == 0) begin
      bench_error($sformatf("lane 0: %0d blocks missing after the long stall, not a positive multiple of 4",
                            models[0].skipped_blocks));
    end
    check_counters(0, drops, 4'b0001, 4'b0001, 3);
    check_irq_quiet();
  endtask

  // Every flow of both engines drops one unit through each of the flow buffer's two checks. A
  // group gives each flow with room one unit, one block in each of four rounds, so the last round
  // completes a unit in every cycle and the frames' bank reads back the write queue up. A target
  // flow that holds eleven units ends that round with its twelfth unit and then sends its
  // thirteenth and fourteenth at once. The twelfth still waits in the queue when the thirteenth
  // arrives, so the thirteenth is loaded as the twelfth is written and the eleven-unit check
  // drops it. The fourteenth then meets the full check. Target groups alternate with pair
  // groups, in which a flow with room ends the round with two units the same way, and both must
  // be written. Note that the ports show which unit is dropped but not which check dropped it.
  // The drops are the same by design, so the run depends on the backed-up queue for the path.
  //
  // The eleven-unit check compares the head pointer with the tail pointer, lap bit included, so
  // every flow is a target twice, once with its head pointer in each lap. The head pointer is the
  // count of units freed modulo 24, which the frames seen so far give.
  //
  // A target's held count is exact only between two of its frames. It is chosen after one of its
  // frames has come out, with its next slot due after the group, and the run checks at the end
  // that this next frame came out well after the drops.
  localparam int OVERFLOW_GROUPS       = 288;
  localparam int OVERFLOW_WARMUP       = 6;
  localparam int OVERFLOW_LAG_SLOTS    = 6;
  localparam int OVERFLOW_CHECK_CYCLES = 5 * SLOT_CYCLES;

  // Longest target group: four rounds, units to bring flows into step, the fill and three units
  localparam int OVERFLOW_GROUP_CYCLES = 5 * FLOWS + 4 * 11 + 9;

  int      overflow_units [ENGINES][FLOWS];
  int      overflow_drops [ENGINES][FLOWS];
  bit      overflow_target [ENGINES][FLOWS][2];
  bit      overflow_pair [ENGINES][FLOWS];
  int      overflow_sequence [ENGINES][FLOWS][2];
  realtime overflow_drop_time [ENGINES][FLOWS][2];

  // Most units a flow can hold: units the script completes, less those dropped and those freed
  function automatic int overflow_held(int lane, int flow);
    return overflow_units[lane][flow] - overflow_drops[lane][flow] - models[lane].freed_units[flow];
  endfunction

  // Slots from the next slot at the output to the flow's own, which are those of its number mod 64
  function automatic int overflow_slots_ahead(int lane, int flow);
    return (flow - boards[lane].slot) & (FLOWS - 1);
  endfunction

  // Lap bit of the head pointer
  function automatic int overflow_head_lap(int lane, int flow);
    return (models[lane].freed_units[flow] % 24) / 12;
  endfunction

  // One group of four rounds; the event flow, if any, ends the last round with two or three units.
  // Each other flow's unit of the last round goes to bank (units written + flow) mod 3, so flows
  // out of step first send one or two whole units, which puts the whole burst in one bank. Every
  // read of that bank then holds a write back.
  function automatic void overflow_group(int lane, int event_flow, bit target, int fill);
    int active [$];
    int extra [FLOWS];
    int votes [3];
    int bank;

    votes = '{0, 0, 0};
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (flow != event_flow && overflow_held(lane, flow) < 11) begin
        votes[(overflow_units[lane][flow] - overflow_drops[lane][flow] + flow) % 3]++;
      end
    end
    bank = 0;
    for (int index = 1; index < 3; index++) begin
      if (votes[index] > votes[bank]) begin
        bank = index;
      end
    end

    for (int flow = 0; flow < FLOWS; flow++) begin
      int held;
      held        = overflow_held(lane, flow);
      extra[flow] = (flow == event_flow) ? fill :
                    (bank + 3 - (overflow_units[lane][flow] - overflow_drops[lane][flow] + flow) % 3) % 3;
      if (flow == event_flow || held + extra[flow] < 11) begin
        active.push_back(flow);
        overflow_units[lane][flow] += 1 + extra[flow];
        for (int count = 0; count < 4 * extra[flow]; count++) begin
          traffic[lane].add_step(flow, KIND_DATA);
        end
      end
    end
    for (int round = 0; round < 4; round++) begin
      foreach (active[index]) begin
        if (round < 3 || active[index] != event_flow) begin
          traffic[lane].add_step(active[index], KIND_DATA);
        end
      end
    end
    if (event_flow < 0) begin
      return;
    end

    traffic[lane].add_step(event_flow, KIND_DATA);
    for (int count = 0; count < 4; count++) begin
      if (target) begin
        traffic[lane].add_lost(event_flow, KIND_DATA);
      end else begin
        traffic[lane].add_step(event_flow, KIND_DATA);
      end
    end
    if (target) begin
      int lap;
      lap = overflow_head_lap(lane, event_flow);
      for (int count = 0; count < 4; count++) begin
        traffic[lane].add_lost(event_flow, KIND_DATA);
      end
      overflow_units[lane][event_flow] += 2;
      overflow_drops[lane][event_flow] += 2;
      overflow_sequence[lane][event_flow][lap]  = boards[lane].next_sequence[event_flow];
      overflow_drop_time[lane][event_flow][lap] = $realtime + real'(traffic[lane].script.size()) * core_period;
      overflow_target[lane][event_flow][lap]    = 1'b1;
    end else begin
      overflow_units[lane][event_flow]++;
      overflow_pair[lane][event_flow] = 1'b1;
    end
  endfunction

  // Target: the flow with the latest slot at the output whose next slot falls after its drops, and
  // whose head pointer is in a lap it has not been a target in
  function automatic int overflow_choose_target(int lane, int group_cycles);
    int chosen;
    int best;
    int needed;
    chosen = -1;
    best   = -1;
    needed = (traffic[lane].script.size() + group_cycles) / SLOT_CYCLES + OVERFLOW_LAG_SLOTS;
    for (int flow = 0; flow < FLOWS; flow++) begin
      int ahead;
      int held;
      ahead = overflow_slots_ahead(lane, flow);
      held  = overflow_held(lane, flow);
      if (!overflow_target[lane][flow][overflow_head_lap(lane, flow)] && held >= 0 && held < 11 && ahead >= needed &&
          ahead > best) begin
        chosen = flow;
        best   = ahead;
      end
    end
    return chosen;
  endfunction

  function automatic int overflow_choose_pair(int lane);
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (!overflow_pair[lane][flow] && overflow_held(lane, flow) <= 8) begin
        return flow;
      end
    end
    return -1;
  endfunction

  function automatic bit overflow_finished(int lane);
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (!overflow_target[lane][flow][0] || !overflow_target[lane][flow][1] || !overflow_pair[lane][flow]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Next group of one lane, planned while the last round of the one before is sent
  function automatic void overflow_plan(int lane, int group);
    int event_flow;
    bit target;
    int fill;

    event_flow = -1;
    target     = 1'b0;
    fill       = 0;
    if (group >= OVERFLOW_WARMUP) begin
      if (group % 3 != 0) begin
        event_flow = overflow_choose_target(lane, OVERFLOW_GROUP_CYCLES);
        target     = event_flow >= 0;
      end
      if (event_flow < 0) begin
        event_flow = overflow_choose_pair(lane);
      end
      if (event_flow < 0 && group % 3 == 0) begin
        event_flow = overflow_choose_target(lane, OVERFLOW_GROUP_CYCLES);
        target     = event_flow >= 0;
      end
      if (target) begin
        fill = 11 - overflow_held(lane, event_flow);
      end
    end
    overflow_group(lane, event_flow, target, fill);
  endfunction

  task automatic test_overflow();
    int  groups [2];
    int  waited;
    bit  settled;
    int  eleven [2];
    int  laps [2];
    int  full [2];
    int  pairs [2];

    plan_round_robin(0);
    plan_round_robin(1);
    provision_pair(0, 1);
    for (int lane = 0; lane < 2; lane++) begin
      boards[lane].log_on = 1'b1;
      for (int flow = 0; flow < FLOWS; flow++) begin
        overflow_units[lane][flow]  = 0;
        overflow_drops[lane][flow]  = 0;
        overflow_target[lane][flow] = '{1'b0, 1'b0};
        overflow_pair[lane][flow]   = 1'b0;
      end
    end

    groups = '{0, 0};
    while (!traffic[0].script_done() || !traffic[1].script_done() ||
           (!overflow_finished(0) && groups[0] < OVERFLOW_GROUPS) ||
           (!overflow_finished(1) && groups[1] < OVERFLOW_GROUPS)) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (!overflow_finished(lane) && groups[lane] < OVERFLOW_GROUPS && traffic[lane].script.size() <= FLOWS) begin
          overflow_plan(lane, groups[lane]);
          groups[lane]++;
        end
      end
      repeat (16) @(posedge clk_core);
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (!overflow_finished(lane)) begin
        bench_error($sformatf("lane %0d: overflow groups ended before every flow was a target in both laps and a pair",
                              lane));
      end
    end

    // Every target drains below ten units before the flush, which adds two units to each flow
    waited  = 0;
    settled = 1'b0;
    while (!settled && waited < 2 * MULTIFRAME) begin
      repeat (SLOT_CYCLES) @(posedge clk_core);
      waited += SLOT_CYCLES;
      settled = 1'b1;
      for (int lane = 0; lane < 2; lane++) begin
        for (int flow = 0; flow < FLOWS; flow++) begin
          if (overflow_held(lane, flow) > 9) begin
            settled = 1'b0;
          end
        end
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      engine_check(lane, REG_CNT_DROPS, 32'(4 * FLOWS));
      ahb_check(engine_address(lane, REG_EVENT), 32'h1, 32'h1);
    end

    drain(4'b0011, 3 * MULTIFRAME);
    for (int lane = 0; lane < 2; lane++) begin
      check_counters(lane, 4 * FLOWS, 4'b0001, 4'b0001, 3);
      if (models[lane].lost_blocks != 16 * FLOWS || models[lane].lost_seen != 0 ||
          models[lane].skipped_blocks != 16 * FLOWS) begin
        bench_error($sformatf("lane %0d: %0d of %0d dropped blocks missing, %0d came out, %0d blocks missing in all",
                              lane, models[lane].lost_blocks, 16 * FLOWS, models[lane].lost_seen,
                              models[lane].skipped_blocks));
      end

      // Per flow: every dropped unit missing, and each target's next frame issued after its drops
      eleven[lane] = 0;
      laps[lane]   = 0;
      full[lane]   = 0;
      pairs[lane]  = 0;
      for (int flow = 0; flow < FLOWS; flow++) begin
        int reached;
        reached = 0;
        for (int lap = 0; lap < 2; lap++) begin
          bit later;
          later = 1'b0;
          foreach (boards[lane].log[index]) begin
            frame_record_t record;
            record = boards[lane].log[index];
            if (record.flow == flow && record.number == overflow_sequence[lane][flow][lap]) begin
              later = record.at > overflow_drop_time[lane][flow][lap] + OVERFLOW_CHECK_CYCLES * core_period;
              break;
            end
          end
          if (!later) begin
            bench_error($sformatf("lane %0d flow %0d: frame %0d came out too soon after the drops", lane, flow,
                                  overflow_sequence[lane][flow][lap]));
          end
          if (overflow_target[lane][flow][lap] && later) begin
            reached++;
          end
        end
        if (models[lane].lost_flow_blocks[flow] != 16) begin
          bench_error($sformatf("lane %0d flow %0d: %0d dropped blocks missing, 16 expected", lane, flow,
                                models[lane].lost_flow_blocks[flow]));
        end else begin
          eleven[lane] += (reached > 0);
          laps[lane]   += (reached == 2);
          full[lane]   += 1;
        end
        pairs[lane] += overflow_pair[lane][flow];
      end
    end
    $display("overflow: eleven-unit drops on %0d/%0d flows of engine 0 and %0d/%0d of engine 1", eleven[0], FLOWS,
             eleven[1], FLOWS);
    $display("overflow: head pointer in both laps on %0d/%0d and %0d/%0d, full-check drops on %0d/%0d and %0d/%0d",
             laps[0], FLOWS, laps[1], FLOWS, full[0], FLOWS, full[1], FLOWS);
    $display("overflow: chained pairs written on %0d/%0d and %0d/%0d", pairs[0], FLOWS, pairs[1], FLOWS);
    check_irq_quiet();
  endtask

  // clk_otn off nominal by a few hundred ppm, full load
  task automatic test_ppm();
    int last;
    last = engines_present - 1;
    plan_round_robin(0);
    plan_round_robin(last);
    provision_pair(0, last);
    traffic[0].round_robin(0, FLOWS, 100);
    traffic[0].set_mix(5, 3, 4);
    traffic[last].balanced_runs(0, FLOWS, 4, 4, 100);
    traffic[last].set_mix(5, 3, 4);
    repeat (3000) @(posedge clk_core);

    // Second half with clk_otn faster than nominal by the same amount
    otn_period = OTN_NOMINAL * (1.0 - otn_ppm * 1.0e-6);
    repeat (3000) @(posedge clk_core);
    drain(4'(1 | (1 << last)), 3 * MULTIFRAME);
    check_counters(0, 0, 4'b0000, 4'b0000, 3);
    check_counters(last, 0, 4'b0000, 4'b0000, 3);
    check_irq_quiet();
  endtask

  // Tail pointers aligned so that every unit of a 64-flow burst falls in one bank
  task automatic test_samebank();
    real gbps;

    plan_round_robin(0);
    plan_round_robin(1);
    provision_pair(0, 1);

    // Flow f's next entry becomes (-f) mod 3, so (entry + f) mod 3 = 0 for every flow
    for (int lane = 0; lane < 2; lane++) begin
      for (int count = 0; count < 8; count++) begin
        for (int flow = 0; flow < FLOWS; flow++) begin
          if (flow % 3 == 1 || (flow % 3 == 2 && count < 4)) begin
            traffic[lane].add_step(flow, KIND_DATA);
          end
        end
      end
    end
    while (!traffic[0].script_done() || !traffic[1].script_done()) begin
      @(posedge clk_core);
    end
    for (int lane = 0; lane < 2; lane++) begin
      traffic[lane].round_robin(0, FLOWS, 100);
      traffic[lane].set_mix(10, 0, 0);
    end
    repeat (512) @(posedge clk_core);
    measure_window = 1'b1;
    repeat (5120) @(posedge clk_core);
    measure_window = 1'b0;

    drain(4'b0011, 3 * MULTIFRAME);
    check_counters(0, 0, 4'b0000, 4'b0000, 3);
    check_counters(1, 0, 4'b0000, 4'b0000, 3);
    check_irq_quiet();

    // Both lanes full throughout, every block carried
    gbps = 64.0 * real'(models[0].carried + models[1].carried) / (real'(window_cycles) * core_period);
    $display("FIGURE samebank_gbps %0.3f", gbps);
    if (models[0].carried != window_cycles || models[1].carried != window_cycles) begin
      bench_error($sformatf("same-bank lanes carried %0d and %0d blocks in %0d cycles", models[0].carried,
                            models[1].carried, window_cycles));
    end
  endtask

  // ==========================================================================
  // Provisioning by the rule of the interface specification
  // ==========================================================================

  // Held-count check of a whole-slot flow in 1/32768 byte, where b = 257 r / 32768 bytes a cycle:
  // one unit and the 19 cycles from the held count to the free on top of the bytes carried
  localparam longint HELD_LIMIT     = 64'd11579392;
  localparam longint HELD_UNIT      = 64'd1052672;
  localparam longint HELD_FRAME     = 64'd6029312;
  localparam longint HELD_SCALE     = 64'd32768;
  localparam int     HELD_LEAD      = 19;
  localparam int     POOL_RATE_MOST = 96;
  localparam int     LANE_RATE      = 1024;

  // Window from the enable that passes every multiframe pattern at least once
  localparam int PROVISION_WINDOW = 28 * MULTIFRAME;
  localparam int PROVISION_POLL   = 1024;

  // Input 1: one whole slot and 11 sixteenths of a slot 128 slots later
  localparam int SINGLE_FLOW   = 3;
  localparam int SINGLE_FILLER = 60;
  localparam int SINGLE_RATE   = 7;
  localparam int SINGLE_WHOLE  = 20;
  localparam int SINGLE_SHARED = 148;
  localparam int SINGLE_SHARE  = 11;

  // Input 2: flows 0 to 30 at r = 14, 31 to 62 at r = 18, flow 63 without traffic
  localparam int MIX_LOW_FLOWS   = 31;
  localparam int MIX_HIGH_FLOWS  = 32;
  localparam int MIX_LOW_RATE    = 14;
  localparam int MIX_HIGH_RATE   = 18;
  localparam int MIX_LOW_SPACING = 43;
  localparam int MIX_SHARE       = 6;
  localparam int MIX_FILLER      = 63;

  // Input 3: a full lane of unequal flows laid by the rule, three in whole slots and 24 pooled at
  // r = 3 + 7k mod 25 for the k-th, 1,004 in all. The held-count check gives flows 8 and 16 one
  // slot more than ceil(q / 16). Input 4 is input 3 at the full rate of every flow.
  localparam int LANE_WHOLE_FLOWS [3] = '{8, 16, 30};
  localparam int LANE_WHOLE_RATES [3] = '{290, 212, 148};
  localparam int LANE_POOLED          = 24;

  int provision_rates [ENGINES][FLOWS];

  // Ingress rate, R from r alone and the pool bit, in both banks
  function automatic void provision_rate(int engine, int flow, int rate, bit pooled);
    provision_rates[engine][flow] = rate;
    for (int bank = 0; bank < 2; bank++) begin
      plan_pooled(engine, bank, flow, rate);
      plan_pool[engine][bank][flow] = pooled;
    end
  endfunction

  // Inputs 1 and 2 name each flow in whole slots and shares. Every flow of theirs is pooled, so
  // every slot is a pool slot.
  function automatic void plan_single(int engine);
    plan_clear(engine);
    for (int flow = 0; flow < FLOWS; flow++) begin
      provision_rates[engine][flow] = 0;
    end
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      plan_calendar[engine][0][slot] = half_word(SINGLE_FILLER, SINGLE_FILLER, 0);
    end
    plan_calendar[engine][0][SINGLE_WHOLE]  = half_word(SINGLE_FLOW, SINGLE_FLOW, 0);
    plan_calendar[engine][0][SINGLE_SHARED] = half_word(SINGLE_FLOW, SINGLE_FILLER, SINGLE_SHARE);
    plan_calendar_valid[engine][0]          = 1'b1;
    provision_rate(engine, SINGLE_FLOW, SINGLE_RATE, 1'b1);
    provision_rate(engine, SINGLE_FILLER, 0, 1'b1);
    plan_enable[engine] = (64'd1 << SINGLE_FLOW) | (64'd1 << SINGLE_FILLER);
  endfunction

  // The r = 18 flows own the even slots, 64 apart. The r = 14 flows own odd
  // slots 86 apart, and the three runs of odd slots between hold the share
  // slots. Two flows in one slot take all 16 sixteenths, so each r = 18 flow
  // but the last gets 10 sixteenths, 4 above its q, in the share slot of an
  // r = 14 flow, and the last shares its slot with flow 63.
  function automatic void plan_mix(int engine);
    bit used [CALENDAR_SLOTS];
    int free [$];

    plan_clear(engine);
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      used[slot] = 1'b0;
    end
    for (int slot = 0; slot < CALENDAR_SLOTS; slot += 2) begin
      int flow;
      flow = MIX_LOW_FLOWS + (slot / 2) % MIX_HIGH_FLOWS;
      plan_calendar[engine][0][slot] = half_word(flow, flow, 0);
      used[slot] = 1'b1;
    end
    for (int flow = 0; flow < MIX_LOW_FLOWS; flow++) begin
      int slot;
      for (int index = 0; index < 3; index++) begin
        slot = 2 * (flow + MIX_LOW_SPACING * index) + 1;
        plan_calendar[engine][0][slot] = half_word(flow, flow, 0);
        used[slot] = 1'b1;
      end
      slot = 2 * (MIX_LOW_FLOWS + MIX_LOW_SPACING * (flow % 3) + flow / 3) + 1;
      plan_calendar[engine][0][slot] = half_word(flow, MIX_LOW_FLOWS + flow, MIX_SHARE);
      used[slot] = 1'b1;
    end

    // Last r = 18 share, then whole slots of flow 63
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      if (!used[slot]) begin
        free.push_back(slot);
      end
    end
    plan_calendar[engine][0][free[0]] = half_word(MIX_FILLER - 1, MIX_FILLER, MIX_SHARE);
    for (int index = 1; index < free.size(); index++) begin
      plan_calendar[engine][0][free[index]] = half_word(MIX_FILLER, MIX_FILLER, 0);
    end
    plan_calendar_valid[engine][0] = 1'b1;

    for (int flow = 0; flow < FLOWS; flow++) begin
      provision_rate(engine, flow, (flow < MIX_LOW_FLOWS) ? MIX_LOW_RATE :
                                   (flow < MIX_FILLER) ? MIX_HIGH_RATE : 0, 1'b1);
    end
    plan_enable[engine] = '1;
  endfunction

  // One pass over the slots: every counter rises by its weight, the largest takes the slot and
  // falls by 256. Ties go to the lowest flow number, and the pool, owner -1, comes last.
  function automatic void lay_slots(int counts [FLOWS], output int owners [CALENDAR_SLOTS]);
    int counter [FLOWS];
    int pool_counter;
    int pool_weight;

    pool_weight = CALENDAR_SLOTS;
    foreach (counts[flow]) begin
      counter[flow] = 0;
      pool_weight  -= counts[flow];
    end
    pool_counter = 0;
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      int owner;
      int best;
      owner = -2;
      best  = 0;
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (counts[flow] > 0) begin
          counter[flow] += counts[flow];
          if (owner == -2 || counter[flow] > best) begin
            owner = flow;
            best  = counter[flow];
          end
        end
      end
      if (pool_weight > 0) begin
        pool_counter += pool_weight;
        if (owner == -2 || pool_counter > best) begin
          owner = -1;
        end
      end
      if (owner == -1) begin
        pool_counter -= CALENDAR_SLOTS;
      end else begin
        counter[owner] -= CALENDAR_SLOTS;
      end
      owners[slot] = owner;
    end
  endfunction

  // Most bytes held by a whole-slot flow over two turns of its slots, in 1/32768 byte
  function automatic longint held_most(int rate, int owners [CALENDAR_SLOTS], int flow);
    int     slots [$];
    longint carried;
    longint most;

    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      if (owners[slot] == flow) begin
        slots.push_back(slot);
      end
    end
    carried = 0;
    most    = 0;
    for (int turn = 0; turn < 2; turn++) begin
      foreach (slots[index]) begin
        longint gap;
        longint held;
        gap = (slots[index] - slots[(index + slots.size() - 1) % slots.size()] + CALENDAR_SLOTS) % CALENDAR_SLOTS;
        if (gap == 0) begin
          gap = CALENDAR_SLOTS;
        end
        gap  = gap * SLOT_CYCLES;
        held = carried + longint'(rate) * 257 * (gap + HELD_LEAD) + HELD_UNIT;
        if (held > most) begin
          most = held;
        end
        carried = carried + longint'(rate) * 257 * gap - HELD_FRAME;
        if (carried < 0) begin
          carried = 0;
        end
      end
    end
    return most;
  endfunction

  // Input 3 laid by the rule: W = ceil(q / 16) whole slots for a flow above r = 96, all 256 at
  // 1,024, the rest to the pool, and one slot more to each flow that fails the held-count check
  function automatic void plan_lane(int engine);
    int rates [FLOWS];
    int counts [FLOWS];
    int owners [CALENDAR_SLOTS];
    int pooled_total;
    int pool_slots;
    int first_member;
    int pooled;
    bit laid;

    plan_clear(engine);
    foreach (rates[flow]) begin
      rates[flow]                   = 0;
      provision_rates[engine][flow] = 0;
    end
    foreach (LANE_WHOLE_FLOWS[index]) begin
      rates[LANE_WHOLE_FLOWS[index]] = LANE_WHOLE_RATES[index];
    end
    pooled = 0;
    for (int flow = 0; flow < FLOWS && pooled < LANE_POOLED; flow++) begin
      if (rates[flow] == 0) begin
        rates[flow] = 3 + (7 * pooled) % 25;
        pooled++;
      end
    end

    pooled_total = 0;
    first_member = -1;
    for (int flow = 0; flow < FLOWS; flow++) begin
      counts[flow] = 0;
      if (rates[flow] > POOL_RATE_MOST) begin
        counts[flow] = (rates[flow] >= LANE_RATE) ? CALENDAR_SLOTS : (rate_sixteenths(rates[flow]) + 15) / 16;
      end else if (rates[flow] > 0) begin
        pooled_total += rates[flow];
        if (first_member < 0) begin
          first_member = flow;
        end
      end
    end
    pool_slots = (4 * pooled_total + 15) / 16;

    laid = 1'b0;
    while (!laid) begin
      int whole;
      whole = 0;
      foreach (counts[flow]) begin
        whole += counts[flow];
      end
      if (whole + pool_slots > CALENDAR_SLOTS) begin
        bench_error($sformatf("provision: no layout, %0d whole slots and %0d pool slots", whole, pool_slots));
        return;
      end
      lay_slots(counts, owners);
      laid = 1'b1;
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (counts[flow] > 0 && held_most(rates[flow], owners, flow) > HELD_LIMIT) begin
          counts[flow]++;
          laid = 1'b0;
        end
      end
    end

    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      int owner;
      owner = (owners[slot] < 0) ? first_member : owners[slot];
      plan_calendar[engine][0][slot] = half_word(owner, owner, 0);
    end
    plan_calendar_valid[engine][0] = 1'b1;
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (rates[flow] > 0) begin
        provision_rate(engine, flow, rates[flow], rates[flow] <= POOL_RATE_MOST);
        plan_enable[engine][flow] = 1'b1;
      end
    end
  endfunction

  // Rules of the provisioning on bank 0, and the layout printed. A slot that names a member names
  // members alone, so that it is a pool slot in every multiframe; any other slot is a whole slot.
  function automatic void check_layout(int engine, int input_number);
    int     counts [FLOWS];
    int     owners [CALENDAR_SLOTS];
    int     expected [CALENDAR_SLOTS];
    bit     named [FLOWS];
    int     pool_slots;
    int     pooled_total;
    int     members;
    int     whole_flows;
    int     whole_slots;
    int     order_errors;
    longint held_worst;

    foreach (counts[flow]) begin
      counts[flow] = 0;
      named[flow]  = 1'b0;
    end
    pool_slots = 0;
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      bit [15:0] half;
      int        flow_a;
      int        flow_b;
      half   = plan_calendar[engine][0][slot];
      flow_a = int'(half[5:0]);
      flow_b = int'(half[11:6]);
      named[flow_a] = 1'b1;
      named[flow_b] = 1'b1;
      owners[slot]  = flow_a;
      if (plan_pool[engine][0][flow_a] && plan_pool[engine][0][flow_b]) begin
        owners[slot] = -1;
        pool_slots++;
      end else if (!plan_pool[engine][0][flow_a] && !plan_pool[engine][0][flow_b] && flow_a == flow_b) begin
        counts[flow_a]++;
      end else begin
        bench_error($sformatf("provision input %0d: slot %0d names flows %0d and %0d, not a whole slot or a pool slot",
                              input_number, slot, flow_a, flow_b));
      end
    end

    pooled_total = 0;
    members      = 0;
    whole_flows  = 0;
    whole_slots  = 0;
    held_worst   = 0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      int rate;
      int q;

      rate = provision_rates[engine][flow];
      q    = rate_sixteenths(rate);
      if (rate == 0 && !named[flow] && !plan_pool[engine][0][flow]) begin
        continue;
      end
      if (plan_pool[engine][0][flow] != plan_pool[engine][1][flow]) begin
        bench_error($sformatf("provision input %0d: flow %0d has pool bits %0d and %0d in banks 0 and 1",
                              input_number, flow, plan_pool[engine][0][flow], plan_pool[engine][1][flow]));
      end

      if (plan_pool[engine][0][flow]) begin
        members++;
        pooled_total += rate;
        $display("provision layout input %0d flow %0d: r %0d, q %0d, R %0d, pooled", input_number, flow, rate, q,
                 plan_frame_rate[engine][0][flow]);
        if (rate > POOL_RATE_MOST) begin
          bench_error($sformatf("provision input %0d: flow %0d at r = %0d is pooled, above %0d", input_number, flow,
                                rate, POOL_RATE_MOST));
        end
      end else begin
        int     least;
        longint held;
        least = (rate >= LANE_RATE) ? CALENDAR_SLOTS : (q + 15) / 16;
        held  = held_most(rate, owners, flow);
        whole_flows++;
        whole_slots += counts[flow];
        if (held > held_worst) begin
          held_worst = held;
        end
        $display("provision layout input %0d flow %0d: r %0d, q %0d, R %0d, W %0d of at least %0d, %s %0.3f of %0.3f",
                 input_number, flow, rate, q, plan_frame_rate[engine][0][flow], counts[flow], least,
                 "most bytes held", real'(held) / real'(HELD_SCALE), real'(HELD_LIMIT) / real'(HELD_SCALE));
        if (rate > 0 && rate <= POOL_RATE_MOST) begin
          bench_error($sformatf("provision input %0d: flow %0d at r = %0d holds whole slots, not the pool",
                                input_number, flow, rate));
        end
        if (counts[flow] < least) begin
          bench_error($sformatf("provision input %0d: flow %0d holds %0d whole slots, under ceil(q / 16) = %0d",
                                input_number, flow, counts[flow], least));
        end
        if (counts[flow] > 0 && held > HELD_LIMIT) begin
          bench_error($sformatf("provision input %0d: flow %0d holds up to %0.3f bytes, above %0.3f", input_number,
                                flow, real'(held) / real'(HELD_SCALE), real'(HELD_LIMIT) / real'(HELD_SCALE)));
        end
      end
    end

    // Pool size, and the order of the slots by one pass from the whole-slot counts
    if (16 * pool_slots < 4 * pooled_total) begin
      bench_error($sformatf("provision input %0d: %0d pool slots, 16 P = %0d under 4 x %0d", input_number,
                            pool_slots, 16 * pool_slots, pooled_total));
    end
    lay_slots(counts, expected);
    order_errors = 0;
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      if (owners[slot] != expected[slot]) begin
        order_errors++;
      end
    end
    if (order_errors > 0) begin
      bench_error($sformatf("provision input %0d: %0d slots out of the layout order", input_number, order_errors));
    end
    $display("provision layout input %0d: %0d pooled flows in %0d pool slots, 16 P = %0d of at least 4 x %0d = %0d, %s",
             input_number, members, pool_slots, 16 * pool_slots, pooled_total, 4 * pooled_total,
             $sformatf("%0d whole-slot flows in %0d slots, most bytes held %0.3f of %0.3f, %0d slots out of order",
                       whole_flows, whole_slots, real'(held_worst) / real'(HELD_SCALE),
                       real'(HELD_LIMIT) / real'(HELD_SCALE), order_errors));
  endfunction

  // Data blocks only, each flow at `load` percent of its rate, evenly spread
  function automatic void provision_traffic(int engine, int load);
    int flows [$];
    int weights [$];
    int total;
    total = 0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (provision_rates[engine][flow] > 0) begin
        flows.push_back(flow);
        weights.push_back(load * provision_rates[engine][flow]);
        total += load * provision_rates[engine][flow];
      end
    end
    flows.push_back(-1);
    weights.push_back(100 * LANE_RATE - total);
    traffic[engine].weighted(flows, weights);
    traffic[engine].set_mix(0, 0, 0);
  endfunction

  // Two inputs at once, one per engine, each of which must drop no unit
  task automatic provision_inputs(int numbers [2], int loads [2], string names [2]);
    realtime   enable_time [2];
    longint    enable_cycle [2];
    realtime   poll_time [2];
    realtime   drop_after [2];
    realtime   drop_before [2];
    bit [31:0] window_drops [2];
    bit [31:0] drops [2];
    bit [31:0] events [2];
    bit [31:0] value;

    for (int engine = 0; engine < 2; engine++) begin
      $display("provision input %0d: engine %0d, %s, data blocks at %0d%% of every rate", numbers[engine], engine,
               names[engine], loads[engine]);
      check_layout(engine, numbers[engine]);
      models[engine].missing_blocks      = 0;
      models[engine].first_missing_cycle = -1;
      models[engine].first_missing_flow  = -1;
      foreach (models[engine].missing_flow_blocks[flow]) begin
        models[engine].missing_flow_blocks[flow] = 0;
      end
    end

    provision_tables(0);
    provision_tables(1);
    for (int engine = 0; engine < 2; engine++) begin
      enable_time[engine]  = $realtime;
      enable_cycle[engine] = core_cycle;
      provision_start(engine);
      provision_traffic(engine, loads[engine]);
      poll_time[engine]    = enable_time[engine];
      drop_after[engine]   = -1.0;
      drop_before[engine]  = -1.0;
      window_drops[engine] = 0;
    end

    // CNT_DROPS polled through the window, which dates the first drop
    while (core_cycle < enable_cycle[0] + PROVISION_WINDOW) begin
      repeat (PROVISION_POLL) @(posedge clk_core);
      for (int engine = 0; engine < 2; engine++) begin
        engine_read(engine, REG_CNT_DROPS, value);
        if (value != 0 && window_drops[engine] == 0) begin
          drop_after[engine]  = poll_time[engine] - enable_time[engine];
          drop_before[engine] = $realtime - enable_time[engine];
        end
        window_drops[engine] = value;
        poll_time[engine]    = $realtime;
      end
    end
    for (int engine = 0; engine < 2; engine++) begin
      traffic[engine].stop();
      engine_read(engine, REG_EVENT, events[engine]);
    end

    // The backlog leaves first, since the flush adds two units to every flow
    repeat (2 * MULTIFRAME) @(posedge clk_core);
    drain(4'b0011, 3 * MULTIFRAME);
    for (int engine = 0; engine < 2; engine++) begin
      bit [3:0] dropped;
      engine_read(engine, REG_CNT_DROPS, drops[engine]);
      dropped = {3'b000, drops[engine] != 0};
      check_counters(engine, int'(drops[engine]), dropped, dropped, 3);
    end
    check_irq_quiet();

    // Verdict and summary of each input
    for (int engine = 0; engine < 2; engine++) begin
      string first_drop;
      string first_missing;
      string missing;
      int    missing_flows;

      if (drops[engine] != 0) begin
        bench_error($sformatf("provision input %0d: engine %0d CNT_DROPS %0d (%0d in the window), 0 expected",
                              numbers[engine], engine, drops[engine], window_drops[engine]));
      end
      if (events[engine][0]) begin
        bench_error($sformatf("provision input %0d: EVENT[0] set at the end of the window", numbers[engine]));
      end

      first_drop    = "none";
      first_missing = "none";
      if (drop_after[engine] >= 0.0) begin
        first_drop = $sformatf("%0.2f to %0.2f us after the enable", drop_after[engine] / 1000.0,
                               drop_before[engine] / 1000.0);
      end
      if (models[engine].first_missing_flow >= 0) begin
        first_missing = $sformatf("flow %0d, sent %0.2f us after the enable", models[engine].first_missing_flow,
                                  real'(models[engine].first_missing_cycle - enable_cycle[engine]) * core_period /
                                  1000.0);
      end
      missing       = "";
      missing_flows = 0;
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (models[engine].missing_flow_blocks[flow] > 0) begin
          missing_flows++;
          if (missing_flows <= 8) begin
            missing = {missing, $sformatf(" %0d (%0d)", flow, models[engine].missing_flow_blocks[flow])};
          end
        end
      end
      $display("provision input %0d: engine %0d, CNT_DROPS %0d (%0d in the window), EVENT[0] %0d, first drop %s",
               numbers[engine], engine, drops[engine], window_drops[engine], events[engine][0], first_drop);
      $display("provision input %0d: first missing block %s, blocks missing %0d, flows with missing blocks %0d%s",
               numbers[engine], first_missing, models[engine].missing_blocks, missing_flows,
               (missing_flows == 0) ? "" : {":", missing, (missing_flows > 8) ? " ..." : ""});
      $display("provision input %0d: %0d pool slots, %0d taken below 0, %0d lag steps held at %0d", numbers[engine],
               boards[engine].pool_slots, boards[engine].pool_floors, boards[engine].pool_saturations, LAG_MAX);
    end
  endtask

  // Inputs 1 and 2, then after a core reset input 3 at 0.98 of every rate and, as input 4, at the
  // full rate, each on its own engine
  task automatic test_provision();
    int    numbers [2];
    int    loads [2];
    string names [2];

    plan_single(0);
    plan_mix(1);
    numbers = '{1, 2};
    loads   = '{98, 98};
    names   = '{"one flow in a whole slot and a share", "63 flows in whole slots and shares"};
    provision_inputs(numbers, loads, names);

    core_reset_pulse();
    repeat (16) @(posedge clk_fab);
    for (int engine = 0; engine < 2; engine++) begin
      boards[engine].pool_slots       = 0;
      boards[engine].pool_floors      = 0;
      boards[engine].pool_saturations = 0;
      plan_lane(engine);
    end
    numbers = '{3, 4};
    loads   = '{98, 100};
    names   = '{"a full lane laid by the rule", "input 3"};
    provision_inputs(numbers, loads, names);
  endtask

  `include "imp_tick_checks.svh"

  // ==========================================================================
  // Sequence: each run in its own process, started by its name
  // ==========================================================================

  // The provision run takes 56 multiframes of traffic, so it runs on its own, outside the design's
  // bench list
  localparam string TEST_NAMES [13] = '{"workload", "groups", "idles", "switch", "reset_core", "reset_otn",
                                        "reset_fab", "ahb", "backpressure", "ppm", "samebank", "overflow",
                                        "provision"};

  int test_code = -1;
  bit test_done = 1'b0;

  initial begin : run_workload
    wait (test_code == 0);
    test_workload();
    test_done = 1'b1;
  end

  initial begin : run_groups
    wait (test_code == 1);
    test_groups();
    test_done = 1'b1;
  end

  initial begin : run_idles
    wait (test_code == 2);
    test_idles();
    test_done = 1'b1;
  end

  initial begin : run_switch
    wait (test_code == 3);
    test_switch();
    test_done = 1'b1;
  end

  initial begin : run_reset_core
    wait (test_code == 4);
    test_reset_core();
    test_done = 1'b1;
  end

  initial begin : run_reset_otn
    wait (test_code == 5);
    test_reset_otn();
    test_done = 1'b1;
  end

  initial begin : run_reset_fab
    wait (test_code == 6);
    test_reset_fab();
    test_done = 1'b1;
  end

  initial begin : run_ahb
    wait (test_code == 7);
    test_ahb();
    test_done = 1'b1;
  end

  initial begin : run_backpressure
    wait (test_code == 8);
    test_backpressure();
    test_done = 1'b1;
  end

  initial begin : run_ppm
    wait (test_code == 9);
    test_ppm();
    test_done = 1'b1;
  end

  initial begin : run_samebank
    wait (test_code == 10);
    test_samebank();
    test_done = 1'b1;
  end

  initial begin : run_overflow
    wait (test_code == 11);
    test_overflow();
    test_done = 1'b1;
  end

  initial begin : run_provision
    wait (test_code == 12);
    test_provision();
    test_done = 1'b1;
  end


  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("otn_ppm=%f", otn_ppm));
    void'($value$plusargs("error_limit=%d", error_limit));
    if (test_name == "ppm" && otn_ppm == 0.0) begin
      otn_ppm = 400.0;
    end

    // Two provisionings of two engines over AHB, each with 28 multiframes of traffic
    if (test_name == "provision") begin
      watchdog_us = 800.0;
    end
    otn_period = OTN_NOMINAL * (1.0 + otn_ppm * 1.0e-6);

    bench_random = new(seed);
    for (int lane = 0; lane < ENGINES; lane++) begin
      models[lane]        = new(lane);
      boards[lane]        = new(lane, models[lane]);
      traffic[lane]       = new(lane, seed);
      ready_mode[lane]    = READY_ALWAYS;
      ready_percent[lane] = 100;
      ready_left[lane]    = 0;
      ready_state[lane]   = 1'b1;
      plan_clear(lane);
      table_low_known[lane]  = 1'b0;
      table_high_known[lane] = 1'b0;
      table_data_low[lane]   = 32'h0;
      table_data_high[lane]  = 32'h0;
    end
    if ($value$plusargs("trace=%d", trace_lane)) begin
      boards[trace_lane].trace = 1'b1;
    end
    $display("run %s: seed %0d, clk_core %0.4f ns, clk_otn %0.6f ns", test_name, seed, core_period, otn_period);
    bench_ready = 1'b1;

    start_bench();
    test_code = -2;
    foreach (TEST_NAMES[index]) begin
      if (TEST_NAMES[index] == test_name) begin
        test_code = index;
      end
    end
    if (test_code < 0) begin
      bench_error($sformatf("unknown test %s", test_name));
    end else begin
      wait (test_done);
    end
    finish_run();
  end

  initial begin : watchdog
    wait (bench_ready);
    #(watchdog_us * 1000.0);
    bench_error($sformatf("watchdog: run %s still going after %0.1f us", test_name, watchdog_us));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
