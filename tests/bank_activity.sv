`timescale 1ns / 1ps

module bank_activity;

  localparam int TARGETS = 4;
  localparam int ENGINES = 8;

  // first release of the core reset
  logic released = 1'b0;
  realtime release_ns = -1.0;
  longint cycles = 0;
  int gates;

  always @(posedge cbus_tb.rst_core_n) begin
    if (!released && $realtime > 0.0) begin
      released = 1'b1;
      release_ns = $realtime;
    end
  end

  always @(posedge cbus_tb.clk_core) begin
    if (released) begin
      cycles++;
    end
  end

  wire clk = cbus_tb.clk_core;

  // command ports
  for (genvar e = 0; e < ENGINES; e++) begin : g_port
    longint req_valid;
    longint cmd_ready;

    register_loads u_req_valid (clk, released, 64'(cbus_tb.dut.g_port[e].u_port.req_valid), req_valid);
    register_loads u_cmd_ready (clk, released, 64'(cbus_tb.dut.g_port[e].u_port.cmd_ready), cmd_ready);

    final begin
      $display("ACTIVITY register g_port[%0d].u_port.req_valid loads %0d", e, req_valid);
      $display("ACTIVITY register g_port[%0d].u_port.cmd_ready loads %0d", e, cmd_ready);
    end
  end

  // targets: queue, dispatch credit, read side
  for (genvar t = 0; t < TARGETS; t++) begin : g_target
    longint write_ptr;
    longint read_ptr;
    longint count;
    longint head_valid;
    longint credit;
    longint ev_dispatch;
    longint index_wr_ptr;
    longint index_rd_ptr;
    longint idx_valid;
    longint space;
    longint space_ge16;
    longint reserve;
    longint pop_q;
    longint read_read_ptr;
    longint issued;
    longint skid_count;
    longint skid_wr;
    longint skid_rd;

    register_loads u_write_ptr (clk, released, 64'(cbus_tb.dut.g_target[t].u_queue.write_ptr), write_ptr);
    register_loads u_read_ptr (clk, released, 64'(cbus_tb.dut.g_target[t].u_queue.read_ptr), read_ptr);
    register_loads u_count (clk, released, 64'(cbus_tb.dut.g_target[t].u_queue.count), count);
    register_loads u_head_valid (clk, released, 64'(cbus_tb.dut.g_target[t].u_queue.head_valid), head_valid);
    register_loads u_credit (clk, released, 64'(cbus_tb.dut.g_target[t].u_tgt.credit), credit);
    register_loads u_ev_dispatch (clk, released, 64'(cbus_tb.dut.g_target[t].u_tgt.ev_dispatch), ev_dispatch);
    register_loads u_index_wr_ptr (clk, released, 64'(cbus_tb.dut.g_target[t].u_tgt.u_read.index_wr_ptr), index_wr_ptr);
    register_loads u_index_rd_ptr (clk, released, 64'(cbus_tb.dut.g_target[t].u_tgt.u_read.index_rd_ptr), index_rd_ptr);
    register_loads u_idx_valid (clk, released, 64'(cbus_tb.dut.g_target[t].u_tgt.u_read.idx_valid), idx_valid);
    register_loads u_space (clk, released, 64'(cbus_tb.dut.g_target[t].u_tgt.u_read.space), space);
    register_loads u_space_ge16 (clk, released, 64'(cbus_tb.dut.g_target[t].u_tgt.u_read.space_ge16), space_ge16);
    register_loads u_reserve (clk, released, 64'(cbus_tb.dut.g_target[t].u_tgt.u_read.reserve), reserve);
    register_loads u_pop_q (clk, released, 64'(cbus_tb.dut.g_target[t].u_tgt.u_read.pop_q), pop_q);
    register_loads u_read_read_ptr (clk, released, 64'(cbus_tb.dut.g_target[t].u_tgt.u_read.read_ptr), read_read_ptr);
    register_loads u_issued (clk, released, 64'(cbus_tb.dut.g_target[t].u_tgt.u_read.issued), issued);
    register_loads u_skid_count (clk, released, 64'(cbus_tb.dut.g_target[t].u_tgt.u_read.skid_count), skid_count);
    register_loads u_skid_wr (clk, released, 64'(cbus_tb.dut.g_target[t].u_tgt.u_read.skid_wr), skid_wr);
    register_loads u_skid_rd (clk, released, 64'(cbus_tb.dut.g_target[t].u_tgt.u_read.skid_rd), skid_rd);

    final begin
      $display("ACTIVITY register g_target[%0d].u_queue.write_ptr loads %0d", t, write_ptr);
      $display("ACTIVITY register g_target[%0d].u_queue.read_ptr loads %0d", t, read_ptr);
      $display("ACTIVITY register g_target[%0d].u_queue.count loads %0d", t, count);
      $display("ACTIVITY register g_target[%0d].u_queue.head_valid loads %0d", t, head_valid);
      $display("ACTIVITY register g_target[%0d].u_tgt.credit loads %0d", t, credit);
      $display("ACTIVITY register g_target[%0d].u_tgt.ev_dispatch loads %0d", t, ev_dispatch);
      $display("ACTIVITY register g_target[%0d].u_tgt.u_read.index_wr_ptr loads %0d", t, index_wr_ptr);
      $display("ACTIVITY register g_target[%0d].u_tgt.u_read.index_rd_ptr loads %0d", t, index_rd_ptr);
      $display("ACTIVITY register g_target[%0d].u_tgt.u_read.idx_valid loads %0d", t, idx_valid);
      $display("ACTIVITY register g_target[%0d].u_tgt.u_read.space loads %0d", t, space);
      $display("ACTIVITY register g_target[%0d].u_tgt.u_read.space_ge16 loads %0d", t, space_ge16);
      $display("ACTIVITY register g_target[%0d].u_tgt.u_read.reserve loads %0d", t, reserve);
      $display("ACTIVITY register g_target[%0d].u_tgt.u_read.pop_q loads %0d", t, pop_q);
      $display("ACTIVITY register g_target[%0d].u_tgt.u_read.read_ptr loads %0d", t, read_read_ptr);
      $display("ACTIVITY register g_target[%0d].u_tgt.u_read.issued loads %0d", t, issued);
      $display("ACTIVITY register g_target[%0d].u_tgt.u_read.skid_count loads %0d", t, skid_count);
      $display("ACTIVITY register g_target[%0d].u_tgt.u_read.skid_wr loads %0d", t, skid_wr);
      $display("ACTIVITY register g_target[%0d].u_tgt.u_read.skid_rd loads %0d", t, skid_rd);
    end
  end

  // per-target slices in the arbiter and the pull engine
  for (genvar t = 0; t < TARGETS; t++) begin : g_slice
    longint arb_credit;
    longint credit_ge1;
    longint credit_ge2;
    longint mask;
    longint full_wait;
    longint free;
    longint free_ge16;
    longint free_ge32;
    longint seen_rd_ptr;
    longint released_word;
    longint pbuf_wr_en;
    longint written;
    longint pbuf_wr_done;

    register_loads u_arb_credit (clk, released, 64'(cbus_tb.dut.u_arb.credit[t]), arb_credit);
    register_loads u_credit_ge1 (clk, released, 64'(cbus_tb.dut.u_arb.credit_ge1[t]), credit_ge1);
    register_loads u_credit_ge2 (clk, released, 64'(cbus_tb.dut.u_arb.credit_ge2[t]), credit_ge2);
    register_loads u_mask (clk, released, 64'(cbus_tb.dut.u_arb.mask[t]), mask);
    register_loads u_full_wait (clk, released, 64'(cbus_tb.dut.u_arb.full_wait[t]), full_wait);
    register_loads u_free (clk, released, 64'(cbus_tb.dut.u_pull.free[t]), free);
    register_loads u_free_ge16 (clk, released, 64'(cbus_tb.dut.u_pull.free_ge16[t]), free_ge16);
    register_loads u_free_ge32 (clk, released, 64'(cbus_tb.dut.u_pull.free_ge32[t]), free_ge32);
    register_loads u_seen_rd_ptr (clk, released, 64'(cbus_tb.dut.u_pull.seen_rd_ptr[t]), seen_rd_ptr);
    register_loads u_released (clk, released, 64'(cbus_tb.dut.u_pull.g_room[t].released), released_word);
    register_loads u_pbuf_wr_en (clk, released, 64'(cbus_tb.dut.u_pull.pbuf_wr_en[t]), pbuf_wr_en);
    register_loads u_written (clk, released, 64'(cbus_tb.dut.u_pull.written[t]), written);
    register_loads u_pbuf_wr_done (clk, released, 64'(cbus_tb.dut.u_pull.pbuf_wr_done[10*t +: 10]), pbuf_wr_done);

    final begin
      $display("ACTIVITY register u_arb.credit[%0d] loads %0d", t, arb_credit);
      $display("ACTIVITY register u_arb.credit_ge1[%0d] loads %0d", t, credit_ge1);
      $display("ACTIVITY register u_arb.credit_ge2[%0d] loads %0d", t, credit_ge2);
      $display("ACTIVITY register u_arb.mask[%0d] loads %0d", t, mask);
      $display("ACTIVITY register u_arb.full_wait[%0d] loads %0d", t, full_wait);
      $display("ACTIVITY register u_pull.free[%0d] loads %0d", t, free);
      $display("ACTIVITY register u_pull.free_ge16[%0d] loads %0d", t, free_ge16);
      $display("ACTIVITY register u_pull.free_ge32[%0d] loads %0d", t, free_ge32);
      $display("ACTIVITY register u_pull.seen_rd_ptr[%0d] loads %0d", t, seen_rd_ptr);
      $display("ACTIVITY register u_pull.g_room[%0d].released loads %0d", t, released_word);
      $display("ACTIVITY register u_pull.pbuf_wr_en[%0d] loads %0d", t, pbuf_wr_en);
      $display("ACTIVITY register u_pull.written[%0d] loads %0d", t, written);
      $display("ACTIVITY register u_pull.pbuf_wr_done[%0d:%0d] loads %0d", 10*t + 9, 10*t, pbuf_wr_done);
    end
  end

  // arbiter and command buses
  longint pull_credit;
  longint pull_ge1;
  longint pull_ge2;
  longint at_or_above;
  longint grant_valid;
  longint grant_engine;
  longint grant;
  longint bus_valid;

  register_loads u_pull_credit (clk, released, 64'(cbus_tb.dut.u_arb.pull_credit), pull_credit);
  register_loads u_pull_ge1 (clk, released, 64'(cbus_tb.dut.u_arb.pull_ge1), pull_ge1);
  register_loads u_pull_ge2 (clk, released, 64'(cbus_tb.dut.u_arb.pull_ge2), pull_ge2);
  register_loads u_at_or_above (clk, released, 64'(cbus_tb.dut.u_arb.at_or_above), at_or_above);
  register_loads u_grant_valid (clk, released, 64'(cbus_tb.dut.u_arb.grant_valid), grant_valid);
  register_loads u_grant_engine (clk, released, 64'(cbus_tb.dut.u_arb.grant_engine), grant_engine);
  register_loads u_grant (clk, released, 64'(cbus_tb.dut.u_arb.grant), grant);
  register_loads u_bus_valid (clk, released, 64'(cbus_tb.dut.u_bus.bus_valid), bus_valid);

  // pull engine
  longint list_wr_ptr;
  longint list_rd_ptr;
  longint pending;
  longint pending_target;
  longint pending_words;
  longint pull_skid_count;
  longint pull_skid_wr;
  longint pull_skid_rd;
  longint pull_req_valid;
  longint ev_pull_req;
  longint out_wr_ptr;
  longint out_rd_ptr;
  longint word_num;
  longint pull_data_ready;
  longint accept_q;
  longint accept_target;
  longint accept_engine;
  longint ev_pull_word;

  register_loads u_list_wr_ptr (clk, released, 64'(cbus_tb.dut.u_pull.list_wr_ptr), list_wr_ptr);
  register_loads u_list_rd_ptr (clk, released, 64'(cbus_tb.dut.u_pull.list_rd_ptr), list_rd_ptr);
  register_loads u_pending (clk, released, 64'(cbus_tb.dut.u_pull.pending), pending);
  register_loads u_pending_target (clk, released, 64'(cbus_tb.dut.u_pull.pending_target), pending_target);
  register_loads u_pending_words (clk, released, 64'(cbus_tb.dut.u_pull.pending_words), pending_words);
  register_loads u_pull_skid_count (clk, released, 64'(cbus_tb.dut.u_pull.skid_count), pull_skid_count);
  register_loads u_pull_skid_wr (clk, released, 64'(cbus_tb.dut.u_pull.skid_wr), pull_skid_wr);
  register_loads u_pull_skid_rd (clk, released, 64'(cbus_tb.dut.u_pull.skid_rd), pull_skid_rd);
  register_loads u_pull_req_valid (clk, released, 64'(cbus_tb.dut.u_pull.pull_req_valid), pull_req_valid);
  register_loads u_ev_pull_req (clk, released, 64'(cbus_tb.dut.u_pull.ev_pull_req), ev_pull_req);
  register_loads u_out_wr_ptr (clk, released, 64'(cbus_tb.dut.u_pull.out_wr_ptr), out_wr_ptr);
  register_loads u_out_rd_ptr (clk, released, 64'(cbus_tb.dut.u_pull.out_rd_ptr), out_rd_ptr);
  register_loads u_word_num (clk, released, 64'(cbus_tb.dut.u_pull.word_num), word_num);
  register_loads u_pull_data_ready (clk, released, 64'(cbus_tb.dut.u_pull.pull_data_ready), pull_data_ready);
  register_loads u_accept_q (clk, released, 64'(cbus_tb.dut.u_pull.accept_q), accept_q);
  register_loads u_accept_target (clk, released, 64'(cbus_tb.dut.u_pull.accept_target), accept_target);
  register_loads u_accept_engine (clk, released, 64'(cbus_tb.dut.u_pull.accept_engine), accept_engine);
  register_loads u_ev_pull_word (clk, released, 64'(cbus_tb.dut.u_pull.ev_pull_word), ev_pull_word);

  // push arbiter, per bus
  for (genvar b = 0; b < 2; b++) begin : g_bus
    longint current;
    longint remaining;

    register_loads u_current (clk, released, 64'(cbus_tb.dut.u_push.current[b]), current);
    register_loads u_remaining (clk, released, 64'(cbus_tb.dut.u_push.remaining[b]), remaining);

    final begin
      $display("ACTIVITY register u_push.current[%0d] loads %0d", b, current);
      $display("ACTIVITY register u_push.remaining[%0d] loads %0d", b, remaining);
    end
  end

  longint pointer;
  longint busy;
  longint stalled;
  longint push_valid;
  longint ev_push_word;
  longint ev_push_err;

  register_loads u_pointer (clk, released, 64'(cbus_tb.dut.u_push.pointer), pointer);
  register_loads u_busy (clk, released, 64'(cbus_tb.dut.u_push.busy), busy);
  register_loads u_stalled (clk, released, 64'(cbus_tb.dut.u_push.stalled), stalled);
  register_loads u_push_valid (clk, released, 64'(cbus_tb.dut.u_push.push_valid), push_valid);
  register_loads u_ev_push_word (clk, released, 64'(cbus_tb.dut.u_push.ev_push_word), ev_push_word);
  register_loads u_ev_push_err (clk, released, 64'(cbus_tb.dut.u_push.ev_push_err), ev_push_err);

  final begin
    $display("ACTIVITY register u_arb.pull_credit loads %0d", pull_credit);
    $display("ACTIVITY register u_arb.pull_ge1 loads %0d", pull_ge1);
    $display("ACTIVITY register u_arb.pull_ge2 loads %0d", pull_ge2);
    $display("ACTIVITY register u_arb.at_or_above loads %0d", at_or_above);
    $display("ACTIVITY register u_arb.grant_valid loads %0d", grant_valid);
    $display("ACTIVITY register u_arb.grant_engine loads %0d", grant_engine);
    $display("ACTIVITY register u_arb.grant loads %0d", grant);
    $display("ACTIVITY register u_bus.bus_valid loads %0d", bus_valid);
    $display("ACTIVITY register u_pull.list_wr_ptr loads %0d", list_wr_ptr);
    $display("ACTIVITY register u_pull.list_rd_ptr loads %0d", list_rd_ptr);
    $display("ACTIVITY register u_pull.pending loads %0d", pending);
    $display("ACTIVITY register u_pull.pending_target loads %0d", pending_target);
    $display("ACTIVITY register u_pull.pending_words loads %0d", pending_words);
    $display("ACTIVITY register u_pull.skid_count loads %0d", pull_skid_count);
    $display("ACTIVITY register u_pull.skid_wr loads %0d", pull_skid_wr);
    $display("ACTIVITY register u_pull.skid_rd loads %0d", pull_skid_rd);
    $display("ACTIVITY register u_pull.pull_req_valid loads %0d", pull_req_valid);
    $display("ACTIVITY register u_pull.ev_pull_req loads %0d", ev_pull_req);
    $display("ACTIVITY register u_pull.out_wr_ptr loads %0d", out_wr_ptr);
    $display("ACTIVITY register u_pull.out_rd_ptr loads %0d", out_rd_ptr);
    $display("ACTIVITY register u_pull.word_num loads %0d", word_num);
    $display("ACTIVITY register u_pull.pull_data_ready loads %0d", pull_data_ready);
    $display("ACTIVITY register u_pull.accept_q loads %0d", accept_q);
    $display("ACTIVITY register u_pull.accept_target loads %0d", accept_target);
    $display("ACTIVITY register u_pull.accept_engine loads %0d", accept_engine);
    $display("ACTIVITY register u_pull.ev_pull_word loads %0d", ev_pull_word);
    $display("ACTIVITY register u_push.pointer loads %0d", pointer);
    $display("ACTIVITY register u_push.busy loads %0d", busy);
    $display("ACTIVITY register u_push.stalled loads %0d", stalled);
    $display("ACTIVITY register u_push.push_valid loads %0d", push_valid);
    $display("ACTIVITY register u_push.ev_push_word loads %0d", ev_push_word);
    $display("ACTIVITY register u_push.ev_push_err loads %0d", ev_push_err);
    $display("ACTIVITY gates %0d", gates);
    $display("ACTIVITY time_ns %0.3f release_ns %0.3f cycles %0d", $realtime, release_ns, cycles);
  end

endmodule
