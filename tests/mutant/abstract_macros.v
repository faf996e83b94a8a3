// ============================================================================
// abstract_macros.v
// Macro and clock gate models for the mutant proofs
// ============================================================================

// The proofs compare two copies of a unit. Memory contents are left
// out: stored_word is the word at the address read, which the proof gives
// both copies alike, since their write pins are proven equal. unknown_word
// stands for the simulation models' x on a cycle without a read.

module fakeram7_256x32 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [31:0] wd_in,
  output reg  [31:0] rd_out
);

  wire [31:0] stored_word;
  wire [31:0] unknown_word;

  always @(posedge clk) begin
    rd_out <= ce_in ? stored_word : unknown_word;
  end

endmodule

module fakeram7_256x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  wire [255:0] stored_word;
  wire [255:0] unknown_word;

  always @(posedge clk) begin
    rd_out <= ce_in ? stored_word : unknown_word;
  end

endmodule

module fakeram7_256x34 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [33:0] wd_in,
  output reg  [33:0] rd_out
);

  wire [33:0] stored_word;
  wire [33:0] unknown_word;

  always @(posedge clk) begin
    rd_out <= ce_in ? stored_word : unknown_word;
  end

endmodule

module fakeram7_128x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [6:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  wire [63:0] stored_word;
  wire [63:0] unknown_word;

  always @(posedge clk) begin
    rd_out <= ce_in ? stored_word : unknown_word;
  end

endmodule

module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  wire [63:0] stored_word;
  wire [63:0] unknown_word;

  always @(posedge rclk) begin
    rdata_out <= ren_in ? stored_word : unknown_word;
  end

endmodule

// Clock gate cell: the enable passes while the clock is low
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  reg enable_latched;

  always @* begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
