// ============================================================================
// imp_engine_config.sv
// Engine registers, table commands, events and counters
// ============================================================================

module imp_engine_config (
  input  logic        clk,
  input  logic        rst,

  // Register access from the bridge
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,

  // Engine controls
  output logic        engine_enable,
  output logic [63:0] flow_enable,
  output logic        switch_request,
  input  logic        switch_pending,
  input  logic        active_bank,

  // Table port of the scheduler
  output logic        tbl_req,
  output logic        tbl_write,
  output logic [1:0]  tbl_table,
  output logic [8:0]  tbl_index,
  output logic [63:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic [63:0] tbl_rdata,

  // Enable of the engine clock gate
  input  logic        clock_enable,

  // Events from the units
  input  logic        event_block,
  input  logic        event_idle,
  input  logic        event_unit_written,
  input  logic        event_unit_dropped,
  input  logic        event_unit_error,
  input  logic        event_switch_done,
  input  logic        event_frame,
  input  logic        event_frame_dropped,
  input  logic        event_tick_lost,

  output logic        irq_level
);

  // Register offsets
  localparam logic [11:0] OFFSET_CTRL         = 12'h000;
  localparam logic [11:0] OFFSET_SWITCH       = 12'h004;
  localparam logic [11:0] OFFSET_FLOW_EN_LO   = 12'h008;
  localparam logic [11:0] OFFSET_FLOW_EN_HI   = 12'h00C;
  localparam logic [11:0] OFFSET_TBL_WDATA_LO = 12'h010;
  localparam logic [11:0] OFFSET_TBL_WDATA_HI = 12'h014;
  localparam logic [11:0] OFFSET_TBL_CMD      = 12'h018;
  localparam logic [11:0] OFFSET_TBL_RDATA_LO = 12'h01C;
  localparam logic [11:0] OFFSET_TBL_RDATA_HI = 12'h020;
  localparam logic [11:0] OFFSET_EVENT        = 12'h024;
  localparam logic [11:0] OFFSET_EVENT_EN     = 12'h028;
  localparam logic [11:0] OFFSET_CNT_BLOCKS   = 12'h030;
  localparam logic [11:0] OFFSET_CNT_IDLES    = 12'h034;
  localparam logic [11:0] OFFSET_CNT_UNITS    = 12'h038;
  localparam logic [11:0] OFFSET_CNT_FRAMES   = 12'h03C;
  localparam logic [11:0] OFFSET_CNT_DROPS    = 12'h040;
  localparam logic [11:0] OFFSET_CNT_LOST     = 12'h044;

  localparam logic [1:0]  TABLE_RESERVED      = 2'd3;

  logic [63:0] table_rdata;
  logic [4:0]  event_status;
  logic [4:0]  event_enable;
  logic [31:0] count_blocks;
  logic [31:0] count_idles;
  logic [31:0] count_units;
  logic [31:0] count_frames;
  logic [31:0] count_drops;
  logic [31:0] count_lost;

  // Event flops behind the engine gate hold their last value while the gate
  // is closed. gate_open is high in the cycles that follow a gated edge, so
  // each such pulse counts once.
  logic        gate_open;
  logic [4:0]  event_set;
  logic        table_done;

  always_ff @(posedge clk) begin
    gate_open <= clock_enable;
  end

  assign event_set  = {event_tick_lost, event_frame_dropped, event_switch_done, event_unit_error, event_unit_dropped} & {5{gate_open}};
  assign table_done = tbl_req && tbl_ack;

  // Access decode
  logic        known;
  logic        table_command;
  logic        bad_table;
  logic [31:0] read_value;

  assign table_command = cfg_write && (cfg_addr == OFFSET_TBL_CMD);
  assign bad_table     = table_command && (cfg_wdata[25:24] == TABLE_RESERVED);

  always_comb begin
    known      = 1'b1;
    read_value = '0;
    case (cfg_addr)
      OFFSET_CTRL:         read_value = {31'd0, engine_enable};
      OFFSET_SWITCH:       read_value = {30'd0, active_bank, switch_pending};
      OFFSET_FLOW_EN_LO:   read_value = flow_enable[31:0];
      OFFSET_FLOW_EN_HI:   read_value = flow_enable[63:32];
      OFFSET_TBL_WDATA_LO: read_value = tbl_wdata[31:0];
      OFFSET_TBL_WDATA_HI: read_value = tbl_wdata[63:32];
      OFFSET_TBL_CMD:      read_value = '0;
      OFFSET_TBL_RDATA_LO: read_value = table_rdata[31:0];
      OFFSET_TBL_RDATA_HI: read_value = table_rdata[63:32];
      OFFSET_EVENT:        read_value = {27'd0, event_status};
      OFFSET_EVENT_EN:     read_value = {27'd0, event_enable};
      OFFSET_CNT_BLOCKS:   read_value = count_blocks;
      OFFSET_CNT_IDLES:    read_value = count_idles;
      OFFSET_CNT_UNITS:    read_value = count_units;
      OFFSET_CNT_FRAMES:   read_value = count_frames;
      OFFSET_CNT_DROPS:    read_value = count_drops;
      OFFSET_CNT_LOST:     read_value = count_lost;
      default:             known      = 1'b0;
    endcase
  end

  // Response. A table command answers only when its access has completed.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack   <= 1'b0;
      cfg_error <= 1'b0;
      cfg_rdata <= '0;
    end
    else begin
      cfg_ack <= (cfg_req && !(table_command && !bad_table)) || table_done;
      if (cfg_req) begin
        cfg_error <= !known || bad_table;
        cfg_rdata <= cfg_write ? 32'd0 : read_value;
      end
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_enable  <= 1'b0;
      flow_enable    <= '0;
      switch_request <= 1'b0;
      tbl_wdata      <= '0;
      event_enable   <= '0;
    end
    else begin
      switch_request <= 1'b0;
      if (cfg_req && cfg_write) begin
        case (cfg_addr)
          OFFSET_CTRL:         engine_enable      <= cfg_wdata[0];
          OFFSET_SWITCH:       switch_request     <= cfg_wdata[0];
          OFFSET_FLOW_EN_LO:   flow_enable[31:0]  <= cfg_wdata;
          OFFSET_FLOW_EN_HI:   flow_enable[63:32] <= cfg_wdata;
          OFFSET_TBL_WDATA_LO: tbl_wdata[31:0]    <= cfg_wdata;
          OFFSET_TBL_WDATA_HI: tbl_wdata[63:32]   <= cfg_wdata;
          OFFSET_EVENT_EN:     event_enable       <= cfg_wdata[4:0];
          default:             ;
        endcase
      end
    end
  end

  // Table command
  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_req     <= 1'b0;
      tbl_write   <= 1'b0;
      tbl_table   <= '0;
      tbl_index   <= '0;
      table_rdata <= '0;
    end
    else if (table_done) begin
      tbl_req <= 1'b0;
      if (!tbl_write) begin
        table_rdata <= tbl_rdata;
      end
    end
    else if (cfg_req && table_command && !bad_table) begin
      tbl_req   <= 1'b1;
      tbl_write <= cfg_wdata[31];
      tbl_table <= cfg_wdata[25:24];
      tbl_index <= cfg_wdata[8:0];
    end
  end

  // Events, a new event winning over a clear of the same bit
  always_ff @(posedge clk) begin
    if (rst) begin
      event_status <= '0;
    end
    else if (cfg_req && cfg_write && cfg_addr == OFFSET_EVENT) begin
      event_status <= (event_status & ~cfg_wdata[4:0]) | event_set;
    end
    else begin
      event_status <= event_status | event_set;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_level <= 1'b0;
    end
    else begin
      irq_level <= |(event_status & event_enable);
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      count_blocks <= '0;
      count_idles  <= '0;
      count_units  <= '0;
      count_frames <= '0;
      count_drops  <= '0;
      count_lost   <= '0;
    end
    else begin
      count_blocks <= count_blocks + 32'(event_block && gate_open);
      count_idles  <= count_idles + 32'(event_idle && gate_open);
      count_units  <= count_units + 32'(event_unit_written && gate_open);
      count_frames <= count_frames + 32'(event_frame && gate_open);
      count_drops  <= count_drops + 32'(event_unit_dropped && gate_open);
      count_lost   <= count_lost + 32'(event_tick_lost && gate_open);
    end
  end

endmodule
