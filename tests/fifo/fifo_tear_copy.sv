// ============================================================================
// fifo_tear_copy.sv
// Server FIFO with its domain resets, one copy
// ============================================================================

`timescale 1ns / 1fs

module fifo_tear_copy (
  input  logic         clk_core,
  input  logic         clk_otn,
  input  logic         rst_core_n,
  input  logic         rst_otn_n,
  input  logic         engine_enable,
  output logic         clk_engine,
  output logic         rst_core,
  output logic         rst_otn,

  input  logic         fifo_valid,
  input  logic         fifo_sof,
  input  logic [127:0] fifo_data,
  output logic         fifo_ready,
  output logic         flush,

  output logic         server_valid,
  input  logic         server_ready,
  output logic         server_sof,
  output logic [127:0] server_data
);

  logic rst_core_sampled;
  logic rst_core_steady;

  // Domain resets
  imp_reset_sync u_core_reset (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .test_mode  (1'b0),
    .reset_sync (rst_core)
  );

  imp_reset_sync u_otn_reset (
    .clk        (clk_otn),
    .reset_n    (rst_otn_n),
    .test_mode  (1'b0),
    .reset_sync (rst_otn)
  );

  // Sampled core reset and engine clock gate, as in the engine
  always_ff @(posedge clk_core) begin
    rst_core_sampled <= rst_core;
  end

  assign rst_core_steady = rst_core & rst_core_sampled;

  imp_clock_gate u_engine_gate (
    .clk         (clk_core),
    .enable      (engine_enable | rst_core_steady),
    .test_enable (1'b0),
    .gated_clk   (clk_engine)
  );

  imp_server_fifo u_fifo (
    .clk             (clk_engine),
    .clk_free        (clk_core),
    .rst_core        (rst_core),
    .rst_core_steady (rst_core_steady),
    .scan_en         (1'b0),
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
