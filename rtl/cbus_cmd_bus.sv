module cbus_cmd_bus
  import cbus_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_en,
  input  logic [1:0]    grant_valid,
  input  logic [5:0]    grant_engine,
  input  logic [511:0]  req_data,
  output logic [1:0]    bus_valid,
  output logic [3:0]    bus_target,
  output cq_entry_t [1:0] bus_entry
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 2'b00;
    end else begin
      bus_valid <= grant_valid;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bus
    logic [63:0] selected;
    logic bus_clk;
    logic [1:0] target;
    cq_entry_t stored;

    assign selected = req_data[64*grant_engine[3*b +: 3] +: 64];

    cbus_clkgate u_bus_gate (
      .clk(clk),
      .en(grant_valid[b]),
      .test_en(test_en),
      .gclk(bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      target <= selected[CMD_TARGET_MSB:CMD_TARGET_LSB];
      stored <= {selected[61:0], grant_engine[3*b +: 3]};
    end

    assign bus_target[2*b +: 2] = target;
    assign bus_entry[b] = stored;
  end

endmodule
