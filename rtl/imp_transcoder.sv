// ============================================================================
// imp_transcoder.sv
// 256b/257b transcoder with per-flow partial groups
// ============================================================================

module imp_transcoder (
  input  logic         clk,
  input  logic         rst,

  input  logic         blk_valid,
  input  logic [5:0]   blk_flow,
  input  logic [65:0]  blk_data,

  output logic         unit_valid,
  output logic [5:0]   unit_flow,
  output logic [256:0] unit_data
);

  // ==========================================================================
  // Group context
  // ==========================================================================

  logic [1:0]  fill       [64];
  logic [2:0]  block_kind [64];

  logic [1:0]  fill_now;
  logic [2:0]  kind_now;
  logic        block_is_data;
  logic        group_done;
  logic [2:0]  slot_write;

  assign fill_now      = fill[blk_flow];
  assign kind_now      = block_kind[blk_flow];
  assign block_is_data = (blk_data[1:0] == 2'b01);
  assign group_done    = blk_valid & (fill_now == 2'd3);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      slot_write[k] = blk_valid & (fill_now == 2'(k));
    end
  end

  // Each flow's next context depends only on its own flops, so the update
  // stays out of the selection above and a block of the same flow on the
  // next cycle sees it directly.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (rst) begin
        fill[i]       <= 2'd0;
        block_kind[i] <= 3'd0;
      end
      else if (blk_valid && blk_flow == 6'(i)) begin
        fill[i] <= fill[i] + 2'd1;
        for (int k = 0; k < 3; k++) begin
          if (fill[i] == 2'(k)) begin
            block_kind[i][k] <= block_is_data;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Slot writes, one cycle after the context
  // ==========================================================================

  logic [2:0]  write_valid;
  logic [5:0]  write_flow;
  logic [63:0] write_payload;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 3'd0;
    end
    else begin
      write_valid <= slot_write;
    end
  end

  always_ff @(posedge clk) begin
    if (|slot_write) begin
      write_flow    <= blk_flow;
      write_payload <= blk_data[65:2];
    end
  end

  // ==========================================================================
  // Slot macros
  // ==========================================================================

  logic [63:0] slot_data [3];

  // On the engine clock, so that the read of a group completed just before
  // the engine stops still holds when the unit register takes it
  for (genvar k = 0; k < 3; k++) begin : g_slot
    imp_sram_2p u_slot (
      .clk          (clk),
      .write_enable (write_valid[k]),
      .write_addr   (write_flow),
      .write_data   (write_payload),
      .write_mask   ({64{1'b1}}),
      .read_enable  (group_done),
      .read_addr    (blk_flow),
      .read_data    (slot_data[k])
    );
  end

  // ==========================================================================
  // Last block of a group
  // ==========================================================================

  // The read of a completed group shares its edge with the write of the
  // previous cycle's block. When that write is to the same flow, the macro
  // returns the old word, so the written payload is taken instead. The payload
  // register holds it, because a completing block does not load it.
  logic        unit_pending;
  logic [5:0]  pending_flow;
  logic [63:0] last_payload;
  logic [3:0]  group_kind;
  logic [2:0]  take_write;
  logic        all_data;
  logic        keep_low;
  logic        keep_middle;
  logic        keep_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_pending <= 1'b0;
    end
    else begin
      unit_pending <= group_done;
    end
  end

  // Used only on the next cycle, so loaded on every cycle
  always_ff @(posedge clk) begin
    pending_flow <= blk_flow;
    last_payload <= blk_data[65:2];
    group_kind   <= {block_is_data, kind_now};
    all_data     <= block_is_data & (&kind_now);
    keep_low     <= ~kind_now[0] | (block_is_data & (&kind_now));
    keep_middle  <= ~kind_now[0] | ~kind_now[1] | (block_is_data & (&kind_now));
    keep_high    <= ~(&kind_now) | block_is_data;
    for (int k = 0; k < 3; k++) begin
      take_write[k] <= write_valid[k] & (write_flow == blk_flow);
    end
  end

  // ==========================================================================
  // Unit assembly
  // ==========================================================================

  logic [63:0]  group_payload [3];
  logic [255:0] combined;
  logic [256:0] assembled;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      group_payload[k] = take_write[k] ? write_payload : slot_data[k];
    end
  end

  assign combined = {last_payload, group_payload[2], group_payload[1], group_payload[0]};

  // Type nibble removal
  // Payload bits below the first control block's type high nibble sit five
  // places up in the unit, those above it one place up. Each 64-bit stretch
  // takes one of the two as a whole.
  assign assembled[0]       = all_data;
  assign assembled[4:1]     = all_data ? combined[3:0] : group_kind;
  assign assembled[8:5]     = all_data ? combined[7:4] : combined[3:0];
  assign assembled[72:9]    = keep_low ? combined[71:8] : combined[67:4];
  assign assembled[136:73]  = keep_middle ? combined[135:72] : combined[131:68];
  assign assembled[200:137] = keep_high ? combined[199:136] : combined[195:132];
  assign assembled[256:201] = combined[255:200];

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_valid <= 1'b0;
    end
    else begin
      unit_valid <= unit_pending;
    end
  end

  always_ff @(posedge clk) begin
    unit_flow <= pending_flow;
    unit_data <= assembled;
  end

endmodule
