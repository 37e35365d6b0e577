module cbus_tgt_write
  import cbus_pkg::*;
(
  input  logic        clk_tgt,
  input  logic        rst_n,

  input  logic        dispatch_write,
  input  logic [3:0]  dispatch_len,
  output logic        write_fits,

  input  logic [9:0]  pbuf_wr_done,
  output logic [9:0]  pbuf_rd_ptr,
  output logic        pbuf_rd_en,
  output logic [8:0]  pbuf_rd_addr,
  input  logic [31:0] pbuf_rd_data,

  output logic        wr_valid,
  output logic [31:0] wr_data,
  output logic        wr_last,
  input  logic        wr_credit
);

  localparam int LEN_DEPTH = 16;
  localparam int CREDIT_BITS = $clog2(WR_CREDITS + 1);

  // write-length fifo
  logic [3:0] length [LEN_DEPTH];
  logic [4:0] length_wr_ptr;
  logic [4:0] length_rd_ptr;
  logic       length_pending;
  logic [3:0] burst_len;

  assign length_pending = length_wr_ptr != length_rd_ptr;
  assign write_fits = (length_wr_ptr[3:0] != length_rd_ptr[3:0]) | (length_wr_ptr[4] == length_rd_ptr[4]);
  assign burst_len = length[length_rd_ptr[3:0]];

  always_ff @(posedge clk_tgt) begin
    if (dispatch_write) begin
      length[length_wr_ptr[3:0]] <= dispatch_len;
    end
  end

  // pull buffer read issue
  logic [9:0]             read_ptr;
  logic [3:0]             word_num;
  logic [CREDIT_BITS-1:0] credit;
  logic                   credit_in;
  logic                   issue;
  logic                   issue_last;
  logic                   issued;
  logic                   issued_last;

  assign issue = length_pending & (pbuf_wr_done != read_ptr) & (credit != '0);
  assign issue_last = word_num == burst_len;
  assign pbuf_rd_en = issue;
  assign pbuf_rd_addr = read_ptr[8:0];

  always_ff @(posedge clk_tgt or negedge rst_n) begin
    if (!rst_n) begin
      length_wr_ptr <= '0;
      length_rd_ptr <= '0;
      read_ptr <= '0;
      word_num <= '0;
      credit <= CREDIT_BITS'(WR_CREDITS);
      credit_in <= 1'b0;
      issued <= 1'b0;
      issued_last <= 1'b0;
    end else begin
      if (dispatch_write) begin
        length_wr_ptr <= length_wr_ptr + 5'd1;
      end
      if (issue) begin
        read_ptr <= read_ptr + 10'd1;
        word_num <= issue_last ? 4'd0 : word_num + 4'd1;
      end
      if (issue & issue_last) begin
        length_rd_ptr <= length_rd_ptr + 5'd1;
      end
      credit_in <= wr_credit;
      credit <= credit - CREDIT_BITS'(issue) + CREDIT_BITS'(credit_in);
      issued <= issue;
      issued_last <= issue & issue_last;
    end
  end

  // write data port
  always_ff @(posedge clk_tgt or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_last <= 1'b0;
      pbuf_rd_ptr <= '0;
    end else begin
      wr_valid <= issued;
      wr_last <= issued_last;
      if (issued) begin
        pbuf_rd_ptr <= pbuf_rd_ptr + 10'd1;
      end
    end
  end

  always_ff @(posedge clk_tgt) begin
    if (issued) begin
      wr_data <= pbuf_rd_data;
    end
  end

endmodule
