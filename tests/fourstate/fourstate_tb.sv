// ============================================================================
// fourstate_tb.sv
// Unknown values on control outputs through reset
// ============================================================================

`timescale 1ns / 1ps

module fourstate_tb #(
  parameter int          ENGINES  = 2,
  parameter int          CHAINS   = 40,
  parameter logic [31:0] BLOCK_ID = 32'h494D_5001
);

  localparam real CORE_PERIOD   = 0.64;
  localparam real OTN_PERIOD    = 1.142857;
  localparam real FAB_PERIOD    = 2.0;
  localparam real SCAN_PERIOD   = 5.0;
  localparam real RESET_LENGTH  = 40.0;
  localparam real SETTLE_LENGTH = 40.0;
  localparam real RUN_LENGTH    = 400.0;
  localparam int  REPORT_LIMIT  = 4;

  localparam logic [15:0] ID_ADDRESS     = 16'h0000;
  localparam logic [15:0] CONFIG_ADDRESS = 16'h0004;
  localparam logic [15:0] IRQ_ADDRESS    = 16'h0008;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                   clk_core      = 1'b0;
  logic                   clk_otn       = 1'b0;
  logic                   clk_fab       = 1'b0;
  logic                   clk_scan      = 1'b0;
  logic                   rst_core_n;
  logic                   rst_otn_n;
  logic                   rst_fab_n;
  logic [CHAINS-1:0]      scan_out;
  logic [ENGINES-1:0]     server_valid;
  logic [ENGINES-1:0]     server_sof;
  logic [128*ENGINES-1:0] server_data;
  logic                   ahb_hsel      = 1'b0;
  logic                   ahb_hwrite    = 1'b0;
  logic [15:0]            ahb_haddr     = '0;
  logic [1:0]             ahb_htrans    = 2'b00;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic                   ahb_irq;

  imp_top #(
    .NUM_ENGINES (ENGINES),
    .SCAN_CHAINS (CHAINS)
  ) dut (
    .clk_core      (clk_core),
    .clk_otn       (clk_otn),
    .clk_fab       (clk_fab),
    .clk_scan      (clk_scan),
    .rst_core_n    (rst_core_n),
    .rst_otn_n     (rst_otn_n),
    .rst_fab_n     (rst_fab_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ({CHAINS{1'b0}}),
    .scan_out      (scan_out),
    .client_valid  ({ENGINES{1'b0}}),
    .client_flow   ({6 * ENGINES{1'b0}}),
    .client_block  ({66 * ENGINES{1'b0}}),
    .server_valid  (server_valid),
    .server_ready  ({ENGINES{1'b1}}),
    .server_sof    (server_sof),
    .server_data   (server_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hreadyout),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq)
  );

  // ==========================================================================
  // Clocks, each with its own phase
  // ==========================================================================

  initial begin
    #(0.11);
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(0.23);
    forever #(OTN_PERIOD / 2.0) clk_otn = ~clk_otn;
  end

  initial begin
    #(0.37);
    forever #(FAB_PERIOD / 2.0) clk_fab = ~clk_fab;
  end

  initial begin
    #(0.05);
    forever #(SCAN_PERIOD / 2.0) clk_scan = ~clk_scan;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  int  errors       = 0;
  int  reported [string];
  bit  core_checked = 1'b0;
  bit  otn_checked  = 1'b0;
  bit  fab_checked  = 1'b0;

  task automatic unknown(string name, string value, string clock);
    errors++;
    if (!reported.exists(name)) begin
      reported[name] = 0;
    end
    if (reported[name] < REPORT_LIMIT) begin
      reported[name]++;
      $error("fourstate: %s is %s at %0.3f ns (%s clock)", name, value, $realtime, clock);
    end
  endtask

  always @(posedge clk_otn) begin
    if (otn_checked) begin
      if ($isunknown(server_valid)) unknown("server_valid", $sformatf("%b", server_valid), "otn");
      if ($isunknown(server_sof))   unknown("server_sof", $sformatf("%b", server_sof), "otn");
    end
  end

  always @(posedge clk_fab) begin
    if (fab_checked) begin
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout), "fab");
      if ($isunknown(ahb_hresp))     unknown("ahb_hresp", $sformatf("%b", ahb_hresp), "fab");
      if ($isunknown(ahb_irq))       unknown("ahb_irq", $sformatf("%b", ahb_irq), "fab");
    end
  end

  // The scan outputs are constant in functional mode
  always @(posedge clk_core) begin
    if (core_checked) begin
      if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out), "core");
    end
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  int reads = 0;

  task automatic ahb_read(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic        response;

    // Address phase
    @(posedge clk_fab);
    #(0.1);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_hwrite = 1'b0;
    ahb_htrans = 2'b10;
    do @(posedge clk_fab); while (ahb_hreadyout !== 1'b1);

    // Data phase
    #(0.1);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    do @(posedge clk_fab); while (ahb_hreadyout !== 1'b1);
    data     = ahb_hrdata;
    response = ahb_hresp;
    reads++;

    if ($isunknown(data) || $isunknown(response)) begin
      errors++;
      $error("fourstate: read of %s returned %h with response %b", name, data, response);
    end
    else if (response !== 1'b0 || data !== expected) begin
      errors++;
      $error("fourstate: read of %s returned %h with response %b, expected %h with OKAY",
             name, data, response, expected);
    end
    else begin
      $display("fourstate: read of %s returned %h", name, data);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The resets fall from unknown just after power-up, which the reset
  // synchronizers take as an edge. All three overlap with every clock
  // running, so that each register without a reset of its own is loaded
  // from reset logic before any domain leaves reset.
  initial begin : sequence_run
    #(0.01);
    rst_core_n = 1'b0;
    rst_otn_n  = 1'b0;
    rst_fab_n  = 1'b0;

    // Outputs are driven from reset flops, so they are known from a few
    // edges of their own clock into reset on
    fork
      begin
        repeat (4) @(posedge clk_core);
        core_checked = 1'b1;
      end
      begin
        repeat (4) @(posedge clk_otn);
        otn_checked = 1'b1;
      end
      begin
        repeat (4) @(posedge clk_fab);
        fab_checked = 1'b1;
      end
    join

    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    #(3.1);
    rst_otn_n = 1'b1;
    #(4.3);
    rst_fab_n = 1'b1;

    #(SETTLE_LENGTH);
    ahb_read(ID_ADDRESS, BLOCK_ID, "ID");
    ahb_read(CONFIG_ADDRESS, 32'(ENGINES), "CONFIG");
    ahb_read(IRQ_ADDRESS, 32'd0, "IRQ_STATUS");
    for (int engine = 0; engine < ENGINES; engine++) begin
      ahb_read(16'h1000 * 16'(engine + 1), 32'd0, $sformatf("CTRL of engine %0d", engine));
    end
    ahb_read(ID_ADDRESS, BLOCK_ID, "ID");

    #(RUN_LENGTH);
    $display("fourstate: %0d reads, %0d errors", reads, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end
    else begin
      $display("0 passed, 1 failed");
      $fatal(1, "fourstate: %0d unknown or wrong values", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(RESET_LENGTH + SETTLE_LENGTH + RUN_LENGTH + 2000.0);
    $fatal(1, "fourstate: the run did not end, a read may be waiting for ready");
  end

endmodule
