--- a/model/conv_model_pkg.sv
+++ b/model/conv_model_pkg.sv
@@ -24,6 +24,7 @@
   localparam bit [31:0] REG_PROGRAM = 32'h018;
   localparam bit [31:0] REG_DROPPED = 32'h020;
   localparam bit [31:0] REG_SEC_COUNT = 32'h024;
+  localparam bit [31:0] REG_TOP_LOG = 32'h028;
   localparam bit [31:0] REG_LAYER = 32'h040;
   localparam bit [31:0] REG_WADDR = 32'h080;
   localparam bit [31:0] REG_WDATA = 32'h084;
@@ -32,7 +33,7 @@
   localparam bit [31:0] REG_INJ_TOP = 32'h0A8;
   localparam bit [31:0] REG_LOG = 32'h100;
 
-  localparam bit [31:0] ID_VALUE = 32'h5743_4E02;
+  localparam bit [31:0] ID_VALUE = 32'h5743_4E03;
 
   // STATUS BITS
   localparam int ST_BUSY = 0;
@@ -46,6 +47,7 @@
   localparam int ST_RELOADED = 8;
   localparam int ST_PARITY = 9;
   localparam int ST_OVERRUN = 10;
+  localparam int ST_TOP_LOG = 11;
 
   function automatic bit [3:0] byte_parity(bit [31:0] word);
     for (int b = 0; b < 4; b++)
--- a/tb/conv_engine_tb.sv
+++ b/tb/conv_engine_tb.sv
@@ -13,6 +13,8 @@
   localparam real RESET_NS = 100.0;             // minimum reset length
   localparam int LAYER_GAP = 14;                // cycles between layers, as planned
 
+  localparam int TOP_OPEN = 1000;               // a count above saturation, for a log the bench cannot bound
+
   localparam int TARGET_LINE_BUFFER = 0;
   localparam int TARGET_WEIGHT_STORE = 1;
 
@@ -21,6 +23,10 @@
   localparam int TOP_RESET = 2;
   localparam int TOP_SEQUENCER = 3;
   localparam int TOP_FIFO = 4;
+  localparam int TOP_SEQUENCER_HIGH = 5;       // state bits 128 to 142, then busy at bit 15
+  localparam int BUSY_BIT = 15;
+  localparam int SEQUENCER_BITS = 143;
+  localparam int FIFO_BITS = 20;
 
   // CLOCK PERIODS
   real core_period_ns = 8.333;
@@ -169,9 +175,22 @@
     core_cycles <= core_cycles + 1;
 
   realtime core_rise = 0.0;
+  realtime core_rise_period = 0.0;
+  longint core_rises = 0;                       // counted with core_rise, so the two always agree
 
-  always @(posedge core_clk)
+  always @(posedge core_clk) begin
+    core_rise_period = $realtime - core_rise;
     core_rise = $realtime;
+    core_rises++;
+  end
+
+  realtime fabric_rise = 0.0;
+  realtime fabric_rise_period = 0.0;
+
+  always @(posedge hclk) begin
+    fabric_rise_period = $realtime - fabric_rise;
+    fabric_rise = $realtime;
+  end
 
   task automatic wait_cycle(input longint target);
     while (core_cycles < target)
@@ -359,6 +378,9 @@
   bit bus_error = 1'b0;
   bit bus_done = 1'b0;
   int bus_waits = 0;
+  realtime bus_address_time = 0.0;              // the hclk edge that took the last address phase
+  realtime bus_address_rise = 0.0;
+  longint bus_address_rises = 0;
 
   task automatic drive_transfer(input bit immediate, input bit select, input bit write, input bit [31:0] address,
                                 input bit [31:0] wdata, input bit [2:0] size, input bit [1:0] trans,
@@ -393,6 +415,9 @@
         fail($sformatf("address phase to %03h held for %0d cycles", address, waits));
     end
     @(posedge hclk);
+    bus_address_time = $realtime;
+    bus_address_rise = core_rise;
+    bus_address_rises = core_rises;
     #(fabric_period_ns * 0.2 * 1ns);
     hsel = 1'b0;
     htrans = TRANS_IDLE;
@@ -661,7 +686,9 @@
     // The bench keeps its own image of what a write changes, for the checks at the end of each strip
     function void note_write(bit [31:0] address, bit [31:0] value);
       if (address[11:0] == REG_IRQ_EN[11:0])
-        irq_enable = value[4:0];
+        irq_enable = value[5:0];
+      if (address[11:0] == REG_INJ_TOP[11:0])
+        note_top_write(value);
       if (address[11:0] == REG_CTRL[11:0] && value[1])
         note_clear();
     endfunction
@@ -731,12 +758,13 @@
       return value;
     endfunction
 
-    function bit [31:0] inject_top_value(int set, int target, int bit_index);
+    function bit [31:0] inject_top_value(int set, int target, int bit_index, bit hold = 1'b0);
       bit [31:0] value = 32'h1;
       value[2:1] = set[1:0];
       value[4:3] = target[1:0];
       value[11:5] = bit_index[6:0];
       value[12] = target[2];
+      value[13] = hold;
       return value;
     endfunction
 
@@ -961,7 +989,7 @@
 
     // EXPECTED COUNTS
     // Counts run from the last CLEAR or core reset. Flags are what each copy must show at the end of a strip.
-    bit [4:0] irq_enable = 5'h0;
+    bit [5:0] irq_enable = 6'h0;
     int dropped_mark = 0;                         // lines_dropped at the last clear
     bit dropped_known = 1'b1;
     int line_corrections = 0;                     // -1 where the bench cannot tell
@@ -986,13 +1014,15 @@
       dropped_known = 1'b1;
       line_corrections = 0;
       weight_corrections = 0;
+      note_top_clear();
     endfunction
 
     // A core reset in the middle of a frame leaves the camera port waiting for the next frame start
     function void note_core_reset(bit frame_cut);
+      top_held_set = -1;
       note_clear();
       clear_log_expectations();
-      irq_enable = 5'h0;
+      irq_enable = 6'h0;
       dropped_known = !frame_cut;
       for (int p = 0; p < PARTS; p++)
         for (int k = 0; k < 3; k++)
@@ -1027,6 +1057,94 @@
       log_max[part][copy] = 255;
     endfunction
 
+    // TOP LOG EXPECTATIONS
+    // The counts of the top's logs follow from the INJ_TOP writes since the last CLEAR or core reset.
+    // A held copy is counted from its write, or from a CLEAR that comes while it is held, and a hold
+    // of 300 core cycles or more has saturated its count.
+    int top_min[3];
+    int top_max[3];
+    int top_held_set = -1;
+    longint top_held_since = 0;
+
+    function void note_top_clear();
+      for (int set = 0; set < 3; set++) begin
+        top_min[set] = (set == top_held_set) ? 1 : 0;
+        top_max[set] = (set == top_held_set) ? TOP_OPEN : 0;
+      end
+      top_held_since = core_cycles;
+    endfunction
+
+    function void note_held_cycles();
+      if (top_held_set >= 0 && core_cycles - top_held_since >= 300 && top_min[top_held_set] < 256)
+        top_min[top_held_set] = 256;
+    endfunction
+
+    function void note_top_write(bit [31:0] value);
+      int set = value[2:1];
+      int target = {value[12], value[4:3]};
+      int bit_index = value[11:5];
+      bit counted;
+      note_held_cycles();
+      top_held_set = -1;
+      if (!value[0] || set == 3)
+        return;
+      counted = (target == TOP_SEQUENCER) || (target == TOP_FIFO && bit_index < FIFO_BITS)
+                || (target == TOP_SEQUENCER_HIGH && bit_index <= BUSY_BIT);
+      if (target == TOP_RESET)
+        top_max[set] += 3;
+      if (counted) begin
+        top_min[set]++;
+        top_max[set]++;
+        if (value[13]) begin
+          top_max[set] = TOP_OPEN;
+          top_held_set = set;
+          top_held_since = core_cycles;
+        end
+      end
+    endfunction
+
+    function void expect_top_count(int set, int low, int high);
+      top_min[set] = low;
+      top_max[set] = high;
+    endfunction
+
+    // STATUS bit 11 as the bench knows it: 0, 1, or -1 where a count may be 0 or more
+    function int top_summary();
+      int summary = 0;
+      for (int set = 0; set < 3; set++) begin
+        if (top_min[set] > 0)
+          return 1;
+        if (top_max[set] > 0)
+          summary = -1;
+      end
+      return summary;
+    endfunction
+
+    task check_top_log(input string what);
+      bit [31:0] value;
+      bit [31:0] status;
+      note_held_cycles();
+      reg_read(REG_TOP_LOG, value);
+      if (value[7:3] !== 5'h0)
+        fail($sformatf("%s: TOP_LOG reads %h", what, value));
+      for (int set = 0; set < 3; set++) begin
+        int count = value[8 + 8 * set +: 8];
+        int low = (top_min[set] > 255) ? 255 : top_min[set];
+        int high = (top_max[set] > 255) ? 255 : top_max[set];
+        if (value[set] !== (count != 0))
+          fail($sformatf("%s: TOP_LOG set %0d flag %0d with count %0d", what, set, value[set], count));
+        if (count < low || count > high)
+          fail($sformatf("%s: TOP_LOG set %0d counted %0d, expected %0d to %0d", what, set, count, low, high));
+      end
+      if (value != 0)
+        $display("%s: TOP_LOG counts %0d, %0d, %0d", what, value[15:8], value[23:16], value[31:24]);
+
+      // STATUS bit 11 against the flags just read, which only a CLEAR can take back to 0
+      read_status(status);
+      if (status[ST_TOP_LOG] !== (|value[2:0]))
+        fail($sformatf("%s: STATUS bit 11 is %0d with TOP_LOG flags %03b", what, status[ST_TOP_LOG], value[2:0]));
+    endtask
+
     task check_logs(input string what);
       bit [31:0] value;
       for (int p = 0; p < PARTS; p++)
@@ -1077,8 +1195,8 @@
     // irq is the OR of the enabled events, seen through a synchronizer
     task check_irq_level(input bit [31:0] status, input string what);
       bit expected;
-      expected = |(irq_enable & {status[ST_WS_DED], status[ST_LB_DED], status[ST_WRAP], status[ST_UNCORR],
-                                 status[ST_DONE]});
+      expected = |(irq_enable & {status[ST_TOP_LOG], status[ST_WS_DED], status[ST_LB_DED], status[ST_WRAP],
+                                 status[ST_UNCORR], status[ST_DONE]});
       check_irq(expected, what);
     endtask
 
@@ -1141,9 +1259,14 @@
 
     task check_status(input bit [10:0] care, input bit [10:0] value, input string what);
       bit [31:0] status;
+      int summary;
+      note_held_cycles();
+      summary = top_summary();
       read_status(status);
-      if ((status[10:0] & care) !== (value & care) || status[31:11] !== 21'h0)
+      if ((status[10:0] & care) !== (value & care) || status[31:12] !== 20'h0)
         fail($sformatf("%s: STATUS %03h, expected %03h under mask %03h", what, status, value, care));
+      if (summary >= 0 && status[ST_TOP_LOG] !== summary[0])
+        fail($sformatf("%s: STATUS bit 11 is %0d, expected %0d", what, status[ST_TOP_LOG], summary));
       last_status = status;
     endtask
 
@@ -1161,6 +1284,7 @@
       wait_strip_end(m);
       check_status(care, value, what);
       check_logs(what);
+      check_top_log(what);
       check_counts(what);
       check_irq_level(last_status, what);
       clear_log_expectations();
@@ -1243,7 +1367,7 @@
         fail({what, ": access after reset cut off"});
       wait_core_ready();
       reg_read(REG_IRQ_EN, now);
-      irq_enable = now[4:0];
+      irq_enable = now[5:0];
       if (!error && now[4:0] !== marker)
         fail($sformatf("%s: write in the first cycle after reset answered OKAY but IRQ_EN reads %h", what, now));
       if (error && now[4:0] !== (core_was_reset ? 5'h0 : old_enable))
@@ -1295,6 +1419,7 @@
       reg_check(REG_WADDR, 32'h0, what);
       reg_check(REG_DROPPED, 32'h0, what);
       reg_check(REG_SEC_COUNT, 32'h0, what);
+      reg_check(REG_TOP_LOG, 32'h0, what);
       for (int p = 0; p < PARTS; p++)
         for (int k = 0; k < 3; k++)
           reg_check(REG_LOG + 16 * p + 4 * k, 32'h0, what);
@@ -2333,11 +2458,331 @@
       injected_strip(11'h7FF, reloaded, 1'b1, "top upsets of the write-back byte offset");
     endtask
 
+    // TOP LOG, EVERY COMPARED BIT WHILE IDLE
+    // One upset of each of the 164 compared bits of a set, among writes that must do nothing: bits past
+    // the width of targets 4 and 5, targets 6 and 7, and set 3. The set counts exactly 164 and the
+    // others nothing, STATUS bit 11 is set, and irq follows IRQ_EN bit 5 alone.
+    task every_bit_idle();
+      for (int set = 0; set < 3; set++) begin
+        string what = $sformatf("every compared bit of set %0d, idle", set);
+        reg_write(REG_CTRL, 32'h2);
+        for (int b = 0; b < 128; b++)
+          reg_write(REG_INJ_TOP, inject_top_value(set, TOP_SEQUENCER, b));
+        for (int b = 0; b < 128; b += (b <= BUSY_BIT) ? 1 : $urandom_range(16, 1))
+          reg_write(REG_INJ_TOP, inject_top_value(set, TOP_SEQUENCER_HIGH, b));
+        for (int b = 0; b < 128; b += (b < FIFO_BITS) ? 1 : $urandom_range(16, 1))
+          reg_write(REG_INJ_TOP, inject_top_value(set, TOP_FIFO, b));
+        for (int target = 3; target < 8; target++)
+          reg_write(REG_INJ_TOP, inject_top_value(3, target, $urandom_range(15, 0)));
+        for (int target = 6; target < 8; target++)
+          reg_write(REG_INJ_TOP, inject_top_value(set, target, $urandom_range(127, 0)));
+        if (top_min[set] != SEQUENCER_BITS + 1 + FIFO_BITS)
+          fail($sformatf("%s: the bench counts %0d upsets", what, top_min[set]));
+        check_top_log(what);
+        check_status(11'h7FF, 11'h0, what);
+        reg_write(REG_IRQ_EN, 32'h1F);
+        check_irq(1'b0, {what, ", every enable but bit 5"});
+        reg_write(REG_IRQ_EN, 32'h20);
+        reg_check(REG_IRQ_EN, 32'h20, what);
+        check_irq(1'b1, {what, ", IRQ_EN bit 5"});
+        reg_write(REG_CTRL, 32'h2);
+        check_status(11'h7FF, 11'h0, {what, ", after CLEAR"});
+        check_top_log({what, ", after CLEAR"});
+        check_irq(1'b0, {what, ", after CLEAR"});
+        reg_write(REG_IRQ_EN, 32'h0);
+      end
+    endtask
+
+    // A transfer whose acceptance cycle the bench can name. With the port idle for ten hclk cycles the
+    // request rises one hclk cycle after the address phase, and the acceptance cycle starts at the third
+    // core edge after that. A cycle is numbered by core_rises at its first edge. A request within 0.5 ns
+    // of a core edge is not placed, since either edge may take it.
+    task placed_access(input bit write, input bit [31:0] address, input bit [31:0] wdata, output bit [31:0] rdata,
+                       output longint accepted, output bit placed);
+      real offset;
+      real period;
+      real phase;
+      longint steps;
+      repeat (10) @(posedge hclk);
+      if (write)
+        reg_write(address, wdata);
+      else
+        reg_read(address, rdata);
+      period = core_rise_period / 1ns;
+      offset = (bus_address_time + fabric_rise_period - bus_address_rise) / 1ns;
+      steps = longint'($floor(offset / period));
+      phase = offset - steps * period;
+      accepted = bus_address_rises + steps + 3;
+      placed = phase > 0.5 && phase < period - 0.5;
+    endtask
+
+    task placed_write(input bit [31:0] address, input bit [31:0] value, output longint accepted, output bit placed);
+      bit [31:0] rdata;
+      placed_access(1'b1, address, value, rdata, accepted, placed);
+    endtask
+
+    // CLEAR WITH A COPY HELD ACROSS IT
+    // A copy is held until its count saturates, then CLEAR and the write that ends the hold are placed
+    // on core edges. The CLEAR's acceptance cycle is lost, the next cycle is counted, and so is every
+    // cycle up to the one after the ending write's acceptance, which still shows the last wrong value.
+    // STATUS bit 11 and irq stay at 1 through the CLEAR, and irq falls once IRQ_EN bit 5 is cleared.
+    task held_across_clear(input int set, input int target, input int bit_index);
+      string what;
+      what = $sformatf("set %0d target %0d bit %0d held across CLEAR", set, target, bit_index);
+      for (int attempt = 0; attempt < 4; attempt++) begin
+        longint clear_edge;
+        longint end_edge;
+        bit clear_placed;
+        bit end_placed;
+        bit placed;
+        int count;
+        reg_write(REG_CTRL, 32'h2);
+        reg_write(REG_IRQ_EN, 32'h20);
+        reg_write(REG_INJ_TOP, inject_top_value(set, target, bit_index, 1'b1));
+        wait_core(300);
+        check_top_log({what, ", saturated"});
+        check_status(11'h7FF, 11'h0, {what, ", saturated"});
+        check_irq(1'b1, {what, ", saturated"});
+        wait_core(300);
+        check_top_log({what, ", still saturated"});
+
+        placed_write(REG_CTRL, 32'h2, clear_edge, clear_placed);
+        check_status(11'h7FF, 11'h0, {what, ", after CLEAR"});
+        check_irq(1'b1, {what, ", after CLEAR"});
+        repeat ($urandom_range(7, 0)) @(posedge hclk);
+        placed_write(REG_INJ_TOP, 32'h0, end_edge, end_placed);
+        placed = clear_placed && end_placed;
+        count = int'(end_edge - clear_edge) + 1;
+        expect_top_count(set, placed ? count : count - 1, placed ? count : count + 1);
+        $display("%s: %0d core cycles from CLEAR to the end of the hold, placed %0d", what, count - 1, placed);
+        check_top_log({what, ", hold ended"});
+        wait_core(100);
+        check_top_log({what, ", 100 cycles after the hold"});
+        expect_error(1'b1, REG_TOP_LOG, 32'h0, "write to TOP_LOG");
+        check_top_log({what, ", after a write to TOP_LOG"});
+        check_irq(1'b1, {what, ", flag left set"});
+        reg_write(REG_IRQ_EN, 32'h0);
+        check_irq(1'b0, {what, ", IRQ_EN bit 5 cleared"});
+
+        reg_write(REG_IRQ_EN, 32'h20);
+        reg_write(REG_CTRL, 32'h2);
+        check_status(11'h7FF, 11'h0, {what, ", cleared after the hold"});
+        check_top_log({what, ", cleared after the hold"});
+        check_irq(1'b0, {what, ", cleared after the hold"});
+        reg_write(REG_IRQ_EN, 32'h0);
+        if (placed)
+          return;
+      end
+      miss({what, ": no attempt placed both writes on core edges"});
+    endtask
+
+    // LOG LATENCY AT THE PORTS
+    // A copy is held from a placed INJ_TOP write and read back with placed reads of TOP_LOG, before and
+    // after a placed CLEAR. The held copy disagrees from the second cycle after the write's acceptance
+    // cycle, a disagreement shows in TOP_LOG from the second cycle after it, and a CLEAR accepted in
+    // cycle C loads the logs with the disagreement of cycle C + 1 at the end of cycle C + 2. So a read
+    // accepted in cycle R shows R - W - 3 after a hold written in cycle W, and R - C - 2 after the CLEAR.
+    // Each access that is not placed widens the expected count by one on both sides.
+    int latency_exact[2] = '{0, 0};               // exact reads after the hold's start and after CLEAR
+
+    task read_latency(input int set, input longint from_cycle, input int offset, input bit from_placed,
+                      input int kind, input string what);
+      bit [31:0] value;
+      longint accepted;
+      bit placed;
+      int expected;
+      int slack;
+      int count;
+      placed_access(1'b0, REG_TOP_LOG, 32'h0, value, accepted, placed);
+      expected = int'(accepted - from_cycle) - offset;
+      slack = int'(!placed) + int'(!from_placed);
+      if (slack == 0)
+        latency_exact[kind]++;
+      count = value[8 + 8 * set +: 8];
+      if (value[7:3] !== 5'h0)
+        fail($sformatf("%s: TOP_LOG reads %h", what, value));
+      if (count < expected - slack || count > expected + slack)
+        fail($sformatf("%s: TOP_LOG set %0d counted %0d, read %0d cycles after the %s, expected %0d to %0d", what,
+                       set, count, accepted - from_cycle, kind ? "CLEAR" : "hold's write", expected - slack,
+                       expected + slack));
+      for (int other = 0; other < 3; other++) begin
+        if (other != set && value[8 + 8 * other +: 8] !== 8'h0)
+          fail($sformatf("%s: TOP_LOG set %0d counted %0d", what, other, value[8 + 8 * other +: 8]));
+        if (value[other] !== (value[8 + 8 * other +: 8] != 0))
+          fail($sformatf("%s: TOP_LOG set %0d flag %0d with count %0d", what, other, value[other],
+                         value[8 + 8 * other +: 8]));
+      end
+    endtask
+
+    task log_latency(input int set, input int target, input int bit_index);
+      string what;
+      longint hold_cycle;
+      longint clear_cycle;
+      longint end_cycle;
+      bit hold_placed;
+      bit clear_placed;
+      bit end_placed;
+      int count;
+      what = $sformatf("latency of set %0d target %0d bit %0d", set, target, bit_index);
+      reg_write(REG_CTRL, 32'h2);
+      check_top_log({what, ", cleared"});
+
+      placed_write(REG_INJ_TOP, inject_top_value(set, target, bit_index, 1'b1), hold_cycle, hold_placed);
+      for (int n = 0; n < 3; n++) begin
+        repeat ($urandom_range(7, 0)) @(posedge hclk);
+        read_latency(set, hold_cycle, 3, hold_placed, 0, {what, ", held"});
+      end
+
+      placed_write(REG_CTRL, 32'h2, clear_cycle, clear_placed);
+      for (int n = 0; n < 3; n++) begin
+        repeat ($urandom_range(7, 0)) @(posedge hclk);
+        read_latency(set, clear_cycle, 2, clear_placed, 1, {what, ", held after CLEAR"});
+      end
+
+      placed_write(REG_INJ_TOP, 32'h0, end_cycle, end_placed);
+      count = int'(end_cycle - clear_cycle) + 1;
+      if (clear_placed && end_placed)
+        expect_top_count(set, count, count);
+      else
+        expect_top_count(set, count - 1, count + 1);
+      check_top_log({what, ", hold ended"});
+      reg_write(REG_CTRL, 32'h2);
+      check_top_log({what, ", cleared after the hold"});
+    endtask
+
+    // UPSETS OF EVERY GROUP IN THE MIDDLE OF A LAYER
+    // Set s takes its upsets in layer s, and set 0 again in layer 3. Each counts exactly 1 in its own
+    // set. The first strip has IRQ_EN bit 5 alone, the second every enable but bit 5.
+    task every_group_running();
+      for (int round = 0; round < 2; round++) begin
+        for (int slot = 0; slot < 4; slot++) begin
+          int set = slot % 3;
+          for (int n = 0; n < 4; n++)
+            top_upset(slot, set, TOP_SEQUENCER, $urandom_range(127, 0));
+          for (int n = 0; n < 2; n++)
+            top_upset(slot, set, TOP_SEQUENCER_HIGH, $urandom_range(BUSY_BIT - 1, 0));
+          top_upset(slot, set, TOP_SEQUENCER_HIGH, BUSY_BIT);
+          for (int n = 0; n < 3; n++)
+            top_upset(slot, set, TOP_FIFO, $urandom_range(FIFO_BITS - 1, 0));
+        end
+        reg_write(REG_IRQ_EN, (round == 0) ? 32'h20 : 32'h1E);
+        injected_strip(11'h7FF & ~(11'h1 << ST_RELOADED), clean_status(model), 1'b1,
+                       $sformatf("upsets of every group in the middle of a layer, IRQ_EN %02h", irq_enable));
+      end
+      reg_write(REG_IRQ_EN, 32'h0);
+    endtask
+
+    // COPIES HELD WHILE THE ENGINE RUNS
+    // busy of one set is held from idle, through the strip's CLEAR and START, to the middle of layer 1.
+    // A sequencer state bit of another set is then held to the middle of layer 3, and a control bit of
+    // the third set for most of the drain, under random stalls. Every hold lasts over 300 cycles, so
+    // each set counts 255, and the results must still equal the model.
+    task held_running();
+      for (int round = 0; round < 3; round++) begin
+        int busy_set = round;
+        int state_set = (round + 1) % 3;
+        int fifo_set = (round + 2) % 3;
+        int target = (round == 1) ? TOP_SEQUENCER_HIGH : TOP_SEQUENCER;
+        int bit_index = (round == 1) ? $urandom_range(BUSY_BIT - 1, 0) : $urandom_range(127, 0);
+        string what = $sformatf("busy of set %0d, state bit of set %0d and control of set %0d held", busy_set,
+                                state_set, fifo_set);
+
+        reg_write(REG_INJ_TOP, inject_top_value(busy_set, TOP_SEQUENCER_HIGH, BUSY_BIT, 1'b1));
+        wait_core(300);
+        check_top_log($sformatf("busy of set %0d held while idle", busy_set));
+        expect_results(model, 1'b0);
+        start_strip(1'b1);
+        send_frame();
+
+        wait_cycle(layer_middle(model, 1, 0));
+        reg_write(REG_INJ_TOP, inject_top_value(state_set, target, bit_index, 1'b1));
+        for (int p = 0; p < PARTS; p++)
+          expect_any_upset(p, state_set, 0, -1);
+        wait_cycle(layer_middle(model, 3, 0));
+        reg_write(REG_INJ_TOP, 32'h0);
+
+        wait_result_valid();
+        ready_mode = 1;
+        reg_write(REG_INJ_TOP, inject_top_value(fifo_set, TOP_FIFO, $urandom_range(FIFO_BITS - 1, 0), 1'b1));
+        wait_words(strip_words - 4);
+        reg_write(REG_INJ_TOP, 32'h0);
+        for (int set = 0; set < 3; set++)
+          if (top_min[set] < 256)
+            fail($sformatf("%s: the hold of set %0d was too short to saturate", what, set));
+        finish_strip(model, 11'h7FF & ~(11'h1 << ST_RELOADED), clean_status(model), what);
+        ready_mode = 0;
+      end
+    endtask
+
+    // A held weight broadcast upset reaches the partition copies of its set at every load, and once
+    // more after the hold ends, but the broadcast registers are not compared by the top's logs
+    task held_broadcast();
+      int set = $urandom_range(2, 0);
+      expect_results(model, 1'b0);
+      start_strip(1'b1);
+      send_frame();
+      wait_cycle(layer_middle(model, 1, 0));
+      reg_write(REG_INJ_TOP, inject_top_value(set, TOP_WEIGHT, $urandom_range(127, 0), 1'b1));
+      for (int p = 0; p < PARTS; p++)
+        expect_any_upset(p, set, 0, -1);
+      wait_cycle(layer_middle(model, 2, 1));
+      reg_write(REG_INJ_TOP, 32'h0);
+      finish_strip(model, 11'h7FF & ~(11'h1 << ST_RELOADED), clean_status(model),
+                   $sformatf("weight broadcast of set %0d held", set));
+    endtask
+
+    // A set reset adds 0 to 3 to its own log and nothing to the others, and acts once with hold. Each set
+    // first takes a few upsets, because a log cleared by its own set's reset would still read 0 to 3.
+    // IRQ_EN, bit 5 included, is voted like the configuration and must come through every set reset.
+    task set_resets_idle();
+      reg_write(REG_CTRL, 32'h2);
+      reg_write(REG_IRQ_EN, 32'h3F);
+      for (int set = 0; set < 3; set++) begin
+        string what = $sformatf("set %0d reset while idle", set);
+        if (set == 1)
+          what = {what, ", with hold"};
+        for (int n = 0; n < set + 5; n++)
+          reg_write(REG_INJ_TOP, inject_top_value(set, TOP_SEQUENCER, $urandom_range(127, 0)));
+        check_top_log({what, ", before the reset"});
+        reg_write(REG_INJ_TOP, inject_top_value(set, TOP_RESET, $urandom_range(127, 0), set == 1));
+        wait_core(300);
+        check_top_log(what);
+        reg_check(REG_IRQ_EN, 32'h3F, what);
+        check_irq(1'b1, what);
+      end
+      reg_write(REG_IRQ_EN, 32'h0);
+    endtask
+
+    task test_top_log();
+      reg_write(REG_CTRL, 32'h2);
+      check_top_log("TOP_LOG after CLEAR");
+      every_bit_idle();
+      held_across_clear(0, TOP_SEQUENCER, $urandom_range(127, 0));
+      held_across_clear(0, TOP_SEQUENCER_HIGH, BUSY_BIT);
+      held_across_clear(1, TOP_SEQUENCER_HIGH, $urandom_range(BUSY_BIT - 1, 0));
+      held_across_clear(1, TOP_SEQUENCER_HIGH, BUSY_BIT);
+      held_across_clear(2, TOP_FIFO, $urandom_range(FIFO_BITS - 1, 0));
+      held_across_clear(2, TOP_SEQUENCER_HIGH, BUSY_BIT);
+      log_latency(0, TOP_SEQUENCER, $urandom_range(127, 0));
+      log_latency(1, TOP_FIFO, $urandom_range(FIFO_BITS - 1, 0));
+      log_latency(2, TOP_SEQUENCER_HIGH, BUSY_BIT);
+      log_latency($urandom_range(2, 0), TOP_SEQUENCER_HIGH, $urandom_range(BUSY_BIT - 1, 0));
+      $display("TOP_LOG latency: %0d exact reads after a hold's write and %0d after CLEAR", latency_exact[0],
+               latency_exact[1]);
+      if (latency_exact[0] < 2 || latency_exact[1] < 2)
+        miss($sformatf("TOP_LOG latency: %0d exact reads after a hold's write and %0d after CLEAR, expected 2 each",
+                       latency_exact[0], latency_exact[1]));
+      every_group_running();
+      held_running();
+      held_broadcast();
+    endtask
+
     // RESULT FIFO CONTROL
     // Every bit of each control copy is upset with the FIFO full, under random stalls, with ready
     // alternating and with the strip's last words waiting. The other two copies outvote the upset one,
-    // so the stream must match the model word for word and nothing may be logged. Bits past 19,
-    // targets 5 to 7 and set 3 must do nothing.
+    // so the stream must match the model word for word, and each upset counts 1 in its own set's log.
+    // Bits past 19, targets 6 and 7, set 3 and bits past 15 of target 5 must do nothing, with or without
+    // hold.
     task fifo_program();
       set_geometry(model, 5, 16, 0, 4, 1);
       model.layer_count = 1;
@@ -2368,6 +2813,9 @@
       // full, with the reads in flight landed
       wait_result_valid();
       wait_core(60);
+      for (int set = 0; set < 3; set++)
+        reg_write(REG_INJ_TOP, inject_top_value(set, TOP_FIFO, $urandom_range(19, 0)));
+      check_top_log("one control upset of each set with the result FIFO full");
       fifo_upsets();
       if (word_index != 0)
         fail($sformatf("%0d words moved while res_ready was low", word_index));
@@ -2375,10 +2823,15 @@
       // random stalls, with the upsets that must do nothing among them
       ready_mode = 1;
       for (int set = 0; set < 4; set++)
-        for (int target = 5; target < 8; target++) begin
+        for (int target = 6; target < 8; target++) begin
           reg_write(REG_INJ_TOP, inject_top_value(set, target, $urandom_range(19, 0)));
-          reg_write(REG_INJ_TOP, inject_top_value(set, target, $urandom_range(127, 20)));
+          reg_write(REG_INJ_TOP, inject_top_value(set, target, $urandom_range(127, 20), 1'b1));
         end
+      for (int target = 3; target < 6; target++)
+        reg_write(REG_INJ_TOP, inject_top_value(3, target, $urandom_range(15, 0), target[0]));
+      for (int set = 0; set < 3; set++)
+        reg_write(REG_INJ_TOP, inject_top_value(set, TOP_SEQUENCER_HIGH, $urandom_range(127, 16), 1'b1));
+      reg_write(REG_INJ_TOP, 32'h0);
       for (int b = 0; b < 20; b++)
         reg_write(REG_INJ_TOP, inject_top_value(3, TOP_FIFO, b));
       for (int set = 0; set < 3; set++)
@@ -3362,7 +3815,7 @@
 
       // field masks of the read-write registers
       reg_write(REG_IRQ_EN, 32'hFFFF_FFFF);
-      reg_check(REG_IRQ_EN, 32'h0000_001F, "IRQ_EN fields");
+      reg_check(REG_IRQ_EN, 32'h0000_003F, "IRQ_EN fields");
       reg_write(REG_CAPTURE, 32'hFFFF_FFFF);
       reg_check(REG_CAPTURE, 32'h003F_07FF, "CAPTURE fields");
       reg_write(REG_TILE, 32'hFFFF_FFFF);
@@ -3393,6 +3846,9 @@
       expect_error(1'b1, REG_DROPPED, 32'h0, "write to DROPPED");
       expect_error(1'b1, REG_SEC_COUNT, 32'h0, "write to SEC_COUNT");
       expect_error(1'b1, REG_LOG + 20, 32'h0, "write to LOG");
+      reg_check(REG_TOP_LOG, 32'h0, "TOP_LOG with no top upset");
+      expect_error(1'b1, REG_TOP_LOG, 32'hFFFF_FFFF, "write to TOP_LOG");
+      reg_check(REG_TOP_LOG, 32'h0, "TOP_LOG after a refused write");
       for (int size = 0; size < 8; size++) begin
         if (size == 2)
           continue;
@@ -3556,9 +4012,11 @@
         run.test_meetings();
       end
       "inject_top": begin
-        watchdog_us = 3000.0;
+        watchdog_us = 4000.0;
         run.test_inject_top();
+        run.test_top_log();
         run.test_fifo_control();
+        run.set_resets_idle();
       end
       "secded": begin
         watchdog_us = 3000.0;
@@ -3584,6 +4042,8 @@
     wait_core(20);
     if (expected_words.size() != 0)
       fail($sformatf("%0d result words never arrived", expected_words.size()));
+    run.check_top_log("end of the run");
+    run.check_status(11'h0, 11'h0, "end of the run");
     if (misses.size() > 0)
       fail($sformatf("%0d misses, the first: %s", misses.size(), misses[0]));
     $display("FIGURE cycles %0d", core_cycles);
