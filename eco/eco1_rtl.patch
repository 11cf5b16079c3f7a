--- a/rtl/conv_engine.sv
+++ b/rtl/conv_engine.sv
@@ -180,6 +180,7 @@
   logic [2:0][1:0]    top_inject_target;
   logic [2:0][6:0]    top_inject_bit;
   logic [2:0]         result_inject_valid;
+  logic [2:0]         top_inject_high;
   logic               store_inject_arm;
   logic               store_inject_target;
   logic [6:0]         store_inject_bit_a;
@@ -204,6 +205,8 @@
   logic [3:0][LANES-1:0] st_wrap;
   logic [3:0][23:0]   st_count;
   logic [3:0][14:0]   st_first;
+  logic [2:0]         top_log_flag;
+  logic [2:0][7:0]    top_log_count;
   logic               irq_core;
 
   reg_file u_reg_file (
@@ -225,6 +228,7 @@
     .top_inject_target  (top_inject_target),
     .top_inject_bit     (top_inject_bit),
     .result_inject_valid(result_inject_valid),
+    .top_inject_high    (top_inject_high),
     .store_inject_arm   (store_inject_arm),
     .store_inject_target(store_inject_target),
     .store_inject_bit_a (store_inject_bit_a),
@@ -247,6 +251,8 @@
     .st_count           (st_count),
     .st_first           (st_first),
     .st_wrap            (st_wrap),
+    .top_log_flag       (top_log_flag),
+    .top_log_count      (top_log_count),
     .irq_core           (irq_core)
   );
 
@@ -265,6 +271,7 @@
 
   // SEQUENCERS
   logic [2:0][SEQ_STATE_W-1:0] seq_state;
+  logic [2:0][SEQ_STATE_W-1:0] seq_voted;
   logic [2:0]         capture_arm;
   logic [2:0][1:0]    buffer_release;
   logic [2:0]         loader_valid;
@@ -298,8 +305,10 @@
     .configuration (configuration[0]),
     .start         (start[0]),
     .inject_valid  (top_inject_valid[0] && (top_inject_target[0] == 2'd3)),
+    .inject_high_valid(top_inject_high[0]),
     .inject_bit    (top_inject_bit[0]),
     .state         (seq_state[0]),
+    .voted_state   (seq_voted[0]),
     .peer_a        (seq_state[1]),
     .peer_b        (seq_state[2]),
     .buffer_full   (buffer_full),
@@ -338,8 +347,10 @@
     .configuration (configuration[1]),
     .start         (start[1]),
     .inject_valid  (top_inject_valid[1] && (top_inject_target[1] == 2'd3)),
+    .inject_high_valid(top_inject_high[1]),
     .inject_bit    (top_inject_bit[1]),
     .state         (seq_state[1]),
+    .voted_state   (seq_voted[1]),
     .peer_a        (seq_state[0]),
     .peer_b        (seq_state[2]),
     .buffer_full   (buffer_full),
@@ -378,8 +389,10 @@
     .configuration (configuration[2]),
     .start         (start[2]),
     .inject_valid  (top_inject_valid[2] && (top_inject_target[2] == 2'd3)),
+    .inject_high_valid(top_inject_high[2]),
     .inject_bit    (top_inject_bit[2]),
     .state         (seq_state[2]),
+    .voted_state   (seq_voted[2]),
     .peer_a        (seq_state[0]),
     .peer_b        (seq_state[1]),
     .buffer_full   (buffer_full),
@@ -853,6 +866,9 @@
   end
 
   // RESULT STREAM
+  logic [2:0][19:0] control_copy;
+  logic [2:0][19:0] control_vote;
+
   result_stream u_result_stream (
     .clk          (core_clk),
     .rst_n        (core_rst_n_major),
@@ -863,6 +879,8 @@
     .empty        (stream_empty),
     .inject_valid (result_inject_valid),
     .inject_bit   (top_inject_bit),
+    .control_copy (control_copy),
+    .control_vote (control_vote),
     .arrive_valid (arrive_valid),
     .arrive_data  (arrive_data),
     .arrive_parity(arrive_parity),
@@ -874,4 +892,41 @@
     .res_ready    (res_ready)
   );
 
+  // DISAGREEMENT LOGS OF THE SETS
+  // The logs are diagnostics and take the majority reset, so that an injected reset of one set
+  // does not clear the log that would show it.
+  logic busy_voted;
+
+  assign busy_voted = (busy[0] & busy[1]) | (busy[0] & busy[2]) | (busy[1] & busy[2]);
+
+  vote_log u_vote_log0 (
+    .clk  (core_clk),
+    .rst_n(core_rst_n_major),
+    .clear(clear[0]),
+    .copy ({busy[0], control_copy[0], seq_state[0]}),
+    .voted({busy_voted, control_vote[0], seq_voted[0]}),
+    .flag (top_log_flag[0]),
+    .count(top_log_count[0])
+  );
+
+  vote_log u_vote_log1 (
+    .clk  (core_clk),
+    .rst_n(core_rst_n_major),
+    .clear(clear[1]),
+    .copy ({busy[1], control_copy[1], seq_state[1]}),
+    .voted({busy_voted, control_vote[1], seq_voted[1]}),
+    .flag (top_log_flag[1]),
+    .count(top_log_count[1])
+  );
+
+  vote_log u_vote_log2 (
+    .clk  (core_clk),
+    .rst_n(core_rst_n_major),
+    .clear(clear[2]),
+    .copy ({busy[2], control_copy[2], seq_state[2]}),
+    .voted({busy_voted, control_vote[2], seq_voted[2]}),
+    .flag (top_log_flag[2]),
+    .count(top_log_count[2])
+  );
+
 endmodule
--- a/rtl/layer_seq.sv
+++ b/rtl/layer_seq.sv
@@ -12,10 +12,12 @@
   // verilator lint_on UNUSEDSIGNAL
   input  logic               start,
   input  logic               inject_valid,      // INJ_TOP target 3 for this set
+  input  logic               inject_high_valid, // INJ_TOP target 5 for this set
   input  logic [6:0]         inject_bit,
 
   // VOTE
   output logic [STATE_W-1:0] state,
+  output logic [STATE_W-1:0] voted_state,       // what the next state is computed from
   input  logic [STATE_W-1:0] peer_a,
   input  logic [STATE_W-1:0] peer_b,
 
@@ -60,7 +62,7 @@
   output logic               reloaded
 );
 
-  // STATE LAYOUT (INJ_TOP target 3 reaches bits 0 to 127)
+  // STATE LAYOUT (INJ_TOP target 3 reaches bits 0 to 127, target 5 bits 128 to 142 and busy)
   //   [3:0]     phase
   //   [7:4]     counter: line base steps, gap, line end and reload end waits
   //   [10:8]    layer
@@ -153,6 +155,7 @@
   state_t next;
 
   assign state = state_q;
+  assign voted_state = voted;
 
   majority_voter #(
     .WIDTH(STATE_W)
@@ -568,17 +571,20 @@
   end
 
   // STATE REGISTER
+  // Target 5 takes bit numbers 0 to 14 for state bits 128 to 142 and 15 for busy
   logic [STATE_W-1:0] inject_mask;
+  logic [15:0]        high_mask;
 
   assign inject_mask = inject_valid ? (STATE_W'(1) << inject_bit) : '0;
+  assign high_mask = (inject_high_valid && (inject_bit[6:4] == 3'd0)) ? (16'd1 << inject_bit[3:0]) : 16'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state_q <= '0;
       busy <= 1'b0;
     end else begin
-      state_q <= next ^ inject_mask;
-      busy <= next.phase != PH_IDLE;
+      state_q <= next ^ inject_mask ^ {high_mask[14:0], 128'd0};
+      busy <= (next.phase != PH_IDLE) ^ high_mask[15];
     end
   end
 
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -24,6 +24,7 @@
   output logic [2:0][1:0] top_inject_target,
   output logic [2:0][6:0] top_inject_bit,
   output logic [2:0]      result_inject_valid,  // INJ_TOP target 4
+  output logic [2:0]      top_inject_high,      // INJ_TOP target 5
 
   // STORE INJECTION
   output logic            store_inject_arm,
@@ -52,11 +53,13 @@
   input  logic [3:0][23:0] st_count,
   input  logic [3:0][14:0] st_first,
   input  logic [3:0][LANES-1:0] st_wrap,
+  input  logic [2:0]      top_log_flag,         // per set
+  input  logic [2:0][7:0] top_log_count,
 
   output logic            irq_core
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5743_4e02;
+  localparam logic [31:0] ID_VALUE = 32'h5743_4e03;
 
   // Word indexes, byte offset over 4
   localparam logic [9:0] ADDR_ID = 10'h000;
@@ -68,6 +71,7 @@
   localparam logic [9:0] ADDR_PROGRAM = 10'h006;
   localparam logic [9:0] ADDR_DROPPED = 10'h008;
   localparam logic [9:0] ADDR_SEC_COUNT = 10'h009;
+  localparam logic [9:0] ADDR_TOP_LOG = 10'h00a;
   localparam logic [9:0] ADDR_WADDR = 10'h020;
   localparam logic [9:0] ADDR_WDATA0 = 10'h021;
   localparam logic [9:0] ADDR_WDATA3 = 10'h024;
@@ -94,6 +98,7 @@
   logic [15:0] ws_count_q;
   logic [8:0] waddr_q;
   logic [2:0][31:0] wdata_q;
+  logic [2:0] log_enable;
 
   logic busy_voted;
   logic wrap;
@@ -107,6 +112,11 @@
   logic guarded;
   logic refused;
   logic accepted_write;
+  logic top_write;
+  logic log_enable_write;
+  logic [2:0] log_enable_voted;
+  logic log_enable_shown;
+  logic top_log_any;
   logic start_now;
   logic clear_now;
   logic write_config;
@@ -133,7 +143,8 @@
       ADDR_ID,
       ADDR_STATUS,
       ADDR_DROPPED,
-      ADDR_SEC_COUNT: read_only = 1'b1;
+      ADDR_SEC_COUNT,
+      ADDR_TOP_LOG: read_only = 1'b1;
       ADDR_CTRL: guarded = access_wdata[0];
       ADDR_CAPTURE,
       ADDR_TILE,
@@ -154,6 +165,8 @@
   // Writes that would change the running strip are refused while it runs
   assign refused = ~mapped | (access_write & (read_only | (guarded & busy_voted)));
   assign accepted_write = access_valid & access_write & ~refused;
+  assign top_write = accepted_write & (access_address == ADDR_INJ_TOP);
+  assign log_enable_write = accepted_write & (access_address == ADDR_IRQ_EN);
   assign start_now = accepted_write & (access_address == ADDR_CTRL) & access_wdata[0];
   assign clear_now = accepted_write & (access_address == ADDR_CTRL) & access_wdata[1];
   assign write_config = accepted_write & (is_layer
@@ -173,6 +186,9 @@
     logic [1:0] top_target_q;
     logic [6:0] top_bit_q;
     logic result_valid_q;
+    logic high_valid_q;
+    logic hold_q;
+    logic log_enable_q;
 
     majority_voter #(.WIDTH($bits(config_t))) u_voter (
       .in_a (config_q[0]),
@@ -181,6 +197,14 @@
       .voted(config_voted[set])
     );
 
+    // IRQ_EN bit 5 is voted apart from config_t, which reaches the other units
+    majority_voter #(.WIDTH(1)) u_log_enable_voter (
+      .in_a (log_enable[0]),
+      .in_b (log_enable[1]),
+      .in_c (log_enable[2]),
+      .voted(log_enable_voted[set])
+    );
+
     always_comb begin
       config_next[set] = config_voted[set];
       if (write_config) begin
@@ -226,12 +250,19 @@
         top_target_q <= '0;
         top_bit_q <= '0;
         result_valid_q <= 1'b0;
+        high_valid_q <= 1'b0;
+        hold_q <= 1'b0;
+        log_enable_q <= 1'b0;
       end else begin
         start_q <= start_now;
         clear_q <= clear_now;
         copy_inject_q.valid <= 1'b0;
-        top_valid_q <= 1'b0;
-        result_valid_q <= 1'b0;
+        // A held upset keeps its strobe up until the next INJ_TOP write, whatever its value
+        if (!hold_q || top_write) begin
+          top_valid_q <= 1'b0;
+          result_valid_q <= 1'b0;
+          high_valid_q <= 1'b0;
+        end
         if (accepted_write && (access_address == ADDR_INJ_COPY) && access_wdata[0]) begin
           copy_inject_q.valid <= 1'b1;
           copy_inject_q.part <= access_wdata[2:1];
@@ -240,13 +271,18 @@
           copy_inject_q.group <= access_wdata[9:6];
           copy_inject_q.bit_index <= access_wdata[16:10];
         end
-        // Bit 12 is the target's high bit. Targets 5 to 7 do nothing.
-        if (accepted_write && (access_address == ADDR_INJ_TOP) && access_wdata[0]) begin
+        // Bit 12 is the target's high bit. Targets 6 and 7 do nothing.
+        if (top_write && access_wdata[0]) begin
           top_valid_q <= (access_wdata[2:1] == 2'(set)) & ~access_wdata[12];
           result_valid_q <= (access_wdata[2:1] == 2'(set)) & access_wdata[12] & (access_wdata[4:3] == 2'd0);
+          high_valid_q <= (access_wdata[2:1] == 2'(set)) & access_wdata[12] & (access_wdata[4:3] == 2'd1);
           top_target_q <= access_wdata[4:3];
           top_bit_q <= access_wdata[11:5];
         end
+        if (top_write) begin
+          hold_q <= access_wdata[0] & access_wdata[13] & (access_wdata[2:1] == 2'(set));
+        end
+        log_enable_q <= log_enable_write ? access_wdata[5] : log_enable_voted[set];
       end
     end
 
@@ -259,6 +295,8 @@
     assign top_inject_target[set] = top_target_q;
     assign top_inject_bit[set] = top_bit_q;
     assign result_inject_valid[set] = result_valid_q;
+    assign top_inject_high[set] = high_valid_q;
+    assign log_enable[set] = log_enable_q;
   end
 
   // STORE INJECTION
@@ -311,6 +349,7 @@
   // STATUS
   // CLEAR acts before the events of its own cycle, so an event in that cycle stays recorded
   assign wrap = |st_wrap;
+  assign top_log_any = |top_log_flag;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -357,6 +396,7 @@
 
   // READ DATA
   assign shown = config_voted[0];
+  assign log_enable_shown = log_enable_voted[0];
 
   always_comb begin
     log_value = '0;
@@ -377,14 +417,16 @@
     read_value = '0;
     case (access_address)
       ADDR_ID: read_value = ID_VALUE;
-      ADDR_STATUS: read_value = {21'd0, overrun_q, parity_q, reloaded_q, ws_ded_q, ws_sec_q,
-                                 lb_ded_q, lb_sec_q, wrap, uncorr_q, done_q, busy_last_q};
-      ADDR_IRQ_EN: read_value = {27'd0, shown.irq_enable};
+      ADDR_STATUS: read_value = {20'd0, top_log_any, overrun_q, parity_q, reloaded_q, ws_ded_q,
+                                 ws_sec_q, lb_ded_q, lb_sec_q, wrap, uncorr_q, done_q, busy_last_q};
+      ADDR_IRQ_EN: read_value = {26'd0, log_enable_shown, shown.irq_enable};
       ADDR_CAPTURE: read_value = {10'd0, shown.lines, 5'd0, shown.first_line};
       ADDR_TILE: read_value = {2'd0, shown.halo, 3'd0, shown.tile_width, 5'd0, shown.x0};
       ADDR_PROGRAM: read_value = {29'd0, shown.last_layer};
       ADDR_DROPPED: read_value = {16'd0, dropped_count_q};
       ADDR_SEC_COUNT: read_value = {ws_count_q, lb_count_q};
+      ADDR_TOP_LOG: read_value = {top_log_count[2], top_log_count[1], top_log_count[0],
+                                  5'd0, top_log_flag};
       ADDR_WADDR: read_value = {23'd0, waddr_q};
       default: begin
         if (is_layer) begin
@@ -423,7 +465,8 @@
     if (!rst_n) begin
       irq_core <= 1'b0;
     end else begin
-      irq_core <= |(shown.irq_enable & {ws_ded_q, lb_ded_q, wrap, uncorr_q, done_q});
+      irq_core <= |(shown.irq_enable & {ws_ded_q, lb_ded_q, wrap, uncorr_q, done_q})
+                  | (log_enable_shown & top_log_any);
     end
   end
 
--- a/rtl/result_stream.sv
+++ b/rtl/result_stream.sv
@@ -12,6 +12,9 @@
   input  logic [2:0]  inject_valid,     // per set: invert one bit of its copy for one cycle
   input  logic [2:0][6:0] inject_bit,
 
+  output logic [2:0][19:0] control_copy,  // per set: its own copy, for the top's log
+  output logic [2:0][19:0] control_vote,  // per set: the vote that the copy steps from
+
   input  logic        arrive_valid,
   input  logic [31:0] arrive_data,
   input  logic [3:0]  arrive_parity,
@@ -93,6 +96,8 @@
     end
 
     assign control_q[set] = copy_q;
+    assign control_copy[set] = copy_q;
+    assign control_vote[set] = state;
 
     // CREDIT
     // Two free entries are asked for, so a sequencer whose issue flag lags its decision by one
--- /dev/null
+++ b/rtl/vote_log.sv
@@ -0,0 +1,55 @@
+// Disagreement log of one set of the top, kept out of the vote.
+module vote_log #(
+  parameter int WIDTH = 164
+) (
+  input  logic             clk,
+  input  logic             rst_n,           // core_rst_n_major
+  input  logic             clear,           // registered CLEAR strobe of the set
+
+  input  logic [WIDTH-1:0] copy,
+  input  logic [WIDTH-1:0] voted,
+
+  output logic             flag,
+  output logic [7:0]       count
+);
+
+  logic differ;
+  logic differ_q;
+  logic clear_q;
+  logic flag_q;
+  logic [7:0] count_q;
+
+  assign differ = |(copy ^ voted);
+
+  // COMPARE STAGE
+  // The votes settle late in the cycle, so the OR of the compares is registered before the count,
+  // and the clear strobe with it. A cycle's disagreement reaches the count one edge later.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      differ_q <= 1'b0;
+      clear_q <= 1'b0;
+    end else begin
+      differ_q <= differ;
+      clear_q <= clear;
+    end
+  end
+
+  // STICKY STATE
+  // A disagreement in the clearing cycle still counts after the clear
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      flag_q <= 1'b0;
+      count_q <= 8'd0;
+    end else if (clear_q) begin
+      flag_q <= differ_q;
+      count_q <= {7'd0, differ_q};
+    end else begin
+      flag_q <= flag_q | differ_q;
+      count_q <= (count_q == 8'hff) ? 8'hff : count_q + {7'd0, differ_q};
+    end
+  end
+
+  assign flag = flag_q;
+  assign count = count_q;
+
+endmodule
