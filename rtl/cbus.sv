module cbus
  import cbus_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,

  input  logic [NUM_ENGINES-1:0]    cmd_valid,
  input  logic [64*NUM_ENGINES-1:0] cmd_data,
  output logic [NUM_ENGINES-1:0]    cmd_ready,

  output logic [NUM_ENGINES-1:0]    pull_req_valid,
  output logic [6:0]                pull_req_xfer,
  output logic [3:0]                pull_req_len,
  output logic [2:0]                pull_req_ctx,
  input  logic [NUM_ENGINES-1:0]    pull_req_ready,
  input  logic [NUM_ENGINES-1:0]    pull_data_valid,
  input  logic [32*NUM_ENGINES-1:0] pull_data,
  output logic [NUM_ENGINES-1:0]    pull_data_ready,

  output logic [1:0]   push_valid,
  output logic [5:0]   push_engine,
  output logic [13:0]  push_xfer,
  output logic [5:0]   push_ctx,
  output logic [1:0]   push_last,
  output logic [1:0]   push_err,
  output logic [63:0]  push_data,
  input  logic [15:0]  push_ready,

  output logic         qdr0_cmd_valid,
  output logic [3:0]   qdr0_cmd_op,
  output logic [3:0]   qdr0_cmd_len,
  output logic [31:0]  qdr0_cmd_addr,
  output logic [11:0]  qdr0_cmd_arg,
  output logic         qdr0_wr_valid,
  output logic [31:0]  qdr0_wr_data,
  output logic         qdr0_wr_last,
  input  logic         qdr0_cmd_credit,
  input  logic         qdr0_wr_credit,
  input  logic         qdr0_push_valid,
  input  logic [31:0]  qdr0_push_data,
  input  logic         qdr0_push_err,

  output logic         qdr1_cmd_valid,
  output logic [3:0]   qdr1_cmd_op,
  output logic [3:0]   qdr1_cmd_len,
  output logic [31:0]  qdr1_cmd_addr,
  output logic [11:0]  qdr1_cmd_arg,
  output logic         qdr1_wr_valid,
  output logic [31:0]  qdr1_wr_data,
  output logic         qdr1_wr_last,
  input  logic         qdr1_cmd_credit,
  input  logic         qdr1_wr_credit,
  input  logic         qdr1_push_valid,
  input  logic [31:0]  qdr1_push_data,
  input  logic         qdr1_push_err,

  output logic         dram_cmd_valid,
  output logic [3:0]   dram_cmd_op,
  output logic [3:0]   dram_cmd_len,
  output logic [31:0]  dram_cmd_addr,
  output logic [11:0]  dram_cmd_arg,
  output logic         dram_wr_valid,
  output logic [31:0]  dram_wr_data,
  output logic         dram_wr_last,
  input  logic         dram_cmd_credit,
  input  logic         dram_wr_credit,
  input  logic         dram_push_valid,
  input  logic [31:0]  dram_push_data,
  input  logic         dram_push_err,

  output logic         hash_cmd_valid,
  output logic [3:0]   hash_cmd_op,
  output logic [3:0]   hash_cmd_len,
  output logic [31:0]  hash_cmd_addr,
  output logic [11:0]  hash_cmd_arg,
  output logic         hash_wr_valid,
  output logic [31:0]  hash_wr_data,
  output logic         hash_wr_last,
  input  logic         hash_cmd_credit,
  input  logic         hash_wr_credit,
  input  logic         hash_push_valid,
  input  logic [31:0]  hash_push_data,
  input  logic         hash_push_err,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  output logic         phase_half,
  output logic         phase_qtr
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // clocks and resets
  logic clk_half;
  logic clk_qtr;
  logic ring_clk;
  logic core_rst_n;
  logic core_up;
  logic ring_rst_n;
  logic resp_clear_n;
  logic [NUM_TARGETS-1:0] tgt_edge;
  logic open;

  cbus_clkgen u_clkgen (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_half(clk_half),
    .clk_qtr(clk_qtr),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .core_up(core_up),
    .ring_rst_n(ring_rst_n),
    .resp_clear_n(resp_clear_n),
    .phase_half(phase_half),
    .phase_qtr(phase_qtr),
    .tgt_edge(tgt_edge),
    .open(open)
  );

  // engine command ports
  logic [NUM_ENGINES-1:0] req_valid;
  logic [64*NUM_ENGINES-1:0] req_data;
  logic [2*NUM_ENGINES-1:0] req_target;
  logic [NUM_ENGINES-1:0] req_write;
  logic [NUM_ENGINES-1:0] grant;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_port
    cbus_cmd_port u_port (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .test_en(scan_en),
      .open(open),
      .cmd_valid(cmd_valid[e]),
      .cmd_data(cmd_data[64*e +: 64]),
      .cmd_ready(cmd_ready[e]),
      .grant(grant[e]),
      .req_valid(req_valid[e]),
      .req_data(req_data[64*e +: 64])
    );

    assign req_target[2*e +: 2] = req_data[64*e + CMD_TARGET_LSB +: 2];
    assign req_write[e] = req_data[64*e + CMD_WRITE_BIT];
  end

  // arbiter and command buses
  logic [NUM_TARGETS-1:0] cq_pop;
  logic pull_issue;
  logic [1:0] grant_valid;
  logic [5:0] grant_engine;
  logic [NUM_TARGETS-1:0] full_wait;
  logic [1:0] bus_valid;
  logic [3:0] bus_target;
  cq_entry_t [1:0] bus_entry;

  cbus_cmd_arb u_arb (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .req_valid(req_valid),
    .req_target(req_target),
    .req_write(req_write),
    .cq_pop(cq_pop),
    .pull_issue(pull_issue),
    .grant_valid(grant_valid),
    .grant_engine(grant_engine),
    .grant(grant),
    .full_wait(full_wait)
  );

  cbus_cmd_bus u_bus (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .grant_valid(grant_valid),
    .grant_engine(grant_engine),
    .req_data(req_data),
    .bus_valid(bus_valid),
    .bus_target(bus_target),
    .bus_entry(bus_entry)
  );

  // pull engine
  logic [10*NUM_TARGETS-1:0] pbuf_rd_ptr;
  logic [10*NUM_TARGETS-1:0] pbuf_wr_done;
  logic [NUM_TARGETS-1:0] pbuf_wr_en;
  logic [8:0] pbuf_wr_addr;
  logic [31:0] pbuf_wr_data;
  logic ev_pull_req;
  logic ev_pull_word;

  cbus_pull_engine u_pull (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bus_valid(bus_valid),
    .bus_target(bus_target),
    .bus_entry(bus_entry),
    .pull_req_valid(pull_req_valid),
    .pull_req_xfer(pull_req_xfer),
    .pull_req_len(pull_req_len),
    .pull_req_ctx(pull_req_ctx),
    .pull_req_ready(pull_req_ready),
    .pull_data_valid(pull_data_valid),
    .pull_data(pull_data),
    .pull_data_ready(pull_data_ready),
    .pbuf_rd_ptr(pbuf_rd_ptr),
    .pull_issue(pull_issue),
    .pbuf_wr_en(pbuf_wr_en),
    .pbuf_wr_addr(pbuf_wr_addr),
    .pbuf_wr_data(pbuf_wr_data),
    .pbuf_wr_done(pbuf_wr_done),
    .ev_pull_req(ev_pull_req),
    .ev_pull_word(ev_pull_word)
  );

  // command queues and targets
  logic [NUM_TARGETS-1:0] cmd_valid_out;
  logic [3:0] cmd_op_out [NUM_TARGETS];
  logic [3:0] cmd_len_out [NUM_TARGETS];
  logic [31:0] cmd_addr_out [NUM_TARGETS];
  logic [11:0] cmd_arg_out [NUM_TARGETS];
  logic [NUM_TARGETS-1:0] wr_valid_out;
  logic [31:0] wr_data_out [NUM_TARGETS];
  logic [NUM_TARGETS-1:0] wr_last_out;
  logic [NUM_TARGETS-1:0] cmd_credit_in;
  logic [NUM_TARGETS-1:0] wr_credit_in;
  logic [NUM_TARGETS-1:0] push_valid_in;
  logic [31:0] push_data_in [NUM_TARGETS];
  logic [NUM_TARGETS-1:0] push_err_in;

  logic [NUM_TARGETS-1:0] idx_valid;
  logic [3*NUM_TARGETS-1:0] idx_engine;
  logic [7*NUM_TARGETS-1:0] idx_xfer;
  logic [4*NUM_TARGETS-1:0] idx_len;
  logic [3*NUM_TARGETS-1:0] idx_ctx;
  logic [NUM_TARGETS-1:0] idx_err;
  logic [NUM_TARGETS-1:0] word_valid;
  logic [32*NUM_TARGETS-1:0] word_data;
  logic [NUM_TARGETS-1:0] word_pop;
  logic [NUM_TARGETS-1:0] idx_pop;
  logic [NUM_TARGETS-1:0] ev_dispatch;

  for (genvar t = 0; t < NUM_TARGETS; t++) begin : g_target
    logic head_valid;
    cq_entry_t head;
    logic tgt_clk;

    if (t == NUM_TARGETS - 1) begin : g_qtr
      assign tgt_clk = clk_qtr;
    end else begin : g_half
      assign tgt_clk = clk_half;
    end

    cbus_cmd_queue #(
      .TARGET(t)
    ) u_queue (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .test_en(scan_en),
      .bus_valid(bus_valid),
      .bus_target(bus_target),
      .bus_entry(bus_entry),
      .pop(cq_pop[t]),
      .head_valid(head_valid),
      .head(head)
    );

    cbus_tgt u_tgt (
      .clk_core(clk_core),
      .clk_tgt(tgt_clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .tgt_edge(tgt_edge[t]),
      .head_valid(head_valid),
      .head(head),
      .pop(cq_pop[t]),
      .pbuf_wr_en(pbuf_wr_en[t]),
      .pbuf_wr_addr(pbuf_wr_addr),
      .pbuf_wr_data(pbuf_wr_data),
      .pbuf_wr_done(pbuf_wr_done[10*t +: 10]),
      .pbuf_rd_ptr(pbuf_rd_ptr[10*t +: 10]),
      .idx_valid(idx_valid[t]),
      .idx_engine(idx_engine[3*t +: 3]),
      .idx_xfer(idx_xfer[7*t +: 7]),
      .idx_len(idx_len[4*t +: 4]),
      .idx_ctx(idx_ctx[3*t +: 3]),
      .idx_err(idx_err[t]),
      .word_valid(word_valid[t]),
      .word_data(word_data[32*t +: 32]),
      .word_pop(word_pop[t]),
      .idx_pop(idx_pop[t]),
      .ev_dispatch(ev_dispatch[t]),
      .cmd_valid(cmd_valid_out[t]),
      .cmd_op(cmd_op_out[t]),
      .cmd_len(cmd_len_out[t]),
      .cmd_addr(cmd_addr_out[t]),
      .cmd_arg(cmd_arg_out[t]),
      .wr_valid(wr_valid_out[t]),
      .wr_data(wr_data_out[t]),
      .wr_last(wr_last_out[t]),
      .cmd_credit(cmd_credit_in[t]),
      .wr_credit(wr_credit_in[t]),
      .push_valid(push_valid_in[t]),
      .push_data(push_data_in[t]),
      .push_err(push_err_in[t])
    );
  end

  // coprocessor pins
  assign qdr0_cmd_valid = cmd_valid_out[0];
  assign qdr0_cmd_op = cmd_op_out[0];
  assign qdr0_cmd_len = cmd_len_out[0];
  assign qdr0_cmd_addr = cmd_addr_out[0];
  assign qdr0_cmd_arg = cmd_arg_out[0];
  assign qdr0_wr_valid = wr_valid_out[0];
  assign qdr0_wr_data = wr_data_out[0];
  assign qdr0_wr_last = wr_last_out[0];
  assign cmd_credit_in[0] = qdr0_cmd_credit;
  assign wr_credit_in[0] = qdr0_wr_credit;
  assign push_valid_in[0] = qdr0_push_valid;
  assign push_data_in[0] = qdr0_push_data;
  assign push_err_in[0] = qdr0_push_err;

  assign qdr1_cmd_valid = cmd_valid_out[1];
  assign qdr1_cmd_op = cmd_op_out[1];
  assign qdr1_cmd_len = cmd_len_out[1];
  assign qdr1_cmd_addr = cmd_addr_out[1];
  assign qdr1_cmd_arg = cmd_arg_out[1];
  assign qdr1_wr_valid = wr_valid_out[1];
  assign qdr1_wr_data = wr_data_out[1];
  assign qdr1_wr_last = wr_last_out[1];
  assign cmd_credit_in[1] = qdr1_cmd_credit;
  assign wr_credit_in[1] = qdr1_wr_credit;
  assign push_valid_in[1] = qdr1_push_valid;
  assign push_data_in[1] = qdr1_push_data;
  assign push_err_in[1] = qdr1_push_err;

  assign dram_cmd_valid = cmd_valid_out[2];
  assign dram_cmd_op = cmd_op_out[2];
  assign dram_cmd_len = cmd_len_out[2];
  assign dram_cmd_addr = cmd_addr_out[2];
  assign dram_cmd_arg = cmd_arg_out[2];
  assign dram_wr_valid = wr_valid_out[2];
  assign dram_wr_data = wr_data_out[2];
  assign dram_wr_last = wr_last_out[2];
  assign cmd_credit_in[2] = dram_cmd_credit;
  assign wr_credit_in[2] = dram_wr_credit;
  assign push_valid_in[2] = dram_push_valid;
  assign push_data_in[2] = dram_push_data;
  assign push_err_in[2] = dram_push_err;

  assign hash_cmd_valid = cmd_valid_out[3];
  assign hash_cmd_op = cmd_op_out[3];
  assign hash_cmd_len = cmd_len_out[3];
  assign hash_cmd_addr = cmd_addr_out[3];
  assign hash_cmd_arg = cmd_arg_out[3];
  assign hash_wr_valid = wr_valid_out[3];
  assign hash_wr_data = wr_data_out[3];
  assign hash_wr_last = wr_last_out[3];
  assign cmd_credit_in[3] = hash_cmd_credit;
  assign wr_credit_in[3] = hash_wr_credit;
  assign push_valid_in[3] = hash_push_valid;
  assign push_data_in[3] = hash_push_data;
  assign push_err_in[3] = hash_push_err;

  // push buses
  logic [1:0] ev_push_word;
  logic [1:0] ev_push_err;
  logic [1:0] ev_push_stall;

  cbus_push_arb u_push (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .idx_valid(idx_valid),
    .idx_engine(idx_engine),
    .idx_xfer(idx_xfer),
    .idx_len(idx_len),
    .idx_ctx(idx_ctx),
    .idx_err(idx_err),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_pop(word_pop),
    .idx_pop(idx_pop),
    .push_valid(push_valid),
    .push_engine(push_engine),
    .push_xfer(push_xfer),
    .push_ctx(push_ctx),
    .push_last(push_last),
    .push_err(push_err),
    .push_data(push_data),
    .push_ready(push_ready),
    .ev_push_word(ev_push_word),
    .ev_push_err(ev_push_err),
    .ev_push_stall(ev_push_stall)
  );

  // event counter increments, two bits per counter
  logic [31:0] ev_inc;

  assign ev_inc[1:0] = {1'b0, grant_valid[0]};
  assign ev_inc[3:2] = {1'b0, grant_valid[1]};
  for (genvar t = 0; t < NUM_TARGETS; t++) begin : g_event
    assign ev_inc[4 + 2*t +: 2] = {1'b0, ev_dispatch[t]};
    assign ev_inc[20 + 2*t +: 2] = {1'b0, full_wait[t]};
  end
  assign ev_inc[13:12] = {1'b0, ev_push_word[0]};
  assign ev_inc[15:14] = {1'b0, ev_push_word[1]};
  assign ev_inc[17:16] = {1'b0, ev_pull_req};
  assign ev_inc[19:18] = {1'b0, ev_pull_word};
  assign ev_inc[29:28] = 2'(ev_push_err[0]) + 2'(ev_push_err[1]);
  assign ev_inc[31:30] = 2'(ev_push_stall[0]) + 2'(ev_push_stall[1]);

  // a target's error flag is raised when its failed burst leaves the index FIFO
  logic [NUM_TARGETS-1:0] push_err_tgt;

  assign push_err_tgt = idx_pop & idx_err;

  // configuration and ring
  logic [7:0] acc_addr;
  logic acc_write;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic acc_rd_hit;
  logic acc_wr_hit;

  cbus_csr u_csr (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .ev_inc(ev_inc),
    .push_err_tgt(push_err_tgt),
    .acc_addr(acc_addr),
    .acc_write(acc_write),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata),
    .acc_rd_hit(acc_rd_hit),
    .acc_wr_hit(acc_wr_hit)
  );

  logic ring_req;
  logic ring_req_write;
  logic [7:0] ring_req_addr;
  logic [31:0] ring_req_wdata;
  logic ring_ack;
  logic [31:0] ring_ack_rdata;
  logic ring_ack_err;
  logic ring_ack_nr;

  cbus_ring_resp u_ring_resp (
    .clk(clk_core),
    .clear_n(resp_clear_n),
    .core_up(core_up),
    .test_en(scan_en),
    .req(ring_req),
    .req_write(ring_req_write),
    .req_addr(ring_req_addr),
    .req_wdata(ring_req_wdata),
    .ack(ring_ack),
    .ack_rdata(ring_ack_rdata),
    .ack_err(ring_ack_err),
    .ack_nr(ring_ack_nr),
    .acc_addr(acc_addr),
    .acc_write(acc_write),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata),
    .acc_rd_hit(acc_rd_hit),
    .acc_wr_hit(acc_wr_hit)
  );

  cbus_ring_node u_ring_node (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .req(ring_req),
    .req_write(ring_req_write),
    .req_addr(ring_req_addr),
    .req_wdata(ring_req_wdata),
    .ack(ring_ack),
    .ack_rdata(ring_ack_rdata),
    .ack_err(ring_ack_err),
    .ack_nr(ring_ack_nr)
  );

endmodule
