// ============================================================================
// imp_sram_1rw.sv
// Single-port SRAM wrapper over the kit macros
// ============================================================================

module imp_sram_1rw #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 256
) (
  input  logic                     clk,
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [WIDTH-1:0]         wdata,
  output logic [WIDTH-1:0]         rdata
);

  // Macro by shape
  generate
    if (DEPTH == 256 && WIDTH == 256) begin : g_256x256
      fakeram7_256x256 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
      );
    end
    else if (DEPTH == 256 && WIDTH == 34) begin : g_256x34
      fakeram7_256x34 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
      );
    end
    else if (DEPTH == 256 && WIDTH == 32) begin : g_256x32
      fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
      );
    end
    else if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
      fakeram7_128x64 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
      );
    end
    else begin : g_unsupported
      $error("imp_sram_1rw: no macro of %0d x %0d", DEPTH, WIDTH);
    end
  endgenerate

endmodule
