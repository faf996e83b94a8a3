// ============================================================================
// imp_ahb_slave.sv
// AHB-Lite register slave and global registers
// ============================================================================

module imp_ahb_slave #(
  parameter int NUM_ENGINES = 4,
  parameter int ENGINE_BITS = $clog2(NUM_ENGINES)
) (
  input  logic                   clk,
  input  logic                   rst,

  // AHB-Lite
  input  logic                   ahb_hsel,
  input  logic [15:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic                   ahb_irq,

  // Interrupt levels, already in this domain
  input  logic [NUM_ENGINES-1:0] irq_status,

  // Config bridge
  output logic                   start,
  output logic                   start_write,
  output logic [ENGINE_BITS-1:0] start_engine,
  output logic [11:0]            start_offset,
  output logic [31:0]            start_wdata,
  input  logic                   done,
  input  logic                   done_error,
  input  logic [31:0]            done_rdata,
  input  logic                   core_in_reset
);

  localparam logic [31:0] BLOCK_ID = 32'h494D_5003;

  typedef enum logic [1:0] {
    SLAVE_READY,
    SLAVE_ERROR,
    SLAVE_ENGINE_DATA,
    SLAVE_ENGINE_WAIT
  } slave_state_t;

  slave_state_t           state;
  logic                   access_write;
  logic [ENGINE_BITS-1:0] access_engine;
  logic [11:0]            access_offset;

  // Address phase decode
  logic        transfer;
  logic        word_access;
  logic [3:0]  page;
  logic        global_page;
  logic        engine_page;
  logic        global_known;
  logic [31:0] global_rdata;

  assign transfer     = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign word_access  = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);
  assign page         = ahb_haddr[15:12];
  assign global_page  = (page == 4'd0);
  assign engine_page  = (page != 4'd0) && ({28'd0, page} <= NUM_ENGINES);
  assign global_known = (ahb_haddr[11:0] == 12'h000) ||
                        (ahb_haddr[11:0] == 12'h004) ||
                        (ahb_haddr[11:0] == 12'h008);

  // Global registers
  always_comb begin
    case (ahb_haddr[3:2])
      2'd0:    global_rdata = BLOCK_ID;
      2'd1:    global_rdata = NUM_ENGINES;
      default: global_rdata = {{(32 - NUM_ENGINES){1'b0}}, irq_status};
    endcase
  end

  // Bridge request, in the first data phase cycle while the write data
  // is on the bus
  assign start        = (state == SLAVE_ENGINE_DATA) && !core_in_reset;
  assign start_write  = access_write;
  assign start_engine = access_engine;
  assign start_offset = access_offset;
  assign start_wdata  = ahb_hwdata;

  // Transfer sequence. Global registers answer with no wait state, engine
  // registers wait for the bridge, and an ERROR takes two cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= SLAVE_READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
    end
    else begin
      case (state)
        SLAVE_READY: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
          if (transfer) begin
            if (!word_access || (global_page && !global_known) || !(global_page || engine_page)) begin
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
              state         <= SLAVE_ERROR;
            end
            else if (global_page) begin
              if (!ahb_hwrite) begin
                ahb_hrdata <= global_rdata;
              end
            end
            else if (core_in_reset) begin
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
              state         <= SLAVE_ERROR;
            end
            else begin
              ahb_hreadyout <= 1'b0;
              state         <= SLAVE_ENGINE_DATA;
            end
          end
        end

        SLAVE_ERROR: begin
          ahb_hreadyout <= 1'b1;
          state         <= SLAVE_READY;
        end

        SLAVE_ENGINE_DATA: begin
          if (core_in_reset) begin
            ahb_hresp <= 1'b1;
            state     <= SLAVE_ERROR;
          end
          else begin
            state <= SLAVE_ENGINE_WAIT;
          end
        end

        SLAVE_ENGINE_WAIT: begin
          if (core_in_reset || (done && done_error)) begin
            ahb_hresp <= 1'b1;
            state     <= SLAVE_ERROR;
          end
          else if (done) begin
            ahb_hreadyout <= 1'b1;
            if (!access_write) begin
              ahb_hrdata <= done_rdata;
            end
            state <= SLAVE_READY;
          end
        end
      endcase
    end
  end

  // Engine access fields
  always_ff @(posedge clk) begin
    if (state == SLAVE_READY && transfer) begin
      access_write  <= ahb_hwrite;
      access_engine <= ENGINE_BITS'(page - 4'd1);
      access_offset <= ahb_haddr[11:0];
    end
  end

  // Interrupt output
  always_ff @(posedge clk) begin
    if (rst) begin
      ahb_irq <= 1'b0;
    end
    else begin
      ahb_irq <= |irq_status;
    end
  end

endmodule
