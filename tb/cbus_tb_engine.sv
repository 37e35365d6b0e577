module cbus_tb_engine
  import cbus_tb_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        cmd_valid,
  output logic [63:0] cmd_data,
  input  logic        cmd_ready,
  input  logic        pull_req_valid,
  input  logic [6:0]  pull_req_xfer,
  input  logic [3:0]  pull_req_len,
  input  logic [2:0]  pull_req_ctx,
  output logic        pull_req_ready,
  output logic        pull_data_valid,
  output logic [31:0] pull_data,
  input  logic        pull_data_ready,
  output logic [1:0]  push_ready
);

  command plan [$];
  // The offer is tracked with a flag, because Verilator 5.046 folded a null test on current to a constant.
  command current;
  logic offering = 1'b0;
  command pulling [$];
  int pull_index;
  int wait_cycles;

  initial begin
    cmd_valid = 1'b0;
    cmd_data = '0;
    pull_req_ready = 1'b0;
    pull_data_valid = 1'b0;
    pull_data = '0;
    push_ready = 2'b00;
    pull_index = 0;
    wait_cycles = 0;
  end

  function automatic int chance(int pct);
    return int'($urandom_range(99, 0) < pct);
  endfunction

  function automatic command make_random();
    command c;
    int span;
    c = new();
    c.engine = ENGINE;
    do begin
      c.target = $urandom_range(3, 0);
    end while (!knobs::target_mask[ENGINE][c.target]);
    c.op = 4'($urandom_range(15, 0));
    c.op[0] = chance(knobs::write_pct) != 0;
    if (chance(knobs::long_pct) != 0) begin
      c.len = 4'($urandom_range(knobs::burst_max - 1, 0));
    end else begin
      c.len = 4'($urandom_range(1, 0));
    end
    span = knobs::addr_span;
    if (span > 0) begin
      c.addr = knobs::addr_base + 32'($urandom_range(span - 1, 0));
    end else begin
      c.addr = $urandom();
    end
    c.ctx = 3'($urandom_range(7, 0));
    c.delay = 0;
    if (chance(knobs::cmd_gap_pct) != 0) begin
      c.delay = $urandom_range(6, 1);
    end
    return c;
  endfunction

  function automatic command make_fixed();
    command c;
    c = new();
    c.engine = ENGINE;
    c.target = knobs::fixed_target[ENGINE];
    c.op = 4'h0;
    c.len = 4'h0;
    c.addr = {4'(ENGINE), 28'($urandom())};
    c.ctx = 3'(ENGINE);
    c.delay = 0;
    return c;
  endfunction

  // transfer registers come from a rotating pointer, so windows wrap past 127
  function automatic logic allocate(command c);
    int length;
    int start;
    length = int'(c.len) + 1;
    start = board::next_xfer[ENGINE];
    if (!board::window_free(ENGINE, start, length)) begin
      return 1'b0;
    end
    board::window_mark(ENGINE, start, length, 1'b1);
    board::next_xfer[ENGINE] = (start + length) % XFER_REGS;
    c.xfer = 7'(start);
    c.seq = board::seq[ENGINE];
    c.arg = {3'(ENGINE), 9'(board::seq[ENGINE])};
    board::seq[ENGINE] = board::seq[ENGINE] + 1;
    if (c.write()) begin
      for (int i = 0; i < length; i++) begin
        if (!c.data_given) begin
          c.data[i] = $urandom();
        end
        board::xreg[ENGINE][(start + i) % XFER_REGS] = c.data[i];
      end
    end
    return 1'b1;
  endfunction

  function automatic command next_command();
    case (knobs::mode[ENGINE])
      RANDOM: begin
        if (knobs::posts_left[ENGINE] > 0) begin
          return make_random();
        end
      end
      FIXED: return make_fixed();
      PLAN: begin
        if (plan.size() > 0) begin
          return plan.pop_front();
        end
      end
      default: ;
    endcase
    return null;
  endfunction

  // command port
  command waiting;
  logic ready_before = 1'b0;
  logic reset_between = 1'b0;
  int since_take = 100;

  initial waiting = null;

  always @(posedge clk) begin
    if (board::live && rst_n && !reset_between) begin
      if (cmd_ready !== 1'b0 && cmd_ready !== 1'b1) begin
        board::fail($sformatf("engine %0d: cmd_ready unknown", ENGINE));
      end
      if (ready_before && cmd_ready !== 1'b1) begin
        board::fail($sformatf("engine %0d: cmd_ready fell with no command taken", ENGINE));
      end
      if (since_take < 2 && cmd_ready === 1'b1) begin
        board::fail($sformatf("engine %0d: cmd_ready high %0d cycles after a take", ENGINE, since_take + 1));
      end
    end
    ready_before <= cmd_ready === 1'b1 && !(cmd_valid && cmd_ready);
    reset_between <= !rst_n;
    since_take <= (cmd_valid && cmd_ready === 1'b1) ? 0 : since_take + 1;
    if (cmd_valid && cmd_ready === 1'b1) begin
      current.accept_cycle = board::cycle;
      board::post(current);
      offering = 1'b0;
      cmd_valid <= 1'b0;
    end
    if (!offering && !knobs::stop) begin
      if (waiting == null) begin
        waiting = next_command();
        if (waiting != null) begin
          wait_cycles = waiting.delay;
          if (knobs::mode[ENGINE] == RANDOM) begin
            knobs::posts_left[ENGINE]--;
          end
        end
      end
      if (waiting != null) begin
        if (wait_cycles > 0) begin
          wait_cycles--;
        end else if (allocate(waiting)) begin
          current = waiting;
          offering = 1'b1;
          waiting = null;
          cmd_valid <= 1'b1;
          cmd_data <= current.word();
        end
      end
    end
  end

  // pull requests
  always @(posedge clk) begin
    command c;
    if (board::live && rst_n && pull_req_valid && pull_req_ready) begin
      c = board::pull_request(ENGINE, pull_req_xfer, pull_req_len, pull_req_ctx);
      if (c != null) begin
        pulling.push_back(c);
      end
    end
    if (knobs::pull_req_hold[ENGINE]) begin
      pull_req_ready <= 1'b0;
    end else begin
      pull_req_ready <= chance(knobs::pull_req_ready_pct) != 0;
    end
  end

  // pull data, one word per accepted cycle, held until taken
  always @(posedge clk) begin
    command c;
    logic hold;
    if (board::live && rst_n && pull_data_ready && pulling.size() == 0 && !pull_req_valid) begin
      board::fail($sformatf("engine %0d: pull_data_ready with no pull outstanding", ENGINE));
    end
    hold = pull_data_valid && !pull_data_ready && pulling.size() > 0;
    if (knobs::pull_stream_check && hold && pull_index > 0) begin
      board::fail($sformatf("engine %0d: pull_data_ready dropped inside a burst", ENGINE));
    end
    if (board::live && rst_n && pull_data_valid && pull_data_ready && pulling.size() > 0) begin
      c = pulling[0];
      board::pulled_words++;
      board::note_progress();
      pull_index++;
      if (pull_index == int'(c.len) + 1) begin
        c.pulled_cycle = board::cycle;
        board::window_mark(ENGINE, int'(c.xfer), pull_index, 1'b0);
        void'(pulling.pop_front());
        pull_index = 0;
      end
    end
    if (!hold) begin
      if (pulling.size() > 0 && !knobs::pull_data_hold[ENGINE] && chance(knobs::pull_data_gap_pct[ENGINE]) == 0) begin
        c = pulling[0];
        pull_data_valid <= 1'b1;
        pull_data <= board::xreg[ENGINE][(int'(c.xfer) + pull_index) % XFER_REGS];
      end else begin
        pull_data_valid <= 1'b0;
      end
    end
  end

  // push receivers, one per bus
  always @(posedge clk) begin
    if (knobs::push_ready_pinned[ENGINE]) begin
      push_ready <= knobs::push_ready_pin[ENGINE];
    end else if (knobs::push_ready_toggle) begin
      push_ready <= ~push_ready;
    end else begin
      push_ready[0] <= chance(knobs::push_ready_pct) != 0;
      push_ready[1] <= chance(knobs::push_ready_pct) != 0;
    end
  end

  always @(negedge rst_n) begin
    reset_between <= 1'b1;
    pull_data_valid <= 1'b0;
  end

  // The chip resets the engine's transactions with the block: every taken pull request and every
  // read still owed to the engine is dropped. A command offered but not yet taken stays offered.
  // The testbench calls this before it clears the board, and keep_offer after.
  command reset_pulls [$];
  command reset_reads [$];

  function automatic void drop_transactions();
    reset_pulls = pulling;
    reset_reads.delete();
    for (int t = 0; t < TARGETS; t++) begin
      foreach (board::posted[ENGINE][t][i]) begin
        if (!board::posted[ENGINE][t][i].write()) begin
          reset_reads.push_back(board::posted[ENGINE][t][i]);
        end
      end
      foreach (board::reads[t][i]) begin
        if (board::reads[t][i].cmd.engine == ENGINE) begin
          reset_reads.push_back(board::reads[t][i].cmd);
        end
      end
    end
`ifdef CBUS_TB_ENGINE_KEEPS_STATE
    // bad input: the engine keeps its transactions across the reset
    foreach (reset_pulls[i]) begin
      $display("engine %0d keeps across the core reset: pull request xfer %0d len %0d of %s",
               ENGINE, reset_pulls[i].xfer, int'(reset_pulls[i].len) + 1, reset_pulls[i].show());
    end
`else
    foreach (reset_pulls[i]) begin
      $display("engine %0d drops at the core reset: pull request xfer %0d len %0d of %s",
               ENGINE, reset_pulls[i].xfer, int'(reset_pulls[i].len) + 1, reset_pulls[i].show());
    end
    foreach (reset_reads[i]) begin
      $display("engine %0d drops at the core reset: read into xfer %0d len %0d of %s",
               ENGINE, reset_reads[i].xfer, int'(reset_reads[i].len) + 1, reset_reads[i].show());
    end
    pulling.delete();
    pull_index = 0;
`endif
  endfunction

  function automatic void keep_offer();
    if (offering) begin
      board::window_mark(ENGINE, int'(current.xfer), int'(current.len) + 1, 1'b1);
    end
`ifdef CBUS_TB_ENGINE_KEEPS_STATE
    foreach (reset_reads[i]) begin
      board::window_mark(ENGINE, int'(reset_reads[i].xfer), int'(reset_reads[i].len) + 1, 1'b1);
    end
    foreach (pulling[i]) begin
      board::window_mark(ENGINE, int'(pulling[i].xfer), int'(pulling[i].len) + 1, 1'b1);
    end
`endif
  endfunction

  function automatic logic held_at_reset(command c);
    foreach (reset_pulls[i]) begin
      if (reset_pulls[i] == c) begin
        return 1'b1;
      end
    end
    foreach (reset_reads[i]) begin
      if (reset_reads[i] == c) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic owes(command c);
    foreach (pulling[i]) begin
      if (pulling[i] == c) begin
        return 1'b1;
      end
    end
    return !c.write() && !board::window_free(ENGINE, int'(c.xfer), int'(c.len) + 1);
  endfunction

  function automatic void add(command c);
    plan.push_back(c);
  endfunction

  function automatic void describe();
    if (offering) begin
      $display("  engine %0d offers %s, cmd_ready %b", ENGINE, current.show(), cmd_ready);
    end
    if (waiting != null) begin
      for (int x = 0; x < XFER_REGS; x++) if (board::busy[ENGINE][x]) $display("    busy %0d", x);
      $display("  engine %0d waits for transfer registers %0d to %0d for %s", ENGINE,
               board::next_xfer[ENGINE], (board::next_xfer[ENGINE] + int'(waiting.len)) % XFER_REGS, waiting.show());
    end
    if (pulling.size() > 0) begin
      $display("  engine %0d still owes %0d pull bursts, word %0d of %s", ENGINE, pulling.size(), pull_index,
               pulling[0].show());
    end
  endfunction

  function automatic int owed();
    return pulling.size();
  endfunction

  function automatic logic free();
    return !offering && waiting == null;
  endfunction

  function automatic logic idle();
    if (knobs::mode[ENGINE] == RANDOM && knobs::posts_left[ENGINE] > 0 && !knobs::stop) begin
      return 1'b0;
    end
    return !offering && waiting == null && plan.size() == 0 && pulling.size() == 0;
  endfunction

endmodule
