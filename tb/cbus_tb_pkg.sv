package cbus_tb_pkg;

  localparam int ENGINES = 8;
  localparam int TARGETS = 4;
  localparam int CMD_CREDITS = 8;
  localparam int WR_CREDITS = 8;
  localparam int XFER_REGS = 128;

  typedef enum int {IDLE, RANDOM, FIXED, PLAN} engine_mode_t;

  class command;
    int engine;
    int target;
    int delay;
    int seq;
    logic [3:0] op;
    logic [3:0] len;
    logic [31:0] addr;
    logic [6:0] xfer;
    logic [2:0] ctx;
    logic [11:0] arg;
    logic [31:0] data [16];
    logic data_given = 1'b0;
    logic [31:0] expected [16];
    logic [15:0] expect_mask = '0;
    longint accept_cycle;
    longint arrival;
    longint pulled_cycle = -1;
    longint data_arrival = -1;
    logic presented = 1'b0;
    int overtaken = 0;

    function logic write();
      return op[0];
    endfunction

    function logic [63:0] word();
      return {target[1:0], op, len, addr, xfer, ctx, arg};
    endfunction

    function string show();
      return $sformatf("e%0d t%0d %s len %0d addr %h xfer %0d ctx %0d arg %h",
                       engine, target, op[0] ? "write" : "read", len + 1, addr, xfer, ctx, arg);
    endfunction
  endclass

  class burst;
    command cmd;
    logic [31:0] data [16];
    logic err;
    longint produced_cycle [16];
    longint start_cycle;
    int passed = 0;
    int produced;
    int sent;
    logic started;
    logic last_shown;
  endclass

  // test knobs, set once by the sequencer and read by every model
  class knobs;
    static engine_mode_t mode [ENGINES];
    static int fixed_target [ENGINES];
    static int target_mask [ENGINES];
    static int write_pct = 40;
    static int long_pct = 30;
    static int burst_max = 16;
    static int addr_span = 0;
    static logic [31:0] addr_base = 32'h0;
    static int cmd_gap_pct = 20;
    static int push_ready_pct = 100;
    static logic push_ready_toggle = 1'b0;
    static int pull_req_ready_pct = 100;
    static int pull_data_gap_pct [ENGINES];
    static logic pull_stream_check = 1'b0;
    static logic [ENGINES-1:0] pull_req_hold = '0;
    static logic [ENGINES-1:0] pull_data_hold = '0;
    static logic [ENGINES-1:0] push_ready_pinned = '0;
    static logic [1:0] push_ready_pin [ENGINES];
    static int copro_rate_pct [TARGETS] = '{100, 100, 100, 100};
    static logic [TARGETS-1:0] early_credit = '0;
    static int credit_rate_pct [TARGETS] = '{100, 100, 100, 100};
    static int read_latency [TARGETS] = '{4, 4, 4, 2};
    static int err_pct = 0;
    static int posts_left [ENGINES];
    static logic stop = 1'b0;
  endclass

  // transaction-level rules of the fabric, mirrored from model/cbus_ref.py
  class board;
    static int errors = 0;
    static longint cycle = 0;
    static logic live = 1'b0;

    static command posted [ENGINES][TARGETS][$];
    static command pulls [ENGINES][$];
    static command writes [TARGETS][$];
    static command shown [TARGETS][$];
    static int write_word [TARGETS];
    static burst reads [TARGETS][$];
    static burst on_bus [2];
    static longint loaded [TARGETS];
    static logic round_robin_check = 1'b0;

    static logic [31:0] xreg [ENGINES][XFER_REGS];
    static logic busy [ENGINES][XFER_REGS];
    static int next_xfer [ENGINES];
    static int seq [ENGINES];
    static int outstanding [ENGINES];

    static longint accepted = 0;
    static longint delivered [TARGETS];
    static longint pushed [2];
    static longint pulled_words = 0;
    static longint pull_requests = 0;
    static longint push_errors = 0;
    static longint push_stalls = 0;
    static longint push_stall_cycles = 0;
    static logic [TARGETS-1:0] err_targets = '0;
    static longint push_error_cycles = 0;
    static longint completed = 0;
    static longint last_progress = 0;
    static int overtake_limit = 14;
    static int hash_run_engine = -1;
    static int hash_run_length = 0;
    static int hash_max_run [ENGINES];
    static longint hash_count [ENGINES];

    static function void fail(string message);
      errors++;
      if (errors <= 20) begin
        $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
      end
    endfunction

    static function void clear_counts();
      accepted = 0;
      pushed[0] = 0;
      pushed[1] = 0;
      pulled_words = 0;
      pull_requests = 0;
      push_errors = 0;
      push_stalls = 0;
      push_stall_cycles = 0;
      push_error_cycles = 0;
      for (int t = 0; t < TARGETS; t++) begin
        delivered[t] = 0;
      end
    endfunction

    static function void note_progress();
      last_progress = cycle;
    endfunction

    // transfer registers of one engine
    static function logic window_free(int engine, int start, int length);
      for (int i = 0; i < length; i++) begin
        if (busy[engine][(start + i) % XFER_REGS]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    static function void window_mark(int engine, int start, int length, logic value);
      for (int i = 0; i < length; i++) begin
        busy[engine][(start + i) % XFER_REGS] = value;
      end
    endfunction

    // accepted at an engine port
    static function void post(command c);
      posted[c.engine][c.target].push_back(c);
      if (c.write()) begin
        pulls[c.engine].push_back(c);
      end
      outstanding[c.engine]++;
      accepted++;
      note_progress();
    endfunction

    // seen on a coprocessor command port
    static function burst copro_command(int target, logic [3:0] op, logic [3:0] len,
                                        logic [31:0] addr, logic [11:0] arg);
      int engine;
      command c;
      burst b;
      engine = int'(arg[11:9]);
      b = null;
      if (posted[engine][target].size() == 0) begin
        fail($sformatf("target %0d: unexpected command op %h len %0d addr %h arg %h",
                       target, op, len + 1, addr, arg));
        return null;
      end
      c = posted[engine][target].pop_front();
      if (c.op !== op || c.len !== len || c.addr !== addr || c.arg !== arg) begin
        fail($sformatf("target %0d: got op %h len %0d addr %h arg %h, expected %s",
                       target, op, len + 1, addr, arg, c.show()));
      end
      delivered[target]++;
      note_progress();
      for (int other = 0; other < ENGINES; other++) begin
        if (other != engine && posted[other][target].size() > 0) begin
          if (posted[other][target][0].accept_cycle <= c.accept_cycle) begin
            posted[other][target][0].overtaken++;
            if (posted[other][target][0].overtaken == overtake_limit + 1) begin
              fail($sformatf("target %0d: %0d commands of other engines granted while %s waited",
                             target, overtake_limit + 1, posted[other][target][0].show()));
            end
          end
        end
      end
      if (target == 3) begin
        hash_count[engine]++;
        if (engine == hash_run_engine) begin
          hash_run_length++;
        end else begin
          hash_run_engine = engine;
          hash_run_length = 1;
        end
        if (hash_run_length > hash_max_run[engine]) begin
          hash_max_run[engine] = hash_run_length;
        end
      end
      c.arrival = cycle;
      c.presented = 1'b1;
      shown[target].push_back(c);
      if (c.write()) begin
        writes[target].push_back(c);
        outstanding[engine]--;
        completed++;
      end else begin
        b = new();
        b.cmd = c;
        b.err = 1'b0;
        b.produced = 0;
        b.sent = 0;
        b.started = 1'b0;
        b.last_shown = 1'b0;
        reads[target].push_back(b);
      end
      return b;
    endfunction

    // seen on a coprocessor write-data port
    static function void copro_write_word(int target, logic [31:0] data, logic last);
      command c;
      int index;
      if (writes[target].size() == 0) begin
        fail($sformatf("target %0d: write data %h with no write command", target, data));
        return;
      end
      c = writes[target][0];
      index = write_word[target];
      if (index == 0 && cycle <= c.arrival) begin
        fail($sformatf("target %0d: write data in the cycle of its command %s", target, c.show()));
      end
      if (index == 0) begin
        c.data_arrival = cycle;
      end
      if (data !== c.data[index] || last !== (index == int'(c.len))) begin
        fail($sformatf("target %0d: write word %0d data %h last %b, expected %h last %b for %s",
                       target, index, data, last, c.data[index], index == int'(c.len), c.show()));
      end
      note_progress();
      if (index == int'(c.len)) begin
        write_word[target] = 0;
        void'(writes[target].pop_front());
      end else begin
        write_word[target] = index + 1;
      end
    endfunction

    // pull request taken by an engine
    static function command pull_request(int engine, logic [6:0] xfer, logic [3:0] len, logic [2:0] ctx);
      command c;
      if (pulls[engine].size() == 0) begin
        fail($sformatf("engine %0d: unexpected pull request xfer %0d len %0d", engine, xfer, len + 1));
        return null;
      end
      c = pulls[engine].pop_front();
      if (c.xfer !== xfer || c.len !== len || c.ctx !== ctx) begin
        fail($sformatf("engine %0d: pull request xfer %0d len %0d ctx %0d, expected %s",
                       engine, xfer, len + 1, ctx, c.show()));
      end
      pull_requests++;
      note_progress();
      return c;
    endfunction

    // a target's next burst may start once the last word of the one before is on a bus
    static function burst eligible(int target);
      for (int i = 0; i < reads[target].size(); i++) begin
        if (!reads[target][i].started) begin
          return reads[target][i];
        end
        if (!reads[target][i].last_shown) begin
          return null;
        end
      end
      return null;
    endfunction

    // word shown on a push bus, moved or not
    static function void push_shown(int bus, int engine, logic [6:0] xfer);
      burst b;
      burst candidate;
      b = on_bus[bus];
      if (b == null) begin
        for (int t = 0; t < TARGETS; t++) begin
          candidate = eligible(t);
          if (candidate != null) begin
            if (candidate.cmd.engine == engine && candidate.cmd.xfer == xfer) begin
              b = candidate;
            end
          end
        end
        if (b == null) begin
          fail($sformatf("bus %0d: push to engine %0d xfer %0d matches no burst that may start", bus, engine, xfer));
          return;
        end
        b.started = 1'b1;
        b.start_cycle = cycle;
        on_bus[bus] = b;
        count_passes(b.cmd.target);
      end
      if (b.sent == int'(b.cmd.len) && !b.last_shown) begin
        b.last_shown = 1'b1;
        loaded[b.cmd.target] = cycle;
      end
    endfunction

    // A burst counts as waiting only well after its last word was pushed and its predecessor left, to
    // stay clear of the block's own latency from the coprocessor pins to the push arbiter.
    static function void count_passes(int target);
      burst candidate;
      for (int t = 0; t < TARGETS; t++) begin
        candidate = t == target ? null : eligible(t);
        if (round_robin_check && candidate != null) begin
          if (candidate.produced > int'(candidate.cmd.len)
              && cycle - candidate.produced_cycle[candidate.cmd.len] > 16 && cycle - loaded[t] > 4) begin
            candidate.passed++;
            if (candidate.passed == 4) begin
              fail($sformatf("bus: four bursts of other targets started while %s waited complete",
                             candidate.cmd.show()));
            end
          end
        end
      end
    endfunction

    // word taken by an engine from a push bus
    static function void push_word(int bus, int engine, logic [6:0] xfer, logic [2:0] ctx,
                                   logic last, logic err, logic [31:0] data);
      burst b;
      int index;
      b = on_bus[bus];
      if (b == null) begin
        return;
      end
      index = b.sent;
      if (engine != b.cmd.engine || xfer !== 7'(int'(b.cmd.xfer) + index) || ctx !== b.cmd.ctx) begin
        fail($sformatf("bus %0d: word %0d went to engine %0d xfer %0d ctx %0d, expected %s",
                       bus, index, engine, xfer, ctx, b.cmd.show()));
      end
      if (index >= b.produced) begin
        fail($sformatf("bus %0d: word %0d of %s pushed before the coprocessor gave it", bus, index, b.cmd.show()));
      end else if (data !== b.data[index]) begin
        fail($sformatf("bus %0d: word %0d data %h, expected %h for %s", bus, index, data, b.data[index], b.cmd.show()));
      end
      if (b.cmd.expect_mask[index] && data !== b.cmd.expected[index]) begin
        fail($sformatf("bus %0d: word %0d data %h, the reference model gives %h for %s",
                       bus, index, data, b.cmd.expected[index], b.cmd.show()));
      end
      if (last !== (index == int'(b.cmd.len))) begin
        fail($sformatf("bus %0d: word %0d last %b for %s", bus, index, last, b.cmd.show()));
      end
      if (err !== (last && b.err)) begin
        fail($sformatf("bus %0d: word %0d err %b, burst error %b for %s", bus, index, err, b.err, b.cmd.show()));
      end
      if (err) begin
        push_errors++;
        err_targets[b.cmd.target] = 1'b1;
      end
      b.sent = index + 1;
      pushed[bus]++;
      note_progress();
      if (index == int'(b.cmd.len)) begin
        on_bus[bus] = null;
        for (int i = 0; i < reads[b.cmd.target].size(); i++) begin
          if (reads[b.cmd.target][i] == b) begin
            reads[b.cmd.target].delete(i);
            break;
          end
        end
        window_mark(b.cmd.engine, int'(b.cmd.xfer), int'(b.cmd.len) + 1, 1'b0);
        outstanding[b.cmd.engine]--;
        completed++;
      end
    endfunction

    // everything behind the engine ports is lost in a core reset
    static function void flush();
      for (int e = 0; e < ENGINES; e++) begin
        for (int t = 0; t < TARGETS; t++) begin
          posted[e][t].delete();
        end
        pulls[e].delete();
        outstanding[e] = 0;
        for (int x = 0; x < XFER_REGS; x++) begin
          busy[e][x] = 1'b0;
        end
      end
      for (int t = 0; t < TARGETS; t++) begin
        writes[t].delete();
        reads[t].delete();
        write_word[t] = 0;
      end
      on_bus[0] = null;
      on_bus[1] = null;
      err_targets = '0;
    endfunction

    static function int pending();
      int count;
      count = 0;
      for (int e = 0; e < ENGINES; e++) begin
        count += outstanding[e] + pulls[e].size();
      end
      for (int t = 0; t < TARGETS; t++) begin
        count += writes[t].size() + reads[t].size();
      end
      return count;
    endfunction

    static function void report_leftovers();
      for (int e = 0; e < ENGINES; e++) begin
        for (int t = 0; t < TARGETS; t++) begin
          for (int i = 0; i < posted[e][t].size(); i++) begin
            fail($sformatf("never reached its target: %s", posted[e][t][i].show()));
          end
        end
        for (int i = 0; i < pulls[e].size(); i++) begin
          fail($sformatf("never pulled: %s", pulls[e][i].show()));
        end
      end
      for (int t = 0; t < TARGETS; t++) begin
        for (int i = 0; i < writes[t].size(); i++) begin
          fail($sformatf("write data never arrived: %s", writes[t][i].show()));
        end
        for (int i = 0; i < reads[t].size(); i++) begin
          fail($sformatf("read data never pushed: %s", reads[t][i].cmd.show()));
        end
      end
    endfunction
  endclass

  // coprocessor memory contents before any write
  function automatic logic [31:0] fresh_word(int target, logic [31:0] addr);
    logic [31:0] mixed;
    mixed = addr * 32'h9e37_79b1;
    return mixed ^ {8'(target), 24'h5a_c3e1};
  endfunction

endpackage
