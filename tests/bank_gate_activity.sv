`timescale 1ns / 1ps

module bank_gate_activity (
  input logic en
);

  longint enabled = 0;

  initial begin
    bank_activity.gates++;
  end

  always @(posedge cbus_tb.clk_core) begin
    if (bank_activity.released && en === 1'b1) begin
      enabled++;
    end
  end

  final begin
    $display("ACTIVITY gate %m enabled %0d", enabled);
  end

endmodule

// Every clock gate reports, and the script keeps the bank gates by instance name.
bind cbus_clkgate bank_gate_activity u_activity (.en(en));
