module cbus_clkmux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk
);

  // a kit cell keeps synthesis from merging the select into other logic
  sky130_fd_sc_hd__mux2_2 u_mux (
    .A0 (clk0),
    .A1 (clk1),
    .S  (sel),
    .X  (clk)
  );

endmodule
