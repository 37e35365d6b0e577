--- a/rtl/cbus_csr.sv
+++ b/rtl/cbus_csr.sv
@@ -17,6 +17,7 @@
   localparam logic [7:0] ADDR_SCRATCH = 8'h02;
   localparam logic [7:0] ADDR_PARAM = 8'h03;
   localparam logic [7:0] ADDR_ERR = 8'h04;
+  localparam logic [7:0] ADDR_REV = 8'h05;
 
   // "CBUS" in ASCII
   localparam logic [31:0] ID_VALUE = 32'h4342_5553;
@@ -27,6 +28,9 @@
     8'(cbus_pkg::CQ_DEPTH)
   };
 
+  // metal revision
+  localparam logic [7:0] REV_VALUE = 8'h01;
+
   // write decode
   logic write_ctrl;
   logic write_scratch;
@@ -47,7 +51,7 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      count_enable <= 1'b1;
+      count_enable <= 1'b0;
       err_flags <= '0;
     end else begin
       if (write_ctrl) begin
@@ -116,6 +120,7 @@
         ADDR_SCRATCH: acc_rdata = scratch;
         ADDR_PARAM: acc_rdata = PARAM_VALUE;
         ADDR_ERR: acc_rdata = {28'd0, err_flags};
+        ADDR_REV: acc_rdata = {24'd0, REV_VALUE};
         default: acc_rd_hit = 1'b0;
       endcase
     end
--- a/tb/cbus_tb_tests.svh
+++ b/tb/cbus_tb_tests.svh
@@ -6,8 +6,11 @@
 localparam logic [7:0] REG_SCRATCH = 8'h02;
 localparam logic [7:0] REG_PARAM = 8'h03;
 localparam logic [7:0] REG_ERR = 8'h04;
+localparam logic [7:0] REG_REV = 8'h05;
 localparam logic [7:0] REG_COUNT = 8'h10;
 
+localparam logic [31:0] REV_VALUE = 32'h0000_0001;
+
 task automatic full_rate();
   for (int t = 0; t < TARGETS; t++) begin
     knobs::copro_rate_pct[t] = 100;
@@ -46,9 +49,18 @@
   longint words_before;
   longint commands;
   longint words;
+  longint presented_before;
+  longint presented_after;
+  logic [31:0] count;
+  logic ok;
   int window;
   power_up();
   full_rate();
+
+  // the counters run through the workload, as in use
+  cycles(20);
+  ring_check_write(REG_CTRL, 32'h1, "CTRL enable");
+
   for (int e = 0; e < ENGINES; e++) begin
     knobs::mode[e] = FIXED;
     knobs::fixed_target[e] = e % 4;
@@ -61,7 +73,18 @@
   window = 2048;
   commands_before = board::delivered[0] + board::delivered[1] + board::delivered[2] + board::delivered[3];
   words_before = board::pushed[0] + board::pushed[1];
-  cycles(window);
+  presented_before = board::delivered[0];
+  presented_after = 0;
+
+  // The counter is read inside the window, so that the ring access adds no idle cycles to the run
+  // whose activity gives the power figures.
+  fork
+    cycles(window);
+    begin
+      ring_read(REG_COUNT + 8'd2, count, ok);
+      presented_after = board::delivered[0];
+    end
+  join
   commands = board::delivered[0] + board::delivered[1] + board::delivered[2] + board::delivered[3] - commands_before;
   words = board::pushed[0] + board::pushed[1] - words_before;
 
@@ -73,6 +96,10 @@
   if (commands * 4 < window * 7 || words * 4 < window * 7) begin
     board::fail("the sustained workload is below 1.75 commands or pushed words per cycle");
   end
+  if (!ok || count < 32'(presented_before) || count > 32'(presented_after)) begin
+    board::fail($sformatf("counter 2 read %0d during the workload, target 0 was given %0d to %0d commands",
+                          count, presented_before, presented_after));
+  end
 endtask
 
 // accept edge to the first cycle with T_cmd_valid high, idle fabric
@@ -739,6 +766,48 @@
   end
 endtask
 
+// CTRL bit 0 is set and read back before a core reset, so that the reset is seen to clear it
+task automatic ctrl_arm(string what);
+  ring_check_write(REG_CTRL, 32'h1, {"CTRL ", what});
+  ring_expect(REG_CTRL, 32'h1, {"CTRL ", what});
+endtask
+
+task automatic counters_held(string what);
+  for (int i = 0; i < 16; i++) begin
+    ring_expect(REG_COUNT + 8'(i), 32'h0, $sformatf("counter %0d %s", i, what));
+  end
+endtask
+
+// The counters start once CTRL bit 0 is set, with the testbench's counts cleared in the same idle
+// stretch, and then agree with them after a traffic run.
+task automatic counters_running(int posts, string what);
+  logic [31:0] data;
+  logic [31:0] total;
+  logic ok;
+  board::clear_counts();
+  ring_check_write(REG_CTRL, 32'h1, "CTRL enable");
+  random_traffic(posts);
+  drain(20000);
+  set_modes(IDLE);
+  cycles(20);
+  total = 32'h0;
+  for (int i = 0; i < 16; i++) begin
+    ring_read(REG_COUNT + 8'(i), data, ok);
+    if (!ok) begin
+      board::fail($sformatf("ring read of counter %0d %s reported an error", i, what));
+    end else if (expected_count(i) != 32'hffff_ffff && data !== expected_count(i)) begin
+      board::fail($sformatf("counter %0d is %0d %s, the testbench counted %0d", i, data, what, expected_count(i)));
+    end
+    if (i < 2) begin
+      total += data;
+    end
+  end
+  if (board::accepted == 0 || total !== 32'(board::accepted)) begin
+    board::fail($sformatf("counters 0 and 1 add to %0d grants %s, %0d commands were posted", total, what,
+                          board::accepted));
+  end
+endtask
+
 task automatic test_ring();
   logic [31:0] data;
   logic [31:0] total;
@@ -751,7 +820,7 @@
 
   // reset values and plain accesses
   ring_expect(REG_ID, 32'h4342_5553, "ID");
-  ring_expect(REG_CTRL, 32'h1, "CTRL after reset");
+  ring_expect(REG_CTRL, 32'h0, "CTRL after reset");
   ring_expect(REG_SCRATCH, 32'h0, "SCRATCH after reset");
   ring_read(REG_PARAM, data, ok);
   if (!ok || data[31:8] !== {8'd8, 8'd16, 8'd16} || data[7:0] < 8'd12 || data[7:0] > 8'd24) begin
@@ -767,7 +836,12 @@
   ring_status(1'b1, REG_ID, 32'hffff_ffff, 8'b101, "ID");
   ring_expect(REG_ID, 32'h4342_5553, "ID after a write");
   ring_status(1'b1, REG_PARAM, 32'h0, 8'b101, "PARAM");
-  ring_status(1'b0, 8'h05, 32'h0, 8'b101, "address 0x05");
+  ring_expect(REG_REV, REV_VALUE, "REV");
+  ring_status(1'b1, REG_REV, 32'hffff_ffff, 8'b101, "REV");
+  ring_expect(REG_REV, REV_VALUE, "REV after a write");
+  ring_expect(REG_CTRL, 32'h0, "CTRL after a write of REV");
+  ring_expect(REG_SCRATCH, 32'h1234_8765, "SCRATCH after a write of REV");
+  ring_status(1'b0, 8'h06, 32'h0, 8'b101, "address 0x06");
   ring_status(1'b1, 8'h0f, 32'h1, 8'b101, "address 0x0f");
   ring_status(1'b0, 8'h20, 32'h0, 8'b101, "address 0x20");
   ring_status(1'b1, REG_COUNT, 32'h1, 8'b101, "counter 0");
@@ -791,6 +865,15 @@
     end
   end
 
+  // counters hold from the reset until CTRL bit 0 is set
+  moderate_pressure();
+  knobs::err_pct = 10;
+  random_traffic(6);
+  drain(20000);
+  set_modes(IDLE);
+  cycles(20);
+  counters_held("after traffic with CTRL bit 0 clear from reset");
+
   // counters clear to zero and then count every event of a traffic run
   ring_check_write(REG_CTRL, 32'h2, "CTRL clear");
   ring_expect(REG_CTRL, 32'h0, "CTRL after clear");
@@ -799,6 +882,7 @@
   end
   board::clear_counts();
   ring_check_write(REG_CTRL, 32'h1, "CTRL enable");
+  ring_expect(REG_CTRL, 32'h1, "CTRL after enable");
   moderate_pressure();
   knobs::err_pct = 10;
   random_traffic(25);
@@ -858,16 +942,19 @@
 
   // a core reset sets configuration to its reset values while the ring goes on
   ring_check_write(REG_SCRATCH, 32'h0bad_f00d, "SCRATCH");
-  ring_check_write(REG_CTRL, 32'h0, "CTRL");
+  ctrl_arm("before a core reset");
   core_reset(CORE_RESET_CYCLES, -1);
   wait_open();
   ring_expect(REG_SCRATCH, 32'h0, "SCRATCH after a core reset");
-  ring_expect(REG_CTRL, 32'h1, "CTRL after a core reset");
+  ring_expect(REG_CTRL, 32'h0, "CTRL after a core reset");
+  ring_expect(REG_REV, REV_VALUE, "REV after a core reset");
 
   // a ring reset keeps it
   ring_check_write(REG_SCRATCH, 32'h600d_cafe, "SCRATCH");
+  ring_check_write(REG_CTRL, 32'h1, "CTRL");
   ring_reset(RING_RESET_NS);
   ring_expect(REG_SCRATCH, 32'h600d_cafe, "SCRATCH after a ring reset");
+  ring_expect(REG_CTRL, 32'h1, "CTRL after a ring reset");
 
   ring_in_test_mode();
 endtask
@@ -968,14 +1055,14 @@
 endtask
 
 // a register access during a core reset comes back with the error status
-task automatic ring_during_core_reset();
+task automatic ring_during_core_reset(logic [7:0] addr, string name);
   fork
     begin
       core_reset(u_ring.frame_cycles(period_ns, ring_period_ns) + 20, -1);
     end
     begin
       cycles(3);
-      ring_status(1'b0, REG_SCRATCH, 32'h0, 8'b011, "SCRATCH during a core reset");
+      ring_status(1'b0, addr, 32'h0, 8'b011, {name, " during a core reset"});
     end
   join
   wait_open();
@@ -984,18 +1071,29 @@
 // each reset in every cycle of a transfer between clocks
 task automatic test_reset_core();
   power_up();
+  cycles(20);
+  ring_expect(REG_CTRL, 32'h0, "CTRL after power-up");
   moderate_pressure();
   for (int phase = 0; phase < 4; phase++) begin
+    ctrl_arm("before a core reset in traffic");
     random_traffic(20);
     cycles(150 + $urandom_range(100, 0));
     core_reset_mid_traffic(phase);
     drain(20000);
+    ring_expect(REG_CTRL, 32'h0, $sformatf("CTRL after a core reset in traffic at phase %0d", phase));
+    counters_held($sformatf("after a core reset in traffic at phase %0d", phase));
   end
   reads_across_reset();
   pull_across_reset();
   moderate_pressure();
-  ring_during_core_reset();
+  ctrl_arm("before a ring access in core reset");
+  ring_during_core_reset(REG_SCRATCH, "SCRATCH");
   ring_expect(REG_SCRATCH, 32'h0, "SCRATCH after a ring access in core reset");
+  ring_expect(REG_CTRL, 32'h0, "CTRL after a ring access in core reset");
+  ctrl_arm("before a read of REV in core reset");
+  ring_during_core_reset(REG_REV, "REV");
+  ring_expect(REG_REV, REV_VALUE, "REV after a read in core reset");
+  ring_expect(REG_CTRL, 32'h0, "CTRL after a read of REV in core reset");
   random_traffic(40);
   for (int offset = 0; offset < u_ring.frame_cycles(period_ns, ring_period_ns); offset++) begin
     core_reset_in_ring(1'b1, offset);
@@ -1012,6 +1110,7 @@
   logic ok;
   previous = 32'h4444_0000 + 32'(offset);
   sent = 32'h3333_0000 + 32'(offset);
+  ctrl_arm($sformatf("before a core reset at cycle %0d of a ring access", offset));
   ring_check_write(REG_SCRATCH, previous, "SCRATCH");
   fork
     u_ring.access(write, REG_SCRATCH, sent, data, ok);
@@ -1031,6 +1130,8 @@
     board::fail($sformatf("SCRATCH is %h after a core reset at cycle %0d of a ring %s", data, offset,
                           write ? "write" : "read"));
   end
+  ring_expect(REG_CTRL, 32'h0, $sformatf("CTRL after a core reset at cycle %0d of a ring %s", offset,
+                                         write ? "write" : "read"));
 endtask
 
 // reads of every target are in flight at the reset, and each engine reads in the first cycle with cmd_ready
@@ -1038,6 +1139,7 @@
   command after [ENGINES];
   int waited;
   logic spread;
+  ctrl_arm("before a core reset with reads in flight");
   set_modes(PLAN);
   knobs::push_ready_pct = 0;
   for (int e = 0; e < ENGINES; e++) begin
@@ -1084,6 +1186,7 @@
       board::fail($sformatf("engine %0d: first read after the core reset did not return", e));
     end
   end
+  ring_expect(REG_CTRL, 32'h0, "CTRL after a core reset with reads in flight");
 endtask
 
 // Engine 2 has taken a 16-word pull request and waits for a read when the core is reset. It must drop
@@ -1094,6 +1197,7 @@
   command after;
   command read_after;
   int waited;
+  ctrl_arm("before a core reset with a pull outstanding");
   set_modes(PLAN);
   knobs::pull_data_hold[2] = 1'b1;
   knobs::push_ready_pinned[2] = 1'b1;
@@ -1141,6 +1245,7 @@
   if (!read_done(read_after)) begin
     board::fail("the first read of engine 2 after the core reset did not return");
   end
+  ring_expect(REG_CTRL, 32'h0, "CTRL after a core reset with a pull outstanding");
 endtask
 
 // a hash read and a qdr read are offered in the first cycle after the release
@@ -1214,6 +1319,8 @@
 task automatic test_reset_ring();
   power_up();
   cycles(100);
+  ring_expect(REG_CTRL, 32'h0, "CTRL after power-up");
+  ctrl_arm("before the ring resets");
   moderate_pressure();
   random_traffic(60);
   for (int offset = 0; offset < u_ring.frame_cycles(period_ns, ring_period_ns); offset++) begin
@@ -1234,6 +1341,7 @@
     ring_expect(REG_SCRATCH, 32'h7e57_0000 + 32'(shift), "SCRATCH in the first frame after a ring reset");
   end
   drain(30000);
+  ring_expect(REG_CTRL, 32'h1, "CTRL after the ring resets");
 endtask
 
 // the core may still be in reset, and then the frame is served with the error bit
@@ -1265,11 +1373,15 @@
   drain(20000);
   cycles(100);
   ring_expect(REG_SCRATCH, 32'h0, "SCRATCH after the first core reset");
+  ring_expect(REG_CTRL, 32'h0, "CTRL after the first core reset");
+  counters_held("after the first core reset and traffic");
+  counters_running(10, "after the first core reset");
   ring_check_write(REG_SCRATCH, 32'h5555_aaaa, "SCRATCH");
   ring_expect(REG_SCRATCH, 32'h5555_aaaa, "SCRATCH");
 
   // both together, the ring reset starting in a different core cycle each time
   for (int phase = 0; phase < 4; phase++) begin
+    ctrl_arm("before both resets");
     random_traffic(15);
     cycles(100 + $urandom_range(100, 0));
     fork
@@ -1283,5 +1395,6 @@
     drain(20000);
     cycles(100);
     ring_expect(REG_SCRATCH, 32'h0, "SCRATCH after both resets");
+    ring_expect(REG_CTRL, 32'h0, $sformatf("CTRL after both resets at phase %0d", phase));
   end
 endtask
