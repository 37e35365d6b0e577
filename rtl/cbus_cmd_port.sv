module cbus_cmd_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        open,
  input  logic        cmd_valid,
  input  logic [63:0] cmd_data,
  output logic        cmd_ready,
  input  logic        grant,
  output logic        req_valid,
  output logic [63:0] req_data
);

  logic accept;
  logic full_next;
  logic hold_clk;

  assign accept = cmd_valid & cmd_ready;
  assign full_next = accept | (req_valid & ~grant);

  // holding register state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      req_valid <= full_next;
      cmd_ready <= open & ~full_next;
    end
  end

  // holding register
  cbus_clkgate u_hold_gate (
    .clk(clk),
    .en(accept),
    .test_en(test_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    req_data <= cmd_data;
  end

endmodule
