module cbus_pull_engine
  import cbus_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [1:0]      bus_valid,
  input  logic [3:0]      bus_target,
  input  cq_entry_t [1:0] bus_entry,

  output logic [7:0]      pull_req_valid,
  output logic [6:0]      pull_req_xfer,
  output logic [3:0]      pull_req_len,
  output logic [2:0]      pull_req_ctx,
  input  logic [7:0]      pull_req_ready,
  input  logic [7:0]      pull_data_valid,
  input  logic [255:0]    pull_data,
  output logic [7:0]      pull_data_ready,

  input  logic [39:0]     pbuf_rd_ptr,
  output logic            pull_issue,
  output logic [3:0]      pbuf_wr_en,
  output logic [8:0]      pbuf_wr_addr,
  output logic [31:0]     pbuf_wr_data,
  output logic [39:0]     pbuf_wr_done,

  output logic            ev_pull_req,
  output logic            ev_pull_word
);

  localparam int LIST_BITS = $clog2(PULL_LIST_DEPTH);
  localparam int OUT_DEPTH = 8;
  localparam int OUT_BITS = $clog2(OUT_DEPTH);
  localparam int FREE_BITS = $clog2(PULL_WORDS + 1);

  typedef struct packed {
    logic [1:0] target;
    logic [2:0] engine;
    logic [6:0] xfer;
    logic [3:0] len;
    logic [2:0] ctx;
  } pull_t;

  typedef struct packed {
    logic [2:0] engine;
    logic [6:0] xfer;
    logic [3:0] len;
    logic [2:0] ctx;
  } request_t;

  typedef struct packed {
    logic [1:0] target;
    logic [2:0] engine;
    logic [3:0] len;
  } burst_t;

  // pull list, bus 0 ahead of bus 1
  logic                write0;
  logic                write1;
  pull_t               incoming [2];
  pull_t               list [PULL_LIST_DEPTH];
  logic [LIST_BITS:0]  list_wr_ptr;
  logic [LIST_BITS:0]  list_rd_ptr;
  pull_t               list_head;
  logic                issue;

  assign write0 = bus_valid[0] & bus_entry[0].op[0];
  assign write1 = bus_valid[1] & bus_entry[1].op[0];

  for (genvar b = 0; b < 2; b++) begin : g_incoming
    assign incoming[b] = {bus_target[2*b +: 2], bus_entry[b].engine, bus_entry[b].xfer,
                          bus_entry[b].len, bus_entry[b].ctx};
  end

  for (genvar i = 0; i < PULL_LIST_DEPTH; i++) begin : g_list
    logic  from_bus0;
    logic  from_bus1;
    logic  list_clk;
    pull_t entry;

    assign from_bus0 = write0 & (list_wr_ptr[LIST_BITS-1:0] == LIST_BITS'(i));
    assign from_bus1 = write1 & (list_wr_ptr[LIST_BITS-1:0] + LIST_BITS'(write0) == LIST_BITS'(i));

    cbus_clkgate u_list_gate (
      .clk     (clk),
      .en      (from_bus0 | from_bus1),
      .test_en (scan_en),
      .gclk    (list_clk)
    );

    always_ff @(posedge list_clk) begin
      entry <= from_bus0 ? incoming[0] : incoming[1];
    end

    assign list[i] = entry;
  end

  assign list_head = list[list_rd_ptr[LIST_BITS-1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_wr_ptr <= '0;
      list_rd_ptr <= '0;
    end else begin
      list_wr_ptr <= list_wr_ptr + (LIST_BITS+1)'(write0) + (LIST_BITS+1)'(write1);
      if (issue) begin
        list_rd_ptr <= list_rd_ptr + 1'b1;
      end
    end
  end

  // pull buffer room per target
  // An issue comes off the count a cycle late to keep the adder off the issue
  // path, so meanwhile its target takes another request only with 32 words
  // free. A change of the read pointer is one word, since the target side
  // frees at most one word per core cycle.
  logic [FREE_BITS-1:0] free [4];
  logic [3:0]           free_ge16;
  logic [3:0]           free_ge32;
  logic [9:0]           seen_rd_ptr [4];
  logic [3:0]           head_fits;
  logic                 pending;
  logic [1:0]           pending_target;
  logic [4:0]           pending_words;

  for (genvar t = 0; t < 4; t++) begin : g_room
    logic                 released;
    logic                 pending_here;
    logic [FREE_BITS-1:0] free_next;

    assign pending_here = pending & (pending_target == 2'(t));
    assign free_next = free[t] + FREE_BITS'(released) - (pending_here ? FREE_BITS'(pending_words) : '0);
    assign head_fits[t] = pending_here ? free_ge32[t] : free_ge16[t] | (free[t][3:0] > list_head.len);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        free[t] <= FREE_BITS'(PULL_WORDS);
        free_ge16[t] <= 1'b1;
        free_ge32[t] <= 1'b1;
        seen_rd_ptr[t] <= '0;
        released <= 1'b0;
      end else begin
        free[t] <= free_next;
        free_ge16[t] <= free_next >= FREE_BITS'(16);
        free_ge32[t] <= free_next >= FREE_BITS'(32);
        seen_rd_ptr[t] <= pbuf_rd_ptr[10*t +: 10];
        released <= pbuf_rd_ptr[10*t +: 10] != seen_rd_ptr[t];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_target <= '0;
      pending_words <= '0;
    end else begin
      pending <= issue;
      pending_target <= list_head.target;
      pending_words <= {1'b0, list_head.len} + 5'd1;
    end
  end

  // issue into the request skid and the outstanding list
  logic [1:0]          skid_count;
  logic [OUT_BITS:0]   out_wr_ptr;
  logic [OUT_BITS:0]   out_rd_ptr;
  logic                out_full;

  assign out_full = (out_wr_ptr[OUT_BITS-1:0] == out_rd_ptr[OUT_BITS-1:0])
                  & (out_wr_ptr[OUT_BITS] != out_rd_ptr[OUT_BITS]);
  assign issue = (list_wr_ptr != list_rd_ptr) & head_fits[list_head.target] & (skid_count != 2'd2) & ~out_full;
  assign pull_issue = issue;

  // request skid
  logic       skid_wr;
  logic       skid_rd;
  request_t   skid [2];
  request_t   skid_head;

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic     skid_clk;
    request_t entry;

    cbus_clkgate u_skid_gate (
      .clk     (clk),
      .en      (issue & (skid_wr == 1'(i))),
      .test_en (scan_en),
      .gclk    (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      entry <= {list_head.engine, list_head.xfer, list_head.len, list_head.ctx};
    end

    assign skid[i] = entry;
  end

  assign skid_head = skid[skid_rd];

  // request output register, held by pull_req_ready
  logic       request_load;
  logic       request_move;

  assign request_load = (pull_req_valid == 8'd0) | |(pull_req_valid & pull_req_ready);
  assign request_move = request_load & (skid_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_wr <= 1'b0;
      skid_rd <= 1'b0;
      pull_req_valid <= '0;
      ev_pull_req <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(issue) - 2'(request_move);
      if (issue) begin
        skid_wr <= ~skid_wr;
      end
      if (request_move) begin
        skid_rd <= ~skid_rd;
      end
      if (request_load) begin
        pull_req_valid <= request_move ? 8'(1) << skid_head.engine : 8'd0;
      end
      ev_pull_req <= |(pull_req_valid & pull_req_ready);
    end
  end

  logic request_clk;

  cbus_clkgate u_request_gate (
    .clk     (clk),
    .en      (request_move),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      pull_req_xfer <= '0;
      pull_req_len <= '0;
      pull_req_ctx <= '0;
    end else begin
      pull_req_xfer <= skid_head.xfer;
      pull_req_len <= skid_head.len;
      pull_req_ctx <= skid_head.ctx;
    end
  end

  // outstanding bursts in issue order
  burst_t out_list [OUT_DEPTH];
  burst_t out_head;
  logic [2:0] next_engine;

  for (genvar i = 0; i < OUT_DEPTH; i++) begin : g_out
    logic   out_clk;
    burst_t entry;

    cbus_clkgate u_out_gate (
      .clk     (clk),
      .en      (issue & (out_wr_ptr[OUT_BITS-1:0] == OUT_BITS'(i))),
      .test_en (scan_en),
      .gclk    (out_clk)
    );

    always_ff @(posedge out_clk) begin
      entry <= {list_head.target, list_head.engine, list_head.len};
    end

    assign out_list[i] = entry;
  end

  assign out_head = out_list[out_rd_ptr[OUT_BITS-1:0]];
  assign next_engine = out_list[out_rd_ptr[OUT_BITS-1:0] + 1'b1].engine;

  // pull data acceptance, oldest burst only
  logic [OUT_BITS:0] out_count;
  logic [3:0]        word_num;
  logic              accept;
  logic              accept_last;
  logic              more_after;
  logic [2:0]        engine_after;

  assign out_count = out_wr_ptr - out_rd_ptr;
  assign accept = |(pull_data_valid & pull_data_ready);
  assign accept_last = accept & (word_num == out_head.len);
  assign more_after = accept_last ? out_count >= (OUT_BITS+1)'(2) : out_count != '0;
  assign engine_after = accept_last ? next_engine : out_head.engine;

  logic       accept_q;
  logic [1:0] accept_target;
  logic [2:0] accept_engine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_wr_ptr <= '0;
      out_rd_ptr <= '0;
      word_num <= '0;
      pull_data_ready <= '0;
      accept_q <= 1'b0;
      accept_target <= '0;
      accept_engine <= '0;
      ev_pull_word <= 1'b0;
    end else begin
      if (issue) begin
        out_wr_ptr <= out_wr_ptr + 1'b1;
      end
      if (accept_last) begin
        out_rd_ptr <= out_rd_ptr + 1'b1;
      end
      if (accept) begin
        word_num <= accept_last ? 4'd0 : word_num + 4'd1;
      end
      pull_data_ready <= more_after ? 8'(1) << engine_after : 8'd0;
      accept_q <= accept;
      if (accept) begin
        accept_target <= out_head.target;
        accept_engine <= out_head.engine;
      end
      ev_pull_word <= accept;
    end
  end

  // pin capture per engine
  logic [31:0] captured [8];

  for (genvar e = 0; e < 8; e++) begin : g_capture
    logic        capture_clk;
    logic [31:0] entry;

    cbus_clkgate u_capture_gate (
      .clk     (clk),
      .en      (pull_data_valid[e] & pull_data_ready[e]),
      .test_en (scan_en),
      .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      entry <= pull_data[32*e +: 32];
    end

    assign captured[e] = entry;
  end

  // pull bus and buffer write pointers
  logic [9:0] written [4];
  logic       bus_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pbuf_wr_en <= '0;
      for (int t = 0; t < 4; t++) begin
        written[t] <= '0;
      end
      pbuf_wr_done <= '0;
    end else begin
      pbuf_wr_en <= accept_q ? 4'(1) << accept_target : 4'd0;
      for (int t = 0; t < 4; t++) begin
        if (accept_q & (accept_target == 2'(t))) begin
          written[t] <= written[t] + 10'd1;
        end
        pbuf_wr_done[10*t +: 10] <= written[t];
      end
    end
  end

  cbus_clkgate u_bus_gate (
    .clk     (clk),
    .en      (accept_q),
    .test_en (scan_en),
    .gclk    (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    pbuf_wr_addr <= written[accept_target][8:0];
    pbuf_wr_data <= captured[accept_engine];
  end

endmodule
