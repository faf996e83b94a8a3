// ============================================================================
// scan_tb.sv
// Scan shift testbench of the stitched netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_tb #(
  parameter int ENGINES = 2,
  parameter int CHAINS  = 40
);

  localparam real PERIOD       = 5.0;
  localparam int  MARGIN       = 8;
  localparam int  REPORT_LIMIT = 4;

  // ==========================================================================
  // Chain lengths, one decimal number a line
  // ==========================================================================

  int    chain_length [CHAINS];
  int    longest;
  string length_file;

  initial begin : read_lengths
    int file;
    int count;
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $fatal(1, "scan: no +lengths=FILE given");
    end
    file = $fopen(length_file, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open %s", length_file);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      count = $fscanf(file, "%d\n", chain_length[chain]);
      if (count != 1 || chain_length[chain] < 1) begin
        $fatal(1, "scan: %s has no length for chain %0d", length_file, chain);
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    $fclose(file);
  end

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  logic                   clk_scan = 1'b0;
  logic [CHAINS-1:0]      scan_in  = '0;
  logic [CHAINS-1:0]      scan_out;
  logic [ENGINES-1:0]     server_valid;
  logic [ENGINES-1:0]     server_sof;
  logic [128*ENGINES-1:0] server_data;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic                   ahb_irq;

  imp_top dut (
    .clk_core      (1'b0),
    .clk_otn       (1'b0),
    .clk_fab       (1'b0),
    .clk_scan      (clk_scan),
    .rst_core_n    (1'b1),
    .rst_otn_n     (1'b1),
    .rst_fab_n     (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .client_valid  ({ENGINES{1'b0}}),
    .client_flow   ({6 * ENGINES{1'b0}}),
    .client_block  ({66 * ENGINES{1'b0}}),
    .server_valid  (server_valid),
    .server_ready  ({ENGINES{1'b0}}),
    .server_sof    (server_sof),
    .server_data   (server_data),
    .ahb_hsel      (1'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hready    (1'b1),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq)
  );

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Zeros flush every chain first. A single one then walks through each
  // chain, placed one cycle later on each chain so that swapped chains show,
  // and an alternating pattern follows, shifted by one on odd chains.
  int flush_end;
  int walk_end;
  int shift_end;

  function automatic logic pattern(int chain, int cycle);
    if (cycle < flush_end) begin
      return 1'b0;
    end
    if (cycle < walk_end) begin
      return (cycle == flush_end + chain);
    end
    return logic'((cycle + chain) % 2);
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Each scan flop drives the next one from QN, so a chain of odd length
  // gives its input back inverted
  int   errors [CHAINS];
  int   walk_seen [CHAINS];
  logic flush_level [CHAINS];
  int   compared;

  initial begin : shift
    int total_errors;
    #(PERIOD);
    flush_end = longest + MARGIN;
    walk_end  = flush_end + longest + CHAINS + MARGIN;
    shift_end = walk_end + longest + MARGIN;
    compared  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain]    = 0;
      walk_seen[chain] = -1;
    end

    for (int cycle = 0; cycle < shift_end; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #(PERIOD / 2.0);
      clk_scan = 1'b1;
      #(PERIOD / 2.0);
      clk_scan = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        int   length;
        int   entered;
        logic inverted;
        logic expected;
        length   = chain_length[chain];
        entered  = cycle + 1 - length;
        inverted = logic'(length % 2);
        if (entered < 0) begin
          continue;
        end
        if (cycle == flush_end - 1) begin
          flush_level[chain] = scan_out[chain];
        end
        if (cycle >= flush_end && walk_seen[chain] < 0 && scan_out[chain] !== flush_level[chain]) begin
          walk_seen[chain] = cycle + 1 - (flush_end + chain);
        end
        expected = pattern(chain, entered) ^ inverted;
        compared++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= REPORT_LIMIT) begin
            $display("scan: chain %0d after %0d shifts: scan_out %b, expected %b",
                     chain, cycle + 1, scan_out[chain], expected);
          end
        end
      end
    end

    // Verdict by chain
    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %2d  length %4d  expected %s, seen %s  walking one after %0d shifts  %0d errors",
               chain, chain_length[chain],
               (chain_length[chain] % 2) ? "inverting" : "non-inverting",
               flush_level[chain] ? "inverting" : "non-inverting",
               walk_seen[chain], errors[chain]);
      if (walk_seen[chain] != chain_length[chain] || errors[chain] != 0) begin
        total_errors++;
      end
    end
    $display("scan: %0d shifts, %0d bits compared", shift_end, compared);
    $display("%0d passed, %0d failed", CHAINS - total_errors, total_errors);
    if (total_errors != 0) begin
      $fatal(1, "scan: %0d of %0d chains failed", total_errors, CHAINS);
    end
    $finish;
  end

endmodule
