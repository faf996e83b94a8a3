// ============================================================================
// imp_top.sv
// Huningue-IMP idle-mapping OSU mapper block
// ============================================================================

module imp_top #(
  parameter int NUM_ENGINES = 2,
  parameter int SCAN_CHAINS = 40
) (
  // Clocks and resets
  input  logic                       clk_core,
  input  logic                       clk_otn,
  input  logic                       clk_fab,
  input  logic                       clk_scan,
  input  logic                       rst_core_n,
  input  logic                       rst_otn_n,
  input  logic                       rst_fab_n,

  // Test
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out,

  // Client lanes
  input  logic [NUM_ENGINES-1:0]     client_valid,
  input  logic [6*NUM_ENGINES-1:0]   client_flow,
  input  logic [66*NUM_ENGINES-1:0]  client_block,

  // Server slices
  output logic [NUM_ENGINES-1:0]     server_valid,
  input  logic [NUM_ENGINES-1:0]     server_ready,
  output logic [NUM_ENGINES-1:0]     server_sof,
  output logic [128*NUM_ENGINES-1:0] server_data,

  // AHB-Lite
  input  logic                       ahb_hsel,
  input  logic                       ahb_hwrite,
  input  logic                       ahb_hready,
  input  logic [15:0]                ahb_haddr,
  input  logic [1:0]                 ahb_htrans,
  input  logic [2:0]                 ahb_hsize,
  input  logic [2:0]                 ahb_hburst,
  input  logic [3:0]                 ahb_hprot,
  input  logic [31:0]                ahb_hwdata,
  output logic [31:0]                ahb_hrdata,
  output logic                       ahb_hreadyout,
  output logic                       ahb_hresp,
  output logic                       ahb_irq
);

  localparam int ENGINE_BITS = $clog2(NUM_ENGINES);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk_root;
  logic otn_clk_root;
  logic fab_clk_root;
  logic rst_core;
  logic rst_otn;
  logic rst_fab;

  imp_clock_mux u_core_clock_mux (
    .clk_functional (clk_core),
    .clk_scan       (clk_scan),
    .test_mode      (test_mode),
    .clk_out        (core_clk_root)
  );

  imp_clock_mux u_otn_clock_mux (
    .clk_functional (clk_otn),
    .clk_scan       (clk_scan),
    .test_mode      (test_mode),
    .clk_out        (otn_clk_root)
  );

  imp_clock_mux u_fab_clock_mux (
    .clk_functional (clk_fab),
    .clk_scan       (clk_scan),
    .test_mode      (test_mode),
    .clk_out        (fab_clk_root)
  );

  imp_reset_sync u_core_reset_sync (
    .clk        (core_clk_root),
    .reset_n    (rst_core_n),
    .test_mode  (test_mode),
    .reset_sync (rst_core)
  );

  imp_reset_sync u_otn_reset_sync (
    .clk        (otn_clk_root),
    .reset_n    (rst_otn_n),
    .test_mode  (test_mode),
    .reset_sync (rst_otn)
  );

  imp_reset_sync u_fab_reset_sync (
    .clk        (fab_clk_root),
    .reset_n    (rst_fab_n),
    .test_mode  (test_mode),
    .reset_sync (rst_fab)
  );

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic                      start;
  logic                      start_write;
  logic [ENGINE_BITS-1:0]    start_engine;
  logic [11:0]               start_offset;
  logic [31:0]               start_wdata;
  logic                      done;
  logic                      done_error;
  logic [31:0]               done_rdata;
  logic                      core_in_reset;
  logic [NUM_ENGINES-1:0]    cfg_req;
  logic                      cfg_write;
  logic [11:0]               cfg_addr;
  logic [31:0]               cfg_wdata;
  logic [NUM_ENGINES-1:0]    cfg_ack;
  logic [NUM_ENGINES*32-1:0] cfg_rdata;
  logic [NUM_ENGINES-1:0]    cfg_error;
  logic [NUM_ENGINES-1:0]    irq_level;
  logic [NUM_ENGINES-1:0]    irq_status;

  imp_ahb_slave #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_ahb_slave (
    .clk           (fab_clk_root),
    .rst           (rst_fab),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .irq_status    (irq_status),
    .start         (start),
    .start_write   (start_write),
    .start_engine  (start_engine),
    .start_offset  (start_offset),
    .start_wdata   (start_wdata),
    .done          (done),
    .done_error    (done_error),
    .done_rdata    (done_rdata),
    .core_in_reset (core_in_reset)
  );

  imp_config_bridge #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_config_bridge (
    .clk_fab       (fab_clk_root),
    .rst_fab       (rst_fab),
    .start         (start),
    .start_write   (start_write),
    .start_engine  (start_engine),
    .start_offset  (start_offset),
    .start_wdata   (start_wdata),
    .done          (done),
    .done_error    (done_error),
    .done_rdata    (done_rdata),
    .core_in_reset (core_in_reset),
    .clk_core      (core_clk_root),
    .rst_core      (rst_core),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .cfg_error     (cfg_error)
  );

  // Interrupt levels into the fab domain
  imp_sync #(
    .WIDTH (NUM_ENGINES)
  ) u_irq_sync (
    .clk (fab_clk_root),
    .rst (rst_fab),
    .d   (irq_level),
    .q   (irq_status)
  );

  // ==========================================================================
  // Engines
  // ==========================================================================

  // Lanes 1 and 3 cross the neighbouring quadrant and take one more stage
  generate
    for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
      imp_engine #(
        .LANE_EXTRA_STAGE (engine % 2 == 1)
      ) u_engine (
        .clk_core     (core_clk_root),
        .rst_core     (rst_core),
        .scan_en      (scan_en),
        .client_valid (client_valid[engine]),
        .client_flow  (client_flow[6*engine +: 6]),
        .client_block (client_block[66*engine +: 66]),
        .clk_otn      (otn_clk_root),
        .rst_otn      (rst_otn),
        .server_ready (server_ready[engine]),
        .server_valid (server_valid[engine]),
        .server_sof   (server_sof[engine]),
        .server_data  (server_data[128*engine +: 128]),
        .cfg_req      (cfg_req[engine]),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_ack      (cfg_ack[engine]),
        .cfg_rdata    (cfg_rdata[32*engine +: 32]),
        .cfg_error    (cfg_error[engine]),
        .irq_level    (irq_level[engine])
      );
    end
  endgenerate

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
