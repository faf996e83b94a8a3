// ============================================================================
// imp_config_bridge.sv
// Register access handshake from fab to core
// ============================================================================

module imp_config_bridge #(
  parameter int NUM_ENGINES = 4,
  parameter int ENGINE_BITS = $clog2(NUM_ENGINES)
) (
  // Fab side
  input  logic                      clk_fab,
  input  logic                      rst_fab,
  input  logic                      start,
  input  logic                      start_write,
  input  logic [ENGINE_BITS-1:0]    start_engine,
  input  logic [11:0]               start_offset,
  input  logic [31:0]               start_wdata,
  output logic                      done,
  output logic                      done_error,
  output logic [31:0]               done_rdata,
  output logic                      core_in_reset,

  // Core side
  input  logic                      clk_core,
  input  logic                      rst_core,
  output logic [NUM_ENGINES-1:0]    cfg_req,
  output logic                      cfg_write,
  output logic [11:0]               cfg_addr,
  output logic [31:0]               cfg_wdata,
  input  logic [NUM_ENGINES-1:0]    cfg_ack,
  input  logic [NUM_ENGINES*32-1:0] cfg_rdata,
  input  logic [NUM_ENGINES-1:0]    cfg_error
);

  // ==========================================================================
  // Fab side
  // ==========================================================================

  logic                   request;
  logic                   hold;
  logic                   ack_seen;
  logic                   held_write;
  logic [ENGINE_BITS-1:0] held_engine;
  logic [11:0]            held_offset;
  logic [31:0]            held_wdata;
  logic                   acknowledge;
  logic                   response_error;
  logic [31:0]            response_rdata;

  // Core reset indication
  imp_sync u_core_reset_sync (
    .clk (clk_fab),
    .rst (rst_fab),
    .d   (rst_core),
    .q   (core_in_reset)
  );

  // Acknowledge, taken as high until seen low after a fab reset
  imp_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk (clk_fab),
    .rst (rst_fab),
    .d   (acknowledge),
    .q   (ack_seen)
  );

  // Four-phase request. A new request waits until the previous
  // acknowledge has fallen.
  always_ff @(posedge clk_fab) begin
    if (rst_fab || core_in_reset) begin
      request <= 1'b0;
      hold    <= 1'b0;
    end
    else if (start) begin
      request <= !ack_seen;
      hold    <= ack_seen;
    end
    else if (hold && !ack_seen) begin
      request <= 1'b1;
      hold    <= 1'b0;
    end
    else if (request && ack_seen) begin
      request <= 1'b0;
    end
  end

  // Held access, not reset. It stays stable through a fab reset so that
  // the core side never sees a request with changing fields.
  always_ff @(posedge clk_fab) begin
    if (start) begin
      held_write  <= start_write;
      held_engine <= start_engine;
      held_offset <= start_offset;
      held_wdata  <= start_wdata;
    end
  end

  // Completion
  assign done       = request && ack_seen && !core_in_reset;
  assign done_error = response_error;
  assign done_rdata = response_rdata;

  // ==========================================================================
  // Core side
  // ==========================================================================

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_DONE
  } core_state_t;

  core_state_t            core_state;
  logic                   request_seen;
  logic                   fab_in_reset;
  logic                   aborted;
  logic [ENGINE_BITS-1:0] access_engine;
  logic                   engine_ack;
  logic                   engine_error;
  logic [31:0]            engine_rdata;

  // Request and fab reset indication
  imp_sync u_request_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (request),
    .q   (request_seen)
  );

  imp_sync #(.RESET_VALUE(1'b1)) u_fab_reset_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (rst_fab),
    .q   (fab_in_reset)
  );

  // Response of the addressed engine
  assign engine_ack   = cfg_ack[access_engine];
  assign engine_error = cfg_error[access_engine];
  assign engine_rdata = cfg_rdata[access_engine*32 +: 32];

  // Access sequence
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_state  <= CORE_IDLE;
      cfg_req     <= '0;
      acknowledge <= 1'b0;
      aborted     <= 1'b0;
    end
    else begin
      cfg_req <= '0;
      unique case (core_state)
        CORE_IDLE: begin
          if (request_seen && !fab_in_reset) begin
            cfg_req[held_engine] <= 1'b1;
            core_state           <= CORE_BUSY;
          end
        end

        // A fab reset during the access lets it finish without an
        // acknowledge, since the fab side no longer waits for it
        CORE_BUSY: begin
          if (engine_ack) begin
            acknowledge <= !(aborted || fab_in_reset);
            aborted     <= 1'b0;
            core_state  <= (aborted || fab_in_reset) ? CORE_IDLE : CORE_DONE;
          end
          else if (fab_in_reset) begin
            aborted <= 1'b1;
          end
        end

        CORE_DONE: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            core_state  <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Access fields, copied when the request is taken
  always_ff @(posedge clk_core) begin
    if (core_state == CORE_IDLE && request_seen && !fab_in_reset) begin
      access_engine <= held_engine;
      cfg_write     <= held_write;
      cfg_addr      <= held_offset;
      cfg_wdata     <= held_wdata;
    end
  end

  // Response, held while the acknowledge is high
  always_ff @(posedge clk_core) begin
    if (core_state == CORE_BUSY && engine_ack) begin
      response_error <= engine_error;
      response_rdata <= engine_rdata;
    end
  end

endmodule
