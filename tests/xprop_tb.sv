`timescale 1ns / 1ps

module xprop_tb;

  localparam real CORE_HALF_NS = 6.0;
  localparam real RING_HALF_NS = 25.0;

  // minimum reset lengths, asserted away from any clock edge
  localparam real CORE_RESET_FALL_NS = 25.0;
  localparam real CORE_RESET_NS = 96.0;
  localparam real RING_RESET_FALL_NS = 40.0;
  localparam real RING_RESET_NS = 50.0;

  localparam real CHECK_FROM_NS = CORE_RESET_FALL_NS + CORE_RESET_NS;
  localparam int CHECK_CYCLES = 256;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  // idle inputs
  // Data inputs stay unknown, since no valid qualifies them, so an unknown that leaks past
  // its valid reaches a control output. Readys are high and credits are not returned.

  // engines
  logic [7:0] cmd_valid = '0;
  logic [511:0] cmd_data = 'x;
  logic [7:0] cmd_ready;
  logic [7:0] pull_req_valid;
  logic [6:0] pull_req_xfer;
  logic [3:0] pull_req_len;
  logic [2:0] pull_req_ctx;
  logic [7:0] pull_req_ready = '1;
  logic [7:0] pull_data_valid = '0;
  logic [255:0] pull_data = 'x;
  logic [7:0] pull_data_ready;
  logic [1:0] push_valid;
  logic [5:0] push_engine;
  logic [13:0] push_xfer;
  logic [5:0] push_ctx;
  logic [1:0] push_last;
  logic [1:0] push_err;
  logic [63:0] push_data;
  logic [15:0] push_ready = '1;

  // coprocessors
  logic qdr0_cmd_valid;
  logic [3:0] qdr0_cmd_op;
  logic [3:0] qdr0_cmd_len;
  logic [31:0] qdr0_cmd_addr;
  logic [11:0] qdr0_cmd_arg;
  logic qdr0_wr_valid;
  logic [31:0] qdr0_wr_data;
  logic qdr0_wr_last;
  logic qdr0_cmd_credit = 1'b0;
  logic qdr0_wr_credit = 1'b0;
  logic qdr0_push_valid = 1'b0;
  logic [31:0] qdr0_push_data = 'x;
  logic qdr0_push_err = 1'bx;

  logic qdr1_cmd_valid;
  logic [3:0] qdr1_cmd_op;
  logic [3:0] qdr1_cmd_len;
  logic [31:0] qdr1_cmd_addr;
  logic [11:0] qdr1_cmd_arg;
  logic qdr1_wr_valid;
  logic [31:0] qdr1_wr_data;
  logic qdr1_wr_last;
  logic qdr1_cmd_credit = 1'b0;
  logic qdr1_wr_credit = 1'b0;
  logic qdr1_push_valid = 1'b0;
  logic [31:0] qdr1_push_data = 'x;
  logic qdr1_push_err = 1'bx;

  logic dram_cmd_valid;
  logic [3:0] dram_cmd_op;
  logic [3:0] dram_cmd_len;
  logic [31:0] dram_cmd_addr;
  logic [11:0] dram_cmd_arg;
  logic dram_wr_valid;
  logic [31:0] dram_wr_data;
  logic dram_wr_last;
  logic dram_cmd_credit = 1'b0;
  logic dram_wr_credit = 1'b0;
  logic dram_push_valid = 1'b0;
  logic [31:0] dram_push_data = 'x;
  logic dram_push_err = 1'bx;

  logic hash_cmd_valid;
  logic [3:0] hash_cmd_op;
  logic [3:0] hash_cmd_len;
  logic [31:0] hash_cmd_addr;
  logic [11:0] hash_cmd_arg;
  logic hash_wr_valid;
  logic [31:0] hash_wr_data;
  logic hash_wr_last;
  logic hash_cmd_credit = 1'b0;
  logic hash_wr_credit = 1'b0;
  logic hash_push_valid = 1'b0;
  logic [31:0] hash_push_data = 'x;
  logic hash_push_err = 1'bx;

  // ring and phases
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 'x;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic phase_half;
  logic phase_qtr;

  cbus dut (.*);

  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(RING_HALF_NS) clk_ring = ~clk_ring;

  // resets
  initial begin
    #(CORE_RESET_FALL_NS) rst_core_n = 1'b0;
    #(CORE_RESET_NS) rst_core_n = 1'b1;
  end

  initial begin
    #(RING_RESET_FALL_NS) rst_ring_n = 1'b0;
    #(RING_RESET_NS) rst_ring_n = 1'b1;
  end

  // control outputs
  int unknowns = 0;
  bit checking = 1'b0;

  task automatic report_unknown(string name, logic [7:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknowns++;
        if (unknowns <= 40) begin
          $display("UNKNOWN %s[%0d] = %b at %0t", name, bit_index, value[bit_index], $time);
        end
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      report_unknown("cmd_ready", cmd_ready, 8);
      report_unknown("pull_req_valid", pull_req_valid, 8);
      report_unknown("pull_data_ready", pull_data_ready, 8);
      report_unknown("push_valid", push_valid, 2);
      report_unknown("push_last", push_last, 2);
      report_unknown("push_err", push_err, 2);
      report_unknown("T_cmd_valid", {hash_cmd_valid, dram_cmd_valid, qdr1_cmd_valid, qdr0_cmd_valid}, 4);
      report_unknown("T_wr_valid", {hash_wr_valid, dram_wr_valid, qdr1_wr_valid, qdr0_wr_valid}, 4);
      report_unknown("T_wr_last", {hash_wr_last, dram_wr_last, qdr1_wr_last, qdr0_wr_last}, 4);
      report_unknown("phase_half", phase_half, 1);
      report_unknown("phase_qtr", phase_qtr, 1);
    end
  end

  always @(negedge clk_ring) begin
    if (checking) begin
      report_unknown("ring_out_valid", ring_out_valid, 1);
      if (ring_out_valid === 1'b0) begin
        report_unknown("ring_out_data", ring_out_data, 8);
      end
    end
  end

  // check window
  initial begin
    #(CHECK_FROM_NS);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    checking = 1'b0;
    $display("checked %0d core cycles after the core reset was released", CHECK_CYCLES);
    if (unknowns != 0) begin
      $error("%0d unknown control output samples after reset", unknowns);
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
