module cbus_ring_resp (
  input  logic        clk,
  input  logic        clear_n,
  input  logic        core_up,
  input  logic        test_en,
  input  logic        req,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_err,
  output logic        ack_nr,
  output logic [7:0]  acc_addr,
  output logic        acc_write,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata,
  input  logic        acc_rd_hit,
  input  logic        acc_wr_hit
);

  // request synchronizer
  logic req_seen;

  cbus_sync #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(req),
    .q(req_seen)
  );

  // access
  logic       busy;
  logic [1:0] wait_count;
  logic       start;
  logic       finish;

  assign start = clear_n & req_seen & ~busy & ~ack;
  assign finish = busy & (wait_count == 2'd2);

  assign acc_addr = req_addr;
  assign acc_wdata = req_wdata;
  assign acc_write = start & req_write & core_up;

  // The acknowledge waits three cycles after the access so that a core reset
  // that was already asserted at the access has passed the core_up synchronizer.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      busy <= 1'b0;
      wait_count <= 2'd0;
      ack <= 1'b0;
      ack_err <= 1'b0;
      ack_nr <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      wait_count <= 2'd0;
      ack_err <= ~core_up;
      ack_nr <= req_write ? ~acc_wr_hit : ~acc_rd_hit;
    end else if (busy) begin
      wait_count <= wait_count + 2'd1;
      ack_err <= ack_err | ~core_up;
      if (finish) begin
        busy <= 1'b0;
        ack <= 1'b1;
      end
    end else if (ack & ~req_seen) begin
      ack <= 1'b0;
    end
  end

  // read data, zeroed when the access ends in error
  logic rdata_clk;

  cbus_clkgate u_rdata_gate (
    .clk(clk),
    .en((start & ~req_write) | (finish & (ack_err | ~core_up))),
    .test_en(test_en),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    ack_rdata <= busy ? 32'd0 : acc_rdata;
  end

endmodule
