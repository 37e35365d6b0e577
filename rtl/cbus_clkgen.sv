module cbus_clkgen (
  input  logic       clk_core,
  input  logic       clk_ring,
  input  logic       rst_core_n,
  /* verilator lint_off SYNCASYNCNET */
  input  logic       rst_ring_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       clk_half,
  output logic       clk_qtr,
  output logic       ring_clk,
  /* verilator lint_off SYNCASYNCNET */
  output logic       core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic       core_up,
  output logic       ring_rst_n,
  output logic       resp_clear_n,
  output logic       phase_half,
  output logic       phase_qtr,
  output logic [3:0] tgt_edge,
  output logic       open
);

  // reset release
  cbus_rstsync u_core_rstsync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  // core reset as seen by the ring responder
  cbus_sync #(
    .WIDTH(1)
  ) u_core_up_sync (
    .clk(clk_core),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(core_up)
  );

  // phase_half doubles as bit 0 of the phase counter
  logic phase_high;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase_half <= 1'b0;
      phase_high <= 1'b0;
      phase_qtr <= 1'b0;
      open <= 1'b0;
    end else begin
      phase_half <= ~phase_half;
      phase_high <= phase_high ^ phase_half;
      phase_qtr <= ~phase_half & ~phase_high;
      open <= open | phase_qtr;
    end
  end

  assign tgt_edge = {phase_qtr, phase_half, phase_half, phase_half};

  // divided clocks
  cbus_clkgate u_half_gate (
    .clk(clk_core),
    .en(phase_half),
    .test_en(scan_en),
    .gclk(clk_half)
  );

  cbus_clkgate u_qtr_gate (
    .clk(clk_core),
    .en(phase_qtr),
    .test_en(scan_en),
    .gclk(clk_qtr)
  );

  // ring clock, from clk_core for scan
  cbus_clkmux u_ring_mux (
    .clk0(clk_ring),
    .clk1(clk_core),
    .sel(test_mode),
    .clk(ring_clk)
  );

  cbus_rstsync u_ring_rstsync (
    .clk(ring_clk),
    .rst_in_n(rst_ring_n),
    .test_mode(test_mode),
    .rst_out_n(ring_rst_n)
  );

  // The responder is cleared synchronously on clk_core. An asynchronous clear
  // from the ring reset would reach flops that sample the ring handshake.
  cbus_sync #(
    .WIDTH(1)
  ) u_resp_clear_sync (
    .clk(clk_core),
    .rst_n(1'b1),
    .d(rst_ring_n),
    .q(resp_clear_n)
  );

endmodule
