// ============================================================================
// imp_engine.sv
// One mapper engine: lane input, clock gate, units
// ============================================================================

module imp_engine #(
  parameter bit LANE_EXTRA_STAGE = 1'b0
) (
  // Core domain
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         scan_en,

  // Client lane
  input  logic         client_valid,
  input  logic [5:0]   client_flow,
  input  logic [65:0]  client_block,

  // Server slice
  input  logic         clk_otn,
  input  logic         rst_otn,
  input  logic         server_ready,
  output logic         server_valid,
  output logic         server_sof,
  output logic [127:0] server_data,

  // Register access
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_error,
  output logic         irq_level
);

  // ==========================================================================
  // Lane input
  // ==========================================================================

  logic        lane_valid;
  logic [5:0]  lane_flow;
  logic [65:0] lane_block;
  logic        input_valid;
  logic [5:0]  input_flow;
  logic [65:0] input_block;

  // Input register on the free clock, so that a block held while the
  // engine was disabled is never taken when the gate opens again
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= client_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    input_flow  <= client_flow;
    input_block <= client_block;
  end

  // Extra stage for a lane that crosses the neighbouring quadrant
  generate
    if (LANE_EXTRA_STAGE) begin : g_lane_stage
      always_ff @(posedge clk_core) begin
        if (rst_core) begin
          lane_valid <= 1'b0;
        end
        else begin
          lane_valid <= input_valid;
        end
      end

      always_ff @(posedge clk_core) begin
        lane_flow  <= input_flow;
        lane_block <= input_block;
      end
    end
    else begin : g_lane_direct
      assign lane_valid = input_valid;
      assign lane_flow  = input_flow;
      assign lane_block = input_block;
    end
  endgenerate

  // ==========================================================================
  // Engine clock gate
  // ==========================================================================

  logic clk_engine;
  logic clock_enable;
  logic engine_enable;

  // Reset level once a core edge has taken it. The reset rises at any time
  // against the clock, so a gate enable or a register that outlives the
  // reset takes this level, never the raw one, and cannot part at an edge.
  logic rst_core_sampled;
  logic rst_core_steady;

  always_ff @(posedge clk_core) begin
    rst_core_sampled <= rst_core;
  end

  assign rst_core_steady = rst_core & rst_core_sampled;

  // Open during reset so that every gated flop sees its reset
  assign clock_enable = engine_enable || rst_core_steady;

  imp_clock_gate u_engine_gate (
    .clk         (clk_core),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_engine)
  );

  // ==========================================================================
  // Units
  // ==========================================================================

  // Controls
  logic [63:0]  flow_enable;
  logic         switch_request;
  logic         switch_pending;
  logic         active_bank;

  // Table port
  logic         tbl_req;
  logic         tbl_write;
  logic [1:0]   tbl_table;
  logic [8:0]   tbl_index;
  logic [63:0]  tbl_wdata;
  logic         tbl_ack;
  logic [63:0]  tbl_rdata;

  // Rate copies
  logic         rate_wr_valid;
  logic         rate_wr_bank;
  logic [5:0]   rate_wr_flow;
  logic [12:0]  rate_wr_value;
  logic [1:0][63:0][12:0] rate_copies;

  // Kept blocks
  logic         blk_valid;
  logic [5:0]   blk_flow;
  logic [65:0]  blk_data;

  // Completed units
  logic         unit_valid;
  logic [5:0]   unit_flow;
  logic [256:0] unit_data;

  // Flow buffer ports
  logic [63:0]  high_mark;
  logic         rd_valid;
  logic [5:0]   rd_flow;
  logic [4:0]   rd_entry;
  logic         rd_ready;
  logic         rd_resp_valid;
  logic [256:0] rd_resp_unit;
  logic         rd_resp_error;
  logic         free_valid;
  logic [5:0]   free_flow;
  logic [2:0]   free_count;
  logic [5:0]   look_flow;
  logic [4:0]   look_head;
  logic [3:0]   look_held;

  // Frame issue
  logic         issue_valid;
  logic [5:0]   issue_flow;
  logic [7:0]   issue_count;
  logic [8:0]   issue_offset;
  logic [4:0]   issue_head;
  logic [15:0]  issue_seq;
  logic [2:0]   issue_free;
  logic         issue_ready;
  logic         frame_done;

  // Server FIFO write side
  logic         fifo_valid;
  logic         fifo_sof;
  logic [127:0] fifo_data;
  logic         fifo_ready;
  logic         flush;

  // Events
  logic         event_block;
  logic         event_idle;
  logic         event_unit_written;
  logic         event_unit_dropped;
  logic         event_unit_error;
  logic         event_switch_done;
  logic         event_frame;
  logic         event_frame_dropped;
  logic         event_tick_lost;

  imp_engine_config u_config (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .cfg_error           (cfg_error),
    .engine_enable       (engine_enable),
    .flow_enable         (flow_enable),
    .switch_request      (switch_request),
    .switch_pending      (switch_pending),
    .active_bank         (active_bank),
    .tbl_req             (tbl_req),
    .tbl_write           (tbl_write),
    .tbl_table           (tbl_table),
    .tbl_index           (tbl_index),
    .tbl_wdata           (tbl_wdata),
    .tbl_ack             (tbl_ack),
    .tbl_rdata           (tbl_rdata),
    .clock_enable        (clock_enable),
    .event_block         (event_block),
    .event_idle          (event_idle),
    .event_unit_written  (event_unit_written),
    .event_unit_dropped  (event_unit_dropped),
    .event_unit_error    (event_unit_error),
    .event_switch_done   (event_switch_done),
    .event_frame         (event_frame),
    .event_frame_dropped (event_frame_dropped),
    .event_tick_lost     (event_tick_lost),
    .irq_level           (irq_level)
  );

  imp_ingress u_ingress (
    .clk           (clk_engine),
    .clk_free      (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid),
    .lane_flow     (lane_flow),
    .lane_block    (lane_block),
    .engine_enable (engine_enable),
    .flow_enable   (flow_enable),
    .active_bank   (active_bank),
    .high_mark     (high_mark),
    .rate_wr_valid (rate_wr_valid),
    .rate_wr_bank  (rate_wr_bank),
    .rate_wr_flow  (rate_wr_flow),
    .rate_wr_value (rate_wr_value),
    .blk_valid     (blk_valid),
    .blk_flow      (blk_flow),
    .blk_data      (blk_data),
    .event_block   (event_block),
    .event_idle    (event_idle),
    .rate_copies   (rate_copies)
  );

  imp_transcoder u_transcoder (
    .clk        (clk_engine),
    .rst        (rst_core),
    .blk_valid  (blk_valid),
    .blk_flow   (blk_flow),
    .blk_data   (blk_data),
    .unit_valid (unit_valid),
    .unit_flow  (unit_flow),
    .unit_data  (unit_data)
  );

  imp_flow_buffer u_flow_buffer (
    .clk                (clk_engine),
    .rst                (rst_core),
    .unit_valid         (unit_valid),
    .unit_flow          (unit_flow),
    .unit_data          (unit_data),
    .high_mark          (high_mark),
    .rd_valid           (rd_valid),
    .rd_flow            (rd_flow),
    .rd_entry           (rd_entry),
    .rd_ready           (rd_ready),
    .rd_resp_valid      (rd_resp_valid),
    .rd_resp_unit       (rd_resp_unit),
    .rd_resp_error      (rd_resp_error),
    .free_valid         (free_valid),
    .free_flow          (free_flow),
    .free_count         (free_count),
    .look_flow          (look_flow),
    .look_head          (look_head),
    .look_held          (look_held),
    .event_unit_written (event_unit_written),
    .event_unit_dropped (event_unit_dropped),
    .event_unit_error   (event_unit_error)
  );

  imp_scheduler u_scheduler (
    .clk               (clk_engine),
    .clk_free          (clk_core),
    .rst               (rst_core),
    .engine_enable     (engine_enable),
    .switch_request    (switch_request),
    .switch_pending    (switch_pending),
    .active_bank       (active_bank),
    .event_switch_done (event_switch_done),
    .tbl_req           (tbl_req),
    .tbl_write         (tbl_write),
    .tbl_table         (tbl_table),
    .tbl_index         (tbl_index),
    .tbl_wdata         (tbl_wdata),
    .tbl_ack           (tbl_ack),
    .tbl_rdata         (tbl_rdata),
    .rate_wr_valid     (rate_wr_valid),
    .rate_wr_bank      (rate_wr_bank),
    .rate_wr_flow      (rate_wr_flow),
    .rate_wr_value     (rate_wr_value),
    .rate_copies       (rate_copies),
    .look_flow         (look_flow),
    .look_head         (look_head),
    .look_held         (look_held),
    .issue_valid       (issue_valid),
    .issue_flow        (issue_flow),
    .issue_count       (issue_count),
    .issue_offset      (issue_offset),
    .issue_head        (issue_head),
    .issue_seq         (issue_seq),
    .issue_free        (issue_free),
    .issue_ready       (issue_ready),
    .frame_done        (frame_done),
    .event_frame       (event_frame),
    .event_tick_lost   (event_tick_lost)
  );

  imp_frame_builder u_frame_builder (
    .clk                 (clk_engine),
    .rst                 (rst_core),
    .issue_valid         (issue_valid),
    .issue_flow          (issue_flow),
    .issue_count         (issue_count),
    .issue_offset        (issue_offset),
    .issue_head          (issue_head),
    .issue_seq           (issue_seq),
    .issue_free          (issue_free),
    .issue_ready         (issue_ready),
    .frame_done          (frame_done),
    .rd_valid            (rd_valid),
    .rd_flow             (rd_flow),
    .rd_entry            (rd_entry),
    .rd_ready            (rd_ready),
    .rd_resp_valid       (rd_resp_valid),
    .rd_resp_unit        (rd_resp_unit),
    .rd_resp_error       (rd_resp_error),
    .free_valid          (free_valid),
    .free_flow           (free_flow),
    .free_count          (free_count),
    .fifo_valid          (fifo_valid),
    .fifo_sof            (fifo_sof),
    .fifo_data           (fifo_data),
    .fifo_ready          (fifo_ready),
    .flush               (flush),
    .event_frame_dropped (event_frame_dropped)
  );

  imp_server_fifo u_server_fifo (
    .clk             (clk_engine),
    .clk_free        (clk_core),
    .rst_core        (rst_core),
    .rst_core_steady (rst_core_steady),
    .scan_en         (scan_en),
    .fifo_valid      (fifo_valid),
    .fifo_sof        (fifo_sof),
    .fifo_data       (fifo_data),
    .fifo_ready      (fifo_ready),
    .flush           (flush),
    .clk_otn         (clk_otn),
    .rst_otn         (rst_otn),
    .server_valid    (server_valid),
    .server_ready    (server_ready),
    .server_sof      (server_sof),
    .server_data     (server_data)
  );

endmodule
