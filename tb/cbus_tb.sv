`timescale 1ns / 1ps

module cbus_tb;
  import cbus_tb_pkg::*;

  real period_ns = 12.0;
  real ring_period_ns = 50.0;
  int seed = 1;
  string test = "random";

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [7:0] cmd_valid;
  logic [511:0] cmd_data;
  logic [7:0] cmd_ready;
  logic [7:0] pull_req_valid;
  logic [6:0] pull_req_xfer;
  logic [3:0] pull_req_len;
  logic [2:0] pull_req_ctx;
  logic [7:0] pull_req_ready;
  logic [7:0] pull_data_valid;
  logic [255:0] pull_data;
  logic [7:0] pull_data_ready;
  logic [1:0] push_valid;
  logic [5:0] push_engine;
  logic [13:0] push_xfer;
  logic [5:0] push_ctx;
  logic [1:0] push_last;
  logic [1:0] push_err;
  logic [63:0] push_data;
  logic [15:0] push_ready;

  logic t_cmd_valid [TARGETS];
  logic [3:0] t_cmd_op [TARGETS];
  logic [3:0] t_cmd_len [TARGETS];
  logic [31:0] t_cmd_addr [TARGETS];
  logic [11:0] t_cmd_arg [TARGETS];
  logic t_wr_valid [TARGETS];
  logic [31:0] t_wr_data [TARGETS];
  logic t_wr_last [TARGETS];
  logic t_cmd_credit [TARGETS];
  logic t_wr_credit [TARGETS];
  logic t_push_valid [TARGETS];
  logic [31:0] t_push_data [TARGETS];
  logic t_push_err [TARGETS];

  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic phase_half;
  logic phase_qtr;

  cbus dut (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .cmd_ready       (cmd_ready),
    .pull_req_valid  (pull_req_valid),
    .pull_req_xfer   (pull_req_xfer),
    .pull_req_len    (pull_req_len),
    .pull_req_ctx    (pull_req_ctx),
    .pull_req_ready  (pull_req_ready),
    .pull_data_valid (pull_data_valid),
    .pull_data       (pull_data),
    .pull_data_ready (pull_data_ready),
    .push_valid      (push_valid),
    .push_engine     (push_engine),
    .push_xfer       (push_xfer),
    .push_ctx        (push_ctx),
    .push_last       (push_last),
    .push_err        (push_err),
    .push_data       (push_data),
    .push_ready      (push_ready),
    .qdr0_cmd_valid  (t_cmd_valid[0]),
    .qdr0_cmd_op     (t_cmd_op[0]),
    .qdr0_cmd_len    (t_cmd_len[0]),
    .qdr0_cmd_addr   (t_cmd_addr[0]),
    .qdr0_cmd_arg    (t_cmd_arg[0]),
    .qdr0_wr_valid   (t_wr_valid[0]),
    .qdr0_wr_data    (t_wr_data[0]),
    .qdr0_wr_last    (t_wr_last[0]),
    .qdr0_cmd_credit (t_cmd_credit[0]),
    .qdr0_wr_credit  (t_wr_credit[0]),
    .qdr0_push_valid (t_push_valid[0]),
    .qdr0_push_data  (t_push_data[0]),
    .qdr0_push_err   (t_push_err[0]),
    .qdr1_cmd_valid  (t_cmd_valid[1]),
    .qdr1_cmd_op     (t_cmd_op[1]),
    .qdr1_cmd_len    (t_cmd_len[1]),
    .qdr1_cmd_addr   (t_cmd_addr[1]),
    .qdr1_cmd_arg    (t_cmd_arg[1]),
    .qdr1_wr_valid   (t_wr_valid[1]),
    .qdr1_wr_data    (t_wr_data[1]),
    .qdr1_wr_last    (t_wr_last[1]),
    .qdr1_cmd_credit (t_cmd_credit[1]),
    .qdr1_wr_credit  (t_wr_credit[1]),
    .qdr1_push_valid (t_push_valid[1]),
    .qdr1_push_data  (t_push_data[1]),
    .qdr1_push_err   (t_push_err[1]),
    .dram_cmd_valid  (t_cmd_valid[2]),
    .dram_cmd_op     (t_cmd_op[2]),
    .dram_cmd_len    (t_cmd_len[2]),
    .dram_cmd_addr   (t_cmd_addr[2]),
    .dram_cmd_arg    (t_cmd_arg[2]),
    .dram_wr_valid   (t_wr_valid[2]),
    .dram_wr_data    (t_wr_data[2]),
    .dram_wr_last    (t_wr_last[2]),
    .dram_cmd_credit (t_cmd_credit[2]),
    .dram_wr_credit  (t_wr_credit[2]),
    .dram_push_valid (t_push_valid[2]),
    .dram_push_data  (t_push_data[2]),
    .dram_push_err   (t_push_err[2]),
    .hash_cmd_valid  (t_cmd_valid[3]),
    .hash_cmd_op     (t_cmd_op[3]),
    .hash_cmd_len    (t_cmd_len[3]),
    .hash_cmd_addr   (t_cmd_addr[3]),
    .hash_cmd_arg    (t_cmd_arg[3]),
    .hash_wr_valid   (t_wr_valid[3]),
    .hash_wr_data    (t_wr_data[3]),
    .hash_wr_last    (t_wr_last[3]),
    .hash_cmd_credit (t_cmd_credit[3]),
    .hash_wr_credit  (t_wr_credit[3]),
    .hash_push_valid (t_push_valid[3]),
    .hash_push_data  (t_push_data[3]),
    .hash_push_err   (t_push_err[3]),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .phase_half      (phase_half),
    .phase_qtr       (phase_qtr)
  );

  // engines
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [1:0] ready_pair;

    cbus_tb_engine #(.ENGINE(e)) u_engine (
      .clk             (clk_core),
      .rst_n           (rst_core_n),
      .cmd_valid       (cmd_valid[e]),
      .cmd_data        (cmd_data[64*e +: 64]),
      .cmd_ready       (cmd_ready[e]),
      .pull_req_valid  (pull_req_valid[e]),
      .pull_req_xfer   (pull_req_xfer),
      .pull_req_len    (pull_req_len),
      .pull_req_ctx    (pull_req_ctx),
      .pull_req_ready  (pull_req_ready[e]),
      .pull_data_valid (pull_data_valid[e]),
      .pull_data       (pull_data[32*e +: 32]),
      .pull_data_ready (pull_data_ready[e]),
      .push_ready      (ready_pair)
    );

    assign push_ready[e] = ready_pair[0];
    assign push_ready[8 + e] = ready_pair[1];
  end

  // coprocessors, stepped in the core cycles that end on their own clock edge
  for (genvar t = 0; t < TARGETS; t++) begin : g_copro
    cbus_tb_copro #(.TARGET(t)) u_copro (
      .clk        (clk_core),
      .rst_n      (rst_core_n),
      .edge_en    (t == 3 ? phase_qtr : phase_half),
      .cmd_valid  (t_cmd_valid[t]),
      .cmd_op     (t_cmd_op[t]),
      .cmd_len    (t_cmd_len[t]),
      .cmd_addr   (t_cmd_addr[t]),
      .cmd_arg    (t_cmd_arg[t]),
      .wr_valid   (t_wr_valid[t]),
      .wr_data    (t_wr_data[t]),
      .wr_last    (t_wr_last[t]),
      .cmd_credit (t_cmd_credit[t]),
      .wr_credit  (t_wr_credit[t]),
      .push_valid (t_push_valid[t]),
      .push_data  (t_push_data[t]),
      .push_err   (t_push_err[t])
    );
  end

  // the ring master follows the node's clock, which is clk_core in test mode
  logic ring_master_clk;

  assign ring_master_clk = test_mode ? clk_core : clk_ring;

  cbus_tb_ring u_ring (
    .clk       (ring_master_clk),
    .rst_n     (rst_ring_n),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    #(ring_period_ns * 0.37);
    forever begin
      #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
    end
  end

  // watchdog
  initial begin
    #(period_ns * 200000.0);
    $display("ERROR watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  always @(posedge clk_core) begin
    if (board::live && rst_core_n && board::pending() > 0 && board::cycle - board::last_progress > 3000) begin
      board::fail("no progress for 3000 cycles with transfers outstanding");
      board::last_progress = board::cycle;
    end
  end

  // cycle count and reset state
  logic core_in_reset = 1'b0;
  logic reset_touched = 1'b0;

  // The engines drop their transactions from the board before it is cleared, and then take back the
  // transfer registers of the commands that they still offer.
  always @(negedge rst_core_n) begin
    board::live = 1'b1;
    g_engine[0].u_engine.drop_transactions();
    g_engine[1].u_engine.drop_transactions();
    g_engine[2].u_engine.drop_transactions();
    g_engine[3].u_engine.drop_transactions();
    g_engine[4].u_engine.drop_transactions();
    g_engine[5].u_engine.drop_transactions();
    g_engine[6].u_engine.drop_transactions();
    g_engine[7].u_engine.drop_transactions();
    board::flush();
    g_engine[0].u_engine.keep_offer();
    g_engine[1].u_engine.keep_offer();
    g_engine[2].u_engine.keep_offer();
    g_engine[3].u_engine.keep_offer();
    g_engine[4].u_engine.keep_offer();
    g_engine[5].u_engine.keep_offer();
    g_engine[6].u_engine.keep_offer();
    g_engine[7].u_engine.keep_offer();
    core_in_reset = 1'b1;
    reset_touched = 1'b1;
  end

  // push buses and pull requests, checked at the engines
  logic [1:0] push_held;
  logic [46:0] push_fields [2];
  logic pull_held;
  logic [21:0] pull_fields;
  logic stream_check = 1'b0;

  function automatic logic bus_ready(int bus);
    return push_ready[8 * bus + int'(push_engine[3 * bus +: 3])];
  endfunction

  always @(posedge clk_core) begin
    burst current;
    board::round_robin_check = knobs::push_ready_pct == 100 && !knobs::push_ready_toggle
                               && knobs::push_ready_pinned == '0;
    if (board::live && rst_core_n && !reset_touched) begin
      if ((push_valid[0] === 1'b1 && bus_ready(0) !== 1'b1) || (push_valid[1] === 1'b1 && bus_ready(1) !== 1'b1)) begin
        board::push_stall_cycles++;
      end
      if ((push_valid[0] === 1'b1 && bus_ready(0) === 1'b1 && push_err[0] === 1'b1)
          || (push_valid[1] === 1'b1 && bus_ready(1) === 1'b1 && push_err[1] === 1'b1)) begin
        board::push_error_cycles++;
      end
      for (int b = 0; b < 2; b++) begin
        if (push_held[b]) begin
          if (push_valid[b] !== 1'b1 || {push_engine[3*b +: 3], push_xfer[7*b +: 7], push_ctx[3*b +: 3],
              push_last[b], push_err[b], push_data[32*b +: 32]} !== push_fields[b]) begin
            board::fail($sformatf("bus %0d: word changed while push_ready was low", b));
          end
        end
        if (push_valid[b] === 1'b1) begin
          board::push_shown(b, int'(push_engine[3*b +: 3]), push_xfer[7*b +: 7]);
          if (bus_ready(b) === 1'b1) begin
            board::push_word(b, int'(push_engine[3*b +: 3]), push_xfer[7*b +: 7], push_ctx[3*b +: 3],
                             push_last[b], push_err[b], push_data[32*b +: 32]);
          end else begin
            board::push_stalls++;
          end
        end else if (push_valid[b] !== 1'b0) begin
          board::fail($sformatf("bus %0d: push_valid unknown", b));
        end
        if (stream_check && push_valid[b] !== 1'b1) begin
          current = board::on_bus[b];
          if (current != null) begin
            if (current.produced > current.sent && board::cycle - current.produced_cycle[current.sent] > 16) begin
              board::fail($sformatf("bus %0d: idle inside a burst with words waiting for %s", b, current.cmd.show()));
            end
          end else begin
            for (int t = 0; t < TARGETS; t++) begin
              current = board::eligible(t);
              if (current != null) begin
                if (current.produced > 0 && board::cycle - current.produced_cycle[0] > 16) begin
                  board::fail($sformatf("bus %0d: idle while %s waits", b, current.cmd.show()));
                end
              end
            end
          end
        end
      end
      if (pull_held) begin
        if ({pull_req_valid, pull_req_xfer, pull_req_len, pull_req_ctx} !== pull_fields) begin
          board::fail("pull request changed while pull_req_ready was low");
        end
      end
      if (!$onehot0(pull_req_valid)) begin
        board::fail($sformatf("pull_req_valid %b is not one-hot", pull_req_valid));
      end
      if (!$onehot0(pull_data_ready)) begin
        board::fail($sformatf("pull_data_ready %b is not one-hot", pull_data_ready));
      end
    end
    for (int b = 0; b < 2; b++) begin
      push_held[b] <= rst_core_n && push_valid[b] === 1'b1 && bus_ready(b) !== 1'b1;
      push_fields[b] <= {push_engine[3*b +: 3], push_xfer[7*b +: 7], push_ctx[3*b +: 3],
                         push_last[b], push_err[b], push_data[32*b +: 32]};
    end
    pull_held <= rst_core_n && (pull_req_valid & ~pull_req_ready) != 8'h00;
    pull_fields <= {pull_req_valid, pull_req_xfer, pull_req_len, pull_req_ctx};
  end

  // clock phase outputs
  logic half_seen;
  logic qtr_seen;
  logic last_half;
  int qtr_gap;
  longint release_edge;
  int first_half = -1;
  int first_qtr = -1;
  int first_ready = -1;
  int reference_half = -1;
  int reference_qtr = -1;
  int reference_ready = -1;
  int releases = 0;
  logic [TARGETS-1:0] target_edge;

  always @(posedge clk_core) begin
    int since;
    target_edge <= {phase_qtr === 1'b1, {3{phase_half === 1'b1}}};
    if (!rst_core_n) begin
      half_seen <= 1'b0;
      qtr_seen <= 1'b0;
    end else if (board::live) begin
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        release_edge = board::cycle;
        first_half = -1;
        first_qtr = -1;
        first_ready = -1;
        releases++;
      end
      since = int'(board::cycle - release_edge);
      if (phase_half === 1'b1 && first_half < 0) begin
        first_half = since;
      end
      if (phase_qtr === 1'b1 && first_qtr < 0) begin
        first_qtr = since;
      end
      if (cmd_ready !== 8'h00 && first_ready < 0) begin
        first_ready = since;
        if (first_half != first_qtr || first_ready != first_qtr + 2) begin
          board::fail($sformatf("after reset phase_half rose after %0d, phase_qtr after %0d, cmd_ready after %0d cycles",
                                first_half, first_qtr, first_ready));
        end
        if (first_qtr < 0 || first_qtr >= since) begin
          board::fail("cmd_ready rose before the first clk_qtr edge after reset");
        end
        if (reference_ready < 0) begin
          reference_half = first_half;
          reference_qtr = first_qtr;
          reference_ready = first_ready;
          $display("reset release: phase_half after %0d, phase_qtr after %0d, cmd_ready after %0d cycles",
                   first_half, first_qtr, first_ready);
        end else if (first_half != reference_half || first_qtr != reference_qtr || first_ready != reference_ready) begin
          board::fail($sformatf("reset %0d restarted in another phase: half %0d qtr %0d ready %0d",
                                releases, first_half, first_qtr, first_ready));
        end
      end
      if (phase_half !== 1'b0 && phase_half !== 1'b1 || phase_qtr !== 1'b0 && phase_qtr !== 1'b1) begin
        board::fail("phase output unknown after reset");
      end
      if (phase_qtr === 1'b1 && phase_half !== 1'b1) begin
        board::fail("phase_qtr high without phase_half");
      end
      if (half_seen && phase_half === last_half) begin
        board::fail("phase_half did not alternate");
      end
      if (qtr_seen && (phase_qtr === 1'b1) != (qtr_gap == 3)) begin
        board::fail("phase_qtr is not high one cycle in four");
      end
      if (phase_half === 1'b1) begin
        half_seen <= 1'b1;
      end
      if (phase_qtr === 1'b1) begin
        qtr_seen <= 1'b1;
        qtr_gap <= 0;
      end else begin
        qtr_gap <= qtr_gap + 1;
      end
      last_half <= phase_half;
    end
  end

  // target outputs move only on their own clock edge, and all is quiet in reset
  logic [86:0] target_outputs [TARGETS];
  longint load_edge [TARGETS];
  logic load_seen [TARGETS];

  always @(negedge clk_core) begin
    logic [86:0] now;
    for (int t = 0; t < TARGETS; t++) begin
      now = {t_cmd_valid[t], t_cmd_op[t], t_cmd_len[t], t_cmd_addr[t], t_cmd_arg[t],
             t_wr_valid[t], t_wr_data[t], t_wr_last[t]};
      if (board::live && rst_core_n && !reset_touched) begin
        if (now !== target_outputs[t] && !target_edge[t]) begin
          board::fail($sformatf("target %0d outputs changed between its clock edges", t));
        end
        if (target_edge[t] && t_cmd_valid[t] === 1'b0 && now[85:34] !== target_outputs[t][85:34]) begin
          board::fail($sformatf("target %0d command fields changed at an edge without a command", t));
        end
        if (target_edge[t] && t_cmd_valid[t] === 1'b1) begin
          load_edge[t] = board::cycle;
          load_seen[t] = 1'b1;
        end
      end
      target_outputs[t] = now;
    end
    if (board::live && !rst_core_n) begin
      if (cmd_ready !== 8'h00 || pull_req_valid !== 8'h00 || pull_data_ready !== 8'h00 || push_valid !== 2'b00
          || push_last !== 2'b00 || push_err !== 2'b00) begin
        board::fail($sformatf("engine ports active during core reset: cmd_ready %b pull_req_valid %b pull_data_ready %b push_valid %b push_last %b push_err %b",
                              cmd_ready, pull_req_valid, pull_data_ready, push_valid, push_last, push_err));
      end
      for (int t = 0; t < TARGETS; t++) begin
        if (t_cmd_valid[t] !== 1'b0 || t_wr_valid[t] !== 1'b0 || t_wr_last[t] !== 1'b0) begin
          board::fail($sformatf("target %0d port is active during core reset", t));
        end
      end
      if (phase_half !== 1'b0 || phase_qtr !== 1'b0) begin
        board::fail($sformatf("phase outputs during core reset: phase_half %b phase_qtr %b", phase_half, phase_qtr));
      end
    end
    reset_touched = !rst_core_n;
    board::cycle++;
  end

  // sequencing helpers
  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic core_reset(int length, int phase);
    real offset;
    // phase counts core cycles after a phase_qtr cycle, so 0 to 3 covers every clk_half and clk_qtr phase
    if (phase >= 0) begin
      do begin
        @(posedge clk_core);
      end while (phase_qtr !== 1'b1);
      cycles(phase);
    end else begin
      @(posedge clk_core);
    end
    // assert anywhere in the cycle except on an edge
    offset = 0.05 + 0.4 * $urandom_range(100, 0) / 100.0;
    if ($urandom_range(1, 0) == 1) begin
      offset += 0.5;
    end
    #(period_ns * offset);
    rst_core_n = 1'b0;
    #(period_ns * length);
    rst_core_n = 1'b1;
  endtask

  // The node is out of reset by the fourth ring edge after the rise. With the default of three edges
  // waited here, the next frame's header arrives at the fifth, the first ring cycle after the reset ends.
  task automatic ring_reset(real length_ns, int settle = 3);
    rst_ring_n = 1'b0;
    #(length_ns);
    rst_ring_n = 1'b1;
    repeat (settle) @(posedge clk_ring);
  endtask

  function automatic logic quiet();
    for (int e = 0; e < ENGINES; e++) begin
      if (!engine_idle(e)) begin
        return 1'b0;
      end
    end
    for (int t = 0; t < TARGETS; t++) begin
      if (!copro_idle(t)) begin
        return 1'b0;
      end
    end
    return board::pending() == 0;
  endfunction

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (!quiet() && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!quiet()) begin
      board::fail($sformatf("traffic did not drain in %0d cycles", limit));
      board::report_leftovers();
      g_engine[0].u_engine.describe();
      g_engine[1].u_engine.describe();
      g_engine[2].u_engine.describe();
      g_engine[3].u_engine.describe();
      g_engine[4].u_engine.describe();
      g_engine[5].u_engine.describe();
      g_engine[6].u_engine.describe();
      g_engine[7].u_engine.describe();
      g_copro[0].u_copro.describe();
      g_copro[1].u_copro.describe();
      g_copro[2].u_copro.describe();
      g_copro[3].u_copro.describe();
    end
    cycles(4);
  endtask

  function automatic logic engine_idle(int e);
    case (e)
      0: return g_engine[0].u_engine.idle();
      1: return g_engine[1].u_engine.idle();
      2: return g_engine[2].u_engine.idle();
      3: return g_engine[3].u_engine.idle();
      4: return g_engine[4].u_engine.idle();
      5: return g_engine[5].u_engine.idle();
      6: return g_engine[6].u_engine.idle();
      default: return g_engine[7].u_engine.idle();
    endcase
  endfunction

  function automatic int engine_owed(int e);
    case (e)
      0: return g_engine[0].u_engine.owed();
      1: return g_engine[1].u_engine.owed();
      2: return g_engine[2].u_engine.owed();
      3: return g_engine[3].u_engine.owed();
      4: return g_engine[4].u_engine.owed();
      5: return g_engine[5].u_engine.owed();
      6: return g_engine[6].u_engine.owed();
      default: return g_engine[7].u_engine.owed();
    endcase
  endfunction

  function automatic logic engine_held(int e, command c);
    case (e)
      0: return g_engine[0].u_engine.held_at_reset(c);
      1: return g_engine[1].u_engine.held_at_reset(c);
      2: return g_engine[2].u_engine.held_at_reset(c);
      3: return g_engine[3].u_engine.held_at_reset(c);
      4: return g_engine[4].u_engine.held_at_reset(c);
      5: return g_engine[5].u_engine.held_at_reset(c);
      6: return g_engine[6].u_engine.held_at_reset(c);
      default: return g_engine[7].u_engine.held_at_reset(c);
    endcase
  endfunction

  function automatic logic engine_owes(int e, command c);
    case (e)
      0: return g_engine[0].u_engine.owes(c);
      1: return g_engine[1].u_engine.owes(c);
      2: return g_engine[2].u_engine.owes(c);
      3: return g_engine[3].u_engine.owes(c);
      4: return g_engine[4].u_engine.owes(c);
      5: return g_engine[5].u_engine.owes(c);
      6: return g_engine[6].u_engine.owes(c);
      default: return g_engine[7].u_engine.owes(c);
    endcase
  endfunction

  function automatic logic copro_idle(int t);
    case (t)
      0: return g_copro[0].u_copro.idle();
      1: return g_copro[1].u_copro.idle();
      2: return g_copro[2].u_copro.idle();
      default: return g_copro[3].u_copro.idle();
    endcase
  endfunction

  function automatic void plan(command c);
    case (c.engine)
      0: g_engine[0].u_engine.add(c);
      1: g_engine[1].u_engine.add(c);
      2: g_engine[2].u_engine.add(c);
      3: g_engine[3].u_engine.add(c);
      4: g_engine[4].u_engine.add(c);
      5: g_engine[5].u_engine.add(c);
      6: g_engine[6].u_engine.add(c);
      default: g_engine[7].u_engine.add(c);
    endcase
  endfunction

  function automatic command single(int engine, int target, logic write, int length, logic [31:0] addr);
    command c;
    c = new();
    c.engine = engine;
    c.target = target;
    c.op = {3'($urandom_range(7, 0)), write};
    c.len = 4'(length - 1);
    c.addr = addr;
    c.ctx = 3'($urandom_range(7, 0));
    c.delay = 0;
    return c;
  endfunction

  task automatic set_modes(engine_mode_t mode);
    for (int e = 0; e < ENGINES; e++) begin
      knobs::mode[e] = mode;
      knobs::target_mask[e] = 4'hf;
    end
  endtask

  task automatic random_traffic(int posts);
    set_modes(RANDOM);
    for (int e = 0; e < ENGINES; e++) begin
      knobs::posts_left[e] = posts;
    end
  endtask

  // The clocks run for a few cycles before the resets fall. A reset held low from time zero gives the
  // flops behind the reset synchronizers no falling edge in a two-state simulator, and the divided
  // clocks are stopped during reset, so those flops would keep their start values.
  task automatic power_up();
    cycles(12);
    #1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    cycles(10);
    #1;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    wait_open();
  endtask

  // cmd_ready of some engine rises once the block is out of reset
  task automatic wait_open();
    int waited;
    waited = 0;
    while ((core_in_reset || first_ready < 0) && waited < 100) begin
      cycles(1);
      waited++;
    end
    if (first_ready < 0) begin
      board::fail("cmd_ready did not rise after reset");
    end
  endtask

  `include "cbus_tb_tests.svh"

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    ring_period_ns = 50.0 + 0.1 * ((seed % 7) - 3);
    set_modes(IDLE);
    knobs::stop = 1'b0;
    $display("test %s seed %0d core period %0.2f ns ring period %0.2f ns", test, seed, period_ns, ring_period_ns);

    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "collide": test_collide();
      "fairness": test_fairness();
      "stream": test_stream();
      "ring": test_ring();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "write_behind_reads": begin
        power_up();
        write_behind_reads();
      end
      "pull_across_reset": begin
        power_up();
        moderate_pressure();
        pull_across_reset();
      end
      default: board::fail($sformatf("unknown test %s", test));
    endcase

    $display("commands %0d, delivered %0d %0d %0d %0d, pushed %0d %0d, pulled %0d, push errors %0d, stalls %0d",
             board::accepted, board::delivered[0], board::delivered[1], board::delivered[2], board::delivered[3],
             board::pushed[0], board::pushed[1], board::pulled_words, board::push_errors, board::push_stalls);
    if (board::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", board::errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
