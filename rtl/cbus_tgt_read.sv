module cbus_tgt_read
  import cbus_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_tgt,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [2:0]  head_engine,
  input  logic [6:0]  head_xfer,
  input  logic [3:0]  head_len,
  input  logic [2:0]  head_ctx,
  input  logic        dispatch_read,
  output logic        read_fits,

  output logic        buffer_wr_en,
  output logic [7:0]  buffer_wr_addr,
  output logic [31:0] buffer_wr_data,
  output logic        buffer_rd_en,
  output logic [7:0]  buffer_rd_addr,
  input  logic [31:0] buffer_rd_data,

  output logic        idx_valid,
  output logic [2:0]  idx_engine,
  output logic [6:0]  idx_xfer,
  output logic [3:0]  idx_len,
  output logic [2:0]  idx_ctx,
  output logic        idx_err,
  output logic        word_valid,
  output logic [31:0] word_data,
  input  logic        word_pop,
  input  logic        idx_pop,

  input  logic        push_valid,
  input  logic [31:0] push_data,
  input  logic        push_err
);

  localparam int IDX_BITS = $clog2(IDX_DEPTH);
  localparam int SPACE_BITS = $clog2(PUSH_WORDS + 1);
  localparam int WORD_BITS = $clog2(PUSH_WORDS) + 1;

  typedef struct packed {
    logic [2:0] engine;
    logic [6:0] xfer;
    logic [3:0] len;
    logic [2:0] ctx;
  } index_t;

  // push port capture
  logic        push_in_valid;
  logic        push_in_err;
  logic [31:0] push_in_data;

  always_ff @(posedge clk_tgt or negedge rst_n) begin
    if (!rst_n) begin
      push_in_valid <= 1'b0;
      push_in_err <= 1'b0;
    end else begin
      push_in_valid <= push_valid;
      push_in_err <= push_err;
    end
  end

  always_ff @(posedge clk_tgt) begin
    push_in_data <= push_data;
  end

  // push buffer write
  logic [WORD_BITS-1:0] written;

  assign buffer_wr_en = push_in_valid;
  assign buffer_wr_addr = written[7:0];
  assign buffer_wr_data = push_in_data;

  // index fifo
  index_t             index [IDX_DEPTH];
  logic [IDX_BITS:0]  index_wr_ptr;
  logic [IDX_BITS:0]  index_rd_ptr;
  logic [IDX_BITS:0]  complete_ptr;
  logic               index_full;
  index_t             index_head;

  assign index_full = (index_wr_ptr[IDX_BITS-1:0] == index_rd_ptr[IDX_BITS-1:0])
                    & (index_wr_ptr[IDX_BITS] != index_rd_ptr[IDX_BITS]);

  for (genvar i = 0; i < IDX_DEPTH; i++) begin : g_index
    logic   index_clk;
    index_t entry;

    cbus_clkgate u_index_gate (
      .clk     (clk_core),
      .en      (dispatch_read & (index_wr_ptr[IDX_BITS-1:0] == IDX_BITS'(i))),
      .test_en (scan_en),
      .gclk    (index_clk)
    );

    always_ff @(posedge index_clk) begin
      entry <= {head_engine, head_xfer, head_len, head_ctx};
    end

    assign index[i] = entry;
  end

  // A burst is offered to the push buses only once all its words are in the
  // buffer, so that a bus never waits on a slow coprocessor mid-burst. The
  // flag is a register to keep the pointer compare out of the push arbiter.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      index_wr_ptr <= '0;
      index_rd_ptr <= '0;
      idx_valid <= 1'b0;
    end else begin
      if (dispatch_read) begin
        index_wr_ptr <= index_wr_ptr + 1'b1;
      end
      if (idx_pop) begin
        index_rd_ptr <= index_rd_ptr + 1'b1;
      end
      idx_valid <= idx_pop ? index_rd_ptr + 1'b1 != complete_ptr : index_rd_ptr != complete_ptr;
    end
  end

  assign index_head = index[index_rd_ptr[IDX_BITS-1:0]];
  assign idx_engine = index_head.engine;
  assign idx_xfer = index_head.xfer;
  assign idx_len = index_head.len;
  assign idx_ctx = index_head.ctx;

  // burst tracking on the target clock
  logic [3:0]           push_word;
  logic                 push_last;
  logic [IDX_DEPTH-1:0] error_flag;

  assign push_last = push_word == index[complete_ptr[IDX_BITS-1:0]].len;
  assign idx_err = error_flag[index_rd_ptr[IDX_BITS-1:0]];

  always_ff @(posedge clk_tgt or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      push_word <= '0;
      complete_ptr <= '0;
    end else if (push_in_valid) begin
      written <= written + 1'b1;
      push_word <= push_last ? 4'd0 : push_word + 4'd1;
      if (push_last) begin
        complete_ptr <= complete_ptr + 1'b1;
      end
    end
  end

  // error flags, cleared when the entry is handed out again
  for (genvar i = 0; i < IDX_DEPTH; i++) begin : g_error
    always_ff @(posedge clk_tgt or negedge rst_n) begin
      if (!rst_n) begin
        error_flag[i] <= 1'b0;
      end else if (dispatch_read & (index_wr_ptr[IDX_BITS-1:0] == IDX_BITS'(i))) begin
        error_flag[i] <= 1'b0;
      end else if (push_in_valid & push_in_err & (complete_ptr[IDX_BITS-1:0] == IDX_BITS'(i))) begin
        error_flag[i] <= 1'b1;
      end
    end
  end

  // push space reserved at dispatch
  // A reservation comes off the count a cycle after its dispatch to keep the
  // adder off the dispatch path, and the count is exact again by the next
  // target edge. Popped words come back a cycle late to keep push_ready out.
  logic [SPACE_BITS-1:0] space;
  logic [SPACE_BITS-1:0] space_next;
  logic                  space_ge16;
  logic [4:0]            reserve;
  logic                  pop_q;
  logic [5:0]            change;

  assign read_fits = ~index_full & (space_ge16 | (space[3:0] > head_len));
  assign change = {1'b0, reserve} - {5'd0, pop_q};
  assign space_next = space - {{(SPACE_BITS-6){change[5]}}, change};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      space <= SPACE_BITS'(PUSH_WORDS);
      space_ge16 <= 1'b1;
      reserve <= '0;
      pop_q <= 1'b0;
    end else begin
      space <= space_next;
      space_ge16 <= space_next >= SPACE_BITS'(16);
      reserve <= dispatch_read ? {1'b0, head_len} + 5'd1 : 5'd0;
      pop_q <= word_pop;
    end
  end

  // prefetch into a three-entry skid
  // The skid entries are the capture registers of dout1. A read is issued
  // only when the skid has room for it, counting the read still in flight.
  logic [WORD_BITS-1:0] read_ptr;
  logic                 issued;
  logic [1:0]           skid_count;
  logic [2:0]           skid_wr;
  logic [2:0]           skid_rd;
  logic [31:0]          skid [3];

  assign buffer_rd_en = (written != read_ptr) & ({1'b0, skid_count} + {2'b00, issued} < 3'd3);
  assign buffer_rd_addr = read_ptr[7:0];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      issued <= 1'b0;
      skid_count <= '0;
      skid_wr <= 3'b001;
      skid_rd <= 3'b001;
    end else begin
      if (buffer_rd_en) begin
        read_ptr <= read_ptr + 1'b1;
      end
      issued <= buffer_rd_en;
      skid_count <= skid_count + 2'(issued) - 2'(word_pop);
      if (issued) begin
        skid_wr <= {skid_wr[1:0], skid_wr[2]};
      end
      if (word_pop) begin
        skid_rd <= {skid_rd[1:0], skid_rd[2]};
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_skid
    logic        skid_clk;
    logic [31:0] entry;

    cbus_clkgate u_skid_gate (
      .clk     (clk_core),
      .en      (issued & skid_wr[i]),
      .test_en (scan_en),
      .gclk    (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      entry <= buffer_rd_data;
    end

    assign skid[i] = entry;
  end

  assign word_valid = skid_count != 2'd0;
  assign word_data = ({32{skid_rd[0]}} & skid[0])
                   | ({32{skid_rd[1]}} & skid[1])
                   | ({32{skid_rd[2]}} & skid[2]);

endmodule
