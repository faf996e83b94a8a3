diff --git a/rtl/imp_ahb_slave.sv b/rtl/imp_ahb_slave.sv
index 3fccbb5..b871706 100644
--- a/rtl/imp_ahb_slave.sv
+++ b/rtl/imp_ahb_slave.sv
@@ -38,7 +38,7 @@ module imp_ahb_slave #(
   input  logic                   core_in_reset
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h494D_5001;
+  localparam logic [31:0] BLOCK_ID = 32'h494D_5002;
 
   typedef enum logic [1:0] {
     SLAVE_READY,
diff --git a/rtl/imp_engine.sv b/rtl/imp_engine.sv
index e9e8f3e..fea0f92 100644
--- a/rtl/imp_engine.sv
+++ b/rtl/imp_engine.sv
@@ -182,6 +182,7 @@ module imp_engine #(
   logic         event_switch_done;
   logic         event_frame;
   logic         event_frame_dropped;
+  logic         event_tick_lost;
 
   imp_engine_config u_config (
     .clk                 (clk_core),
@@ -214,6 +215,7 @@ module imp_engine #(
     .event_switch_done   (event_switch_done),
     .event_frame         (event_frame),
     .event_frame_dropped (event_frame_dropped),
+    .event_tick_lost     (event_tick_lost),
     .irq_level           (irq_level)
   );
 
@@ -310,7 +312,8 @@ module imp_engine #(
     .issue_free        (issue_free),
     .issue_ready       (issue_ready),
     .frame_done        (frame_done),
-    .event_frame       (event_frame)
+    .event_frame       (event_frame),
+    .event_tick_lost   (event_tick_lost)
   );
 
   imp_frame_builder u_frame_builder (
diff --git a/rtl/imp_engine_config.sv b/rtl/imp_engine_config.sv
index 46d94b3..4bfebb6 100644
--- a/rtl/imp_engine_config.sv
+++ b/rtl/imp_engine_config.sv
@@ -44,6 +44,7 @@ module imp_engine_config (
   input  logic        event_switch_done,
   input  logic        event_frame,
   input  logic        event_frame_dropped,
+  input  logic        event_tick_lost,
 
   output logic        irq_level
 );
@@ -65,30 +66,32 @@ module imp_engine_config (
   localparam logic [11:0] OFFSET_CNT_UNITS    = 12'h038;
   localparam logic [11:0] OFFSET_CNT_FRAMES   = 12'h03C;
   localparam logic [11:0] OFFSET_CNT_DROPS    = 12'h040;
+  localparam logic [11:0] OFFSET_CNT_LOST     = 12'h044;
 
   localparam logic [1:0]  TABLE_RESERVED      = 2'd3;
 
   logic [63:0] table_rdata;
-  logic [3:0]  event_status;
-  logic [3:0]  event_enable;
+  logic [4:0]  event_status;
+  logic [4:0]  event_enable;
   logic [31:0] count_blocks;
   logic [31:0] count_idles;
   logic [31:0] count_units;
   logic [31:0] count_frames;
   logic [31:0] count_drops;
+  logic [31:0] count_lost;
 
   // Event flops behind the engine gate hold their last value while the gate
   // is closed. gate_open is high in the cycles that follow a gated edge, so
   // each such pulse counts once.
   logic        gate_open;
-  logic [3:0]  event_set;
+  logic [4:0]  event_set;
   logic        table_done;
 
   always_ff @(posedge clk) begin
     gate_open <= clock_enable;
   end
 
-  assign event_set  = {event_frame_dropped, event_switch_done, event_unit_error, event_unit_dropped} & {4{gate_open}};
+  assign event_set  = {event_tick_lost, event_frame_dropped, event_switch_done, event_unit_error, event_unit_dropped} & {5{gate_open}};
   assign table_done = tbl_req && tbl_ack;
 
   // Access decode
@@ -113,13 +116,14 @@ module imp_engine_config (
       OFFSET_TBL_CMD:      read_value = '0;
       OFFSET_TBL_RDATA_LO: read_value = table_rdata[31:0];
       OFFSET_TBL_RDATA_HI: read_value = table_rdata[63:32];
-      OFFSET_EVENT:        read_value = {28'd0, event_status};
-      OFFSET_EVENT_EN:     read_value = {28'd0, event_enable};
+      OFFSET_EVENT:        read_value = {27'd0, event_status};
+      OFFSET_EVENT_EN:     read_value = {27'd0, event_enable};
       OFFSET_CNT_BLOCKS:   read_value = count_blocks;
       OFFSET_CNT_IDLES:    read_value = count_idles;
       OFFSET_CNT_UNITS:    read_value = count_units;
       OFFSET_CNT_FRAMES:   read_value = count_frames;
       OFFSET_CNT_DROPS:    read_value = count_drops;
+      OFFSET_CNT_LOST:     read_value = count_lost;
       default:             known      = 1'b0;
     endcase
   end
@@ -159,7 +163,7 @@ module imp_engine_config (
           OFFSET_FLOW_EN_HI:   flow_enable[63:32] <= cfg_wdata;
           OFFSET_TBL_WDATA_LO: tbl_wdata[31:0]    <= cfg_wdata;
           OFFSET_TBL_WDATA_HI: tbl_wdata[63:32]   <= cfg_wdata;
-          OFFSET_EVENT_EN:     event_enable       <= cfg_wdata[3:0];
+          OFFSET_EVENT_EN:     event_enable       <= cfg_wdata[4:0];
           default:             ;
         endcase
       end
@@ -195,7 +199,7 @@ module imp_engine_config (
       event_status <= '0;
     end
     else if (cfg_req && cfg_write && cfg_addr == OFFSET_EVENT) begin
-      event_status <= (event_status & ~cfg_wdata[3:0]) | event_set;
+      event_status <= (event_status & ~cfg_wdata[4:0]) | event_set;
     end
     else begin
       event_status <= event_status | event_set;
@@ -219,6 +223,7 @@ module imp_engine_config (
       count_units  <= '0;
       count_frames <= '0;
       count_drops  <= '0;
+      count_lost   <= '0;
     end
     else begin
       count_blocks <= count_blocks + 32'(event_block && gate_open);
@@ -226,6 +231,7 @@ module imp_engine_config (
       count_units  <= count_units + 32'(event_unit_written && gate_open);
       count_frames <= count_frames + 32'(event_frame && gate_open);
       count_drops  <= count_drops + 32'(event_unit_dropped && gate_open);
+      count_lost   <= count_lost + 32'(event_tick_lost && gate_open);
     end
   end
 
diff --git a/rtl/imp_scheduler.sv b/rtl/imp_scheduler.sv
index a16dfd4..80df720 100644
--- a/rtl/imp_scheduler.sv
+++ b/rtl/imp_scheduler.sv
@@ -40,7 +40,8 @@ module imp_scheduler (
   output logic [2:0]  issue_free,
   input  logic        issue_ready,
   input  logic        frame_done,
-  output logic        event_frame
+  output logic        event_frame,
+  output logic        event_tick_lost
 );
 
   localparam logic [4:0]  TICK_LAST  = 5'd21;
@@ -90,6 +91,7 @@ module imp_scheduler (
   logic        flip_now;
   logic        held_due;
   logic        issue_accept;
+  logic        tick_lost;
 
   // Macro ports, scheduler side
   logic        own_calendar_read;
@@ -174,6 +176,10 @@ module imp_scheduler (
 
   assign issue_accept = issue_valid & issue_ready;
 
+  // A tick is lost when it comes while one is held and no frame takes the
+  // held one in that cycle; a frame issued on the tick leaves the new one held
+  assign tick_lost = engine_enable & (tick_count == TICK_LAST) & tick_pending & ~issue_accept;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       tick_count   <= 5'd0;
@@ -256,10 +262,12 @@ module imp_scheduler (
       switch_pending    <= 1'b0;
       event_switch_done <= 1'b0;
       event_frame       <= 1'b0;
+      event_tick_lost   <= 1'b0;
     end
     else begin
       event_switch_done <= flip_now;
       event_frame       <= issue_accept & engine_enable;
+      event_tick_lost   <= tick_lost;
       if (flip_now) begin
         active_bank    <= ~active_bank;
         switch_pending <= 1'b0;
