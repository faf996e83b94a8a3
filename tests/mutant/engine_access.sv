// ============================================================================
// engine_access.sv
// Engine register path for the access latency proof
// ============================================================================

// The config unit and the scheduler's table port, connected as in
// imp_engine, with the engine clock gate. The other units' signals are
// inputs.
module engine_access (
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,

  input  logic [4:0]  look_head,
  input  logic [3:0]  look_held,
  input  logic        issue_ready,
  input  logic        frame_done,
  input  logic [7:0]  events
);

  logic        clk_engine;
  logic        rst_core_sampled;
  logic        rst_core_steady;
  logic        clock_enable;
  logic        engine_enable;
  logic [63:0] flow_enable;
  logic        switch_request;
  logic        switch_pending;
  logic        active_bank;
  logic        tbl_req;
  logic        tbl_write;
  logic [1:0]  tbl_table;
  logic [8:0]  tbl_index;
  logic [63:0] tbl_wdata;
  logic        tbl_ack;
  logic [63:0] tbl_rdata;
  logic        event_switch_done;
  logic        event_frame;
  logic        event_tick_lost;
  logic        irq_level;

  always_ff @(posedge clk_core) begin
    rst_core_sampled <= rst_core;
  end

  assign rst_core_steady = rst_core & rst_core_sampled;
  assign clock_enable    = engine_enable || rst_core_steady;

  imp_clock_gate u_engine_gate (
    .clk         (clk_core),
    .enable      (clock_enable),
    .test_enable (1'b0),
    .gated_clk   (clk_engine)
  );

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
    .event_block         (events[0]),
    .event_idle          (events[1]),
    .event_unit_written  (events[2]),
    .event_unit_dropped  (events[3]),
    .event_unit_error    (events[4]),
    .event_switch_done   (event_switch_done),
    .event_frame         (event_frame),
    .event_frame_dropped (events[5]),
    .event_tick_lost     (event_tick_lost),
    .irq_level           (irq_level)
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
    .rate_wr_valid     (),
    .rate_wr_bank      (),
    .rate_wr_flow      (),
    .rate_wr_value     (),
    .look_flow         (),
    .look_head         (look_head),
    .look_held         (look_held),
    .issue_valid       (),
    .issue_flow        (),
    .issue_count       (),
    .issue_offset      (),
    .issue_head        (),
    .issue_seq         (),
    .issue_free        (),
    .issue_ready       (issue_ready),
    .frame_done        (frame_done),
    .event_frame       (event_frame),
    .event_tick_lost   (event_tick_lost)
  );

endmodule
