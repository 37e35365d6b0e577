--- a/rtl/cbus_push_arb.sv
+++ b/rtl/cbus_push_arb.sv
@@ -66,15 +66,9 @@
   logic       first_bus;
   logic       first_free;
   logic [3:0] first_pick;
-  logic [3:0] second_pick;
-  logic [3:0] pick [2];
-  logic [3:0] source [2];
+  logic [3:0] next_pick;
   logic [1:0] ready_sel;
   logic [1:0] load;
-  logic [1:0] start;
-  logic [1:0] has_word;
-  logic [1:0] take;
-  logic [1:0] last;
 
   assign ev_push_stall = stalled;
 
@@ -85,56 +79,115 @@
   assign in_use = ({4{busy[0]}} & current[0]) | ({4{busy[1]}} & current[1]);
   assign candidate = idx_valid & word_valid & ~in_use;
 
+  for (genvar b = 0; b < 2; b++) begin : g_ready
+    assign ready_sel[b] = |(push_ready[8*b +: 8] & engine_select[b]);
+    assign load[b] = ~push_valid[b] | ready_sel[b];
+  end
+
   // The bus whose word moved in the last cycle chooses first, so that an
   // engine that holds its ready low does not keep a target from the other bus.
+  // It keeps its pick only if its output register loads in this cycle, and
+  // otherwise the other bus may take the same target.
   assign first_bus = stalled[0] & ~stalled[1];
-  assign first_free = ~busy[first_bus];
+  assign first_free = ~busy[first_bus] & load[first_bus];
   assign first_pick = first_from(candidate, pointer);
-  assign second_pick = first_from(candidate & ~(first_free ? first_pick : 4'd0), pointer);
-  assign pick[0] = first_bus ? second_pick : first_pick;
-  assign pick[1] = first_bus ? first_pick : second_pick;
+  assign next_pick = first_from(candidate & ~first_pick, pointer);
 
-  // bus selection
-  for (genvar b = 0; b < 2; b++) begin : g_select
-    assign ready_sel[b] = |(push_ready[8*b +: 8] & engine_select[b]);
-    assign load[b] = ~push_valid[b] | ready_sel[b];
-    assign start[b] = ~busy[b] & (pick[b] != 4'd0);
-    assign source[b] = busy[b] ? current[b] : pick[b];
-    assign has_word[b] = busy[b] ? |(current[b] & word_valid) : start[b];
-    assign take[b] = load[b] & has_word[b];
-    assign last[b] = busy[b] ? remaining[b] == 4'd1 : |(pick[b] & single);
+  // choices of the second bus
+  // All that follows from the picks is formed for both choices, index 1 where the first
+  // bus keeps its pick, and first_free selects between them last, so that the first bus's
+  // push_ready reaches every register and pop through one select.
+  logic [3:0]  choice_pick [2][2];
+  logic [3:0]  choice_source [2][2];
+  logic [1:0]  choice_start [2];
+  logic [1:0]  choice_has_word [2];
+  logic [1:0]  choice_take [2];
+  logic [1:0]  choice_last [2];
+  logic [3:0]  choice_word_pop [2];
+  logic [3:0]  choice_idx_pop [2];
+  logic [1:0]  choice_pointer [2];
+  logic [31:0] choice_data [2][2];
+  logic [1:0]  choice_err [2];
+  logic [2:0]  choice_engine [2][2];
+  logic [6:0]  choice_xfer [2][2];
+  logic [3:0]  choice_len [2][2];
+  logic [2:0]  choice_ctx [2][2];
+
+  for (genvar h = 0; h < 2; h++) begin : g_choice
+    assign choice_pick[h][0] = first_bus ? (h ? next_pick : first_pick) : first_pick;
+    assign choice_pick[h][1] = first_bus ? first_pick : (h ? next_pick : first_pick);
+
+    for (genvar b = 0; b < 2; b++) begin : g_bus
+      assign choice_start[h][b] = ~busy[b] & (choice_pick[h][b] != 4'd0);
+      assign choice_source[h][b] = busy[b] ? current[b] : choice_pick[h][b];
+      assign choice_has_word[h][b] = busy[b] ? |(current[b] & word_valid) : choice_start[h][b];
+      assign choice_take[h][b] = load[b] & choice_has_word[h][b];
+      assign choice_last[h][b] = busy[b] ? remaining[b] == 4'd1 : |(choice_pick[h][b] & single);
+    end
+
+    assign choice_word_pop[h] = ({4{choice_take[h][0]}} & choice_source[h][0])
+                              | ({4{choice_take[h][1]}} & choice_source[h][1]);
+    assign choice_idx_pop[h] = ({4{choice_take[h][0] & choice_last[h][0]}} & choice_source[h][0])
+                             | ({4{choice_take[h][1] & choice_last[h][1]}} & choice_source[h][1]);
   end
 
-  assign word_pop = ({4{take[0]}} & source[0]) | ({4{take[1]}} & source[1]);
-  assign idx_pop = ({4{take[0] & last[0]}} & source[0]) | ({4{take[1] & last[1]}} & source[1]);
+  // round-robin pointer and fields of the chosen targets
+  always_comb begin
+    for (int h = 0; h < 2; h++) begin
+      if (choice_take[h][~first_bus] & choice_start[h][~first_bus]) begin
+        choice_pointer[h] = encode(choice_pick[h][~first_bus]) + 2'd1;
+      end else if (choice_take[h][first_bus] & choice_start[h][first_bus]) begin
+        choice_pointer[h] = encode(choice_pick[h][first_bus]) + 2'd1;
+      end else begin
+        choice_pointer[h] = pointer;
+      end
+      for (int b = 0; b < 2; b++) begin
+        choice_data[h][b] = '0;
+        choice_err[h][b] = 1'b0;
+        choice_engine[h][b] = '0;
+        choice_xfer[h][b] = '0;
+        choice_len[h][b] = '0;
+        choice_ctx[h][b] = '0;
+        for (int t = 0; t < 4; t++) begin
+          choice_data[h][b] = choice_data[h][b] | ({32{choice_source[h][b][t]}} & word_data[32*t +: 32]);
+          choice_err[h][b] = choice_err[h][b] | (choice_source[h][b][t] & idx_err[t]);
+          choice_engine[h][b] = choice_engine[h][b] | ({3{choice_pick[h][b][t]}} & idx_engine[3*t +: 3]);
+          choice_xfer[h][b] = choice_xfer[h][b] | ({7{choice_pick[h][b][t]}} & idx_xfer[7*t +: 7]);
+          choice_len[h][b] = choice_len[h][b] | ({4{choice_pick[h][b][t]}} & idx_len[4*t +: 4]);
+          choice_ctx[h][b] = choice_ctx[h][b] | ({3{choice_pick[h][b][t]}} & idx_ctx[3*t +: 3]);
+        end
+      end
+    end
+  end
 
-  // fields of the chosen target
+  // selection
+  logic [3:0]  source [2];
+  logic [1:0]  has_word;
+  logic [1:0]  take;
+  logic [1:0]  last;
   logic [31:0] source_data [2];
-  logic        source_err [2];
+  logic [1:0]  source_err;
   logic [2:0]  pick_engine [2];
   logic [6:0]  pick_xfer [2];
   logic [3:0]  pick_len [2];
   logic [2:0]  pick_ctx [2];
 
-  always_comb begin
-    for (int b = 0; b < 2; b++) begin
-      source_data[b] = '0;
-      source_err[b] = 1'b0;
-      pick_engine[b] = '0;
-      pick_xfer[b] = '0;
-      pick_len[b] = '0;
-      pick_ctx[b] = '0;
-      for (int t = 0; t < 4; t++) begin
-        source_data[b] = source_data[b] | ({32{source[b][t]}} & word_data[32*t +: 32]);
-        source_err[b] = source_err[b] | (source[b][t] & idx_err[t]);
-        pick_engine[b] = pick_engine[b] | ({3{pick[b][t]}} & idx_engine[3*t +: 3]);
-        pick_xfer[b] = pick_xfer[b] | ({7{pick[b][t]}} & idx_xfer[7*t +: 7]);
-        pick_len[b] = pick_len[b] | ({4{pick[b][t]}} & idx_len[4*t +: 4]);
-        pick_ctx[b] = pick_ctx[b] | ({3{pick[b][t]}} & idx_ctx[3*t +: 3]);
-      end
-    end
+  for (genvar b = 0; b < 2; b++) begin : g_select
+    assign source[b] = first_free ? choice_source[1][b] : choice_source[0][b];
+    assign has_word[b] = first_free ? choice_has_word[1][b] : choice_has_word[0][b];
+    assign take[b] = first_free ? choice_take[1][b] : choice_take[0][b];
+    assign last[b] = first_free ? choice_last[1][b] : choice_last[0][b];
+    assign source_data[b] = first_free ? choice_data[1][b] : choice_data[0][b];
+    assign source_err[b] = first_free ? choice_err[1][b] : choice_err[0][b];
+    assign pick_engine[b] = first_free ? choice_engine[1][b] : choice_engine[0][b];
+    assign pick_xfer[b] = first_free ? choice_xfer[1][b] : choice_xfer[0][b];
+    assign pick_len[b] = first_free ? choice_len[1][b] : choice_len[0][b];
+    assign pick_ctx[b] = first_free ? choice_ctx[1][b] : choice_ctx[0][b];
   end
 
+  assign word_pop = first_free ? choice_word_pop[1] : choice_word_pop[0];
+  assign idx_pop = first_free ? choice_idx_pop[1] : choice_idx_pop[0];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pointer <= '0;
@@ -148,11 +201,7 @@
         remaining[b] <= '0;
       end
     end else begin
-      if (take[~first_bus] & start[~first_bus]) begin
-        pointer <= encode(pick[~first_bus]) + 2'd1;
-      end else if (take[first_bus] & start[first_bus]) begin
-        pointer <= encode(pick[first_bus]) + 2'd1;
-      end
+      pointer <= first_free ? choice_pointer[1] : choice_pointer[0];
       for (int b = 0; b < 2; b++) begin
         if (take[b]) begin
           busy[b] <= ~last[b];
--- a/tb/cbus_tb_tests.svh
+++ b/tb/cbus_tb_tests.svh
@@ -550,6 +550,13 @@
 
   push_order_case();
   round_robin_case();
+  for (int shape = 1; shape <= 2; shape++) begin
+    for (int held = 0; held < 2; held++) begin
+      for (int hold = 1; hold <= 4; hold++) begin
+        free_bus_case(shape, held, hold);
+      end
+    end
+  end
   pull_order_case();
   error_flag_reuse();
 endtask
@@ -599,6 +606,116 @@
   drain(2000);
 endtask
 
+// A bus whose last word moves must start a complete waiting burst in the next cycle, while the
+// other bus holds its own last word. Engine b reads from qdr b on bus b. In shape 1 both buses end
+// long bursts together and a dram read waits. In shape 2 the moving bus lets go of a single word that
+// it held while the other bus ran a long burst, and the next read of that engine and target waits.
+task automatic free_bus_case(int shape, int held, int hold);
+  command bus_read [2];
+  command waiting;
+  int moving;
+  int waited;
+  int started;
+  logic [1:0] valid_after;
+  string name;
+  moving = 1 - held;
+  if (shape == 1) begin
+    name = "free bus, shape 1 (long bursts end together)";
+  end else begin
+    name = "free bus, shape 2 (a held word leaves as a long burst ends)";
+  end
+  name = $sformatf("%s, bus %0d held its last word for %0d cycle", name, held, hold);
+  if (hold > 1) begin
+    name = {name, "s"};
+  end
+  set_modes(PLAN);
+  knobs::push_ready_pinned[0] = 1'b1;
+  knobs::push_ready_pinned[1] = 1'b1;
+  knobs::push_ready_pin[0] = 2'b00;
+  knobs::push_ready_pin[1] = 2'b00;
+  bus_read[held] = single(held, held, 1'b0, 16, 32'h0000_0700 + 32'(16 * held));
+  if (shape == 1) begin
+    bus_read[moving] = single(moving, moving, 1'b0, 16, 32'h0000_0700 + 32'(16 * moving));
+    waiting = single(2, 2, 1'b0, 1, 32'h0000_0720);
+  end else begin
+    bus_read[moving] = single(moving, moving, 1'b0, 1, 32'h0000_0700 + 32'(16 * moving));
+    waiting = single(moving, moving, 1'b0, 4, 32'h0000_0720);
+  end
+
+  // bus 0 takes the first read while both buses are idle
+  for (int b = 0; b < 2; b++) begin
+    plan(bus_read[b]);
+    waited = 0;
+    while (bus_of(bus_read[b]) < 0 && waited < 300) begin
+      cycles(1);
+      waited++;
+    end
+  end
+  if (bus_of(bus_read[0]) != 0 || bus_of(bus_read[1]) != 1) begin
+    board::fail($sformatf("%s: the reads of engines 0 and 1 went to buses %0d and %0d", name,
+                          bus_of(bus_read[0]), bus_of(bus_read[1])));
+  end
+
+  // the waiting burst completes behind both buses
+  plan(waiting);
+  waited = 0;
+  while (!(waiting.presented && all_produced()) && waited < 300) begin
+    cycles(1);
+    waited++;
+  end
+  cycles(16);
+  #1;
+
+  // run the held bus up to word 14 of its long burst
+  knobs::push_ready_pin[held] = 2'b11;
+  if (shape == 1) begin
+    knobs::push_ready_pin[moving] = 2'b11;
+  end
+  waited = 0;
+  while (!(push_valid[held] === 1'b1 && push_xfer[7*held +: 7] === 7'(bus_read[held].xfer + 7'd14))
+         && waited < 100) begin
+    cycles(1);
+    #1;
+    waited++;
+  end
+
+  // Each step looks at the cycle just begun and sets push_ready for the next one. The held bus shows
+  // its last word for hold cycles, and the moving bus lets its last word go in the first of them.
+  knobs::push_ready_pin[held] = 2'b00;
+  knobs::push_ready_pin[moving] = 2'b11;
+  started = -1;
+  valid_after = 2'bxx;
+  for (int i = 0; i < hold + 8 && started < 0; i++) begin
+    cycles(1);
+    #1;
+    if (i == hold - 1) begin
+      knobs::push_ready_pin[held] = 2'b11;
+    end
+    if (i == 0 && !(push_valid[moving] === 1'b1 && push_last[moving] === 1'b1 && bus_ready(moving) === 1'b1
+                    && push_valid[held] === 1'b1 && push_last[held] === 1'b1 && bus_ready(held) === 1'b0)) begin
+      board::fail($sformatf("%s: the last words were not shown as planned, push_valid %b push_last %b",
+                            name, push_valid, push_last));
+    end
+    if (i == 1) begin
+      valid_after = push_valid;
+    end
+    if (push_valid[moving] === 1'b1 && push_engine[3*moving +: 3] === 3'(waiting.engine)
+        && push_xfer[7*moving +: 7] === waiting.xfer) begin
+      started = i;
+    end
+  end
+  if (started < 0) begin
+    board::fail($sformatf("%s: %s did not start on bus %0d within %0d cycles after its last word moved",
+                          name, waiting.show(), moving, hold + 7));
+  end else if (started != 1) begin
+    board::fail($sformatf("%s: %s started on bus %0d %0d cycles after its last word moved, push_valid %b in the cycle after",
+                          name, waiting.show(), moving, started, valid_after));
+  end
+  knobs::push_ready_pinned[0] = 1'b0;
+  knobs::push_ready_pinned[1] = 1'b0;
+  drain(2000);
+endtask
+
 // Failed and good bursts pass through every index FIFO entry several times. The coprocessors answer
 // late enough to keep each FIFO full, so an entry is handed out again while the entries just ahead of
 // it still wait for their words.
