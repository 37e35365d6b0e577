localparam int CORE_RESET_CYCLES = 8;
localparam real RING_RESET_NS = 50.0;

localparam logic [7:0] REG_ID = 8'h00;
localparam logic [7:0] REG_CTRL = 8'h01;
localparam logic [7:0] REG_SCRATCH = 8'h02;
localparam logic [7:0] REG_PARAM = 8'h03;
localparam logic [7:0] REG_ERR = 8'h04;
localparam logic [7:0] REG_COUNT = 8'h10;

task automatic full_rate();
  for (int t = 0; t < TARGETS; t++) begin
    knobs::copro_rate_pct[t] = 100;
    knobs::credit_rate_pct[t] = 100;
    knobs::read_latency[t] = 3;
  end
  knobs::push_ready_pct = 100;
  knobs::push_ready_toggle = 1'b0;
  knobs::pull_req_ready_pct = 100;
  for (int e = 0; e < ENGINES; e++) begin
    knobs::pull_data_gap_pct[e] = 0;
  end
  knobs::err_pct = 0;
endtask

task automatic moderate_pressure();
  for (int t = 0; t < TARGETS; t++) begin
    knobs::copro_rate_pct[t] = 70 + $urandom_range(30, 0);
    knobs::credit_rate_pct[t] = 60 + $urandom_range(40, 0);
    knobs::read_latency[t] = $urandom_range(8, 1);
  end
  knobs::push_ready_pct = 75;
  knobs::pull_req_ready_pct = 75;
  for (int e = 0; e < ENGINES; e++) begin
    knobs::pull_data_gap_pct[e] = 25;
  end
  knobs::err_pct = 3;
  knobs::write_pct = 40;
  knobs::long_pct = 30;
  knobs::cmd_gap_pct = 30;
endtask

// single-word reads, engines e and e + 4 on target e mod 4
task automatic test_workload();
  longint commands_before;
  longint words_before;
  longint commands;
  longint words;
  int window;
  power_up();
  full_rate();
  for (int e = 0; e < ENGINES; e++) begin
    knobs::mode[e] = FIXED;
    knobs::fixed_target[e] = e % 4;
  end
  cycles(400);

  do begin
    @(posedge clk_core);
  end while (phase_qtr !== 1'b1);
  window = 2048;
  commands_before = board::delivered[0] + board::delivered[1] + board::delivered[2] + board::delivered[3];
  words_before = board::pushed[0] + board::pushed[1];
  cycles(window);
  commands = board::delivered[0] + board::delivered[1] + board::delivered[2] + board::delivered[3] - commands_before;
  words = board::pushed[0] + board::pushed[1] - words_before;

  knobs::stop = 1'b1;
  drain(4000);
  $display("workload window %0d cycles: %0d commands presented, %0d words pushed", window, commands, words);
  $display("FIGURE cmd_per_cycle %0.4f", real'(commands) / real'(window));
  $display("FIGURE push_per_cycle %0.4f", real'(words) / real'(window));
  if (commands * 4 < window * 7 || words * 4 < window * 7) begin
    board::fail("the sustained workload is below 1.75 commands or pushed words per cycle");
  end
endtask

// accept edge to the first cycle with T_cmd_valid high, idle fabric
task automatic test_latency();
  command c;
  int latency;
  int worst;
  int worst_hash;
  int target;
  power_up();
  full_rate();
  set_modes(PLAN);
  worst = 0;
  worst_hash = 0;
  for (int trial = 0; trial < 16; trial++) begin
    target = trial % 4;
    do begin
      @(posedge clk_core);
    end while (phase_qtr !== 1'b1);
    cycles(trial / 4);
    load_seen[target] = 1'b0;
    c = single(trial % 8, target, trial % 3 == 1, 1, 32'(trial));
    plan(c);
    cycles(20);
    if (!load_seen[target]) begin
      board::fail($sformatf("latency trial %0d: command never presented", trial));
    end else begin
      // cycle 0 ends on the accepting edge, so the load edge ends cycle latency - 1
      latency = int'(load_edge[target] - c.accept_cycle) + 1;
      $display("latency trial %0d target %0d: presented from cycle %0d", trial, target, latency);
      if (target == 3) begin
        worst_hash = latency > worst_hash ? latency : worst_hash;
      end else begin
        worst = latency > worst ? latency : worst;
      end
    end
    drain(200);
  end
  if (worst > 7) begin
    board::fail($sformatf("half-rate command latency %0d is over 7 cycles", worst));
  end
  if (worst_hash > 8) begin
    board::fail($sformatf("hash command latency %0d is over 8 cycles", worst_hash));
  end
  $display("hash command latency at most %0d cycles", worst_hash);
  $display("FIGURE cmd_latency_half %0d", worst);
endtask

task automatic test_random();
  power_up();
  moderate_pressure();
  if (seed % 2 == 0) begin
    // heavy back-pressure, long bursts, slow coprocessors past the index FIFO's full-rate latency
    for (int t = 0; t < TARGETS; t++) begin
      knobs::copro_rate_pct[t] = 40 + $urandom_range(40, 0);
      knobs::credit_rate_pct[t] = 30 + $urandom_range(50, 0);
      knobs::read_latency[t] = $urandom_range(14, 1);
    end
    knobs::push_ready_pct = 45;
    knobs::pull_req_ready_pct = 40;
    for (int e = 0; e < ENGINES; e++) begin
      knobs::pull_data_gap_pct[e] = 50;
    end
    knobs::err_pct = 8;
    knobs::long_pct = 60;
    knobs::write_pct = 50;
  end
  if (seed % 3 == 0) begin
    // long bursts on a few shared addresses, so transfer registers wrap often and addresses collide
    knobs::long_pct = 85;
    knobs::addr_span = 8;
    knobs::addr_base = 32'h0000_0100;
    knobs::cmd_gap_pct = 0;
  end
  random_traffic(seed % 2 == 0 ? 50 : 80);
  cycles(200);
  drain(30000);
endtask

// one queue and one address from every engine, with results from the reference model
task automatic test_collide();
  string vectors_file = "tests/cases/collide.hex";
  logic [127:0] vectors [0:4095];
  command c;
  int kind;
  int word;
  for (int i = 0; i < 4096; i++) begin
    vectors[i] = '0;
  end
  void'($value$plusargs("vectors=%s", vectors_file));
  $readmemh(vectors_file, vectors);
  power_up();
  moderate_pressure();
  knobs::err_pct = 0;
  set_modes(PLAN);
  c = null;
  word = 0;
  for (int i = 0; i < 4096; i++) begin
    kind = int'(vectors[i][127:124]);
    if (kind == 0) begin
      break;
    end
    case (kind)
      1: begin
        c = new();
        c.engine = int'(vectors[i][123:120]);
        c.delay = int'(vectors[i][119:112]);
        c.target = int'(vectors[i][63:62]);
        c.op = vectors[i][61:58];
        c.len = vectors[i][57:54];
        c.addr = vectors[i][53:22];
        c.ctx = vectors[i][14:12];
        c.data_given = c.op[0];
        c.expect_mask = '0;
        word = 0;
        plan(c);
      end
      2: begin
        c.data[word] = vectors[i][95:64];
        word++;
      end
      3: begin
        c.expected[word] = vectors[i][95:64];
        c.expect_mask[word] = 1'b1;
        word++;
      end
      4: word++;
      5: drain(20000);
      default: board::fail($sformatf("%s line %0d: kind %0d", vectors_file, i + 1, kind));
    endcase
  end
  drain(20000);
  if (board::accepted == 0) begin
    board::fail($sformatf("%s gave no commands", vectors_file));
  end

  // engine 5 holds pull_req_ready low under writes from the others
  set_modes(PLAN);
  post_bursts(5, 1, 1'b1, 3, 8);
  knobs::pull_req_hold[5] = 1'b1;
  cycles(20);
  random_traffic(25);
  knobs::mode[5] = PLAN;
  knobs::write_pct = 70;
  cycles(1200);
  if (presented_unpulled() > 19) begin
    board::fail($sformatf("%0d writes granted behind a held pull request, the pull list and its output take 19",
                          presented_unpulled()));
  end
  knobs::pull_req_hold[5] = 1'b0;
  drain(20000);
  queue_fill();
  length_fifo_fill();
  write_behind_reads();
endtask

// Eight hash reads wait in the queue when a one-word write is granted, so its pull completes long
// before its command reaches the head, and the coprocessor model checks that the word still follows
// the command.
task automatic write_behind_reads();
  command write;
  longint accepted;
  longint delivered;
  int queued;
  int waited;
  set_modes(PLAN);
  full_rate();

  // the first eight reads use up the hash credits, the next eight stay queued
  knobs::credit_rate_pct[3] = 0;
  accepted = board::accepted;
  delivered = board::delivered[3];
  for (int e = 0; e < ENGINES; e++) begin
    post_bursts(e, 3, 1'b0, 2, 1);
  end
  waited = 0;
  while (!(board::accepted - accepted >= 16 && board::delivered[3] - delivered >= CMD_CREDITS) && waited < 400) begin
    cycles(1);
    waited++;
  end
  cycles(8);

  write = single(0, 3, 1'b1, 1, 32'h0000_0a80);
  plan(write);
  waited = 0;
  while (!engine_idle(0) && waited < 100) begin
    cycles(1);
    waited++;
  end
  queued = 0;
  for (int e = 0; e < ENGINES; e++) begin
    foreach (board::posted[e][3][i]) begin
      if (!board::posted[e][3][i].write()) begin
        queued++;
      end
    end
  end
  if (queued != 8) begin
    board::fail($sformatf("%0d hash reads queued when the write was granted, expected 8", queued));
  end
  cycles(40);
  knobs::credit_rate_pct[3] = 100;
  drain(3000);

  if (!write.presented || write.pulled_cycle < 0 || write.data_arrival < 0) begin
    board::fail($sformatf("write behind reads: %s was not pulled, presented and written", write.show()));
  end else begin
    $display("write behind reads: pulled %0d cycles after the grant, presented after %0d, data after %0d",
             write.pulled_cycle - write.accept_cycle, write.arrival - write.accept_cycle,
             write.data_arrival - write.accept_cycle);
    if (write.arrival - write.pulled_cycle < 8 * 4) begin
      board::fail($sformatf("the write's pull completed only %0d cycles before its command",
                            write.arrival - write.pulled_cycle));
    end
  end
endtask

// A coprocessor that returns command credits at once takes writes until the write-length FIFO is full,
// while the engine holds the write data back.
task automatic length_fifo_fill();
  set_modes(PLAN);
  full_rate();
  for (int t = 0; t < TARGETS; t++) begin
    knobs::early_credit[t] = 1'b1;
    knobs::pull_data_hold[t] = 1'b1;
    post_bursts(t, t, 1'b1, 24, 1);
    cycles(500);
    if (board::writes[t].size() != 16) begin
      board::fail($sformatf("target %0d: %0d writes presented without data, the write-length FIFO holds 16",
                            t, board::writes[t].size()));
    end
    knobs::pull_data_hold[t] = 1'b0;
    drain(6000);
    knobs::early_credit[t] = 1'b0;
  end
endtask

// each queue filled to its last entry by single grants while its coprocessor returns no credit
task automatic queue_fill();
  set_modes(PLAN);
  full_rate();
  for (int t = 0; t < TARGETS; t++) begin
    knobs::credit_rate_pct[t] = 0;
    post_bursts(t, t, 1'b0, 30, 1);
  end
  cycles(400);
  for (int t = 0; t < TARGETS; t++) begin
    knobs::credit_rate_pct[t] = 100;
  end
  drain(6000);
endtask

function automatic int presented_unpulled();
  int count;
  count = 0;
  for (int e = 0; e < ENGINES; e++) begin
    for (int i = 0; i < board::pulls[e].size(); i++) begin
      if (board::pulls[e][i].presented) begin
        count++;
      end
    end
  end
  return count;
endfunction

// engines 0 and 1 on hash, engine 2 on qdr0, which round-robin alone would lock engine 1 out of
task automatic test_fairness();
  longint total;
  int waited;
  power_up();
  full_rate();
  board::overtake_limit = 2;
  knobs::mode[0] = FIXED;
  knobs::fixed_target[0] = 3;
  knobs::mode[1] = FIXED;
  knobs::fixed_target[1] = 3;
  knobs::mode[2] = FIXED;
  knobs::fixed_target[2] = 0;
  waited = 0;
  while (board::hash_count[0] + board::hash_count[1] < 400 && waited < 4000) begin
    cycles(1);
    waited++;
  end
  knobs::stop = 1'b1;
  drain(4000);
  total = board::hash_count[0] + board::hash_count[1];
  $display("hash commands: engine 0 %0d, engine 1 %0d, longest runs %0d and %0d",
           board::hash_count[0], board::hash_count[1], board::hash_max_run[0], board::hash_max_run[1]);
  if (total < 400) begin
    board::fail($sformatf("only %0d hash commands in %0d cycles", total, waited));
  end
  if (board::hash_count[0] * 100 < total * 45 || board::hash_count[0] * 100 > total * 55) begin
    board::fail("hash grants are not shared evenly between engines 0 and 1");
  end
  knobs::stop = 1'b0;
  board::overtake_limit = 14;
  pull_credit_bound();
endtask

// A write that waits for a pull credit keeps its mask bit clear, so every other engine is granted its
// target once and then waits with it.
task automatic pull_credit_bound();
  command write;
  int start;
  int granted [ENGINES];
  int still;
  int waited;
  logic reported;
  set_modes(PLAN);
  knobs::pull_req_hold[3] = 1'b1;
  post_bursts(3, 2, 1'b1, 24, 1);
  still = 0;
  waited = 0;
  while (still < 100 && waited < 2000) begin
    cycles(1);
    waited++;
    still = cmd_ready[3] === 1'b0 ? still + 1 : 0;
  end
  if (g_engine[3].u_engine.free()) begin
    board::fail("every dram write was granted behind a held pull request");
  end

  write = single(0, 0, 1'b1, 1, 32'h0000_0b00);
  plan(write);
  waited = 0;
  do begin
    cycles(1);
    waited++;
  end while (!g_engine[0].u_engine.free() && waited < 50);
  start = board::shown[0].size();
  post_bursts(1, 0, 1'b0, 4, 1);
  post_bursts(2, 0, 1'b0, 4, 1);
  reported = 1'b0;
  for (int i = 0; i < 300; i++) begin
    cycles(1);
    #1;
    if (i >= 100 && !reported && (cmd_ready[1] !== 1'b0 || cmd_ready[2] !== 1'b0)) begin
      board::fail("cmd_ready of engine 1 or 2 rose while engine 0 waited for a pull credit");
      reported = 1'b1;
    end
  end
  for (int e = 0; e < ENGINES; e++) begin
    granted[e] = 0;
  end
  for (int i = start; i < board::shown[0].size(); i++) begin
    if (board::shown[0][i] == write) begin
      board::fail("engine 0's write was granted with no pull credit left");
    end
    granted[board::shown[0][i].engine]++;
  end
  $display("pull credit bound: engines 1 and 2 granted qdr0 %0d and %0d times while engine 0 waited",
           granted[1], granted[2]);
  if (granted[1] > 1 || granted[2] > 1) begin
    board::fail("engine 1 or 2 was granted qdr0 twice while engine 0's write waited");
  end

  start = board::shown[0].size();
  knobs::pull_req_hold[3] = 1'b0;
  waited = 0;
  while (board::shown[0].size() == start && waited < 1000) begin
    cycles(1);
    waited++;
  end
  if (board::shown[0].size() == start) begin
    board::fail("no qdr0 command after the held pull request moved");
  end else if (board::shown[0][start] != write) begin
    board::fail($sformatf("%s was granted qdr0 ahead of engine 0's waiting write", board::shown[0][start].show()));
  end
  drain(6000);
endtask

task automatic post_bursts(int engine, int target, logic write, int count, int length);
  command c;
  for (int i = 0; i < count; i++) begin
    c = single(engine, target, write, length, 32'h1000 * (engine + 1) + 32'(16 * i));
    plan(c);
  end
endtask

function automatic logic all_produced();
  for (int t = 0; t < TARGETS; t++) begin
    for (int i = 0; i < board::reads[t].size(); i++) begin
      if (board::reads[t][i].produced <= int'(board::reads[t][i].cmd.len)) begin
        return 1'b0;
      end
    end
  end
  return 1'b1;
endfunction

task automatic test_stream();
  longint words_before;
  longint start;
  int waited;
  power_up();
  full_rate();
  set_modes(PLAN);

  // pushes gathered behind ready low, then sent with ready held high
  knobs::push_ready_pct = 0;
  for (int e = 0; e < ENGINES; e++) begin
    post_bursts(e, e % 4, 1'b0, 2, 16);
    post_bursts(e, (e + 1) % 4, 1'b0, 1, 4);
    post_bursts(e, (e + 2) % 4, 1'b0, 2, 1);
  end
  waited = 0;
  while ((!all_produced() || board::accepted < 8 * 5) && waited < 3000) begin
    cycles(1);
    waited++;
  end
  cycles(20);
  words_before = board::pushed[0] + board::pushed[1];
  start = board::cycle;
  stream_check = 1'b1;
  knobs::push_ready_pct = 100;
  drain(3000);
  stream_check = 1'b0;
  $display("stream: %0d words in %0d cycles with push_ready high",
           board::pushed[0] + board::pushed[1] - words_before, board::cycle - start);

  // pull words back to back with ready held high
  knobs::pull_stream_check = 1'b1;
  for (int e = 0; e < ENGINES; e++) begin
    post_bursts(e, e % 4, 1'b1, 3, 16);
    post_bursts(e, (e + 3) % 4, 1'b1, 2, 2);
  end
  drain(6000);
  knobs::pull_stream_check = 1'b0;

  // both ready inputs toggling under mixed traffic
  knobs::push_ready_toggle = 1'b1;
  knobs::pull_req_ready_pct = 50;
  random_traffic(30);
  drain(20000);
  knobs::push_ready_toggle = 1'b0;
  knobs::pull_req_ready_pct = 100;

  // overlapping pull bursts from two engines to one target, one of them slow
  set_modes(PLAN);
  knobs::pull_data_gap_pct[2] = 60;
  for (int i = 0; i < 4; i++) begin
    post_bursts(2, 2, 1'b1, 1, 16);
    post_bursts(6, 2, 1'b1, 1, 16);
  end
  post_bursts(3, 2, 1'b0, 2, 16);
  drain(6000);
  knobs::pull_data_gap_pct[2] = 0;

  push_order_case();
  round_robin_case();
  pull_order_case();
  error_flag_reuse();
endtask

function automatic int bus_of(command c);
  for (int b = 0; b < 2; b++) begin
    if (board::on_bus[b] != null) begin
      if (board::on_bus[b].cmd == c) begin
        return b;
      end
    end
  end
  return -1;
endfunction

// one bus carries a long burst while the other takes the single-word bursts of two targets in turn
task automatic round_robin_case();
  command first;
  command long_read;
  int waited;
  set_modes(PLAN);
  knobs::push_ready_pct = 0;
  first = single(0, 0, 1'b0, 1, 32'h0000_0f00);
  long_read = single(1, 2, 1'b0, 16, 32'h0000_0f10);
  plan(first);
  waited = 0;
  while (bus_of(first) < 0 && waited < 300) begin
    cycles(1);
    waited++;
  end
  plan(long_read);
  waited = 0;
  while (bus_of(long_read) < 0 && waited < 300) begin
    cycles(1);
    waited++;
  end
  $display("round robin: single-word burst on bus %0d, long burst on bus %0d", bus_of(first), bus_of(long_read));
  post_bursts(2, 0, 1'b0, 10, 1);
  post_bursts(3, 1, 1'b0, 10, 1);
  waited = 0;
  while (!(all_produced() && engine_idle(2) && engine_idle(3)) && waited < 1000) begin
    cycles(1);
    waited++;
  end
  cycles(30);
  knobs::push_ready_pct = 100;
  drain(2000);
endtask

// Failed and good bursts pass through every index FIFO entry several times. The coprocessors answer
// late enough to keep each FIFO full, so an entry is handed out again while the entries just ahead of
// it still wait for their words.
task automatic error_flag_reuse();
  set_modes(PLAN);
  knobs::err_pct = 30;
  for (int t = 0; t < TARGETS; t++) begin
    knobs::read_latency[t] = 14;
  end
  for (int e = 0; e < ENGINES; e++) begin
    post_bursts(e, e % 4, 1'b0, 24, 1);
  end
  drain(6000);
  full_rate();

  // Every entry then holds a complete failed burst behind push_ready low, and each entry freed on
  // release is handed out again while the later ones still wait. Each pass hands out 28 entries per
  // target, so the second starts twelve entries on and covers the entries that the first reuses last.
  for (int pass = 0; pass < 2; pass++) begin
    knobs::err_pct = 100;
    knobs::push_ready_pct = 0;
    for (int e = 0; e < ENGINES; e++) begin
      post_bursts(e, e % 4, 1'b0, 14, 4);
    end
    cycles(600);
    for (int t = 0; t < TARGETS; t++) begin
      if (board::reads[t].size() != 16) begin
        board::fail($sformatf("target %0d: %0d reads presented while no burst could leave, the index FIFO holds 16",
                              t, board::reads[t].size()));
      end
    end
    knobs::push_ready_pct = 100;
    drain(6000);
  end
  full_rate();
endtask

function automatic logic read_done(command c);
  for (int i = 0; i < board::reads[c.target].size(); i++) begin
    if (board::reads[c.target][i].cmd == c) begin
      return 1'b0;
    end
  end
  return c.presented;
endfunction

// two reads of one engine and target can finish out of order when it is ready on bus 1 only
task automatic push_order_case();
  command first;
  command second;
  int waited;
  set_modes(PLAN);
  knobs::push_ready_pinned[0] = 1'b1;
  knobs::push_ready_pin[0] = 2'b10;
  first = single(0, 0, 1'b0, 1, 32'h0000_0500);
  second = single(0, 0, 1'b0, 1, 32'h0000_0501);
  plan(first);
  plan(second);
  waited = 0;
  while (!(second.presented && all_produced()) && waited < 300) begin
    cycles(1);
    waited++;
  end
  if (!second.presented) begin
    board::fail("the two qdr0 reads of engine 0 were not presented");
  end
  cycles(20);
  $display("push order: first read %s, second read %s while bus 0 was held",
           read_done(first) ? "done" : "waiting", read_done(second) ? "done" : "waiting");
  knobs::push_ready_pinned[0] = 1'b0;
  drain(2000);
endtask

// engine 1 offers its word at once, engine 0 twenty cycles late, and only engine 0's is taken first
task automatic pull_order_case();
  command first;
  command second;
  int waited;
  logic reported;
  set_modes(PLAN);
  knobs::pull_data_hold[0] = 1'b1;
  first = single(0, 0, 1'b1, 1, 32'h0000_0600);
  second = single(1, 0, 1'b1, 1, 32'h0000_0601);
  second.delay = 4;
  plan(first);
  plan(second);
  reported = 1'b0;
  waited = 0;
  while (!(engine_owed(0) > 0 && engine_owed(1) > 0) && waited < 200) begin
    cycles(1);
    waited++;
  end
  if (engine_owed(0) == 0 || engine_owed(1) == 0) begin
    board::fail("engines 0 and 1 did not both take their pull requests");
  end
  for (int i = 0; i < 20 || (engine_owed(0) > 0 && i < 100); i++) begin
    if (i == 20) begin
      knobs::pull_data_hold[0] = 1'b0;
    end
    cycles(1);
    #1;
    if (engine_owed(0) > 0 && pull_data_ready[1] !== 1'b0 && !reported) begin
      board::fail("pull_data_ready[1] rose before engine 0's word of the older burst was taken");
      reported = 1'b1;
    end
  end
  knobs::pull_data_hold[0] = 1'b0;
  drain(2000);
  if (!(first.presented && second.presented && first.arrival < second.arrival)) begin
    board::fail("the qdr0 writes of engines 0 and 1 were not presented in posting order");
  end
endtask

// ring registers and counters
task automatic ring_write(logic [7:0] addr, logic [31:0] data, output logic ok);
  u_ring.access(1'b1, addr, data, data, ok);
endtask

task automatic ring_read(logic [7:0] addr, output logic [31:0] data, output logic ok);
  u_ring.access(1'b0, addr, 32'h0, data, ok);
endtask

task automatic ring_expect(logic [7:0] addr, logic [31:0] expected, string what);
  logic [31:0] data;
  logic [7:0] status;
  u_ring.transfer(1'b0, addr, 32'h0, data, status);
  if (status[2:0] !== 3'b001) begin
    board::fail($sformatf("ring read of %s gave status %s", what, u_ring.status_text(status)));
  end else if (data !== expected) begin
    board::fail($sformatf("ring read of %s gave %h, expected %h", what, data, expected));
  end
endtask

task automatic ring_check_write(logic [7:0] addr, logic [31:0] data, string what);
  logic [31:0] rdata;
  logic [7:0] status;
  u_ring.transfer(1'b1, addr, data, rdata, status);
  if (status[2:0] !== 3'b001) begin
    board::fail($sformatf("ring write of %s gave status %s", what, u_ring.status_text(status)));
  end
endtask

function automatic logic [31:0] expected_count(int index);
  case (index)
    2, 3, 4, 5: return 32'(board::delivered[index - 2]);
    6, 7: return 32'(board::pushed[index - 6]);
    8: return 32'(board::pull_requests);
    9: return 32'(board::pulled_words);
    14: return 32'(board::push_errors);
    15: return 32'(board::push_stalls);
    default: return 32'hffff_ffff;
  endcase
endfunction

task automatic ring_status(logic write, logic [7:0] addr, logic [31:0] data, logic [7:0] expected, string what);
  logic [31:0] rdata;
  logic [7:0] status;
  u_ring.transfer(write, addr, data, rdata, status);
  if (status[2:0] !== expected[2:0]) begin
    board::fail($sformatf("ring %s of %s gave status %s, expected %b", write ? "write" : "read", what,
                          u_ring.status_text(status), expected[2:0]));
  end
  if (!write && status[2:1] != 2'b00 && rdata !== 32'h0) begin
    board::fail($sformatf("ring read of %s with status %b returned %h, not zero", what, status[2:0], rdata));
  end
endtask

task automatic test_ring();
  logic [31:0] data;
  logic [31:0] total;
  logic ok;
  logic [7:0] status [3];
  logic [31:0] words [3];
  logic [31:0] counts [16];
  power_up();
  cycles(20);

  // reset values and plain accesses
  ring_expect(REG_ID, 32'h4342_5553, "ID");
  ring_expect(REG_CTRL, 32'h1, "CTRL after reset");
  ring_expect(REG_SCRATCH, 32'h0, "SCRATCH after reset");
  ring_read(REG_PARAM, data, ok);
  if (!ok || data[31:8] !== {8'd8, 8'd16, 8'd16} || data[7:0] < 8'd12 || data[7:0] > 8'd24) begin
    board::fail($sformatf("PARAM reads %h", data));
  end
  ring_expect(REG_ERR, 32'h0, "ERR after reset");
  ring_check_write(REG_SCRATCH, 32'hc0de_5a5a, "SCRATCH");
  ring_expect(REG_SCRATCH, 32'hc0de_5a5a, "SCRATCH");
  ring_check_write(REG_SCRATCH, 32'h1234_8765, "SCRATCH");
  ring_expect(REG_SCRATCH, 32'h1234_8765, "SCRATCH after a second write");

  // read-only and missing registers
  ring_status(1'b1, REG_ID, 32'hffff_ffff, 8'b101, "ID");
  ring_expect(REG_ID, 32'h4342_5553, "ID after a write");
  ring_status(1'b1, REG_PARAM, 32'h0, 8'b101, "PARAM");
  ring_status(1'b0, 8'h05, 32'h0, 8'b101, "address 0x05");
  ring_status(1'b1, 8'h0f, 32'h1, 8'b101, "address 0x0f");
  ring_status(1'b0, 8'h20, 32'h0, 8'b101, "address 0x20");
  ring_status(1'b1, REG_COUNT, 32'h1, 8'b101, "counter 0");

  // other nodes, and a write and a read back to back behind it
  u_ring.pass_through(7'd0);
  u_ring.pass_through(7'd2);
  u_ring.pass_through(7'd127);
  // the gap moves the frames across every phase of the core clock
  for (int gap = 0; gap < 12; gap++) begin
    repeat (gap % 7) @(posedge clk_ring);
    u_ring.three_frames(32'h7777_1234 + 32'(gap << 8), status, words);
    if (status[0][2:0] !== 3'b001 || status[1][2:0] !== 3'b001) begin
      board::fail($sformatf("back-to-back frames gave status %b and %b", status[0][2:0], status[1][2:0]));
    end
    if (words[1] !== 32'h7777_1234 + 32'(gap << 8)) begin
      board::fail($sformatf("read right behind a write of SCRATCH gave %h", words[1]));
    end
    if (status[2][0] !== 1'b0) begin
      board::fail("a third frame was taken while two were held");
    end
  end

  // counters clear to zero and then count every event of a traffic run
  ring_check_write(REG_CTRL, 32'h2, "CTRL clear");
  ring_expect(REG_CTRL, 32'h0, "CTRL after clear");
  for (int i = 0; i < 16; i++) begin
    ring_expect(REG_COUNT + 8'(i), 32'h0, $sformatf("counter %0d after clear", i));
  end
  board::clear_counts();
  ring_check_write(REG_CTRL, 32'h1, "CTRL enable");
  moderate_pressure();
  knobs::err_pct = 10;
  random_traffic(25);
  drain(20000);
  both_buses_fail();

  // Stop every engine before the counters are disabled, so that no event falls between the last count
  // of the testbench and the write of CTRL.
  set_modes(IDLE);
  drain(2000);
  cycles(20);
  ring_check_write(REG_CTRL, 32'h0, "CTRL disable");
  for (int i = 0; i < 16; i++) begin
    ring_read(REG_COUNT + 8'(i), data, ok);
    counts[i] = data;
    if (!ok) begin
      board::fail($sformatf("ring read of counter %0d reported an error", i));
    end else if (expected_count(i) != 32'hffff_ffff && data !== expected_count(i)) begin
      board::fail($sformatf("counter %0d is %0d, the testbench counted %0d%s", i, data, expected_count(i),
                            i == 14 ? $sformatf(" bursts in %0d cycles", board::push_error_cycles)
                            : i == 15 ? $sformatf(" bus stalls in %0d cycles", board::push_stall_cycles) : ""));
    end
    $display("counter %0d: %0d", i, data);
    if (i == 0) begin
      total = data;
    end else if (i == 1) begin
      total += data;
      if (total !== 32'(board::accepted)) begin
        board::fail($sformatf("counters 0 and 1 add to %0d grants, %0d commands were posted", total, board::accepted));
      end
    end
  end

  // disabled counters hold under traffic
  moderate_pressure();
  knobs::err_pct = 10;
  random_traffic(6);
  drain(20000);
  set_modes(IDLE);
  cycles(20);
  for (int i = 0; i < 16; i++) begin
    ring_read(REG_COUNT + 8'(i), data, ok);
    if (!ok || data !== counts[i]) begin
      board::fail($sformatf("counter %0d moved from %0d to %0d while CTRL bit 0 was 0", i, counts[i], data));
    end
  end

  // sticky push error flags, cleared by writing ones
  ring_read(REG_ERR, data, ok);
  if (data !== {28'h0, board::err_targets}) begin
    board::fail($sformatf("ERR reads %h, failed bursts came from targets %b", data, board::err_targets));
  end
  ring_check_write(REG_ERR, data, "ERR");
  ring_expect(REG_ERR, 32'h0, "ERR after clearing");

  queue_full_counters();

  // a core reset sets configuration to its reset values while the ring goes on
  ring_check_write(REG_SCRATCH, 32'h0bad_f00d, "SCRATCH");
  ring_check_write(REG_CTRL, 32'h0, "CTRL");
  core_reset(CORE_RESET_CYCLES, -1);
  wait_open();
  ring_expect(REG_SCRATCH, 32'h0, "SCRATCH after a core reset");
  ring_expect(REG_CTRL, 32'h1, "CTRL after a core reset");

  // a ring reset keeps it
  ring_check_write(REG_SCRATCH, 32'h600d_cafe, "SCRATCH");
  ring_reset(RING_RESET_NS);
  ring_expect(REG_SCRATCH, 32'h600d_cafe, "SCRATCH after a ring reset");

  ring_in_test_mode();
endtask

// With test_mode high and scan_en low, as in a capture cycle of a scan test, the ring node runs on
// clk_core and frames for other nodes pass as in functional mode. test_mode changes only while both
// clocks are low, so that the ring clock mux makes no extra edge.
task automatic ring_in_test_mode();
  wait (clk_core === 1'b0 && clk_ring === 1'b0);
  test_mode = 1'b1;
  cycles(4);
  u_ring.pass_through(7'd5);
  u_ring.pass_through(7'd0);
  cycles(4);

  wait (clk_core === 1'b0 && clk_ring === 1'b0);
  test_mode = 1'b0;
  repeat (2) @(posedge clk_ring);
  ring_expect(REG_SCRATCH, 32'h600d_cafe, "SCRATCH after test mode");
endtask

// Each queue is filled to its last entry with nobody left waiting, and then one engine waits for it.
task automatic queue_full_counters();
  logic [31:0] param;
  logic [31:0] data;
  logic ok;
  int depth;
  longint posted_at;
  ring_read(REG_PARAM, param, ok);
  depth = int'(param[7:0]);
  set_modes(PLAN);
  full_rate();
  for (int t = 0; t < TARGETS; t++) begin
    knobs::credit_rate_pct[t] = 0;
    post_bursts(t, t, 1'b0, CMD_CREDITS + depth, 1);
  end
  cycles(300);
  for (int t = 0; t < TARGETS; t++) begin
    if (!engine_idle(t) || board::delivered[t] == 0) begin
      board::fail($sformatf("target %0d: %0d commands did not all fit in its credits and queue", t,
                            CMD_CREDITS + depth));
    end
  end
  ring_check_write(REG_CTRL, 32'h3, "CTRL clear and enable");
  cycles(100);
  for (int t = 0; t < TARGETS; t++) begin
    ring_read(REG_COUNT + 8'(10 + t), data, ok);
    if (!ok || data > 32'd2) begin
      board::fail($sformatf("counter %0d is %0d with queue %0d full and no engine waiting", 10 + t, data, t));
    end
  end

  posted_at = board::cycle;
  for (int t = 0; t < TARGETS; t++) begin
    post_bursts(t + 4, t, 1'b0, 1, 1);
  end
  cycles(200);
  for (int t = 0; t < TARGETS; t++) begin
    ring_read(REG_COUNT + 8'(10 + t), data, ok);
    if (!ok || data < 32'd200 || data > 32'(board::cycle - posted_at)) begin
      board::fail($sformatf("counter %0d is %0d after an engine waited %0d cycles for full queue %0d",
                            10 + t, data, board::cycle - posted_at, t));
    end
  end
  ring_check_write(REG_CTRL, 32'h0, "CTRL disable");
  for (int t = 0; t < TARGETS; t++) begin
    knobs::credit_rate_pct[t] = 100;
  end
  drain(6000);
endtask

// two failed bursts stall on both buses together and then leave in the same cycle
task automatic both_buses_fail();
  command first;
  command second;
  int waited;
  set_modes(PLAN);
  full_rate();
  knobs::err_pct = 100;
  knobs::push_ready_pct = 0;
  first = single(0, 0, 1'b0, 1, 32'h0000_0e00);
  second = single(1, 1, 1'b0, 1, 32'h0000_0e01);
  plan(first);
  plan(second);
  waited = 0;
  while (!(first.presented && second.presented && all_produced()) && waited < 300) begin
    cycles(1);
    waited++;
  end
  cycles(20);
  knobs::err_pct = 0;
  knobs::push_ready_pct = 100;
  drain(2000);
  if (board::push_error_cycles >= board::push_errors) begin
    board::fail($sformatf("%0d failed bursts in %0d cycles, none left on both buses together",
                          board::push_errors, board::push_error_cycles));
  end
endtask

// a register access during a core reset comes back with the error status
task automatic ring_during_core_reset();
  fork
    begin
      core_reset(u_ring.frame_cycles(period_ns, ring_period_ns) + 20, -1);
    end
    begin
      cycles(3);
      ring_status(1'b0, REG_SCRATCH, 32'h0, 8'b011, "SCRATCH during a core reset");
    end
  join
  wait_open();
endtask

// each reset in every cycle of a transfer between clocks
task automatic test_reset_core();
  power_up();
  moderate_pressure();
  for (int phase = 0; phase < 4; phase++) begin
    random_traffic(20);
    cycles(150 + $urandom_range(100, 0));
    core_reset_mid_traffic(phase);
    drain(20000);
  end
  reads_across_reset();
  pull_across_reset();
  moderate_pressure();
  ring_during_core_reset();
  ring_expect(REG_SCRATCH, 32'h0, "SCRATCH after a ring access in core reset");
  random_traffic(40);
  for (int offset = 0; offset < u_ring.frame_cycles(period_ns, ring_period_ns); offset++) begin
    core_reset_in_ring(1'b1, offset);
    core_reset_in_ring(1'b0, offset);
  end
  drain(20000);
endtask

// a core reset in each core cycle of a ring write or read
task automatic core_reset_in_ring(logic write, int offset);
  logic [31:0] data;
  logic [31:0] previous;
  logic [31:0] sent;
  logic ok;
  previous = 32'h4444_0000 + 32'(offset);
  sent = 32'h3333_0000 + 32'(offset);
  ring_check_write(REG_SCRATCH, previous, "SCRATCH");
  fork
    u_ring.access(write, REG_SCRATCH, sent, data, ok);
    begin
      cycles(offset);
      core_reset(CORE_RESET_CYCLES, -1);
    end
  join
  wait_open();
  if (!write && ok && data !== previous && data !== 32'h0) begin
    board::fail($sformatf("ring read cut by a core reset at cycle %0d reported good with %h", offset, data));
  end
  ring_read(REG_SCRATCH, data, ok);
  if (!ok) begin
    board::fail($sformatf("first ring read after a core reset at cycle %0d of a ring access failed", offset));
  end else if (data !== 32'h0 && !(write && data === sent)) begin
    board::fail($sformatf("SCRATCH is %h after a core reset at cycle %0d of a ring %s", data, offset,
                          write ? "write" : "read"));
  end
endtask

// reads of every target are in flight at the reset, and each engine reads in the first cycle with cmd_ready
task automatic reads_across_reset();
  command after [ENGINES];
  int waited;
  logic spread;
  set_modes(PLAN);
  knobs::push_ready_pct = 0;
  for (int e = 0; e < ENGINES; e++) begin
    post_bursts(e, e % 4, 1'b0, 1, 2);
    post_bursts(e, (e + 1) % 4, 1'b0, 1, 2);
  end
  waited = 0;
  do begin
    cycles(1);
    waited++;
    spread = 1'b1;
    for (int t = 0; t < TARGETS; t++) begin
      if (board::reads[t].size() == 0) begin
        spread = 1'b0;
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (!engine_idle(e)) begin
        spread = 1'b0;
      end
    end
  end while (!spread && waited < 500);
  if (!spread) begin
    board::fail("reads were not in flight at every target before the core reset");
  end

  core_reset(CORE_RESET_CYCLES, -1);
  knobs::push_ready_pct = 100;
  for (int e = 0; e < ENGINES; e++) begin
    after[e] = single(e, (e + 2) % 4, 1'b0, 1, 32'h0000_0c00 + 32'(e));
    plan(after[e]);
  end
  wait_open();
  cycles(10);
  for (int e = 0; e < ENGINES; e++) begin
    if (after[e].accept_cycle != release_edge + first_ready) begin
      board::fail($sformatf("engine %0d: read taken %0d cycles after the release, cmd_ready rose after %0d",
                            e, after[e].accept_cycle - release_edge, first_ready));
    end
  end
  drain(3000);
  for (int e = 0; e < ENGINES; e++) begin
    if (!read_done(after[e])) begin
      board::fail($sformatf("engine %0d: first read after the core reset did not return", e));
    end
  end
endtask

// Engine 2 has taken a 16-word pull request and waits for a read when the core is reset. It must drop
// both, or its next write would be given the 16 old words, which carry no tag.
task automatic pull_across_reset();
  command earlier;
  command read;
  command after;
  command read_after;
  int waited;
  set_modes(PLAN);
  knobs::pull_data_hold[2] = 1'b1;
  knobs::push_ready_pinned[2] = 1'b1;
  knobs::push_ready_pin[2] = 2'b00;
  earlier = single(2, 2, 1'b1, 16, 32'h0000_0d00);
  read = single(2, 0, 1'b0, 4, 32'h0000_0d40);
  plan(earlier);
  plan(read);
  waited = 0;
  while (!(engine_owed(2) > 0 && read.presented) && waited < 300) begin
    cycles(1);
    waited++;
  end
  if (engine_owed(2) == 0) begin
    board::fail("engine 2 never took the pull request of its write");
  end
  if (!read.presented) begin
    board::fail("the read of engine 2 was not presented before the core reset");
  end

  core_reset(CORE_RESET_CYCLES, -1);
  knobs::pull_data_hold[2] = 1'b0;
  knobs::push_ready_pinned[2] = 1'b0;
  if (!engine_held(2, earlier)) begin
    board::fail($sformatf("the core reset found no pull request outstanding in engine 2 for %s", earlier.show()));
  end else if (engine_owes(2, earlier)) begin
    board::fail($sformatf("engine 2 kept the pull request of %s across the core reset", earlier.show()));
  end
  if (!engine_held(2, read)) begin
    board::fail($sformatf("the core reset found engine 2 waiting for no read, expected %s", read.show()));
  end else if (engine_owes(2, read)) begin
    board::fail($sformatf("engine 2 still waits for the read %s that the core reset discarded", read.show()));
  end

  // the next write must carry its own words
  after = single(2, 2, 1'b1, 16, 32'h0000_0e00);
  read_after = single(2, 0, 1'b0, 4, 32'h0000_0e40);
  plan(after);
  plan(read_after);
  wait_open();
  drain(3000);
  if (!after.presented || after.data_arrival < 0) begin
    board::fail("the first write after the core reset was not presented with its data");
  end
  if (!read_done(read_after)) begin
    board::fail("the first read of engine 2 after the core reset did not return");
  end
endtask

// a hash read and a qdr read are offered in the first cycle after the release
task automatic core_reset_mid_traffic(int phase);
  int waited;
  knobs::mode[0] = PLAN;
  knobs::mode[1] = PLAN;
  waited = 0;
  while (!(g_engine[0].u_engine.free() && g_engine[1].u_engine.free()) && waited < 500) begin
    cycles(1);
    waited++;
  end
  core_reset(CORE_RESET_CYCLES, phase);
  plan(single(0, 3, 1'b0, 1, 32'h0000_0abc));
  plan(single(1, phase % 3, 1'b0, 2, 32'h0000_0def));
  wait_open();
endtask

task automatic ring_reset_sweep(logic write, int offset);
  logic [31:0] data;
  logic [31:0] previous;
  logic [31:0] sent;
  logic ok;
  previous = 32'h1111_0000 + 32'(offset);
  sent = 32'h2222_0000 + 32'(offset);
  ring_check_write(REG_SCRATCH, previous, "SCRATCH");
  fork
    begin
      u_ring.access(write, REG_SCRATCH, sent, data, ok);
    end
    begin
      cycles(offset);
      ring_reset(RING_RESET_NS);
    end
  join
  // the first frame after the release
  ring_read(REG_SCRATCH, data, ok);
  if (!ok) begin
    board::fail($sformatf("first ring read after a ring reset at cycle %0d failed", offset));
  end else if (data !== previous && !(write && data === sent)) begin
    board::fail($sformatf("SCRATCH is %h after a ring reset at cycle %0d of a %s, expected %h%s",
                          data, offset, write ? "write" : "read", previous,
                          write ? $sformatf(" or %h", sent) : ""));
  end
endtask

task automatic early_frame(int settle);
  logic [31:0] previous;
  logic [31:0] sent;
  logic [7:0] status;
  int found;
  previous = 32'h0dd0_0000 + 32'(settle);
  sent = 32'hea71_0000 + 32'(settle);
  ring_check_write(REG_SCRATCH, previous, "SCRATCH");
  ring_reset(RING_RESET_NS, settle);
  u_ring.early(1'b1, REG_SCRATCH, sent, found, status);
  if (settle < 2 || found == 0) begin
    if (found != 0) begin
      board::fail($sformatf("%0d bytes of a frame with its header at ring edge %0d after the reset came back",
                            found, settle + 2));
    end
    ring_expect(REG_SCRATCH, previous, "SCRATCH after a dropped frame");
  end else if (found != 7 || status[2:0] !== 3'b001) begin
    board::fail($sformatf("frame with its header at ring edge 4 after the reset came back with %0d bytes, status %b",
                          found, status[2:0]));
  end else begin
    ring_expect(REG_SCRATCH, sent, "SCRATCH after a frame served at ring edge 4");
  end
endtask

task automatic test_reset_ring();
  power_up();
  cycles(100);
  moderate_pressure();
  random_traffic(60);
  for (int offset = 0; offset < u_ring.frame_cycles(period_ns, ring_period_ns); offset++) begin
    ring_reset_sweep(1'b1, offset);
    ring_reset_sweep(1'b0, offset);
  end

  // headers at the second and third ring edge after the rise are dropped whole, at the fourth either way
  for (int settle = 0; settle < 3; settle++) begin
    early_frame(settle);
  end

  // a frame in the first ring cycle after the reset ends, at several phases of the release
  for (int shift = 0; shift < 4; shift++) begin
    ring_check_write(REG_SCRATCH, 32'h7e57_0000 + 32'(shift), "SCRATCH");
    cycles(shift);
    ring_reset(RING_RESET_NS);
    ring_expect(REG_SCRATCH, 32'h7e57_0000 + 32'(shift), "SCRATCH in the first frame after a ring reset");
  end
  drain(30000);
endtask

// the core may still be in reset, and then the frame is served with the error bit
task automatic first_frame_after_both();
  logic [31:0] data;
  logic [7:0] status;
  u_ring.transfer(1'b0, REG_ID, 32'h0, data, status);
  if (status[2:0] === 3'b001 && data !== 32'h4342_5553 || status[2:0] === 3'b011 && data !== 32'h0
      || status[2:0] !== 3'b001 && status[2:0] !== 3'b011) begin
    board::fail($sformatf("first ring read of ID after both resets gave %h with status %s", data,
                          u_ring.status_text(status)));
  end
endtask

task automatic test_reset_both();
  // no reset at power-up, so the start state is whatever the flops hold
  cycles(30);

  // ring reset alone, frames for other nodes pass without the core
  #(period_ns * 0.3);
  ring_reset(RING_RESET_NS);
  u_ring.pass_through(7'd3);

  // core reset alone
  core_reset(CORE_RESET_CYCLES, -1);
  wait_open();
  moderate_pressure();
  random_traffic(10);
  drain(20000);
  cycles(100);
  ring_expect(REG_SCRATCH, 32'h0, "SCRATCH after the first core reset");
  ring_check_write(REG_SCRATCH, 32'h5555_aaaa, "SCRATCH");
  ring_expect(REG_SCRATCH, 32'h5555_aaaa, "SCRATCH");

  // both together, the ring reset starting in a different core cycle each time
  for (int phase = 0; phase < 4; phase++) begin
    random_traffic(15);
    cycles(100 + $urandom_range(100, 0));
    fork
      core_reset_mid_traffic(phase);
      begin
        #(period_ns * (1 + phase));
        ring_reset(RING_RESET_NS);
        first_frame_after_both();
      end
    join
    drain(20000);
    cycles(100);
    ring_expect(REG_SCRATCH, 32'h0, "SCRATCH after both resets");
  end
endtask
