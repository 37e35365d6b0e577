module cbus_tgt
  import cbus_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_tgt,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tgt_edge,

  input  logic        head_valid,
  input  cq_entry_t   head,
  output logic        pop,

  input  logic        pbuf_wr_en,
  input  logic [8:0]  pbuf_wr_addr,
  input  logic [31:0] pbuf_wr_data,
  input  logic [9:0]  pbuf_wr_done,
  output logic [9:0]  pbuf_rd_ptr,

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

  output logic        ev_dispatch,

  output logic        cmd_valid,
  output logic [3:0]  cmd_op,
  output logic [3:0]  cmd_len,
  output logic [31:0] cmd_addr,
  output logic [11:0] cmd_arg,
  output logic        wr_valid,
  output logic [31:0] wr_data,
  output logic        wr_last,
  input  logic        cmd_credit,
  input  logic        wr_credit,
  input  logic        push_valid,
  input  logic [31:0] push_data,
  input  logic        push_err
);

  localparam int CREDIT_BITS = $clog2(CMD_CREDITS + 1);

  logic read_fits;
  logic write_fits;
  logic dispatch;
  logic dispatch_read;
  logic dispatch_write;

  // dispatch
  // Decided in the core cycle that ends on a target edge, so the command
  // registers below and the queue pop act on the same edge.
  logic [CREDIT_BITS-1:0] credit;
  logic                   credit_in;

  assign dispatch = tgt_edge & head_valid & (credit != '0) & (head.op[0] ? write_fits : read_fits);
  assign dispatch_read = dispatch & ~head.op[0];
  assign dispatch_write = dispatch & head.op[0];
  assign pop = dispatch;

  // command credits
  // A returned credit stays in its capture register for a whole target cycle,
  // so it is counted only in the core cycle that ends on the next target edge.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      credit <= CREDIT_BITS'(CMD_CREDITS);
      ev_dispatch <= 1'b0;
    end else begin
      credit <= credit - CREDIT_BITS'(dispatch) + CREDIT_BITS'(tgt_edge & credit_in);
      ev_dispatch <= dispatch;
    end
  end

  // command port
  always_ff @(posedge clk_tgt or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_op <= '0;
      cmd_len <= '0;
    end else begin
      credit_in <= cmd_credit;
      cmd_valid <= dispatch;
      if (dispatch) begin
        cmd_op <= head.op;
        cmd_len <= head.len;
      end
    end
  end

  always_ff @(posedge clk_tgt) begin
    if (dispatch) begin
      cmd_addr <= head.addr;
      cmd_arg <= head.arg;
    end
  end

  // write data
  logic        pbuf_rd_en;
  logic [8:0]  pbuf_rd_addr;
  logic [31:0] pbuf_rd_data;

  cbus_tgt_write u_write (
    .clk_tgt        (clk_tgt),
    .rst_n          (rst_n),
    .dispatch_write (dispatch_write),
    .dispatch_len   (head.len),
    .write_fits     (write_fits),
    .pbuf_wr_done   (pbuf_wr_done),
    .pbuf_rd_ptr    (pbuf_rd_ptr),
    .pbuf_rd_en     (pbuf_rd_en),
    .pbuf_rd_addr   (pbuf_rd_addr),
    .pbuf_rd_data   (pbuf_rd_data),
    .wr_valid       (wr_valid),
    .wr_data        (wr_data),
    .wr_last        (wr_last),
    .wr_credit      (wr_credit)
  );

  cbus_sram_pull u_pull_buffer (
    .wr_clk  (clk_core),
    .wr_en   (pbuf_wr_en),
    .wr_addr (pbuf_wr_addr),
    .wr_data (pbuf_wr_data),
    .rd_clk  (clk_tgt),
    .rd_en   (pbuf_rd_en),
    .rd_addr (pbuf_rd_addr),
    .rd_data (pbuf_rd_data)
  );

  // read data
  logic        buffer_wr_en;
  logic [7:0]  buffer_wr_addr;
  logic [31:0] buffer_wr_data;
  logic        buffer_rd_en;
  logic [7:0]  buffer_rd_addr;
  logic [31:0] buffer_rd_data;

  cbus_tgt_read u_read (
    .clk_core       (clk_core),
    .clk_tgt        (clk_tgt),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .head_engine    (head.engine),
    .head_xfer      (head.xfer),
    .head_len       (head.len),
    .head_ctx       (head.ctx),
    .dispatch_read  (dispatch_read),
    .read_fits      (read_fits),
    .buffer_wr_en   (buffer_wr_en),
    .buffer_wr_addr (buffer_wr_addr),
    .buffer_wr_data (buffer_wr_data),
    .buffer_rd_en   (buffer_rd_en),
    .buffer_rd_addr (buffer_rd_addr),
    .buffer_rd_data (buffer_rd_data),
    .idx_valid      (idx_valid),
    .idx_engine     (idx_engine),
    .idx_xfer       (idx_xfer),
    .idx_len        (idx_len),
    .idx_ctx        (idx_ctx),
    .idx_err        (idx_err),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_pop       (word_pop),
    .idx_pop        (idx_pop),
    .push_valid     (push_valid),
    .push_data      (push_data),
    .push_err       (push_err)
  );

  cbus_sram_push u_push_buffer (
    .wr_clk  (clk_tgt),
    .wr_en   (buffer_wr_en),
    .wr_addr (buffer_wr_addr),
    .wr_data (buffer_wr_data),
    .rd_clk  (clk_core),
    .rd_en   (buffer_rd_en),
    .rd_addr (buffer_rd_addr),
    .rd_data (buffer_rd_data)
  );

endmodule
