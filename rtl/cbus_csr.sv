module cbus_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [31:0] ev_inc,
  input  logic [3:0]  push_err_tgt,
  input  logic [7:0]  acc_addr,
  input  logic        acc_write,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,
  output logic        acc_rd_hit,
  output logic        acc_wr_hit
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_SCRATCH = 8'h02;
  localparam logic [7:0] ADDR_PARAM = 8'h03;
  localparam logic [7:0] ADDR_ERR = 8'h04;

  // "CBUS" in ASCII
  localparam logic [31:0] ID_VALUE = 32'h4342_5553;
  localparam logic [31:0] PARAM_VALUE = {
    8'(cbus_pkg::CMD_CREDITS),
    8'(cbus_pkg::IDX_DEPTH),
    8'(cbus_pkg::PULL_LIST_DEPTH),
    8'(cbus_pkg::CQ_DEPTH)
  };

  // write decode
  logic write_ctrl;
  logic write_scratch;
  logic write_err;
  logic clear_counters;

  assign write_ctrl = acc_write & (acc_addr == ADDR_CTRL);
  assign write_scratch = acc_write & (acc_addr == ADDR_SCRATCH);
  assign write_err = acc_write & (acc_addr == ADDR_ERR);
  assign clear_counters = write_ctrl & acc_wdata[1];

  // Every register here is cleared synchronously while rst_n is low, and the
  // bank gates are held open meanwhile. The banks then need no reset pin, and
  // the clear does not depend on an edge of rst_n, which a simulation from a
  // random start may never see.
  logic       count_enable;
  logic [3:0] err_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_enable <= 1'b1;
      err_flags <= '0;
    end else begin
      if (write_ctrl) begin
        count_enable <= acc_wdata[0];
      end
      err_flags <= (err_flags & ~({4{write_err}} & acc_wdata[3:0])) | push_err_tgt;
    end
  end

  // scratch register
  logic        scratch_clk;
  logic [31:0] scratch;

  cbus_clkgate u_scratch_gate (
    .clk(clk),
    .en(write_scratch | ~rst_n),
    .test_en(test_en),
    .gclk(scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    scratch <= rst_n ? acc_wdata : 32'd0;
  end

  // event counters
  logic [15:0][31:0] counter;
  logic              counter_clear;

  assign counter_clear = clear_counters | ~rst_n;

  for (genvar e = 0; e < 16; e++) begin : g_counter
    logic [1:0]  inc;
    logic        counter_clk;
    logic [31:0] count;

    assign inc = ev_inc[2*e+1:2*e];

    cbus_clkgate u_counter_gate (
      .clk(clk),
      .en(counter_clear | (count_enable & (inc != 2'd0))),
      .test_en(test_en),
      .gclk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (counter_clear) begin
        count <= '0;
      end else begin
        count <= count + 32'(inc);
      end
    end

    assign counter[e] = count;
  end

  // read mux
  always_comb begin
    acc_rdata = '0;
    acc_rd_hit = 1'b1;
    if (acc_addr[7:4] == 4'h1) begin
      acc_rdata = counter[acc_addr[3:0]];
    end else begin
      case (acc_addr)
        ADDR_ID: acc_rdata = ID_VALUE;
        ADDR_CTRL: acc_rdata = {31'd0, count_enable};
        ADDR_SCRATCH: acc_rdata = scratch;
        ADDR_PARAM: acc_rdata = PARAM_VALUE;
        ADDR_ERR: acc_rdata = {28'd0, err_flags};
        default: acc_rd_hit = 1'b0;
      endcase
    end
  end

  assign acc_wr_hit = (acc_addr == ADDR_CTRL) | (acc_addr == ADDR_SCRATCH) | (acc_addr == ADDR_ERR);

endmodule
