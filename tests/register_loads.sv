`timescale 1ns / 1ps

module register_loads (
  input  logic        clk,
  input  logic        counting,
  input  logic [63:0] value,
  output longint      loads
);

  // The value is read in the active region of the edge, before the flops that take the same
  // edge update, so a change between two edges is a load at the earlier one.
  logic [63:0] last;

  initial begin
    loads = 0;
  end

  always @(posedge clk) begin
    if (counting && value !== last) begin
      loads++;
    end
    last = value;
  end

endmodule
